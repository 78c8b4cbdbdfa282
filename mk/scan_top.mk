# Scan shift of the assembled top

SCAN_TOP_BUILD ?= $(BUILD)/checks/scan_top
SCAN_TOP_NETLIST ?= $(BUILD)/top/noc_top_final.v
SCAN_TOP_BENCH := tests/scan/scan_top_shift_tb.sv
SCAN_TOP_INPUTS := $(SCAN_TOP_NETLIST) $(BUILD)/tile/noc_tile_final.v \
  $(BUILD)/top/reports/scan_chains.tsv $(BUILD)/tile/reports/scan_chains.tsv
SCAN_TOP_SOURCES := rtl/d2d_phy.sv $(BUILD)/tile/noc_tile_final.v $(SCAN_TOP_NETLIST) \
  $(SCAN_TOP_BENCH)

.PHONY: scan-sim-top scan-sim-top-bad

# Write the tables and shift the top: run name, tile chain report, top chain report, options
# The netlists and reports are read as the layout left them, so a missing one stops the run
# instead of starting the flow.
define scan_top_run
for input in $(SCAN_TOP_INPUTS) $(2) $(3); do \
  [ -s $$input ] || { echo "scan-sim-top: FAIL: $$input is missing"; exit 1; }; \
done; \
rm -rf $(SCAN_TOP_BUILD)/$(1) && mkdir -p $(SCAN_TOP_BUILD)/$(1) && \
$(PYTHON) scripts/scan_top_bench.py $(SCAN_TOP_NETLIST) $(2) $(3) $(4) \
  --models $(NETLIST_CELL_MODELS) $(BUILD)/tile/noc_tile_final.v rtl/d2d_phy.sv \
  --out $(SCAN_TOP_BUILD)/$(1) || exit 1; \
start=$$(date +%s); \
$(call netlist_simulation,scan_top_shift_tb,$(NETLIST_CELL_MODELS),$(SCAN_TOP_SOURCES),$(SCAN_TOP_BUILD)/$(1),$(SCAN_TOP_BUILD)/$(1)/shift.log); \
status=$$?; \
echo "scan-sim-top: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
grep -E "^scan shift|^  chain|^group|SCAN" $(SCAN_TOP_BUILD)/$(1)/shift.log
endef

# Judge a run that must fail: run name, what was changed
define scan_top_expect_fail
if [ $$status -ne 0 ] && grep -q "SCAN FAIL" $(SCAN_TOP_BUILD)/$(1)/shift.log && \
   ! grep -q "^SCAN PASS" $(SCAN_TOP_BUILD)/$(1)/shift.log; then \
  echo "scan-sim-top-bad: the shift failed as it should with $(2)"; \
else echo "scan-sim-top-bad: the shift did not fail with $(2)"; exit 1; fi
endef

scan-sim-top: $(NETLIST_CELL_MODELS)
	@$(call scan_top_run,pass,$(BUILD)/tile/reports/scan_chains.tsv,$(BUILD)/top/reports/scan_chains.tsv,); \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_TOP_BUILD)/pass/shift.log && \
	  ! grep -q "SCAN FAIL" $(SCAN_TOP_BUILD)/pass/shift.log

# Show the shift failing twice: once with shift_clk1 driven from the phase of group 2, and once
# with a top chain report that leaves out the middle flop of the top's chain 5
SCAN_TOP_SHORT_REPORT := $(SCAN_TOP_BUILD)/scan_chains_short.tsv

scan-sim-top-bad: $(NETLIST_CELL_MODELS)
	@$(call scan_top_run,wrong_phase,$(BUILD)/tile/reports/scan_chains.tsv,$(BUILD)/top/reports/scan_chains.tsv,--wrong-phase 1); \
	$(call scan_top_expect_fail,wrong_phase,shift_clk1 on the phase of group 2)
	@mkdir -p $(SCAN_TOP_BUILD)
	@awk -F'\t' -v OFS='\t' -v chain=5 'NR == FNR { if (FNR > 1 && $$1 == chain) length_of++; next } \
	  FNR > 1 && $$1 == chain { if ($$2 == int(length_of / 2)) next; if ($$2 > int(length_of / 2)) $$2 = $$2 - 1 } \
	  { print }' $(BUILD)/top/reports/scan_chains.tsv $(BUILD)/top/reports/scan_chains.tsv > $(SCAN_TOP_SHORT_REPORT)
	@echo "scan-sim-top-bad: top chain 5 reported one flop short ($$(awk -F'\t' '$$1 == 5' $(SCAN_TOP_SHORT_REPORT) | wc -l) flops)"
	@$(call scan_top_run,short_chain,$(BUILD)/tile/reports/scan_chains.tsv,$(SCAN_TOP_SHORT_REPORT),); \
	$(call scan_top_expect_fail,short_chain,a top chain reported one flop short)
