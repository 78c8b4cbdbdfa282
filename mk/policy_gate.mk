# Policy test over AHB-Lite on the final netlists

POLICY_GATE_BUILD := $(BUILD)/own/policy_gate
POLICY_GATE_BENCH := tb/noc_top_policy_gate_tb.sv
POLICY_GATE_NETLISTS := $(BUILD)/tile/noc_tile_final.v $(BUILD)/top/noc_top_final.v
POLICY_GATE_MODELS := rtl/noc_pkg.sv rtl/d2d_phy.sv

# Cell models: the kit ships the R flavor, and the L and SL copies are renamed at run time
POLICY_GATE_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
POLICY_GATE_CELL_NAMES := asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020 \
  asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020
POLICY_GATE_CELLS := $(foreach name,$(POLICY_GATE_CELL_NAMES),$(POLICY_GATE_CELL_DIR)/$(name).v \
  $(POLICY_GATE_BUILD)/cells/$(name)_L.v $(POLICY_GATE_BUILD)/cells/$(name)_SL.v)

.PHONY: policy-gate policy-gate-bad

$(POLICY_GATE_BUILD)/cells/%_L.v: $(POLICY_GATE_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(POLICY_GATE_BUILD)/cells/%_SL.v: $(POLICY_GATE_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Run the bench: run name, tile netlist, plusargs
# The netlists are read as the layout left them, so a missing one stops the run instead of
# starting the flow.
define policy_gate_run
for netlist in $(POLICY_GATE_NETLISTS); do \
  [ -s $$netlist ] || { echo "policy-gate: FAIL: $$netlist is missing"; exit 1; }; \
done; \
mkdir -p $(POLICY_GATE_BUILD)/$(1); \
echo "policy-gate: $(1) on $(2) and $(lastword $(POLICY_GATE_NETLISTS))$(if $(3), with $(3))"; \
start=$$(date +%s); \
$(call netlist_simulation,noc_top_policy_gate_tb,$(POLICY_GATE_CELLS),$(POLICY_GATE_MODELS) $(2) $(lastword $(POLICY_GATE_NETLISTS)) $(POLICY_GATE_BENCH) $(3),$(POLICY_GATE_BUILD)/$(1),$(POLICY_GATE_BUILD)/$(1)/sim.log); \
status=$$?; \
echo "policy-gate: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
grep -E "^\[ *[0-9.]+ ns\]|BENCH" $(POLICY_GATE_BUILD)/$(1)/sim.log
endef

# Judge a run that must fail: run name, what was changed
define policy_gate_expect_fail
if grep -q "^BENCH FAIL$$" $(POLICY_GATE_BUILD)/$(1)/sim.log && \
   ! grep -q "^BENCH PASS$$" $(POLICY_GATE_BUILD)/$(1)/sim.log; then \
  echo "policy-gate-bad: the bench failed as it should with $(2)"; \
else echo "policy-gate-bad: the bench did not fail with $(2)"; exit 1; fi
endef

# Run the lock case of the lock bench from unknown flops: run name, top netlist
define policy_gate_lock_run
$(call lock_netlist_inputs,$(POLICY_GATE_NETLISTS)); \
mkdir -p $(POLICY_GATE_BUILD)/$(1); \
echo "policy-gate: $(1), $(LOCK_BENCH_TOP) +test=policy_gate_lock on $(LOCK_NETLIST_TILE) and $(2)"; \
start=$$(date +%s); \
$(call lock_netlist_run,$(2),x,policy_gate_lock,$(POLICY_GATE_BUILD)/$(1)/sim.log); \
status=$$?; \
echo "policy-gate: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
grep -E "^\[ *[0-9.]+ ns\]|BENCH" $(POLICY_GATE_BUILD)/$(1)/sim.log
endef

POLICY_GATE_DENY_OFF := $(POLICY_GATE_BUILD)/deny_off/noc_tile_final.v
POLICY_GATE_LOCK_OPEN := $(POLICY_GATE_BUILD)/lock_open/noc_top_final.v

# Run the policy bench, then the lock bench's case in which LOCK drops a rewrite that would let
# the denied read through
policy-gate: $(POLICY_GATE_CELLS) $(NETLIST_CELL_MODELS)
	@$(call policy_gate_run,pass,$(firstword $(POLICY_GATE_NETLISTS)),); \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $(POLICY_GATE_BUILD)/pass/sim.log && \
	  ! grep -q "BENCH FAIL" $(POLICY_GATE_BUILD)/pass/sim.log
	@$(call policy_gate_lock_run,lock,$(lastword $(POLICY_GATE_NETLISTS))); \
	$(call lock_bench_verdict,$$status,$(POLICY_GATE_BUILD)/lock/sim.log)

# Show the bench failing twice: once when it expects the denied request to pass, and once on a
# tile netlist whose range check takes every page as below the limit. The second ties the D
# input of each m1_below_limit register high in a copy of the netlist. Then show the lock case
# failing on a top netlist whose lock register is tied clear, with the widened entry letting
# the denied read through.
policy-gate-bad: $(POLICY_GATE_CELLS) $(NETLIST_CELL_MODELS)
	@$(call policy_gate_run,expect_pass,$(firstword $(POLICY_GATE_NETLISTS)),+expect_denied_to_pass); \
	$(call policy_gate_expect_fail,expect_pass,the denied request expected to pass)
	@mkdir -p $(dir $(POLICY_GATE_DENY_OFF))
	@awk '/^ *SDFH[^ ]* \\u_monitor\/m1_below_limit\[/ { held = 1 } \
	  held && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1\047b1)"); held = 0; tied++ } { print } \
	  END { print "policy-gate-bad: " tied + 0 " m1_below_limit inputs tied high" > "/dev/stderr"; exit tied == 0 }' \
	  $(firstword $(POLICY_GATE_NETLISTS)) > $(POLICY_GATE_DENY_OFF)
	@$(call policy_gate_run,deny_off,$(POLICY_GATE_DENY_OFF),); \
	$(call policy_gate_expect_fail,deny_off,the range check's limit compare tied off)
	@$(call lock_netlist_open,$(lastword $(POLICY_GATE_NETLISTS)),$(POLICY_GATE_LOCK_OPEN))
	@$(call policy_gate_lock_run,lock_open,$(POLICY_GATE_LOCK_OPEN)); \
	if $(call lock_netlist_caught,$$status,$(POLICY_GATE_BUILD)/lock_open/sim.log); then \
	  echo "policy-gate-bad: the lock case failed as it should with the lock register tied clear"; \
	else echo "policy-gate-bad: the lock case did not fail with the lock register tied clear"; exit 1; fi
