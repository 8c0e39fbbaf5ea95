# Hand-off to chip integration, for the frozen design and for the late change

.PHONY: handoff handoff_frozen handoff_eco

HANDOFF_DIR := $(BUILD_ROOT)/handoff

# Settings of each set: make's switch, the sign-off folders and the own checks' folder
HANDOFF_frozen := ECO=0 OWN_DIR=$(BUILD_ROOT)/own_checks
HANDOFF_eco := $(OWN_ECO_SETTINGS)
HANDOFF_OWN_frozen := $(BUILD_ROOT)/own_checks
HANDOFF_OWN_eco := $(BUILD_ROOT)/own_checks_eco

# Collect one set: the views of both levels, the partition's budgets, and flat timing on the
# parasitics that sign-off extracted for that set: $(1) set
define handoff_set
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)/rip_port $(HANDOFF_DIR)/$(1)/rip_quad $(HANDOFF_DIR)/$(1)/budgets $(HANDOFF_DIR)/$(1)/flat_timing
	$(MAKE) --no-print-directory LEVEL=rip_port $(HANDOFF_$(1)) views
	$(MAKE) --no-print-directory LEVEL=rip_quad $(HANDOFF_$(1)) views
	@cp $(BUILD_ROOT)/rip_port$(if $(filter eco,$(1)),_eco)/views/* $(HANDOFF_DIR)/$(1)/rip_port/
	@cp $(BUILD_ROOT)/rip_quad$(if $(filter eco,$(1)),_eco)/views/* $(HANDOFF_DIR)/$(1)/rip_quad/
	@python3 scripts/port_budgets.py --out $(HANDOFF_DIR)/$(1)/budgets --sdc \
	  $(foreach m,$(VIEW_MODES),$(m)=$(HANDOFF_DIR)/$(1)/rip_port/rip_port_$(m).sdc)
	$(MAKE) --no-print-directory $(HANDOFF_$(1)) own_flat_sessions
	@status=0; { $(MAKE) --no-print-directory $(HANDOFF_$(1)) own_flat_timing && \
	  $(MAKE) --no-print-directory $(HANDOFF_$(1)) own_flat_clocks; } > $(HANDOFF_DIR)/$(1)/flat_timing/verdict.txt 2>&1 \
	  || status=$$?; cat $(HANDOFF_DIR)/$(1)/flat_timing/verdict.txt; \
	  cp $(HANDOFF_OWN_$(1))/flat/*.rpt $(HANDOFF_DIR)/$(1)/flat_timing/; \
	  cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS; \
	  echo "handoff: $(HANDOFF_DIR)/$(1), $$(wc -l < SHA256SUMS) files"; exit $$status
endef

handoff_frozen:
	$(call handoff_set,frozen)

handoff_eco:
	$(call handoff_set,eco)

# Both sets; flat timing needs each set's sign-off runs (make signoff) for their parasitics
handoff: handoff_frozen handoff_eco
