# Policy lock as a metal-only ECO of the top, after the base flow

ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCH := eco/policy_lock_rtl.patch
ECO_TB_PATCH := eco/policy_lock_tb.patch
ECO_CELLS := eco/policy_lock_cells.tcl
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_TB_SOURCES := $(sort $(wildcard tb/*.sv tb/*.svh))

.PHONY: eco eco-copy eco-synth eco-report

# Copy the RTL and benches, and apply the patches
$(ECO_BUILD)/sums/copy.sum: FORCE
	$(call input_sums,$(RTL_FILES) $(ECO_TB_SOURCES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH))

$(ECO_BUILD)/copy.ok: $(ECO_BUILD)/sums/copy.sum
	@echo "eco: patched copy of the RTL and benches"
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/
	patch -s -d $(ECO_BUILD) -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(ECO_BUILD) -p1 < $(ECO_TB_PATCH)
	touch $@

$(ECO_RTL): $(ECO_BUILD)/copy.ok
eco-copy: $(ECO_BUILD)/copy.ok

# Synthesize the patched RTL, which sign-off compares the ECO's netlist with
$(ECO_BUILD)/sums/synth.sum: FORCE $(ECO_BUILD)/copy.ok $(TOP_MACRO_LIBS) $(LAYOUT_PERIOD_FILE)
	$(call input_sums,$(ECO_RTL) $(TOP_SYNTH_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/tools.mk $(LAYOUT_PERIOD_FILE))

$(ECO_BUILD)/synth/noc_top.v: $(ECO_BUILD)/sums/synth.sum
	@echo "Synthesizing the patched noc_top"
	$(call run_synthesis,noc_top,$(ECO_BUILD)/synth,$(ECO_RTL),$(TOP_SYNTH_SDC),noc_tile d2d_phy,$(TOP_MACRO_LIBS),)

eco-synth: $(ECO_BUILD)/synth/noc_top.v

# Map the patch onto the base top's spare cells and route the changed nets
$(ECO_BUILD)/%.odb: export RESULTS := $(abspath $(ECO_BUILD))
$(ECO_BUILD)/%.odb: export BASE_RESULTS := $(abspath $(TOP_BUILD))
$(ECO_BUILD)/%.odb: export SDC_FILE := $(abspath $(TOP_SDC))
$(ECO_BUILD)/%.odb: export SHIFT_SDC_FILE := $(abspath constraints/noc_top_shift.sdc)
$(ECO_BUILD)/%.odb: export TILE_RESULTS := $(abspath $(TILE_BUILD))
$(ECO_BUILD)/%.odb: export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
$(ECO_BUILD)/%.odb: export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))
$(ECO_BUILD)/%.odb: export ECO_CELLS := $(abspath $(ECO_CELLS))

$(call layout_chain,eco,lock,$(TOP_BUILD)/finish.odb,$(ECO_CELLS) flow/top/settings.tcl $(TOP_SDC) \
  constraints/noc_top_shift.sdc $(TILE_VIEWS) $(PHY_LIB_SLOW) $(PHY_LIB_FAST))

# Extract as sign-off does, and stream the GDS
$(ECO_BUILD)/noc_top_eco.spef: $(ECO_BUILD)/lock.odb flow/extract.tcl
	MACRO_LEFS="$(abspath $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF))" DEF_FILE=$(ECO_BUILD)/lock.def \
	  SPEF_FILE=$@ $(OPENROAD) -no_init -exit flow/extract.tcl > $(ECO_BUILD)/logs/extract.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/extract.log; exit 1; }

$(ECO_BUILD)/noc_top_eco.gds: $(ECO_BUILD)/lock.odb $(TILE_BUILD)/noc_tile.gds scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(ECO_BUILD)/lock.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PLATFORM_LEFS) $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF),--lef $(lef)) \
	  $(foreach flavor,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --gds $(TILE_BUILD)/noc_tile.gds --allow-empty '^d2d_phy$$'

# Time each mode at each corner and at both clocks, in sessions of their own
ECO_REPORT := $(ECO_BUILD)/reports/lock_scenes.rpt
$(ECO_REPORT): export RESULTS := $(abspath $(ECO_BUILD))
$(ECO_REPORT): export SDC_FILE := $(abspath $(TOP_SDC))
$(ECO_REPORT): export SHIFT_SDC_FILE := $(abspath constraints/noc_top_shift.sdc)
$(ECO_REPORT): export TILE_RESULTS := $(abspath $(TILE_BUILD))
$(ECO_REPORT): export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
$(ECO_REPORT): export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))
$(ECO_REPORT): export REPORT_LAYOUT := $(abspath $(ECO_BUILD)/lock.odb)
$(ECO_REPORT): export REPORT_PARASITICS := $(abspath $(ECO_BUILD)/noc_top_eco.spef)
$(ECO_REPORT): $(ECO_BUILD)/noc_top_eco.spef flow/top/report.tcl flow/top/settings.tcl
	@for period in 833 750; do for mode in func shift; do for corner in slow fast; do \
	  REPORT_NAME=lock_$$period REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    FAB_PERIOD_PS=$$period $(PNR) $(PNR_FLAGS) -log $(ECO_BUILD)/logs/report_$${period}_$${mode}_$$corner.log \
	    flow/top/report.tcl > /dev/null || exit 1; \
	done; done; done
	cat $(foreach period,833 750,$(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/lock_$(period)_$(mode)_$(corner).rpt))) > $@
	cat $@

eco-report: $(ECO_REPORT)
eco: $(ECO_BUILD)/synth/noc_top.v $(ECO_BUILD)/lock.odb $(ECO_BUILD)/noc_top_eco.gds $(ECO_BUILD)/noc_top_eco.spef $(ECO_REPORT)

# Checks of the ECO's netlist and the patched RTL
# The policy gate runs once as the base's does and once with the lock set ahead of a
# reprogramming that would have allowed the denied request. The chains are the base's, since
# the ECO changes none.
ECO_NETLIST := $(ECO_BUILD)/noc_top_eco.v
ECO_CHECKS := $(ECO_BUILD)/checks

.PHONY: eco-checks eco-policy-gate eco-scan-sim eco-xprop

eco-policy-gate: $(ECO_BUILD)/copy.ok
	@$(MAKE) --no-print-directory policy-gate POLICY_GATE_BUILD=$(ECO_CHECKS)/policy_gate \
	  POLICY_GATE_NETLISTS="$(TILE_BUILD)/noc_tile_final.v $(ECO_NETLIST)" \
	  POLICY_GATE_BENCH=$(ECO_BUILD)/tb/noc_top_policy_gate_tb.sv
	@$(MAKE) --no-print-directory policy-gate-lock POLICY_GATE_BUILD=$(ECO_CHECKS)/policy_gate \
	  POLICY_GATE_NETLISTS="$(TILE_BUILD)/noc_tile_final.v $(ECO_NETLIST)" \
	  POLICY_GATE_BENCH=$(ECO_BUILD)/tb/noc_top_policy_gate_tb.sv

eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(ECO_NETLIST) SCAN_TOP_BUILD=$(ECO_CHECKS)/scan_top

eco-xprop: $(ECO_BUILD)/copy.ok
	@$(MAKE) --no-print-directory xprop-top XPROP_BUILD=$(ECO_CHECKS)/xprop \
	  LOGIC_RTL="$(ECO_BUILD)/rtl/noc_pkg.sv $(filter-out $(ECO_BUILD)/rtl/noc_pkg.sv,$(ECO_RTL))"

eco-checks: eco-policy-gate eco-scan-sim eco-xprop eco-mutants eco-bench-netlist check-spares compare-masks

# Show the lock run failing on the base netlist, which has no lock
.PHONY: eco-policy-gate-bad
eco-policy-gate-bad: $(ECO_BUILD)/copy.ok
	@if $(MAKE) --no-print-directory policy-gate-lock POLICY_GATE_BUILD=$(ECO_CHECKS)/policy_gate_bad \
	    POLICY_GATE_NETLISTS="$(TILE_BUILD)/noc_tile_final.v $(TOP_BUILD)/noc_top_final.v" \
	    POLICY_GATE_BENCH=$(ECO_BUILD)/tb/noc_top_policy_gate_tb.sv; then \
	  echo "eco-policy-gate-bad: the lock run passed on the base netlist"; exit 1; fi
	@grep -q "^BENCH FAIL$$" $(ECO_CHECKS)/policy_gate_bad/lock/sim.log || \
	  { echo "eco-policy-gate-bad: the run on the base netlist ended without a bench failure"; exit 1; }
	@echo "eco-policy-gate-bad: the lock run failed on the base netlist as it should"

# Mutants of the patched logic against the patch's tests
# Each mutant edits one line of the patched control block in a copy, and the top bench's lock
# test must fail on it; the copy without an edit must pass. The simulator runs four at a time.
ECO_MUTANTS := eco/policy_lock_mutants.txt
ECO_MUTANT_BUILD := $(ECO_BUILD)/mutants
ECO_MUTANT_TEST := policy_lock_reset
ECO_MUTANT_CELLS := $(addprefix -v $(TOP_BENCH_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: eco-mutants
eco-mutants: $(ECO_BUILD)/copy.ok
	@rm -rf $(ECO_MUTANT_BUILD) && mkdir -p $(ECO_MUTANT_BUILD)
	@{ echo "none -"; grep -v '^#' $(ECO_MUTANTS); } | while read -r name expression; do \
	  mkdir -p $(ECO_MUTANT_BUILD)/$$name && cp -r $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_MUTANT_BUILD)/$$name/; \
	  if [ "$$name" != none ]; then \
	    sed -i "$$expression" $(ECO_MUTANT_BUILD)/$$name/rtl/noc_control.sv; \
	    cmp -s $(ECO_BUILD)/rtl/noc_control.sv $(ECO_MUTANT_BUILD)/$$name/rtl/noc_control.sv && \
	      { echo "eco-mutants: $$name changed nothing"; exit 1; }; \
	  fi; \
	  echo $$name; \
	done > $(ECO_MUTANT_BUILD)/names.txt || { cat $(ECO_MUTANT_BUILD)/names.txt; exit 1; }
	@echo "eco-mutants: $$(($$(wc -l < $(ECO_MUTANT_BUILD)/names.txt) - 1)) mutants and the unedited copy, $(ECO_MUTANT_TEST)"
	@xargs -P 4 -I NAME sh -c 'cd $(ECO_MUTANT_BUILD)/NAME && $(SIM) --threads 1 $(ECO_MUTANT_CELLS) \
	    rtl/noc_pkg.sv $$(ls rtl/*.sv | grep -v noc_pkg | sort) tb/noc_top_tb_pkg.sv tb/noc_top_tb.sv \
	    --top-module noc_top_tb +test=$(ECO_MUTANT_TEST) +period_ns=$(TOP_BENCH_PERIOD_NS) > sim.log 2>&1; \
	  if grep -q "^BENCH PASS$$" sim.log && ! grep -q "BENCH FAIL" sim.log; then echo "NAME pass"; else echo "NAME fail"; fi' \
	  < $(ECO_MUTANT_BUILD)/names.txt | sort > $(ECO_MUTANT_BUILD)/results.txt
	@cat $(ECO_MUTANT_BUILD)/results.txt
	@grep -q "^none pass$$" $(ECO_MUTANT_BUILD)/results.txt || { echo "eco-mutants: the unedited copy failed"; exit 1; }
	@survivors=$$(grep -v "^none " $(ECO_MUTANT_BUILD)/results.txt | grep -c " pass$$"); \
	killed=$$(grep -v "^none " $(ECO_MUTANT_BUILD)/results.txt | grep -c " fail$$"); \
	echo "eco-mutants: $$killed killed, $$survivors survived"; [ $$survivors -eq 0 ]

# The patch's tests and the locked top bench's tests on the ECO's netlist
# Sign-off's netlist simulation runs the locked bench alone, so the lock's tests run here on
# the ECO's netlist with the tile's, as the policy gate does.
ECO_NETLIST_TESTS ?= policy_lock_reset policy_ahb epoch
eco-bench-netlist: $(ECO_BUILD)/copy.ok $(NETLIST_CELL_MODELS)
	@mkdir -p $(ECO_CHECKS)/bench_netlist
	@status=0; for test in $(ECO_NETLIST_TESTS); do \
	  $(call netlist_simulation,noc_top_tb,$(NETLIST_CELL_MODELS),rtl/noc_pkg.sv rtl/d2d_phy.sv $(TILE_BUILD)/noc_tile_final.v $(ECO_NETLIST) \
	    $(ECO_BUILD)/tb/noc_top_tb_pkg.sv $(ECO_BUILD)/tb/noc_top_tb.sv +test=$$test +period_ns=$(TOP_BENCH_PERIOD_NS),$(ECO_BUILD)/tb,$(ECO_CHECKS)/bench_netlist/$$test.log); \
	  if grep -q "^BENCH PASS$$" $(ECO_CHECKS)/bench_netlist/$$test.log && ! grep -q "BENCH FAIL" $(ECO_CHECKS)/bench_netlist/$$test.log; then \
	    echo "eco-bench-netlist: $$test PASS"; else echo "eco-bench-netlist: $$test FAIL"; status=1; fi; \
	done; exit $$status
.PHONY: eco-bench-netlist

# Show the lock's test failing on the base netlist, which has no lock
eco-bench-netlist-bad: $(ECO_BUILD)/copy.ok $(NETLIST_CELL_MODELS)
	@if $(MAKE) --no-print-directory eco-bench-netlist ECO_NETLIST=$(TOP_BUILD)/noc_top_final.v \
	    ECO_NETLIST_TESTS=policy_lock_reset ECO_CHECKS=$(ECO_CHECKS)/base; then \
	  echo "eco-bench-netlist-bad: the lock's test passed on the base netlist"; exit 1; fi
	@echo "eco-bench-netlist-bad: the lock's test failed on the base netlist as it should"
.PHONY: eco-bench-netlist-bad
