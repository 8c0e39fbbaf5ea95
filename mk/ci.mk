# Landing checks

CI_OUT := build/signoff
CI_JOBS ?= 7
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test test-model test-docs test-bench test-bench-port test-bench-quad test-cases test-xprop test-flow test-scan

# run every step, then report the count
test:
	@passed=0; failed=0; missed=""; \
	for step in test-model test-docs test-bench test-cases test-xprop test-flow test-scan; do \
	  echo "test: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "test: failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test-model:
	python3 -m pytest -q model/test_rip_model.py

test-docs:
	python3 -c "import sys, docutils.core; [docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2}) for f in sys.argv[1:]]; print('docs: parsed', len(sys.argv) - 1, 'files')" doc/*.rst

# run both levels side by side, each with its own folder and log
test-bench:
	@mkdir -p $(CI_OUT)
	@echo "test-bench: both levels side by side, logs in $(CI_OUT)/ci_rip_*.log"
	@$(MAKE) --no-print-directory test-bench-quad > $(CI_OUT)/ci_rip_quad.log 2>&1 & quad=$$!; \
	$(MAKE) --no-print-directory test-bench-port > $(CI_OUT)/ci_rip_port.log 2>&1 & port=$$!; \
	wait $$quad; quad_status=$$?; wait $$port; port_status=$$?; \
	cat $(CI_OUT)/ci_rip_quad.log $(CI_OUT)/ci_rip_port.log; \
	[ $$quad_status -eq 0 ] && [ $$port_status -eq 0 ]

test-bench-quad: cases_bench
	signoff run signoff/rip_quad.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/ci_rip_quad

test-bench-port:
	signoff run signoff/rip_port.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_OUT)/ci_rip_port

# the bench cases of both copies, each bench built without C++ optimization for its short runs
test-cases:
	$(MAKE) --no-print-directory cases SIM_CFLAGS=-O0
	$(MAKE) --no-print-directory eco_cases SIM_CFLAGS=-O0

test-xprop:
	$(MAKE) --no-print-directory xprop

test-flow:
	$(MAKE) --no-print-directory ci

test-scan:
	$(MAKE) --no-print-directory scan_port
