# Scan shift and four-state checks in poppy

GATESIM_TOOL ?= poppy
VERIF_DIR ?= build/verif
VERIF_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Kit cell models, RVT only: the LVT and SLVT cells have the same function
VERIF_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERIF_STDCELL_FILES = $(foreach f,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,$(VERIF_STDCELL)/asap7sc7p5t_$(f).v) $(VERIF_STDCELL)/empty.v
VERIF_CELLS = $(VERIF_DIR)/cells
VERIF_SRAM_MODELS := sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv
VERIF_SIM = $(GATESIM_TOOL) sim --timescale 1ns/1ps --threads $(VERIF_THREADS) --seed 1

# Netlists under test
SCAN_PORT_NETLIST ?= build/rip_port/4_1_global.v
SCAN_QUAD_NETLIST ?= build/rip_quad/4_place.v
SCAN_QUAD_PORT_NETLIST ?= build/rip_port/4_place.v
VERIF_PORTS = $(shell sed -n 's/.*localparam int PORTS = \([0-9]*\);.*/\1/p' rtl/rip_pkg.sv)
SCAN_PORT_CHAINS = $(shell sed -n 's/.*localparam int PORT_CHAINS = \([0-9]*\);.*/\1/p' rtl/rip_pkg.sv)
SCAN_QUAD_CHAINS = $(shell echo $$(( $(VERIF_PORTS) * $(SCAN_PORT_CHAINS) + 3 )))

# RTL under the four-state check
XPROP_DESIGN ?= designs/rip_quad.json
XPROP_FALLBACK = rtl/rip_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/quad/*.sv))

.PHONY: scan_port scan_quad xprop verif_checks

# Rename the RVT models for every Vt of the netlists, in a run-time copy. Flop and latch outputs
# get 10 ps, because a zero-delay clock gate delivers its edge a step after the free clock, and a
# flop behind it would otherwise take its neighbour's new value in shift
$(VERIF_CELLS)/cells.f: $(VERIF_STDCELL_FILES) tools/gatesim.mk
	@rm -rf $(VERIF_CELLS)
	@mkdir -p $(VERIF_CELLS)
	@for vt in R L SL; do \
	  for source in $(VERIF_STDCELL_FILES); do \
	    copy=$(VERIF_CELLS)/$$(basename $$source .v)_$$vt.v; \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' $$source > $$copy; \
	    echo "-v $$copy" >> $@.new; \
	  done; \
	done
	@mv $@.new $@
	@echo "cell models: $$(grep -c . $@) files in $(VERIF_CELLS)"

# Trace a netlist's chains and shift through all of them: $(1) folder, $(2) bench, $(3) netlists, $(4) tracer arguments
define scan_shift
	@rm -rf $(1)
	@mkdir -p $(1)
	@for netlist in $(3); do \
	  test -f $$netlist || { echo "$(notdir $(1)): FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@start=$$(date +%s); \
	echo "$(notdir $(1)): tracing chains of $(firstword $(3))"; \
	python3 tests/scan/scan_chains.py $(4) --json $(1)/chains.json --plusargs $(1)/chains.f 2>&1 | tee $(1)/chains.log \
	  || { echo "$(notdir $(1)): FAIL in the chain trace, see $(1)/chains.log"; exit 1; }; \
	{ cat $(VERIF_CELLS)/cells.f; \
	  printf '%s\n' rtl/rip_pkg.sv $(VERIF_SRAM_MODELS) $(3) tests/scan/scan_shift_driver.sv tests/scan/$(2).sv; \
	} > $(1)/files.f; \
	echo "$(notdir $(1)): shifting in the simulator"; \
	$(VERIF_SIM) -nospecify -f $(1)/files.f -f $(1)/chains.f --top $(2) 2>&1 | tee $(1)/sim.log \
	  || { echo "$(notdir $(1)): FAIL, see $(1)/sim.log"; exit 1; }; \
	grep -q '^scan shift: PASS' $(1)/sim.log || { echo "$(notdir $(1)): FAIL, no pass line in $(1)/sim.log"; exit 1; }; \
	echo "$(notdir $(1)): PASS in $$(( $$(date +%s) - start )) s"
endef

# Partition netlist, copied first so that a running flow cannot change it under the check
scan_port: $(VERIF_CELLS)/cells.f
	@mkdir -p $(VERIF_DIR)/scan_port_input
	@test -f $(SCAN_PORT_NETLIST) || { echo "scan_port: FAIL, no netlist $(SCAN_PORT_NETLIST)"; exit 1; }
	@cp $(SCAN_PORT_NETLIST) $(VERIF_DIR)/scan_port_input/rip_port.v
	$(call scan_shift,$(VERIF_DIR)/scan_port,rip_port_scan_tb,$(VERIF_DIR)/scan_port_input/rip_port.v,\
	  $(VERIF_DIR)/scan_port_input/rip_port.v --top rip_port --chains $(SCAN_PORT_CHAINS))

# Top netlist with every partition as its own netlist, so chains 0 to 15 run through them
scan_quad: $(VERIF_CELLS)/cells.f
	@mkdir -p $(VERIF_DIR)/scan_quad_input
	@for netlist in $(SCAN_QUAD_NETLIST) $(SCAN_QUAD_PORT_NETLIST); do \
	  test -f $$netlist || { echo "scan_quad: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@cp $(SCAN_QUAD_NETLIST) $(VERIF_DIR)/scan_quad_input/rip_quad.v
	@cp $(SCAN_QUAD_PORT_NETLIST) $(VERIF_DIR)/scan_quad_input/rip_port.v
	$(call scan_shift,$(VERIF_DIR)/scan_quad,rip_quad_scan_tb,\
	  $(VERIF_DIR)/scan_quad_input/rip_quad.v $(VERIF_DIR)/scan_quad_input/rip_port.v,\
	  $(VERIF_DIR)/scan_quad_input/rip_quad.v --top rip_quad --chains $(SCAN_QUAD_CHAINS) \
	  --block rip_port $(VERIF_DIR)/scan_quad_input/rip_port.v $(SCAN_PORT_CHAINS))

# Four-state RTL run of the top: no control output unknown after reset
xprop:
	@rm -rf $(VERIF_DIR)/xprop
	@mkdir -p $(VERIF_DIR)/xprop
	@start=$$(date +%s); \
	if [ -f $(XPROP_DESIGN) ]; then \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(XPROP_DESIGN) \
	    > $(VERIF_DIR)/xprop/files.f; \
	  echo "xprop: sources from $(XPROP_DESIGN)"; \
	else \
	  printf '%s\n' $(XPROP_FALLBACK) > $(VERIF_DIR)/xprop/files.f; \
	  echo "xprop: no $(XPROP_DESIGN), sources from rtl/"; \
	fi; \
	printf '%s\n' $(VERIF_SRAM_MODELS) "-v $(VERIF_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
	  tests/xprop/rip_quad_xprop_tb.sv >> $(VERIF_DIR)/xprop/files.f; \
	$(VERIF_SIM) -f $(VERIF_DIR)/xprop/files.f --top rip_quad_xprop_tb 2>&1 | tee $(VERIF_DIR)/xprop/sim.log \
	  || { echo "xprop: FAIL, see $(VERIF_DIR)/xprop/sim.log"; exit 1; }; \
	grep -q '^xprop: PASS' $(VERIF_DIR)/xprop/sim.log || { echo "xprop: FAIL, no pass line in $(VERIF_DIR)/xprop/sim.log"; exit 1; }; \
	echo "xprop: PASS in $$(( $$(date +%s) - start )) s"

# All three; each runs, and the target fails if any failed
verif_checks:
	@failed=""; \
	for check in scan_port scan_quad xprop; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "verif_checks: FAIL$$failed"; exit 1; fi; \
	echo "verif_checks: PASS"
