# Top-level testbench

TOP_BENCH_BUILD := $(BUILD)/bench_top$(BENCH_VARIANT)
TOP_BENCH_TESTS := workload stream routes policy_ahb log epoch reset_ahb chiplet_reset monitor edges credits
TOP_BENCH_RTL := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_BENCH_FILES := tb/noc_top_tb_pkg.sv tb/noc_top_tb.sv
TOP_BENCH_INCLUDES := tb/noc_top_harness.svh
TOP_BENCH_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP_BENCH_CELLS := $(addprefix -v $(TOP_BENCH_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
TOP_BENCH_PERIOD_NS := 0.833
TOP_BENCH_THREADS ?= 4
TOP_BENCH_BINARY := $(TOP_BENCH_BUILD)/obj/Vnoc_top_tb

.PHONY: bench-top bench-top-build bench-top-sim

# Build as the sign-off bench check does: folder, defines, more sources
define top_bench_build
@mkdir -p $(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module noc_top_tb -Itb -j $(TOP_BENCH_THREADS) -Mdir $(1)/obj $(addprefix -D,$(2)) \
  $(TOP_BENCH_CELLS) $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) $(3) > $(1)/build.log 2>&1 \
  || { grep -E "%Error" $(1)/build.log | head -20; exit 1; }
endef

$(TOP_BENCH_BINARY): $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_INCLUDES)
	$(call top_bench_build,$(TOP_BENCH_BUILD),$(BENCH_DEFINES),)

bench-top-build: $(TOP_BENCH_BINARY)

# Run every test from the project root and keep one log each; lines that begin with "- " are
# the simulator's own report after $finish
bench-top: $(TOP_BENCH_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(TOP_BENCH_TESTS); do \
	  log=$(TOP_BENCH_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(TOP_BENCH_BINARY) +test=$$test +period_ns=$(TOP_BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-14s PASS %6.1f s\n" $$test $$seconds; \
	  else \
	    printf "%-14s FAIL %6.1f s\n" $$test $$seconds; \
	    grep -m 5 "BENCH FAIL" $$log | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	printf "all runs %.1f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# The same tests in the simulator
bench-top-sim:
	@mkdir -p $(TOP_BENCH_BUILD)/sim
	@failed=0; \
	for test in $(TOP_BENCH_TESTS); do \
	  log=$(TOP_BENCH_BUILD)/sim/$$test.log; \
	  $(SIM) $(call sim_defines,$(BENCH_DEFINES)) $(TOP_BENCH_CELLS) $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) -Itb \
	    --top-module noc_top_tb \
	    +test=$$test +period_ns=$(TOP_BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$test PASS"; \
	  else \
	    echo "$$test FAIL (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Run one test over Verilator seeds, built as sign-off builds it, with unknowns set from the seed
TOP_SEEDS_TEST ?= reset_ahb
TOP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
TOP_SEEDS_BUILD := $(TOP_BENCH_BUILD)/seeds

.PHONY: bench-top-seeds

$(TOP_SEEDS_BUILD)/obj/Vnoc_top_tb: $(TOP_BENCH_RTL) $(TOP_BENCH_FILES) $(TOP_BENCH_INCLUDES)
	@echo "bench-top-seeds: building noc_top_tb with $(BENCH_DEFINES)"
	$(call top_bench_build,$(TOP_SEEDS_BUILD),$(BENCH_DEFINES),--x-initial unique --x-assign unique)

bench-top-seeds: $(TOP_SEEDS_BUILD)/obj/Vnoc_top_tb
	@failed=0; for seed in $(TOP_SEEDS); do \
	  log=$(TOP_SEEDS_BUILD)/$(TOP_SEEDS_TEST)_seed$$seed.log; \
	  $< +verilator+seed+$$seed +test=$(TOP_SEEDS_TEST) +period_ns=$(TOP_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if $(call lock_bench_verdict,$$status,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$(TOP_SEEDS_TEST) $(BENCH_DEFINES) seed $$seed: $$verdict"; \
	  grep -E "records in the log|LOST" $$log | grep -v "BENCH FAIL:" | sed 's/^/    /'; \
	done; exit $$failed
