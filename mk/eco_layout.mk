# Late change on the routed levels: the partition's ECO stage, the top's renewed views and layout

.PHONY: eco_change eco_level

# Run the late change on a level after the patched copy of the sources is made. Each level builds
# in $(BUILD_ROOT)/LEVEL_eco; the top reads the partition's change, so run that first.
eco_change: eco_source
	$(MAKE) --no-print-directory ECO=1 LEVEL=$(LEVEL) eco_level

ifeq ($(ECO),1)
ECO_FROZEN_DIR := $(BUILD_ROOT)/$(LEVEL)

# A level's change: its layout, GDS and abstract
eco_level: $(BUILD_DIR)/final.gds abstract

ifeq ($(LEVEL),rip_port)
# Cones of the changed registers: the patched and frozen synthesized netlists compared cone end by
# cone end, and the patch for the frozen database
ECO_CONE_INPUTS = $(BUILD_DIR)/1_synth.v $(ECO_FROZEN_DIR)/1_synth.v $(ECO_FROZEN_DIR)/final.v scripts/eco_cones.py
$(BUILD_DIR)/eco_patch.sum: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_sum,$@,$(ECO_CONE_INPUTS),$(LIB_SLOW) $(MACRO_LIB_FILES))
$(BUILD_DIR)/eco_patch.tcl: $(BUILD_DIR)/eco_patch.sum
	@echo "change cones: $(DESIGN_TOP)"
	@python3 scripts/eco_cones.py --frozen $(ECO_FROZEN_DIR)/1_synth.v \
	  --frozen-registers $(ECO_FROZEN_DIR)/1_synth/registers.tsv --changed $(BUILD_DIR)/1_synth.v \
	  --changed-registers $(SYNTH_DIR)/registers.tsv --layout $(ECO_FROZEN_DIR)/final.v \
	  --lib $(LIB_SLOW) $(MACRO_LIB_FILES) --out $@ --report $(BUILD_DIR)/eco_cones.rpt \
	  > $(LOG_DIR)/eco_cones.log 2>&1 || { tail -20 $(LOG_DIR)/eco_cones.log; rm -f $@; false; }
	@grep '^eco cones' $(LOG_DIR)/eco_cones.log

# The change on the frozen routed database and its parasitics: patch, placement of the new and
# resized cells alone, repair, incremental routing, fill and the final views
$(BUILD_DIR)/final.sum: $(BUILD_DIR)/eco_patch.tcl FORCE
	$(call content_sum,$@,$< $(ECO_FROZEN_DIR)/final.odb $(ECO_FROZEN_DIR)/final.spef $(LEVEL_SDC) \
	  flow/eco_partition.tcl $(BACKEND_COMMON),$(BACKEND_SETTINGS))
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sum
	@echo "change on the routed layout: $(DESIGN_TOP)"
	@STAGE_IN=$(ECO_FROZEN_DIR)/final.odb ECO_FROZEN_SPEF=$(ECO_FROZEN_DIR)/final.spef \
	  ECO_PATCH=$(BUILD_DIR)/eco_patch.tcl STAGE_OUT=$(BUILD_DIR)/final SDC_FILE=$(LEVEL_SDC) \
	  $(call ROUTE,flow/eco_partition.tcl,$(LOG_DIR)/eco_partition.log)
	@grep '^eco:' $(LOG_DIR)/eco_partition.log | grep -v 'on the clock net'
	@echo "router violations: $$(grep -c '^violation type' $(BUILD_DIR)/final.drc.rpt || true)"
	@cat $(BUILD_DIR)/final.summary
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb
endif

ifeq ($(LEVEL),rip_quad)
# The top's own layout stays as frozen: its database, netlist and parasitics are taken as they are,
# and only the partition's views and GDS are new
ECO_TOP_FILES := final.odb final.def final.v final.spef final.summary
$(BUILD_DIR)/final.odb: $(addprefix $(ECO_FROZEN_DIR)/,$(ECO_TOP_FILES))
	@mkdir -p $(LOG_DIR)
	@echo "frozen layout of $(DESIGN_TOP) from $(ECO_FROZEN_DIR)"
	@cp $(addprefix $(ECO_FROZEN_DIR)/,$(ECO_TOP_FILES)) $(BUILD_DIR)/
	@cd $(BUILD_DIR) && sha256sum $(ECO_TOP_FILES) > frozen.sha256
$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb
endif
endif

# Sign-off of the change at both levels, with its own folders, after the frozen levels; the design
# description names the patched copy under build/eco/src, and is written anew for another build root
SIGNOFF_PORT_ECO_OUT ?= $(BUILD_ROOT)/signoff/rip_port_eco
SIGNOFF_QUAD_ECO_OUT ?= $(BUILD_ROOT)/signoff/rip_quad_eco
ECO_DESIGN_DIR := $(BUILD_ROOT)/eco/designs
$(ECO_DESIGN_DIR)/%.json: designs/%.json FORCE
	@mkdir -p $(ECO_DESIGN_DIR)
	@sed 's|"build/eco/src/|"$(ECO_SRC)/|' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run the command on one level of the change; only SIGNOFF PASS passes: $(1) level, $(2) folder, $(3) more options,
# $(4) arguments in place of SIGNOFF_ARGS
define signoff_eco_level
	@status=0; signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(if $(4),$(4),$(SIGNOFF_ARGS)) --out $(2) -D root=$(BUILD_ROOT) \
	  -D design=$(ECO_DESIGN_DIR)/$(1).json $(3) || status=$$?; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(2)/report.json \
	  2>/dev/null || echo none); \
	echo "$(notdir $(2)): signoff exit $$status, verdict $$verdict"; \
	test $$status -eq 0 && test "$$verdict" = PASS
endef

# The own checks on the changed levels: flat timing and clocks across both, clock slew, SLVT share,
# utilization (placed as frozen, routed after the change against the change's own goal), channels
# and the top's drop
OWN_ECO_SETTINGS = ECO=1 OWN_DIR=$(BUILD_ROOT)/own_checks_eco \
  SIGNOFF_PORT_OUT=$(SIGNOFF_PORT_ECO_OUT) SIGNOFF_QUAD_OUT=$(SIGNOFF_QUAD_ECO_OUT) \
  OWN_PORT_DEF=$(BUILD_ROOT)/rip_port_eco/final.def OWN_PORT_PLACED_DEF=$(BUILD_ROOT)/rip_port/4_place.def \
  OWN_UTILIZATION_GOALS=signoff/rip_port_eco.toml OWN_UTILIZATION_START=$(BUILD_ROOT)/rip_port/final.def \
  OWN_PORT_NETLIST=$(BUILD_ROOT)/rip_port_eco/final.v OWN_QUAD_DEF=$(BUILD_ROOT)/rip_quad_eco/final.def \
  OWN_QUAD_NETLIST=$(BUILD_ROOT)/rip_quad_eco/final.v OWN_PORT_LEF=$(BUILD_ROOT)/rip_port_eco/abstract/rip_port.lef \
  CLOCK_SLEW_DB_rip_port=$(BUILD_ROOT)/rip_port_eco/final.odb CLOCK_SLEW_DB_rip_quad=$(BUILD_ROOT)/rip_quad_eco/final.odb \
  CLOCK_SLEW_ABSTRACT=$(BUILD_ROOT)/rip_port_eco/abstract OWN_TOP_IR_LOG=$(BUILD_ROOT)/rip_quad_eco/logs/ir_final.log
.PHONY: own_checks_eco
own_checks_eco:
	$(MAKE) --no-print-directory own_checks $(OWN_ECO_SETTINGS)

# Steps of make signoff for the change, after the frozen levels
SIGNOFF_STEPS += eco_port:port_views,quad_gds eco_quad:eco_port \
  signoff_eco_port:eco_port signoff_eco_quad:eco_quad,~signoff_eco_port \
  scan_eco_port:eco_port scan_eco_quad:eco_quad,scan_eco_port own_checks_eco:~signoff_eco_port,~signoff_eco_quad
RELEASE_PORT_ECO_OUT ?= $(BUILD_ROOT)/signoff/release_rip_port_eco
RELEASE_QUAD_ECO_OUT ?= $(BUILD_ROOT)/signoff/release_rip_quad_eco
RELEASE_STEPS += release_eco_port:~signoff_eco_port release_eco_quad:~signoff_eco_quad
.PHONY: $(addprefix signoff-step-,eco_port eco_quad signoff_eco_port signoff_eco_quad scan_eco_port scan_eco_quad \
  own_checks_eco release_eco_port release_eco_quad)
signoff-step-eco_port:
	$(MAKE) --no-print-directory LEVEL=rip_port eco_change
signoff-step-eco_quad:
	$(MAKE) --no-print-directory LEVEL=rip_quad eco_change
signoff-step-signoff_eco_port: $(ECO_DESIGN_DIR)/rip_port_eco.json
	$(call signoff_eco_level,rip_port_eco,$(SIGNOFF_PORT_ECO_OUT))
signoff-step-signoff_eco_quad: $(ECO_DESIGN_DIR)/rip_quad_eco.json eco_cases_bench
	$(call signoff_eco_level,rip_quad_eco,$(SIGNOFF_QUAD_ECO_OUT),-D partition_run=$(SIGNOFF_PORT_ECO_OUT))
signoff-step-release_eco_port: $(ECO_DESIGN_DIR)/rip_port_eco.json
	$(call signoff_eco_level,rip_port_eco,$(RELEASE_PORT_ECO_OUT),,$(SIGNOFF_RELEASE_ARGS))
signoff-step-release_eco_quad: $(ECO_DESIGN_DIR)/rip_quad_eco.json eco_cases_bench
	$(call signoff_eco_level,rip_quad_eco,$(RELEASE_QUAD_ECO_OUT),-D partition_run=$(SIGNOFF_PORT_ECO_OUT),$(SIGNOFF_RELEASE_ARGS))
signoff-step-scan_eco_port:
	$(MAKE) --no-print-directory scan_port VERIF_DIR=$(BUILD_ROOT)/verif_eco SCAN_PORT_NETLIST=$(BUILD_ROOT)/rip_port_eco/final.v
signoff-step-scan_eco_quad:
	$(MAKE) --no-print-directory scan_quad VERIF_DIR=$(BUILD_ROOT)/verif_eco SCAN_QUAD_NETLIST=$(BUILD_ROOT)/rip_quad_eco/final.v \
	  SCAN_QUAD_PORT_NETLIST=$(BUILD_ROOT)/rip_port_eco/final.v
signoff-step-own_checks_eco:
	$(MAKE) --no-print-directory own_checks_eco
