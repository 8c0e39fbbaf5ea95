# Sign-off of both levels and the project's own checks

.PHONY: signoff own_checks own_flat_sessions own_flat_timing own_flat_clocks own_clock_slew own_slvt_share \
  own_utilization own_channels own_flat_session

# Cores of each sign-off run; up to three steps of make signoff run at once. SIGNOFF_ARGS=--record
# writes each run's figures to runs/signoff.csv, to be committed after a change that moves them
SIGNOFF_CORES ?= 6
SIGNOFF_ARGS ?=

# Folders: sign-off reports of each level, and the own checks' sessions and logs
SIGNOFF_PORT_OUT ?= $(BUILD_ROOT)/signoff/signoff_rip_port
SIGNOFF_QUAD_OUT ?= $(BUILD_ROOT)/signoff/signoff_rip_quad
OWN_DIR ?= $(BUILD_ROOT)/own_checks
OWN_FLAT_DIR = $(OWN_DIR)/flat

# Routed views of each level that the flow writes
OWN_PORT_DEF ?= $(BUILD_ROOT)/rip_port/final.def
OWN_PORT_PLACED_DEF ?= $(BUILD_ROOT)/rip_port/4_place.def
OWN_PORT_NETLIST ?= $(BUILD_ROOT)/rip_port/final.v
OWN_QUAD_DEF ?= $(BUILD_ROOT)/rip_quad/final.def
OWN_QUAD_NETLIST ?= $(BUILD_ROOT)/rip_quad/final.v
OWN_PORT_LEF ?= $(BUILD_ROOT)/rip_port/abstract/rip_port.lef
OWN_MACRO_LIB_FILES = $(foreach m,$(MACROS),$(NLDM)/$(m).lib)
OWN_MACRO_LEF_FILES = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Flat timing reads the layout and the parasitics that sign-off wrote for each level, slow corner
# with SS and fast with FF; an empty SPEF leaves that level's wires without parasitics, and fails
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_PORT_NETLIST ?= $(SIGNOFF_PORT_OUT)/layout/final.v
FLAT_QUAD_NETLIST ?= $(SIGNOFF_QUAD_OUT)/layout/final.v
FLAT_PORT_SPEF_slow ?= $(SIGNOFF_PORT_OUT)/parasitics/SS.spef
FLAT_PORT_SPEF_fast ?= $(SIGNOFF_PORT_OUT)/parasitics/FF.spef
FLAT_QUAD_SPEF_slow ?= $(SIGNOFF_QUAD_OUT)/parasitics/SS.spef
FLAT_QUAD_SPEF_fast ?= $(SIGNOFF_QUAD_OUT)/parasitics/FF.spef
FLAT_SDC := constraints/rip_quad.sdc
FLAT_LIMITS_FILE := signoff/rip_quad.limits.toml

# Copy a netlist without its physical cells (taps and fill have no pins): $(1) source, $(2) copy
define own_netlist_copy
	@test -f $(1) || { echo "flat timing: FAIL, missing netlist $(1)"; exit 1; }
	@grep -vE '^\s*[A-Za-z_][A-Za-z0-9_$$]*\s+\S+\s*\(\);\s*$$' $(1) > $(2)
endef

# Time one mode at one corner: $(1) mode, $(2) corner
define own_flat_session
	@echo "flat timing: $(1) at the $(2) corner"
	@rm -f $(OWN_FLAT_DIR)/$(1)_$(2).rpt
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(OWN_FLAT_DIR)/$(1)_$(2).rpt \
	  FLAT_TOP=rip_quad FLAT_PARTITION=rip_port FLAT_MACROS="$(MACROS)" \
	  FLAT_TOP_NETLIST=$(OWN_FLAT_DIR)/rip_quad.v FLAT_PORT_NETLIST=$(OWN_FLAT_DIR)/rip_port.v \
	  FLAT_TOP_SPEF="$(FLAT_QUAD_SPEF_$(2))" FLAT_PORT_SPEF="$(FLAT_PORT_SPEF_$(2))" \
	  FLAT_MACRO_LIB_FILES="$(OWN_MACRO_LIB_FILES)" FLAT_MACRO_LEF_FILES="$(OWN_MACRO_LEF_FILES)" \
	  FLAT_LIMITS=$(OWN_FLAT_DIR)/limits.tcl \
	  SDC_FILE=$(FLAT_SDC) $(call ROUTE_CHECK,scripts/flat_timing.tcl,$(OWN_FLAT_DIR)/$(1)_$(2).log)

endef

# Every mode at both corners, one session at a time, as sign-off times them
own_flat_sessions:
	@rm -rf $(OWN_FLAT_DIR)
	@mkdir -p $(OWN_FLAT_DIR)
	$(call own_netlist_copy,$(FLAT_QUAD_NETLIST),$(OWN_FLAT_DIR)/rip_quad.v)
	$(call own_netlist_copy,$(FLAT_PORT_NETLIST),$(OWN_FLAT_DIR)/rip_port.v)
	@python3 scripts/check_flat_timing.py limits --limits $(FLAT_LIMITS_FILE) --out $(OWN_FLAT_DIR)/limits.tcl
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(MAKE) --no-print-directory own_flat_session FLAT_SESSION_MODE=$(mode) FLAT_SESSION_CORNER=$(corner) || status=1;)) \
	exit $$status

# One session, for the loop above
own_flat_session:
	$(call own_flat_session,$(FLAT_SESSION_MODE),$(FLAT_SESSION_CORNER))

# Flat setup and hold, against the locked limits
own_flat_timing:
	@python3 scripts/check_flat_timing.py timing --reports $(OWN_FLAT_DIR) --limits $(FLAT_LIMITS_FILE) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Clock arrival across both levels, and port registers against the mean
own_flat_clocks:
	@python3 scripts/check_flat_timing.py clocks --reports $(OWN_FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Clock tree slew of each level on its final layout, in every mode at both corners, with the wires
# that sign-off extracted for that corner, against the limit in the level's SDC.
# CLOCK_SLEW_LIMIT_PS replaces the SDC's value, to test the check.
CLOCK_SLEW_DIR = $(OWN_DIR)/clock_slew
CLOCK_SLEW_LEVELS := rip_port rip_quad
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_CORNERS := slow fast
CLOCK_SLEW_LIMIT_PS ?=
CLOCK_SLEW_DB_rip_port ?= $(BUILD_ROOT)/rip_port/final.odb
CLOCK_SLEW_DB_rip_quad ?= $(BUILD_ROOT)/rip_quad/final.odb
CLOCK_SLEW_SPEF_rip_port_slow ?= $(SIGNOFF_PORT_OUT)/parasitics/SS.spef
CLOCK_SLEW_SPEF_rip_port_fast ?= $(SIGNOFF_PORT_OUT)/parasitics/FF.spef
CLOCK_SLEW_SPEF_rip_quad_slow ?= $(SIGNOFF_QUAD_OUT)/parasitics/SS.spef
CLOCK_SLEW_SPEF_rip_quad_fast ?= $(SIGNOFF_QUAD_OUT)/parasitics/FF.spef
CLOCK_SLEW_SDC_rip_port := constraints/rip_port.sdc
CLOCK_SLEW_SDC_rip_quad := constraints/rip_quad.sdc
CLOCK_SLEW_ABSTRACT ?= $(BUILD_ROOT)/rip_port/abstract
CLOCK_SLEW_LIBS_rip_port_slow = $(LIB_SLOW) $(OWN_MACRO_LIB_FILES)
CLOCK_SLEW_LIBS_rip_port_fast = $(LIB_FAST) $(OWN_MACRO_LIB_FILES)
CLOCK_SLEW_LIBS_rip_quad_slow = $(LIB_SLOW) $(NLDM)/fakeregfile_128x64.lib $(CLOCK_SLEW_ABSTRACT)/rip_port_slow.lib
CLOCK_SLEW_LIBS_rip_quad_fast = $(LIB_FAST) $(NLDM)/fakeregfile_128x64.lib $(CLOCK_SLEW_ABSTRACT)/rip_port_fast.lib

# Measure one level in one mode at one corner: $(1) level, $(2) mode, $(3) corner
clock_slew_session = echo "clock slew: $(1) $(2) at the $(3) corner"; \
  SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_REPORT=$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).rpt SLEW_DB=$(CLOCK_SLEW_DB_$(1)) \
  SLEW_SPEF=$(CLOCK_SLEW_SPEF_$(1)_$(3)) SLEW_LIBS="$(CLOCK_SLEW_LIBS_$(1)_$(3))" \
  SLEW_LIMITS="$$(cat $(CLOCK_SLEW_DIR)/$(1).limits)" SDC_FILE=$(CLOCK_SLEW_SDC_$(1)) \
  $(call ROUTE_CHECK,scripts/clock_slew.tcl,$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).log)

# Every session, one at a time, then the verdict over all reports; a session that fails leaves
# no report, which fails the verdict
own_clock_slew:
	@rm -rf $(CLOCK_SLEW_DIR)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; \
	$(foreach level,$(CLOCK_SLEW_LEVELS),\
	  python3 scripts/check_clock_slew.py limits --sdc $(CLOCK_SLEW_SDC_$(level)) --override "$(CLOCK_SLEW_LIMIT_PS)" \
	    > $(CLOCK_SLEW_DIR)/$(level).limits || status=1; \
	  $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
	    $(call clock_slew_session,$(level),$(mode),$(corner)) || status=1;))) \
	python3 scripts/check_clock_slew.py judge --reports $(CLOCK_SLEW_DIR) --levels $(CLOCK_SLEW_LEVELS) \
	  --modes $(CLOCK_SLEW_MODES) --corners $(CLOCK_SLEW_CORNERS) || status=1; \
	exit $$status

# SLVT share of the routed cells of each level
own_slvt_share:
	@python3 scripts/check_slvt.py --level rip_port $(OWN_PORT_NETLIST) rip_port --level rip_quad $(OWN_QUAD_NETLIST) rip_quad

# Utilization of the partition, placed and routed. A changed partition names its sign-off
# configuration, whose own goal replaces the routed window, and the frozen DEF that it starts from.
OWN_UTILIZATION_GOALS ?=
OWN_UTILIZATION_START ?=
own_utilization:
	@status=0; \
	python3 scripts/check_utilization.py --stage placed --settings flow/rip_port.tcl --def $(OWN_PORT_PLACED_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(OWN_MACRO_LEF_FILES) || status=1; \
	python3 scripts/check_utilization.py --stage routed --def $(OWN_PORT_DEF) \
	  $(if $(OWN_UTILIZATION_GOALS),--goals $(OWN_UTILIZATION_GOALS) --start $(OWN_UTILIZATION_START)) \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(OWN_MACRO_LEF_FILES) || status=1; \
	exit $$status

# Plain channels between the partitions of the top
own_channels:
	@python3 scripts/check_channels.py --def $(OWN_QUAD_DEF) --partition rip_port \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(OWN_MACRO_LEF_FILES) $(OWN_PORT_LEF)

# Run steps into their logs, each once the steps it needs have passed, and fail if any failed:
# $(1) folder, $(2) steps as name:needs,needs, $(3) name of the run, $(4) target prefix of a step,
# $(5) steps at once. The own checks run one at a time, since the flat sessions take much memory
SIGNOFF_STEP_JOBS ?= 3
OWN_STEP_JOBS ?= 1
define run_steps
	@MAKE="$(MAKE)" scripts/run_steps.sh $(1) $(3) $(4) $(5) $(2)
endef

# The own checks on the existing outputs; the flat sessions feed the two flat checks
OWN_STEPS := flat_sessions: flat_timing:flat_sessions flat_clocks:flat_sessions clock_slew: \
  slvt_share: utilization: channels:

own_checks:
	$(call run_steps,$(OWN_DIR)/logs,$(OWN_STEPS),own_checks,own_,$(OWN_STEP_JOBS))

# Whole sign-off: every level to GDS from its sources, the command at each level, the scan shift
# through every chain of the routed netlists, the four-state run and the own checks
SIGNOFF_LOG_DIR ?= $(BUILD_ROOT)/signoff/make_signoff
# The top's levels check reads the partition's run, the two scan steps share their cell models, and
# the own checks read the parasitics of both runs, whatever their verdicts
SIGNOFF_STEPS := port_gds: port_views:port_gds quad_gds:port_views \
  signoff_port:port_views signoff_quad:quad_gds,~signoff_port \
  scan_port:port_gds scan_quad:quad_gds,scan_port xprop: own_checks:~signoff_port,~signoff_quad

# Release bars of each level on the same layouts, once its run has recorded its figures, in a folder
# of their own, after every other step. A level with an open item fails them. SIGNOFF_RELEASE=0 leaves
# them out
SIGNOFF_RELEASE ?= 1
SIGNOFF_RELEASE_ARGS := --release
RELEASE_PORT_OUT ?= $(BUILD_ROOT)/signoff/release_rip_port
RELEASE_QUAD_OUT ?= $(BUILD_ROOT)/signoff/release_rip_quad
RELEASE_STEPS := release_port:~signoff_port release_quad:~signoff_quad

# Run the command on one level; only SIGNOFF PASS passes, since OPEN leaves a pending miss: $(1) configuration,
# $(2) folder, $(3) arguments in place of SIGNOFF_ARGS
define signoff_level
	@status=0; signoff run $(1) -j $(SIGNOFF_CORES) $(if $(3),$(3),$(SIGNOFF_ARGS)) --out $(2) || status=$$?; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(2)/report.json \
	  2>/dev/null || echo none); \
	echo "$(notdir $(2)): signoff exit $$status, verdict $$verdict"; \
	test $$status -eq 0 && test "$$verdict" = PASS
endef
.PHONY: $(addprefix signoff-step-,port_gds port_views quad_gds signoff_port signoff_quad scan_port scan_quad xprop own_checks \
  release_port release_quad)
signoff-step-port_gds:
	$(MAKE) --no-print-directory LEVEL=rip_port gds
signoff-step-port_views:
	$(MAKE) --no-print-directory LEVEL=rip_port abstract
signoff-step-quad_gds:
	$(MAKE) --no-print-directory LEVEL=rip_quad gds
signoff-step-signoff_port:
	$(call signoff_level,signoff/rip_port.toml,$(SIGNOFF_PORT_OUT))
signoff-step-signoff_quad: cases_bench
	$(call signoff_level,signoff/rip_quad.toml,$(SIGNOFF_QUAD_OUT))
signoff-step-release_port:
	$(call signoff_level,signoff/rip_port.toml,$(RELEASE_PORT_OUT),$(SIGNOFF_RELEASE_ARGS))
signoff-step-release_quad: cases_bench
	$(call signoff_level,signoff/rip_quad.toml,$(RELEASE_QUAD_OUT),$(SIGNOFF_RELEASE_ARGS))
signoff-step-scan_port:
	$(MAKE) --no-print-directory scan_port SCAN_PORT_NETLIST=$(OWN_PORT_NETLIST)
signoff-step-scan_quad:
	$(MAKE) --no-print-directory scan_quad SCAN_QUAD_NETLIST=$(OWN_QUAD_NETLIST) \
	  SCAN_QUAD_PORT_NETLIST=$(OWN_PORT_NETLIST)
signoff-step-xprop:
	$(MAKE) --no-print-directory xprop
signoff-step-own_checks:
	$(MAKE) --no-print-directory own_checks

signoff:
	$(call run_steps,$(SIGNOFF_LOG_DIR),$(SIGNOFF_STEPS) $(if $(filter 1,$(SIGNOFF_RELEASE)),$(RELEASE_STEPS)),signoff,\
	  signoff-step-,$(SIGNOFF_STEP_JOBS))
