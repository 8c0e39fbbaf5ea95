# Bench cases: the runs of the released bench that test the defects mended after the RTL freeze

.PHONY: cases cases_one

CASES_RUNS := test=ring_core_reset,seed=21 test=stale_score,seed=22 test=short_stream,seed=23 test=last_two_vcs,seed=24 \
  test=late_body,seed=25 test=allocator_order,seed=26 test=selection_views,seed=27

# Build the bench in Verilator and run only the cases, judged as tools/sim.mk judges
cases:
	$(if $(value sim_judge),,$(error cases: tools/sim.mk is not read, so no run can be judged))
	@$(MAKE) --no-print-directory SIM_RUNS="$(CASES_RUNS)" sim-verilator

# One run of the bench: make cases_one RUN=test=latency,seed=2
cases_one:
	@$(MAKE) --no-print-directory sim-one RUN=$(RUN)

# Extra bench of the sign-off command: the bench under a top of its own, for the runs beyond the twelve
# that the design description holds (tests/cases/extra_bench.py writes it)
CASES_BENCH_DIR := $(BUILD_ROOT)/cases/bench
CASES_BENCH := $(CASES_BENCH_DIR)/rip_quad_cases_tb.sv
$(CASES_BENCH): tb/rip_quad_tb.sv signoff/rip_quad.toml designs/rip_quad.json tests/cases/extra_bench.py
	@mkdir -p $(CASES_BENCH_DIR)
	python3 tests/cases/extra_bench.py --bench tb/rip_quad_tb.sv --top rip_quad_cases_tb \
	  --config signoff/rip_quad.toml --design designs/rip_quad.json -o $@

.PHONY: cases_bench
cases_bench: $(CASES_BENCH)
