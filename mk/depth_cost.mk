# Cost of a shallower mesh VC buffer at the top

DEPTH_COST_BUILD := $(BUILD)/depth_cost
DEPTH_COST_DEPTHS := 8 6
DEPTH_COST_PROBE := tests/latency/noc_top_latency_probe.sv
DEPTH_COST_TABLE := runs/depth_cost.txt
DEPTH_COST_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
DEPTH_COST_RUNS := $(foreach depth,$(DEPTH_COST_DEPTHS),$(DEPTH_COST_BUILD)/depth$(depth)/runs.done)

.PHONY: depth-cost depth-cost-bad
.PRECIOUS: $(DEPTH_COST_BUILD)/depth%/obj/Vnoc_top_tb

depth-cost: $(DEPTH_COST_TABLE)

# Build the top bench with the latency probe bound in
$(DEPTH_COST_BUILD)/depth%/obj/Vnoc_top_tb: $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_INCLUDES) $(DEPTH_COST_PROBE)
	@echo "depth-cost: building the top bench at VC_DEPTH $*"
	$(call top_bench_build,$(DEPTH_COST_BUILD)/depth$*,NOC_VC_DEPTH=$*,$(DEPTH_COST_PROBE))

# Run the saturated workload as sign-off does, then again with each seed. One window of 1500 ns
# moves the rates by several percent from seed to seed. The table judges every verdict.
$(DEPTH_COST_BUILD)/depth%/runs.done: $(DEPTH_COST_BUILD)/depth%/obj/Vnoc_top_tb
	@echo "depth-cost: workload run at VC_DEPTH $*"
	$< +test=workload +period_ns=$(TOP_BENCH_PERIOD_NS) > $(@D)/workload.log 2>&1 || true
	@for seed in $(DEPTH_COST_SEEDS); do \
	  echo "depth-cost: workload run at VC_DEPTH $*, seed $$seed"; \
	  $< +test=workload +period_ns=$(TOP_BENCH_PERIOD_NS) +verilator+seed+$$seed > $(@D)/workload_seed$$seed.log 2>&1 || true; \
	done
	touch $@

# Logs of one depth, the sign-off run first, joined by commas
depth_cost_empty :=
depth_cost_space := $(depth_cost_empty) $(depth_cost_empty)
depth_cost_comma := ,
depth_cost_logs = $(subst $(depth_cost_space),$(depth_cost_comma),$(strip $(DEPTH_COST_BUILD)/depth$(1)/workload.log \
  $(foreach seed,$(DEPTH_COST_SEEDS),$(DEPTH_COST_BUILD)/depth$(1)/workload_seed$(seed).log)))

# Tabulate both depths, and stop on a failed run or a missing figure
$(DEPTH_COST_TABLE): $(DEPTH_COST_RUNS) scripts/depth_cost.py
	$(PYTHON) scripts/depth_cost.py --output $@ \
	  $(foreach depth,$(DEPTH_COST_DEPTHS),$(depth)=$(call depth_cost_logs,$(depth)))

# Drop one figure from a run's log, which the table must refuse
depth-cost-bad: $(DEPTH_COST_RUNS)
	grep -v "^FIGURE header_latency_max_ns" $(DEPTH_COST_BUILD)/depth6/workload_seed1.log > $(DEPTH_COST_BUILD)/bad_workload.log
	@if $(PYTHON) scripts/depth_cost.py --output $(DEPTH_COST_BUILD)/bad_table.txt \
	    8=$(DEPTH_COST_BUILD)/depth8/workload.log,$(DEPTH_COST_BUILD)/depth8/workload_seed1.log \
	    6=$(DEPTH_COST_BUILD)/depth6/workload.log,$(DEPTH_COST_BUILD)/bad_workload.log > $(DEPTH_COST_BUILD)/bad.log 2>&1; then \
	  echo "depth-cost-bad: the table took a run without header_latency_max_ns"; exit 1; \
	fi; \
	grep "lacks FIGURE header_latency_max_ns" $(DEPTH_COST_BUILD)/bad.log
	@echo "depth-cost-bad: the table failed as it should"
