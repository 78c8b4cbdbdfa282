# Continuous integration

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

# Memory of each step's commands, one line a command
CI_MEMORY_LOG := $(BUILD)/memory/ci_peaks.tsv
ci_measure = $(PYTHON) scripts/peak_memory.py --out $(CI_MEMORY_LOG) --label $(1) --

# Stage that each level reaches in CI: both route in full
CI_TILE_STAGE ?= finish
CI_TOP_STAGE ?= finish

.PHONY: ci ci-function ci-flow ci-layout ci-early ci-logic ci-checks

# The benches and the layouts run side by side, since neither reads the other's results
ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow
	$(MAKE) -j2 --output-sync=recurse ci-step-top_function_d6 ci-checks-after-flow
	@echo "ci: every step passed"

# Run the derivative's top benches, coverage and mutants beside the checks after the layouts
# Each top's coverage and mutant step peaks at some 18 GB, so the two never run together, and
# the later one takes the turn of the light checks (under 4 GB) rather than the layouts'.
.PHONY: ci-checks-after-flow
ci-checks-after-flow:
	$(MAKE) ci-early ci-logic ci-checks

# Run the benches, their coverage and mutants on the RTL, the benches at the grade's clock and
# at the derivative's depth, and the policy lock's own runs and mutants, four at a time
CI_FUNCTION_STEPS := tile_function top_function tile_function_1333 top_function_1333 \
  tile_function_d6 lock_function
CI_FUNCTION_tile_function := noc_tile lock,design,bench,coverage,mutants
CI_FUNCTION_top_function := noc_top lock,design,bench,coverage,mutants
CI_FUNCTION_tile_function_1333 := noc_tile_1333 design,bench
CI_FUNCTION_top_function_1333 := noc_top_1333 design,bench
CI_FUNCTION_tile_function_d6 := noc_tile_d6 lock,design,bench
CI_FUNCTION_top_function_d6 := noc_top_d6 lock,design,bench,coverage,mutants

.PHONY: $(addprefix ci-step-,$(CI_FUNCTION_STEPS) top_function_d6)
ci-function:
	@echo "ci: benches, coverage and mutants of both levels, at the grade's clock and at the derivative's depth"
	$(MAKE) -j4 --output-sync=target $(addprefix ci-step-,$(CI_FUNCTION_STEPS))

$(addprefix ci-step-,$(filter-out lock_function,$(CI_FUNCTION_STEPS)) top_function_d6): ci-step-%:
	$(call ci_measure,$*) $(SIGNOFF) run signoff/$(word 1,$(CI_FUNCTION_$*)).toml \
	  --only $(word 2,$(CI_FUNCTION_$*)) --out $(CI_OUT)/$*

ci-step-lock_function:
	$(call ci_measure,lock_function) $(MAKE) bench-lock-sim lock-mutants bench-directed bench-cut-marker-phases \
	  model-unit model-cases-check

# Lay out every level of both products, each product's levels in turn and the two products
# side by side
ci-flow:
	@echo "ci: both products, tile and top through $(CI_TILE_STAGE) and $(CI_TOP_STAGE)"
	$(MAKE) -j2 --output-sync=recurse ci-layout-product ci-layout-d6

.PHONY: ci-layout-product ci-layout-d6
ci-layout-product:
	$(MAKE) ci-layout
ci-layout-d6:
	$(MAKE) PRODUCT=d6 ci-layout

ci-layout:
	$(call ci_measure,tile_flow$(PRODUCT_SUFFIX)) $(MAKE) tile
	$(PYTHON) scripts/flow_gate.py --level tile$(PRODUCT_SUFFIX) --build $(TILE_BUILD) --stage $(CI_TILE_STAGE)
	@for report in $(TILE_BUILD)/reports/eco_drc_*.rpt; do \
	  if [ -s $$report ]; then echo "ci: the tile's hold ECO left routing violations in $$report"; exit 1; fi; \
	done
	$(call ci_measure,top_flow$(PRODUCT_SUFFIX)) $(MAKE) $(if $(filter finish,$(CI_TOP_STAGE)),top,top-$(CI_TOP_STAGE))
	$(PYTHON) scripts/flow_gate.py --level top$(PRODUCT_SUFFIX) --build $(TOP_BUILD) --stage $(CI_TOP_STAGE) \
	  --routed-stages route balance eco

# Hold each level's constraints to its limits on the placed layout
ci-early: ci-flow
	@echo "ci: early sign-off of both levels of both products"
	$(call ci_measure,tile_early) $(SIGNOFF) run signoff/noc_tile.toml --early build/tile/place.def --out $(CI_OUT)/tile_early
	$(call ci_measure,top_early) $(SIGNOFF) run signoff/noc_top.toml --early build/top/place.def --out $(CI_OUT)/top_early
	$(call ci_measure,tile_early_d6) $(SIGNOFF) run signoff/noc_tile_d6.toml --early build/d6/tile/place.def --out $(CI_OUT)/tile_early_d6
	$(call ci_measure,top_early_d6) $(SIGNOFF) run signoff/noc_top_d6.toml --early build/d6/top/place.def --out $(CI_OUT)/top_early_d6

# Prove each level's last netlist equal to the RTL at its product's depth, hold the layout to
# its targets and the tile's views to its netlist; the two products side by side
ci-logic: ci-flow
	@echo "ci: equivalence, four-state run, lock bench on the netlists, floorplan and chain checks of both products"
	$(MAKE) -j2 --output-sync=recurse ci-logic-product ci-logic-d6

.PHONY: ci-logic-product ci-logic-d6 ci-logic-checks
ci-logic-product:
	$(MAKE) ci-logic-checks
ci-logic-d6:
	$(MAKE) PRODUCT=d6 ci-logic-checks
ci-logic-checks:
	$(call ci_measure,logic$(PRODUCT_SUFFIX)) $(MAKE) equiv-tile equiv-top xprop check-floorplan check-macros check-tile-views bench-lock-netlist \
	  bench-directed-netlist

# Show every own check failing on its bad input
ci-checks:
	@echo "ci: own checks on bad inputs"
	$(call ci_measure,checks_bad) $(MAKE) checks-bad check-floorplan-bad equiv-bad xprop-bad flow-gate-bad check-macros-bad check-tile-views-bad \
	  check-spares-bad compare-masks-bad bench-lock-bad bench-lock-netlist-bad peak-memory-bad release-verdicts-bad design-defines-bad \
	  model-unit-bad

.PHONY: flow-gate-bad
flow-gate-bad:
	@echo "Flow gate on a layout with unlisted misses, expected to fail"
	@if $(PYTHON) scripts/flow_gate.py --level bad --build tests/cases/flow_gate_bad --stage route --pending /dev/null; then \
	  echo "flow gate passed a bad layout"; exit 1; else echo "flow gate failed as expected"; fi
	@echo "Flow gate on a layout whose global route left overflow, expected to fail"
	@if $(PYTHON) scripts/flow_gate.py --level bad --build tests/flow_gate_overflow --stage route --pending /dev/null; then \
	  echo "flow gate passed a bad layout"; exit 1; else echo "flow gate failed as expected"; fi
	@echo "Flow gate on a layout whose timing ECO route left violations, expected to fail"
	@if $(PYTHON) scripts/flow_gate.py --level bad --build tests/cases/flow_gate_bad_eco --stage finish \
	    --routed-stages route eco --pending /dev/null; then \
	  echo "flow gate passed a bad layout"; exit 1; else echo "flow gate failed as expected"; fi

# Show the product's defines refused where its two design descriptions disagree
.PHONY: design-defines-bad
design-defines-bad:
	@if $(PYTHON) scripts/design_defines.py designs/noc_tile_d6.json designs/noc_top.json; then \
	  echo "design-defines-bad: two depths passed as one product"; exit 1; \
	else echo "design-defines-bad: the descriptions were refused, as they should be"; fi
