# Full violation log testbench

LOG_BENCH_BUILD := $(BUILD)/bench_log$(BENCH_VARIANT)
LOG_BENCH_TOP := noc_top_log_tb
LOG_BENCH_RTL := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOG_BENCH_FILES := tb/noc_top_tb_pkg.sv tb/noc_top_log_tb.sv
LOG_BENCH_SOURCES := $(LOG_BENCH_FILES) $(TOP_BENCH_INCLUDES)
LOG_BENCH_TEST := full_log
LOG_BENCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LOG_BENCH_NETLISTS := $(BUILD)/tile/noc_tile_final.v $(BUILD)/top/noc_top_final.v

# A full log that drops a record adds only the record's own count to LOST
LOG_BAD_FROM := lost_next = lost_sum_dropped\[32\] ? '1 : lost_sum_dropped\[31:0\];
LOG_BAD_TO := lost_next = lost_sum[32] ? '1 : lost_sum[31:0];

.PHONY: bench-log bench-log-bad bench-log-netlist

# Build as the sign-off bench check does, with unknowns set from the seed: folder, RTL folder
define log_bench_build
mkdir -p $(1) && \
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module $(LOG_BENCH_TOP) -Itb -j $(TOP_BENCH_THREADS) -Mdir $(1)/obj $(addprefix -D,$(BENCH_DEFINES)) \
  $(TOP_BENCH_CELLS) $(patsubst rtl/%,$(2)/%,$(LOG_BENCH_RTL)) $(LOG_BENCH_FILES) > $(1)/build.log 2>&1 \
  || { grep -E "%Error" $(1)/build.log | head -20; exit 1; }
endef

# Run one seed and print its summary: binary, seed, log
define log_bench_run
$(1) +verilator+seed+$(2) +test=$(LOG_BENCH_TEST) +period_ns=$(TOP_BENCH_PERIOD_NS) > $(3) 2>&1; \
status=$$?; \
summary=$$(grep -o "full_log: [0-9]* records logged.*" $(3) | tail -n 1); \
if $(call lock_bench_verdict,$$status,$(3)); then verdict=PASS; else verdict=FAIL; fi; \
echo "$(LOG_BENCH_TEST) $(BENCH_DEFINES) seed $(2): $$verdict: $${summary:-no summary}"
endef

$(LOG_BENCH_BUILD)/obj/V$(LOG_BENCH_TOP): $(LOG_BENCH_RTL) $(LOG_BENCH_SOURCES)
	@echo "bench-log: building $(LOG_BENCH_TOP) with $(BENCH_DEFINES)"
	@$(call log_bench_build,$(LOG_BENCH_BUILD),rtl)

# Run every seed, and fail on any failed run
bench-log: $(LOG_BENCH_BUILD)/obj/V$(LOG_BENCH_TOP)
	@failed=0; for seed in $(LOG_BENCH_SEEDS); do \
	  log=$(LOG_BENCH_BUILD)/seed$$seed.log; \
	  $(call log_bench_run,$<,$$seed,$$log); \
	  [ $$verdict = PASS ] || { grep -m 5 "BENCH FAIL" $$log | sed 's/^/    /'; failed=1; }; \
	done; exit $$failed

# Show the test failing on a control block whose full log drops a record without counting it
bench-log-bad:
	@rm -rf $(LOG_BENCH_BUILD)/bad && mkdir -p $(LOG_BENCH_BUILD)/bad && cp -r rtl $(LOG_BENCH_BUILD)/bad/
	@sed -i "s/$(LOG_BAD_FROM)/$(LOG_BAD_TO)/" $(LOG_BENCH_BUILD)/bad/rtl/noc_control.sv
	@! cmp -s rtl/noc_control.sv $(LOG_BENCH_BUILD)/bad/rtl/noc_control.sv || \
	  { echo "bench-log-bad: the edit changed nothing in noc_control.sv"; exit 1; }
	@echo "bench-log-bad: noc_control adds no 1 for a record dropped at a full log, the test must fail"
	@$(call log_bench_build,$(LOG_BENCH_BUILD)/bad,$(LOG_BENCH_BUILD)/bad/rtl)
	@$(call log_bench_run,$(LOG_BENCH_BUILD)/bad/obj/V$(LOG_BENCH_TOP),1,$(LOG_BENCH_BUILD)/bad/seed1.log); \
	if [ $$verdict = PASS ]; then echo "bench-log-bad: the test passed a control block that loses counts"; exit 1; fi; \
	grep -m 2 "BENCH FAIL" $(LOG_BENCH_BUILD)/bad/seed1.log | sed 's/^/    /'; \
	echo "bench-log-bad: the test failed as it should"

# Run the test in the four-state simulator on the product's final tile and top netlists
bench-log-netlist: $(NETLIST_CELL_MODELS)
	@for netlist in $(LOG_BENCH_NETLISTS); do \
	  [ -s $$netlist ] || { echo "bench-log-netlist: FAIL: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(LOG_BENCH_BUILD)/netlist
	@echo "bench-log-netlist: $(LOG_BENCH_TEST) on $(LOG_BENCH_NETLISTS)"
	@$(call netlist_simulation,$(LOG_BENCH_TOP),$(NETLIST_CELL_MODELS),rtl/noc_pkg.sv rtl/d2d_phy.sv \
	  $(LOG_BENCH_NETLISTS) $(LOG_BENCH_FILES) +test=$(LOG_BENCH_TEST) +period_ns=$(TOP_BENCH_PERIOD_NS),tb,$(LOG_BENCH_BUILD)/netlist/sim.log); \
	status=$$?; log=$(LOG_BENCH_BUILD)/netlist/sim.log; \
	grep -E "full_log: [0-9]* records|BENCH" $$log; \
	$(call lock_bench_verdict,$$status,$$log)
