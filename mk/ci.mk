# Continuous integration

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

# Memory of each step's commands, one line a command
CI_MEMORY_LOG := $(BUILD)/memory/ci_peaks.tsv
ci_measure = $(PYTHON) scripts/peak_memory.py --out $(CI_MEMORY_LOG) --label $(1) --

# Stage that each level reaches in CI: both route in full
CI_TILE_STAGE ?= finish
CI_TOP_STAGE ?= finish

.PHONY: ci ci-function ci-flow ci-eco ci-early ci-logic ci-checks

ci: ci-function ci-flow ci-eco ci-early ci-logic ci-checks
	@echo "ci: every step passed"

# Run the benches, their coverage and mutants on the RTL, the benches at the grade's clock, and
# the ECO's benches on its patched RTL
ci-function:
	@echo "ci: benches, coverage and mutants of both levels"
	$(call ci_measure,tile_function) $(SIGNOFF) run signoff/noc_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function
	$(call ci_measure,top_function) $(SIGNOFF) run signoff/noc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	@echo "ci: benches of both levels at the 1,333 MHz grade"
	$(call ci_measure,tile_function_1333) $(SIGNOFF) run signoff/noc_tile_1333.toml --only design,bench --out $(CI_OUT)/tile_function_1333
	$(call ci_measure,top_function_1333) $(SIGNOFF) run signoff/noc_top_1333.toml --only design,bench --out $(CI_OUT)/top_function_1333
	@echo "ci: the ECO's patched RTL and benches"
	$(MAKE) eco-copy
	$(call ci_measure,eco_function) $(SIGNOFF) run signoff/noc_top_eco.toml --only lock,design,bench --out $(CI_OUT)/eco_function
	$(call ci_measure,eco_mutants) $(MAKE) eco-mutants

# Lay out every level at full size
ci-flow:
	@echo "ci: tile layout through $(CI_TILE_STAGE), top through $(CI_TOP_STAGE)"
	$(call ci_measure,tile_flow) $(MAKE) tile
	$(PYTHON) scripts/flow_gate.py --level tile --build $(BUILD)/tile --stage $(CI_TILE_STAGE)
	$(call ci_measure,top_flow) $(MAKE) $(if $(filter finish,$(CI_TOP_STAGE)),top,top-$(CI_TOP_STAGE))
	$(PYTHON) scripts/flow_gate.py --level top --build $(BUILD)/top --stage $(CI_TOP_STAGE) \
	  --routed-stages route balance eco

# Carry out the ECO on the routed top and hold its masks and function
ci-eco: ci-flow
	@echo "ci: policy lock ECO on the routed top"
	$(call ci_measure,eco_flow) $(MAKE) eco
	@[ -f $(BUILD)/eco/reports/lock_drc.rpt ] || { echo "ci: the ECO wrote no DRC report"; exit 1; }
	@[ ! -s $(BUILD)/eco/reports/lock_drc.rpt ] || { echo "ci: the ECO's routing left violations"; head -5 $(BUILD)/eco/reports/lock_drc.rpt; exit 1; }
	$(call ci_measure,eco_checks) $(MAKE) compare-masks eco-policy-gate eco-scan-sim check-spares

# Hold each level's constraints to its limits on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off of both levels"
	$(call ci_measure,tile_early) $(SIGNOFF) run signoff/noc_tile.toml --early $(BUILD)/tile/place.def --out $(CI_OUT)/tile_early
	$(call ci_measure,top_early) $(SIGNOFF) run signoff/noc_top.toml --early $(BUILD)/top/place.def --out $(CI_OUT)/top_early

# Prove each level's last netlist equal to the RTL, hold the layout to its targets and the
# tile's views to its netlist
ci-logic: ci-flow
	@echo "ci: equivalence, four-state run, floorplan and chain checks"
	$(call ci_measure,logic) $(MAKE) equiv-tile equiv-top xprop check-floorplan check-macros check-tile-views

# Show every own check failing on its bad input
ci-checks:
	@echo "ci: own checks on bad inputs"
	$(call ci_measure,checks_bad) $(MAKE) checks-bad check-floorplan-bad equiv-bad xprop-bad flow-gate-bad check-macros-bad check-tile-views-bad \
	  check-spares-bad compare-masks-bad eco-policy-gate-bad peak-memory-bad

.PHONY: flow-gate-bad
flow-gate-bad:
	@echo "Flow gate on a layout with unlisted misses, expected to fail"
	@if $(PYTHON) scripts/flow_gate.py --level bad --build tests/cases/flow_gate_bad --stage route --pending /dev/null; then \
	  echo "flow gate passed a bad layout"; exit 1; else echo "flow gate failed as expected"; fi
	@echo "Flow gate on a layout whose ECO route left violations, expected to fail"
	@if $(PYTHON) scripts/flow_gate.py --level bad --build tests/cases/flow_gate_bad_eco --stage finish \
	    --routed-stages route eco --pending /dev/null; then \
	  echo "flow gate passed a bad layout"; exit 1; else echo "flow gate failed as expected"; fi
