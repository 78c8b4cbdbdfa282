# Logic checks: equivalence, reset X check, scan shift

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LOGIC_BUILD := $(BUILD)/checks
LOGIC_RTL := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Netlists of the flow
TILE_SYNTH_NETLIST := $(BUILD)/tile/synth/noc_tile.v
TILE_FINAL_NETLIST := $(BUILD)/tile/noc_tile_final.v
TILE_CHAIN_REPORT := $(BUILD)/tile/reports/scan_chains.tsv
TOP_SYNTH_NETLIST := $(BUILD)/top/synth/noc_top.v
TOP_FINAL_NETLIST := $(BUILD)/top/noc_top_final.v
TILE_SYNTH_STAGES = $(dir $(TILE_SYNTH_NETLIST))stages
TOP_SYNTH_STAGES = $(dir $(TOP_SYNTH_NETLIST))stages

TILE_CLOCKS := fab_clk cpl_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3
TOP_CLOCKS := fab_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 $(foreach n,0 1 2 3 4 5 6 7,cpl$(n)_clk)
FUNCTIONAL_MODE := scan_en=0 test_mode=0
TOP_RESETS := fab_rst_n=0

# Cell models: the kit ships the R flavor, and the L and SL copies are renamed at run time
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_NAMES := asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020 \
  asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020
RTL_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
NETLIST_CELL_MODELS := $(foreach name,$(CELL_MODEL_NAMES),$(CELL_MODEL_DIR)/$(name).v \
  $(LOGIC_BUILD)/cells/$(name)_L.v $(LOGIC_BUILD)/cells/$(name)_SL.v)

.PHONY: equiv-tile equiv-tile-synth equiv-top equiv-top-synth equiv-bad \
        xprop xprop-tile xprop-top xprop-bad scan-sim-tile scan-sim-bad logic-checks logic-checks-bad

logic-checks: equiv-tile equiv-top xprop scan-sim-tile scan-sim-top
logic-checks-bad: equiv-bad xprop-bad scan-sim-bad scan-sim-top-bad

# Equivalence of each level, tile first
equiv-tile: $(TILE_FINAL_NETLIST) $(TILE_SYNTH_NETLIST)
	@$(call equivalence_check,noc_tile,$(TILE_FINAL_NETLIST),$(LOGIC_BUILD)/equiv/tile,$(TILE_CLOCKS),$(FUNCTIONAL_MODE),,$(TILE_SYNTH_STAGES),equivalent)

equiv-tile-synth: $(TILE_SYNTH_NETLIST)
	@$(call equivalence_check,noc_tile,$(TILE_SYNTH_NETLIST),$(LOGIC_BUILD)/equiv/tile_synth,$(TILE_CLOCKS),,,$(TILE_SYNTH_STAGES),equivalent)

equiv-top: $(TOP_FINAL_NETLIST) $(TOP_SYNTH_NETLIST)
	@$(call equivalence_check,noc_top,$(TOP_FINAL_NETLIST),$(LOGIC_BUILD)/equiv/top,$(TOP_CLOCKS),$(FUNCTIONAL_MODE),noc_tile d2d_phy,$(TOP_SYNTH_STAGES),equivalent,$(TOP_RESETS))

equiv-top-synth: $(TOP_SYNTH_NETLIST)
	@$(call equivalence_check,noc_top,$(TOP_SYNTH_NETLIST),$(LOGIC_BUILD)/equiv/top_synth,$(TOP_CLOCKS),,noc_tile d2d_phy,$(TOP_SYNTH_STAGES),equivalent)

# The final netlists are written by the last layout stage
$(TILE_FINAL_NETLIST): $(BUILD)/tile/finish.odb
$(TOP_FINAL_NETLIST): $(BUILD)/top/finish.odb

# Show the proof failing on a tile netlist with one gate changed
equiv-bad: $(TILE_SYNTH_NETLIST)
	@mkdir -p $(LOGIC_BUILD)/equiv/bad
	@$(PYTHON) tests/cases/change_gate.py $(TILE_SYNTH_NETLIST) $(LOGIC_BUILD)/equiv/bad/noc_tile_changed.v --top noc_tile
	@$(call equivalence_check,noc_tile,$(LOGIC_BUILD)/equiv/bad/noc_tile_changed.v,$(LOGIC_BUILD)/equiv/bad/run,$(TILE_CLOCKS),,,$(TILE_SYNTH_STAGES),different)

# Control outputs known after reset, four-state, from the RTL
XPROP_BUILD := $(LOGIC_BUILD)/xprop

# Show a bench log's findings and judge its verdict: bench, log
define xprop_verdict
grep -E "^  [^ ]+ unknown at" $(2) || true; \
grep -E "^xprop|XPROP" $(2); \
grep -q "^XPROP PASS $(1)" $(2)
endef

xprop: xprop-tile xprop-top

xprop-tile:
	@mkdir -p $(XPROP_BUILD)
	@echo "xprop: noc_tile from reset"
	@$(call four_state_simulation,noc_tile_xprop_tb,$(RTL_CELL_MODELS),$(LOGIC_RTL) tests/xprop/noc_tile_xprop_tb.sv,$(XPROP_BUILD)/noc_tile.log); \
	status=$$?; $(call xprop_verdict,noc_tile,$(XPROP_BUILD)/noc_tile.log) && [ $$status -eq 0 ]

xprop-top:
	@mkdir -p $(XPROP_BUILD)
	@echo "xprop: noc_top from reset"
	@$(call four_state_simulation,noc_top_xprop_tb,$(RTL_CELL_MODELS),$(LOGIC_RTL) tests/xprop/noc_top_xprop_tb.sv,$(XPROP_BUILD)/noc_top.log); \
	status=$$?; $(call xprop_verdict,noc_top,$(XPROP_BUILD)/noc_top.log) && [ $$status -eq 0 ]

# Show the check failing on a copy of the RTL with one register left without reset
xprop-bad:
	@rm -rf $(XPROP_BUILD)/bad && mkdir -p $(XPROP_BUILD)/bad
	@cp -r rtl $(XPROP_BUILD)/bad/
	@patch -s -p1 -d $(XPROP_BUILD)/bad < tests/cases/xprop_record_unreset.patch
	@echo "xprop-bad: noc_tile with cfg_rec_valid left without reset"
	@$(call four_state_simulation,noc_tile_xprop_tb,$(RTL_CELL_MODELS),$(patsubst rtl/%,$(XPROP_BUILD)/bad/rtl/%,$(LOGIC_RTL)) tests/xprop/noc_tile_xprop_tb.sv,$(XPROP_BUILD)/bad/noc_tile.log); \
	status=$$?; $(call xprop_verdict,noc_tile,$(XPROP_BUILD)/bad/noc_tile.log); \
	if [ $$status -ne 0 ] && grep -q "XPROP FAIL noc_tile" $(XPROP_BUILD)/bad/noc_tile.log; then \
	  echo "xprop-bad: the check failed as it should"; \
	else echo "xprop-bad: the check did not fail on a register without reset"; exit 1; fi

# Shift every chain of the stitched tile on its own phase
SCAN_BUILD := $(LOGIC_BUILD)/scan

$(LOGIC_BUILD)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(LOGIC_BUILD)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Write the chain tables and the instance of one netlist: name, netlist, chain report
define scan_bench
mkdir -p $(SCAN_BUILD)/$(1) && \
$(PYTHON) scripts/scan_bench.py $(2) $(3) --top noc_tile --out $(SCAN_BUILD)/$(1)
endef

# Shift one netlist and show the table of chains: name, netlist
define scan_shift
$(call netlist_simulation,scan_shift_tb,$(NETLIST_CELL_MODELS),$(2) tests/scan/scan_shift_tb.sv,$(SCAN_BUILD)/$(1),$(SCAN_BUILD)/$(1)/shift.log); \
status=$$?; grep -E "^scan shift|^chain|^ *[0-9]+ +[0-3] |SCAN" $(SCAN_BUILD)/$(1)/shift.log
endef

scan-sim-tile: $(TILE_FINAL_NETLIST) $(TILE_CHAIN_REPORT) $(NETLIST_CELL_MODELS)
	@$(call scan_bench,tile,$(TILE_FINAL_NETLIST),$(TILE_CHAIN_REPORT))
	@$(call scan_shift,tile,$(TILE_FINAL_NETLIST)); \
	grep -q "^SCAN PASS" $(SCAN_BUILD)/tile/shift.log && [ $$status -eq 0 ]

# Show the shift failing when the report puts a chiplet chain on the wrong phase
scan-sim-bad: $(TILE_FINAL_NETLIST) $(TILE_CHAIN_REPORT) $(NETLIST_CELL_MODELS)
	@mkdir -p $(SCAN_BUILD)/bad
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$4 == "chiplet" && !moved { chain = $$1; moved = 1 } \
	  NR > 1 && moved && $$1 == chain { $$3 = 2 } { print }' $(TILE_CHAIN_REPORT) > $(SCAN_BUILD)/bad/scan_chains.tsv
	@echo "scan-sim-bad: first chiplet chain listed in group 2"
	@$(call scan_bench,bad,$(TILE_FINAL_NETLIST),$(SCAN_BUILD)/bad/scan_chains.tsv)
	@$(call scan_shift,bad,$(TILE_FINAL_NETLIST)); \
	if [ $$status -ne 0 ] && grep -q "SCAN FAIL" $(SCAN_BUILD)/bad/shift.log; then \
	  echo "scan-sim-bad: the shift failed as it should"; \
	else echo "scan-sim-bad: the shift did not fail on a chain on the wrong phase"; exit 1; fi
