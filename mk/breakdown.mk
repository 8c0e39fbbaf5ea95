# Cost of each class of cells

.PHONY: breakdown

# Folders: the build that holds the level's final views, the level's sign-off folder, and the output
BREAKDOWN_BUILD ?= $(BUILD_ROOT)
BREAKDOWN_SIGNOFF ?= $(BREAKDOWN_BUILD)/signoff/signoff_$(LEVEL)$(ECO_SUFFIX)
BREAKDOWN_LEVEL_DIR = $(BREAKDOWN_BUILD)/$(LEVEL)$(ECO_SUFFIX)
BREAKDOWN_OUT ?= $(BREAKDOWN_BUILD)/breakdown/$(LEVEL)$(ECO_SUFFIX)
BREAKDOWN_LIMITS = signoff/$(LEVEL).limits.toml

# The top reads the partition's timing views of the same build
breakdown_macro_libs = $(if $(filter rip_quad,$(LEVEL)),$(NLDM)/fakeregfile_128x64.lib \
  $(BREAKDOWN_BUILD)/rip_port$(ECO_SUFFIX)/abstract/rip_port_$(1).lib,$(MACRO_LIB_FILES))

# Hold misses before each repair; the late change repairs no hold of its own
BREAKDOWN_HOLD_REPORTS = $(if $(filter 1,$(ECO)),,$(BREAKDOWN_LEVEL_DIR)/5_cts.hold_before.rpt \
  $(BREAKDOWN_LEVEL_DIR)/8_eco.hold_before.rpt)
BREAKDOWN_INPUTS = $(BREAKDOWN_LEVEL_DIR)/final.odb $(BREAKDOWN_LEVEL_DIR)/final.spef \
  $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
  $(BREAKDOWN_SIGNOFF)/activity/activity.tcl $(BREAKDOWN_HOLD_REPORTS) $(BREAKDOWN_LIMITS) \
  $(call breakdown_macro_libs,slow) $(call breakdown_macro_libs,fast)

# Run one corner in the router: $(1) corner, $(2) activity file or nothing
define breakdown_corner
	@echo "breakdown: $(LEVEL)$(ECO_SUFFIX) at the $(1) corner"
	@mkdir -p $(BREAKDOWN_OUT)/$(1) $(BREAKDOWN_OUT)/logs
	@STAGE_IN=$(BREAKDOWN_LEVEL_DIR)/final.odb BREAKDOWN_SPEF=$(BREAKDOWN_LEVEL_DIR)/final.spef \
	  BREAKDOWN_CORNER=$(1) BREAKDOWN_ACTIVITY=$(2) BREAKDOWN_OUT=$(BREAKDOWN_OUT)/$(1) \
	  SDC_FILE=$(LEVEL_SDC) THREADS=$(CHECK_THREADS) \
	  MACRO_LIB_SLOW="$(call breakdown_macro_libs,slow)" MACRO_LIB_FAST="$(call breakdown_macro_libs,fast)" \
	  $(call ROUTE_CHECK,scripts/breakdown.tcl,$(BREAKDOWN_OUT)/logs/$(1).log)
	@grep -q "^breakdown: done" $(BREAKDOWN_OUT)/logs/$(1).log || { echo "breakdown: FAIL, the $(1) run did not finish"; false; }

endef

# Fast corner for the structure and hold paths, slow corner with the workload for leakage
breakdown:
	@for input in $(BREAKDOWN_INPUTS); do \
	  test -s $$input || { echo "breakdown: FAIL, missing input $$input"; exit 1; }; \
	done
	$(call breakdown_corner,fast,)
	$(call breakdown_corner,slow,$(BREAKDOWN_SIGNOFF)/activity/activity.tcl)
	@python3 scripts/breakdown.py --level $(LEVEL)$(ECO_SUFFIX) --out $(BREAKDOWN_OUT) \
	  --signoff $(BREAKDOWN_SIGNOFF) --limits $(BREAKDOWN_LIMITS) \
	  $(addprefix --hold-report ,$(BREAKDOWN_HOLD_REPORTS)) | tee $(BREAKDOWN_OUT)/tables.txt
