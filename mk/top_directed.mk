# Directed top testbenches of the link-down queue, the lost count and the error tail

DIRECTED_BUILD := build/bench_directed
DIRECTED_DEPTHS := 8 6
DIRECTED_BENCHES := noc_top_link_tb noc_top_log_tb
DIRECTED_TESTS := noc_top_link_tb:sink_resets noc_top_log_tb:stray_flits noc_top_log_tb:full_log_unflushed \
  noc_top_link_tb:cut_marker
DIRECTED_SEED ?= 1
DIRECTED_RTL := $(TOP_BENCH_RTL)
DIRECTED_SOURCES := tb/noc_top_tb_pkg.sv $(TOP_BENCH_INCLUDES)
DIRECTED_NETLISTS := $(BUILD)/tile/noc_tile_final.v $(BUILD)/top/noc_top_final.v
DIRECTED_NETLIST_BUILD := $(BUILD)/bench_directed_netlist

# RTL of release 1.6, which overflows the link-down queue, holds lost counts at the tiles and
# delivers a packet cut before its last word at full length
DIRECTED_OLD := 742d5d2
DIRECTED_OLD_RTL := $(DIRECTED_BUILD)/rtl_$(DIRECTED_OLD)

.PHONY: bench-directed bench-directed-bad bench-directed-netlist bench-cut-marker bench-cut-marker-phases

# Build one bench as the sign-off bench check does, with unknowns set from the seed: bench,
# RTL folder, depth, folder
define directed_build
mkdir -p $(4) && \
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module $(1) -Itb -j $(TOP_BENCH_THREADS) -Mdir $(4)/obj -DNOC_VC_DEPTH=$(3) \
  $(TOP_BENCH_CELLS) $(patsubst rtl/%,$(2)/%,$(DIRECTED_RTL)) tb/noc_top_tb_pkg.sv tb/$(1).sv > $(4)/build.log 2>&1 \
  || { grep -E "%Error" $(4)/build.log | head -20; exit 1; }
endef

# Rule of one bench binary: bench, RTL folder (rtl or the old commit's), depth
define directed_binary_rule
$(DIRECTED_BUILD)/$(notdir $(2))/depth$(3)/$(1)/obj/V$(1): tb/$(1).sv $(DIRECTED_SOURCES) \
  $(if $(filter rtl,$(2)),$(DIRECTED_RTL),$(2)/files.txt)
	@echo "bench-directed: building $(1) from $(2) at VC_DEPTH $(3)"
	@$$(call directed_build,$(1),$(2),$(3),$(DIRECTED_BUILD)/$(notdir $(2))/depth$(3)/$(1))
endef

$(foreach depth,$(DIRECTED_DEPTHS),$(foreach bench,$(DIRECTED_BENCHES),\
  $(eval $(call directed_binary_rule,$(bench),rtl,$(depth)))\
  $(eval $(call directed_binary_rule,$(bench),$(DIRECTED_OLD_RTL),$(depth)))))

directed_binaries = $(foreach depth,$(DIRECTED_DEPTHS),$(foreach bench,$(2),$(DIRECTED_BUILD)/$(notdir $(1))/depth$(depth)/$(bench)/obj/V$(bench)))

# Take the old commit's RTL from the repository
$(DIRECTED_OLD_RTL)/files.txt:
	@rm -rf $(DIRECTED_OLD_RTL) && mkdir -p $(DIRECTED_OLD_RTL)
	@git ls-tree --name-only $(DIRECTED_OLD) rtl/ > $(DIRECTED_OLD_RTL)/names.txt
	@while read -r file; do \
	  git show $(DIRECTED_OLD):$$file > $(DIRECTED_OLD_RTL)/$$(basename $$file) || exit 1; \
	done < $(DIRECTED_OLD_RTL)/names.txt
	@echo "bench-directed: $$(wc -l < $(DIRECTED_OLD_RTL)/names.txt) RTL files of commit $(DIRECTED_OLD) in $(DIRECTED_OLD_RTL)"
	@mv $(DIRECTED_OLD_RTL)/names.txt $@

# Run one test in Verilator and in the simulator and judge each run as sign-off does: RTL
# folder, depth, bench, test, more plusargs, log stem
# Sets verdict_verilator, verdict_simulator and their times in seconds.
define directed_run_both
start=$$(date +%s.%N); \
$(DIRECTED_BUILD)/$(notdir $(1))/depth$(2)/$(3)/obj/V$(3) +verilator+seed+$(DIRECTED_SEED) +test=$(4) $(5) \
  +period_ns=$(TOP_BENCH_PERIOD_NS) > $(6)_verilator.log 2>&1; \
status=$$?; seconds_verilator=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if $(call lock_bench_verdict,$$status,$(6)_verilator.log); then verdict_verilator=PASS; else verdict_verilator=FAIL; fi; \
start=$$(date +%s.%N); \
$(call four_state_simulation_at,$(3),NOC_VC_DEPTH=$(2),$(DIRECTED_SEED),$(RTL_CELL_MODELS),\
  $(patsubst rtl/%,$(1)/%,$(DIRECTED_RTL)) -Itb tb/noc_top_tb_pkg.sv tb/$(3).sv +test=$(4) $(5) \
  +period_ns=$(TOP_BENCH_PERIOD_NS),$(6)_simulator.log); \
status=$$?; seconds_simulator=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if $(call lock_bench_verdict,$$status,$(6)_simulator.log); then verdict_simulator=PASS; else verdict_simulator=FAIL; fi
endef

# Print a run's summary lines, and its first failures when it failed: test, verdict, log
define directed_summary
grep -E "\] $(1): ([0-9]+ (records logged|READs|cut WRITEs|cut READ_DATA packets|WRITEs cut at the receiver)|the link-down queue held up to .* link-ups)" $(3) | sed 's/^/      /'; \
[ $(2) = PASS ] || grep -m 4 -E "BENCH FAIL|Assertion failed|ProcAssertFail" $(3) | sed 's/^/      /'
endef

# Run every test at both depths on rtl/ in Verilator and in the simulator, and fail on any
# failed run
bench-directed: $(call directed_binaries,rtl,$(DIRECTED_BENCHES))
	@mkdir -p $(DIRECTED_BUILD)/runs
	@failed=0; for depth in $(DIRECTED_DEPTHS); do \
	  for run in $(DIRECTED_TESTS); do \
	    bench=$${run%%:*}; test=$${run##*:}; stem=$(DIRECTED_BUILD)/runs/$${test}_depth$$depth; \
	    $(call directed_run_both,rtl,$$depth,$$bench,$$test,,$${stem}); \
	    for engine in verilator simulator; do \
	      eval verdict=\$$verdict_$$engine seconds=\$$seconds_$$engine; \
	      printf "bench-directed: VC_DEPTH %s %-9s %-20s %s %5.1f s\n" $$depth $$engine $$test $$verdict $$seconds; \
	      $(call directed_summary,$$test,$$verdict,$${stem}_$$engine.log); \
	      [ $$verdict = PASS ] || failed=1; \
	    done; \
	  done; \
	done; exit $$failed

# Show every test failing on the old commit's RTL at both depths
# Verilator stops at the first failed assertion, so sink_resets runs there once more with the
# RTL's assertions off. The simulator reports each failed assertion and goes on. Every run
# but the first Verilator one of sink_resets must fail on a check of the bench.
DIRECTED_BAD_RUNS := $(DIRECTED_TESTS) noc_top_link_tb:sink_resets:+no_assertions

bench-directed-bad: $(call directed_binaries,$(DIRECTED_OLD_RTL),$(DIRECTED_BENCHES))
	@mkdir -p $(DIRECTED_BUILD)/runs_$(DIRECTED_OLD)
	@echo "bench-directed-bad: every test must fail on the RTL of commit $(DIRECTED_OLD)"
	@missed=0; for depth in $(DIRECTED_DEPTHS); do \
	  for run in $(DIRECTED_BAD_RUNS); do \
	    bench=$${run%%:*}; test=$${run#*:}; extra=; \
	    case $$test in *:*) extra=$${test#*:}; test=$${test%%:*};; esac; \
	    stem=$(DIRECTED_BUILD)/runs_$(DIRECTED_OLD)/$${test}$${extra:+_no_assertions}_depth$$depth; \
	    $(call directed_run_both,$(DIRECTED_OLD_RTL),$$depth,$$bench,$$test,$$extra,$${stem}); \
	    for engine in verilator simulator; do \
	      eval verdict=\$$verdict_$$engine seconds=\$$seconds_$$engine; \
	      log=$${stem}_$$engine.log; \
	      if [ $$verdict = PASS ]; then \
	        outcome="passed"; missed=1; \
	      elif [ $$engine$$extra$$test != verilatorsink_resets ] && ! grep -q "^BENCH FAIL at " $$log; then \
	        outcome="failed on no check of the bench"; missed=1; \
	      else \
	        outcome="failed as it should"; \
	      fi; \
	      printf "bench-directed-bad: VC_DEPTH %s %-9s %-20s %-15s %s %5.1f s\n" $$depth $$engine $$test "$$extra" "$$outcome" $$seconds; \
	      $(call directed_summary,$$test,$$verdict,$$log); \
	    done; \
	  done; \
	done; exit $$missed

# Run every test in the four-state simulator on the product's final tile and top netlists
# The netlist has no link-down queue to read, so sink_resets judges the ERROR responses at
# the pins alone.
bench-directed-netlist: $(NETLIST_CELL_MODELS)
	@for netlist in $(DIRECTED_NETLISTS); do \
	  [ -s $$netlist ] || { echo "bench-directed-netlist: FAIL: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(DIRECTED_NETLIST_BUILD)
	@echo "bench-directed-netlist: $(DIRECTED_TESTS) on $(DIRECTED_NETLISTS)"
	@failed=0; for run in $(DIRECTED_TESTS); do \
	  bench=$${run%%:*}; test=$${run##*:}; log=$(DIRECTED_NETLIST_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(call netlist_simulation,$$bench,$(NETLIST_CELL_MODELS),$(call sim_defines,BENCH_NETLIST) rtl/noc_pkg.sv \
	    rtl/d2d_phy.sv $(DIRECTED_NETLISTS) tb/noc_top_tb_pkg.sv tb/$$bench.sv +test=$$test \
	    +period_ns=$(TOP_BENCH_PERIOD_NS),tb,$$log); \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call lock_bench_verdict,$$status,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "bench-directed-netlist: %-20s %s %5.1f s\n" $$test $$verdict $$seconds; \
	  $(call directed_summary,$$test,$$verdict,$$log); \
	done; exit $$failed

# Run the cut packet test alone at both depths on rtl/
bench-cut-marker: $(call directed_binaries,rtl,noc_top_link_tb)
	@mkdir -p $(DIRECTED_BUILD)/runs
	@failed=0; for depth in $(DIRECTED_DEPTHS); do \
	  stem=$(DIRECTED_BUILD)/runs/cut_marker_depth$$depth; \
	  $(call directed_run_both,rtl,$$depth,noc_top_link_tb,cut_marker,,$${stem}); \
	  for engine in verilator simulator; do \
	    eval verdict=\$$verdict_$$engine seconds=\$$seconds_$$engine; \
	    printf "bench-cut-marker: VC_DEPTH %s %-9s cut_marker %s %5.1f s\n" $$depth $$engine $$verdict $$seconds; \
	    $(call directed_summary,cut_marker,$$verdict,$${stem}_$$engine.log); \
	    [ $$verdict = PASS ] || failed=1; \
	  done; \
	done; exit $$failed

# Run the cut packet test in the simulator with the fabric clock's first edge moved
# Each reset of the test then meets the fabric clock at another phase. The RTL must pass at
# every phase and depth, and the RTL of the old commit must fail at each.
CUT_MARKER_PHASES := 0.05 0.25 0.45 0.65

bench-cut-marker-phases: $(DIRECTED_OLD_RTL)/files.txt
	@mkdir -p $(DIRECTED_BUILD)/phases
	@failed=0; for rtl in rtl $(DIRECTED_OLD_RTL); do \
	  for depth in $(DIRECTED_DEPTHS); do \
	    for phase in $(CUT_MARKER_PHASES); do \
	      log=$(DIRECTED_BUILD)/phases/cut_marker_$$(basename $$rtl)_depth$${depth}_phase$$phase.log; \
	      start=$$(date +%s.%N); \
	      $(call four_state_simulation_at,noc_top_link_tb,NOC_VC_DEPTH=$$depth,$(DIRECTED_SEED),$(RTL_CELL_MODELS),\
	        $$(for file in $(DIRECTED_RTL); do echo $$rtl/$${file#rtl/}; done) -Itb tb/noc_top_tb_pkg.sv tb/noc_top_link_tb.sv \
	        +test=cut_marker +period_ns=$(TOP_BENCH_PERIOD_NS) +fab_phase_ns=$$phase,$$log); \
	      status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	      if $(call lock_bench_verdict,$$status,$$log); then verdict=PASS; else verdict=FAIL; fi; \
	      if [ $$rtl = rtl ]; then expected=PASS; else expected=FAIL; fi; \
	      if [ $$verdict = $$expected ]; then outcome="as expected"; else outcome="NOT as expected"; failed=1; fi; \
	      printf "bench-cut-marker-phases: %-12s VC_DEPTH %s phase %s ns %s, %s %5.1f s\n" $$(basename $$rtl) $$depth $$phase \
	        $$verdict "$$outcome" $$seconds; \
	      $(call directed_summary,cut_marker,PASS,$$log); \
	    done; \
	  done; \
	done; exit $$failed
