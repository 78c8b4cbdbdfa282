# Policy lock testbench on the final netlists

LOCK_NETLIST_BUILD := $(BUILD)/own/lock_netlist
LOCK_NETLIST_TILE := $(BUILD)/tile/noc_tile_final.v
LOCK_NETLIST_TOP := $(BUILD)/top/noc_top_final.v
LOCK_NETLIST_MODELS := rtl/noc_pkg.sv rtl/d2d_phy.sv
LOCK_NETLIST_OPEN := $(LOCK_NETLIST_BUILD)/lock_open/noc_top_final.v

# Start states of the flops
# x runs four-state from unknown, as the policy gate bench does. The others start every flop of
# the cell models at 0, 1 or a drawn value, as sign-off's gate-level runs start their netlists
# from ones and three draws. Zeros runs too, since the lock register keeps its complement in the
# cell, so ones starts LOCK clear and zeros starts it set.
LOCK_NETLIST_STARTS := x zeros ones random1 random2 random3

.PHONY: bench-lock-netlist bench-lock-netlist-bad

# Stop on a missing netlist instead of starting the flow: netlists
define lock_netlist_inputs
for netlist in $(1); do \
  [ -s $$netlist ] || { echo "$@: FAIL: $$netlist is missing"; exit 1; }; \
done
endef

# Run one test of the lock bench on the tile netlist and a top netlist: top netlist, start
# state, test, log
define lock_netlist_run
$(call netlist_simulation,$(LOCK_BENCH_TOP),$(NETLIST_CELL_MODELS),$(call netlist_start,$(2)) \
  $(LOCK_NETLIST_MODELS) $(LOCK_NETLIST_TILE) $(1) $(LOCK_BENCH_FILES) +test=$(3) +period_ns=$(TOP_BENCH_PERIOD_NS),tb,$(4))
endef

# Copy a top netlist with the output of the lock register tied to the unlocked value
# Every load of the register then sees LOCK clear, so LOCK reads back as 0 and guards no write.
# The copy is refused unless exactly one lock register is found and tied.
define lock_netlist_open
mkdir -p $(dir $(2)); \
awk '/^ *[A-Za-z0-9_]+ +\\u_control\/lock[$$[ ]/ && $$1 ~ /DFF|SDF/ { held = 1; found++ } \
  held && /\.QN\(/ { match($$0, /\.QN\([^)]*\)/); net[++tied] = substr($$0, RSTART + 4, RLENGTH - 5); level[tied] = "1\047b1"; sub(/\.QN\([^)]*\)/, ".QN()") } \
  held && /\.Q\(/ { match($$0, /\.Q\([^)]*\)/); net[++tied] = substr($$0, RSTART + 3, RLENGTH - 4); level[tied] = "1\047b0"; sub(/\.Q\([^)]*\)/, ".Q()") } \
  { print } \
  held && /\);/ { for (i = 1; i <= tied; i++) print " assign " net[i] " = " level[i] ";"; held = 0 } \
  END { \
    for (i = 1; i <= tied; i++) printf "$@: lock register output %s tied to %s\n", net[i], level[i] > "/dev/stderr"; \
    if (found != 1 || tied == 0 || net[1] == "") { printf "$@: FAIL: %d lock registers and %d outputs found in %s\n", found, tied, FILENAME > "/dev/stderr"; exit 1 } \
  }' $(1) > $(2)
endef

# Judge a run that must fail on a write that LOCK let through: exit status, log
# A failed CTRL read alone does not count, since the open copy also reads LOCK as 0.
define lock_netlist_caught
! { $(call lock_bench_verdict,$(1),$(2)); } && grep "^BENCH FAIL at " $(2) | grep -q -v " at 2000, expected "
endef

# Run every test from every start state on the final netlists
bench-lock-netlist: $(NETLIST_CELL_MODELS)
	@$(call lock_netlist_inputs,$(LOCK_NETLIST_TILE) $(LOCK_NETLIST_TOP))
	@echo "bench-lock-netlist: $(LOCK_BENCH_TOP) on $(LOCK_NETLIST_TILE) and $(LOCK_NETLIST_TOP)"
	@status=0; \
	$(foreach state,$(LOCK_NETLIST_STARTS),\
	( $(call lock_bench_each,bench-lock-netlist $(state),$(LOCK_NETLIST_BUILD)/$(state),$(call lock_netlist_run,$(LOCK_NETLIST_TOP),$(state),$$test,$$log)) ) || status=1; \
	) \
	exit $$status

# Show every test failing on a top netlist whose lock register is tied clear
bench-lock-netlist-bad: $(NETLIST_CELL_MODELS)
	@$(call lock_netlist_inputs,$(LOCK_NETLIST_TILE) $(LOCK_NETLIST_TOP))
	@$(call lock_netlist_open,$(LOCK_NETLIST_TOP),$(LOCK_NETLIST_OPEN))
	@echo "bench-lock-netlist-bad: $(LOCK_BENCH_TOP) on $(LOCK_NETLIST_OPEN), every test must fail"
	@missed=0; for test in $(LOCK_BENCH_TESTS); do \
	  log=$(dir $(LOCK_NETLIST_OPEN))$$test.log; \
	  $(call lock_netlist_run,$(LOCK_NETLIST_OPEN),x,$$test,$$log); status=$$?; \
	  if $(call lock_netlist_caught,$$status,$$log); then \
	    echo "bench-lock-netlist-bad: $$test failed as it should"; \
	    grep "^BENCH FAIL at " $$log | grep -m 3 -v " at 2000, expected " | sed 's/^/    /'; \
	  else \
	    echo "bench-lock-netlist-bad: $$test saw no write that the lock let through"; missed=1; \
	  fi; \
	done; exit $$missed
