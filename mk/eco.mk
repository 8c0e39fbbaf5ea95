# Late change: patched copy of the sources and its testbench runs

.PHONY: eco_source eco_sim eco_model

# The frozen sources stay as they are; the patches of eco/ go onto a copy
ECO_SRC := $(BUILD_ROOT)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb model designs
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*')

# Copy the sources and apply every patch, which must apply without fuzz
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_INPUTS) mk/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file to $(ECO_SRC)"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco_source: $(ECO_SRC)/patched

# Run every testbench run on the patched copy in Verilator
eco_sim: eco_source
	@$(MAKE) --no-print-directory SIM_ROOT=$(ECO_SRC) SIM_DIR=$(BUILD_ROOT)/eco/tb sim-verilator

# Run the model's tests with the patched model
eco_model: eco_source
	@python3 -c "import sys; sys.path.insert(0, '$(ECO_SRC)/model'); import rip_model; assert rip_model.STALL_RULE == 'eco', 'the patch does not set the eco stall rule'; print('eco: model stall rule', rip_model.STALL_RULE)"
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_rip_model.py
