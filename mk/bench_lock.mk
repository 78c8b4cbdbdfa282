# Policy lock testbench

LOCK_BENCH_BUILD := $(BUILD)/bench_lock
LOCK_BENCH_TOP := noc_top_lock_tb
LOCK_BENCH_RTL := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOCK_BENCH_FILES := tb/noc_top_tb_pkg.sv tb/noc_top_lock_tb.sv
LOCK_BENCH_SOURCES := $(LOCK_BENCH_FILES) tb/noc_top_harness.svh
LOCK_BENCH_TESTS := policy_gate_lock lock_reset policy_lock policy_lock_reset
LOCK_MUTANTS := tb/lock_mutants.txt
LOCK_MUTANT_BUILD := $(LOCK_BENCH_BUILD)/mutants
LOCK_BAD_MUTANT := lock_ignored
LOCK_JOBS ?= 4

.PHONY: bench-lock bench-lock-sim bench-lock-verilator bench-lock-bad lock-mutants

# Run the tests in Verilator and in the four-state simulator
bench-lock: bench-lock-verilator bench-lock-sim

# Run one test in the four-state simulator on a copy of rtl/: RTL folder, test, log
define lock_bench_run
$(call four_state_simulation,$(LOCK_BENCH_TOP),$(RTL_CELL_MODELS),$(patsubst rtl/%,$(1)/%,$(LOCK_BENCH_RTL)) -Itb \
  $(LOCK_BENCH_FILES) +test=$(2) +period_ns=$(TOP_BENCH_PERIOD_NS),$(3))
endef

# Judge a run as sign-off does: exit status, log
# The last line must be BENCH PASS, and no line may report a failure. Lines that begin with
# "- " are Verilator's own report after $finish.
define lock_bench_verdict
[ $(1) -eq 0 ] && [ "$$(grep -v "^- " $(2) | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q -E "BENCH FAIL|Assertion failed|%Error" $(2)
endef

# Run every test, print its verdict and time, and fail on any failed run: name, log folder,
# command that runs $$test into $$log
define lock_bench_each
mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
for test in $(LOCK_BENCH_TESTS); do \
  log=$(2)/$$test.log; start=$$(date +%s.%N); \
  $(3); status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if $(call lock_bench_verdict,$$status,$$log); then \
    printf "$(1): %-18s PASS %6.1f s\n" $$test $$seconds; \
  else \
    printf "$(1): %-18s FAIL %6.1f s (%s)\n" $$test $$seconds $$log; \
    grep -m 5 "BENCH FAIL" $$log | sed 's/^/    /'; \
    failed=1; \
  fi; \
done; \
printf "$(1): all runs %.1f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
exit $$failed
endef

# Run every test in the simulator on rtl/
bench-lock-sim:
	@$(call lock_bench_each,bench-lock-sim,$(LOCK_BENCH_BUILD)/sim,$(call lock_bench_run,rtl,$$test,$$log))

# Build as the sign-off bench check does, and time each run as it will
LOCK_BENCH_BINARY := $(LOCK_BENCH_BUILD)/obj/V$(LOCK_BENCH_TOP)

$(LOCK_BENCH_BINARY): $(LOCK_BENCH_RTL) $(LOCK_BENCH_SOURCES)
	@mkdir -p $(LOCK_BENCH_BUILD)
	@echo "bench-lock-verilator: building $(LOCK_BENCH_TOP)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(LOCK_BENCH_TOP) -Itb -j $(TOP_BENCH_THREADS) -Mdir $(LOCK_BENCH_BUILD)/obj \
	  $(addprefix -D,$(BENCH_DEFINES)) $(TOP_BENCH_CELLS) $(LOCK_BENCH_RTL) $(LOCK_BENCH_FILES) > $(LOCK_BENCH_BUILD)/build.log 2>&1 \
	  || { grep -E "%Error" $(LOCK_BENCH_BUILD)/build.log | head -20; exit 1; }

bench-lock-verilator: $(LOCK_BENCH_BINARY)
	@$(call lock_bench_each,bench-lock-verilator,$(LOCK_BENCH_BUILD)/verilator,$(LOCK_BENCH_BINARY) \
	  +test=$$test +period_ns=$(TOP_BENCH_PERIOD_NS) > $$log 2>&1)

# Copy rtl/ and apply one mutant of the list to noc_control.sv: mutant, folder
# The copy must differ from rtl/, so that a line that no longer matches is seen.
define lock_mutant_copy
rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ && \
expression=$$(awk -v name="$(1)" '$$1 == name { sub(/^[^ ]+ +/, ""); print }' $(LOCK_MUTANTS)) && \
[ -n "$$expression" ] && sed -i "$$expression" $(2)/rtl/noc_control.sv && \
! cmp -s rtl/noc_control.sv $(2)/rtl/noc_control.sv
endef

# Show every test failing on noc_control with the lock's guard removed
# LOCK still sets and reads back, so each test must see a write that the lock let through.
bench-lock-bad:
	@$(call lock_mutant_copy,$(LOCK_BAD_MUTANT),$(LOCK_BENCH_BUILD)/bad) || \
	  { echo "bench-lock-bad: mutant $(LOCK_BAD_MUTANT) of $(LOCK_MUTANTS) changed nothing"; exit 1; }
	@echo "bench-lock-bad: noc_control with mutant $(LOCK_BAD_MUTANT), every test must fail"
	@passed=0; for test in $(LOCK_BENCH_TESTS); do \
	  log=$(LOCK_BENCH_BUILD)/bad/$$test.log; \
	  $(call lock_bench_run,$(LOCK_BENCH_BUILD)/bad/rtl,$$test,$$log); status=$$?; \
	  if $(call lock_bench_verdict,$$status,$$log); then \
	    echo "bench-lock-bad: $$test passed a design whose lock guards nothing"; passed=1; \
	  else \
	    echo "bench-lock-bad: $$test failed as it should"; \
	    grep -m 2 "BENCH FAIL" $$log | sed 's/^/    /'; \
	  fi; \
	done; exit $$passed

# Apply each mutant to a copy of the RTL, and require some test to fail on it
# The unedited copy runs first and must pass every test. Mutants run LOCK_JOBS at a time, each
# test in the order of LOCK_BENCH_TESTS until one fails.
lock-mutants:
	@rm -rf $(LOCK_MUTANT_BUILD) && mkdir -p $(LOCK_MUTANT_BUILD)
	@grep -v -E '^(#|$$)' $(LOCK_MUTANTS) | while read -r name expression; do \
	  $(call lock_mutant_copy,$$name,$(LOCK_MUTANT_BUILD)/$$name) || \
	    { echo "lock-mutants: $$name changed nothing" >&2; exit 1; }; \
	  echo $$name; \
	done > $(LOCK_MUTANT_BUILD)/names.txt
	@mkdir -p $(LOCK_MUTANT_BUILD)/none && cp -r rtl $(LOCK_MUTANT_BUILD)/none/
	@echo "lock-mutants: $$(wc -l < $(LOCK_MUTANT_BUILD)/names.txt) mutants of $(LOCK_MUTANTS), tests $(LOCK_BENCH_TESTS)"
	@for test in $(LOCK_BENCH_TESTS); do \
	  log=$(LOCK_MUTANT_BUILD)/none/$$test.log; \
	  $(call lock_bench_run,$(LOCK_MUTANT_BUILD)/none/rtl,$$test,$$log); status=$$?; \
	  $(call lock_bench_verdict,$$status,$$log) || { echo "lock-mutants: $$test fails on the unedited RTL"; exit 1; }; \
	done
	@xargs -P $(LOCK_JOBS) -I NAME sh -c 'killer=; for test in $(LOCK_BENCH_TESTS); do \
	    log=$(LOCK_MUTANT_BUILD)/NAME/$$test.log; \
	    $(call lock_bench_run,$(LOCK_MUTANT_BUILD)/NAME/rtl,$$test,$$log); status=$$?; \
	    $(call lock_bench_verdict,$$status,$$log) || { killer=$$test; break; }; \
	  done; if [ -n "$$killer" ]; then echo "NAME killed by $$killer"; else echo "NAME survived"; fi' \
	  < $(LOCK_MUTANT_BUILD)/names.txt | sort > $(LOCK_MUTANT_BUILD)/results.txt
	@sed 's/^/lock-mutants: /' $(LOCK_MUTANT_BUILD)/results.txt
	@total=$$(wc -l < $(LOCK_MUTANT_BUILD)/names.txt); \
	killed=$$(grep -c " killed by " $(LOCK_MUTANT_BUILD)/results.txt); \
	echo "lock-mutants: $$killed of $$total killed"; \
	[ $$killed -eq $$total ] && [ $$(wc -l < $(LOCK_MUTANT_BUILD)/results.txt) -eq $$total ]
