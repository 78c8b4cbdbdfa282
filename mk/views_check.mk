# Timing views read back against the netlists

VIEWS_CHECK := $(BUILD)/views_check
VIEWS_THREADS ?= 4
VIEWS_DATA_SLEW ?= 40
VIEWS_CLOCK_SLEW ?= 20
VIEWS_LOAD ?= 10
VIEWS_TOLERANCE_PS := 3
VIEWS_TOLERANCE_SHARE := 0.01
VIEWS_TAG_slow := SS
VIEWS_TAG_typical := TT
VIEWS_TAG_fast := FF
VIEWS_SETTINGS := VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DATA_SLEW=$(VIEWS_DATA_SLEW) \
  VIEWS_CLOCK_SLEW=$(VIEWS_CLOCK_SLEW) VIEWS_LOAD=$(VIEWS_LOAD)

.PHONY: check-tile-views check-tile-views-bad check-handoff-views check-handoff-views-bad

# One read-back: level, mode, corner, folder, netlist side's settings, view side's settings, view
# Both sessions always run and the comparison judges what they wrote, so a session that stops
# still ends in a verdict. The terminal shows the scripts' own lines, and the logs keep everything.
define views_compare
mkdir -p $(4) && rm -f $(4)/verdict.txt $(4)/netlist.tsv $(4)/view.tsv && \
{ VIEWS_SIDE=netlist VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_OUT=$(abspath $(4))/netlist.tsv \
  $(VIEWS_SETTINGS) $(5) $(PNR) $(PNR_FLAGS) scripts/view_correlation.tcl 2>&1 | tee $(4)/netlist.log \
  | grep --line-buffered '^view_correlation'; \
  VIEWS_SIDE=view VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_OUT=$(abspath $(4))/view.tsv \
  VIEWS_REFERENCE=$(abspath $(4))/netlist.tsv VIEWS_LIB=$(abspath $(7)) \
  $(VIEWS_SETTINGS) $(6) $(PNR) $(PNR_FLAGS) scripts/view_correlation.tcl 2>&1 | tee $(4)/view.log \
  | grep --line-buffered '^view_correlation'; \
  $(PYTHON) scripts/view_correlation.py compare --netlist $(4)/netlist.tsv --view $(4)/view.tsv \
    --lib $(7) --cell $(if $(filter tile,$(1)),noc_tile,noc_top) \
    --label "$(1)$(if $(filter merged,$(2)),, $(2)) $(VIEWS_TAG_$(3))" \
    --table $(4)/table.tsv --verdict $(4)/verdict.txt \
    --tolerance-ps $(VIEWS_TOLERANCE_PS) --tolerance-share $(VIEWS_TOLERANCE_SHARE); }
endef

# Tile: its views against the routed netlist, from the views' own constraints
TILE_CHECK := $(VIEWS_CHECK)/tile
tile_netlist_side = VIEWS_SDC=$(abspath $(TILE_SDC)) VIEWS_NETLIST=$(abspath $(TILE_BUILD)/noc_tile_final.v) \
  VIEWS_SPEF=$(abspath $(TILE_BUILD)/noc_tile.spef)
tile_view_side = VIEWS_SDC=$(abspath $(TILE_SDC))

# Compare one tile view: corner, folder, view
tile_compare = $(call views_compare,tile,merged,$(1),$(2),$(tile_netlist_side),$(tile_view_side),$(3))

# The layouts and views are read as they stand and never rebuilt here
# A miss that signoff/pending lists as tile_views is reported and held to that row, as the flow
# gate holds the flow's misses.
check-tile-views:
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),echo "check-tile-views: $(corner)"; \
	  $(call tile_compare,$(corner),$(TILE_CHECK)/$(corner),$(TILE_BUILD)/views/noc_tile_$(corner).lib) || status=1;) \
	echo "check-tile-views: verdicts"; \
	cat $(foreach corner,$(VIEW_CORNERS),$(TILE_CHECK)/$(corner)/verdict.txt) || status=1; \
	if [ $$status != 0 ] && grep -q '^tile_views ' signoff/pending; then \
	  echo "check-tile-views: FAIL, listed in signoff/pending: $$(sed -n 's/^tile_views  *//p' signoff/pending)"; \
	  status=0; \
	fi; \
	exit $$status

# Show the tile check failing on a slow view with its fab_clk tree paths 25 ps late, and on the
# fast view given as the slow one
TILE_BAD := $(VIEWS_CHECK)/tile_bad
check-tile-views-bad:
	@mkdir -p $(TILE_BAD)
	@$(PYTHON) scripts/view_correlation.py shift-tree $(TILE_BUILD)/views/noc_tile_slow.lib \
	  $(TILE_BAD)/noc_tile_slow_late_tree.lib --pin fab_clk --ps 25
	@echo "check-tile-views-bad: fab_clk tree paths 25 ps late"
	@if $(call tile_compare,slow,$(TILE_BAD)/late_tree,$(TILE_BAD)/noc_tile_slow_late_tree.lib); then \
	  echo "check-tile-views-bad: the late tree passed"; exit 1; fi
	@for check in early late; do \
	  awk -F'\t' -v check=$$check '$$1 == "insertion" && $$2 == "fab_clk" && $$4 == check && $$9 == "FAIL" \
	    && $$7 > 24 && $$7 < 26 {found = 1} END {exit !found}' $(TILE_BAD)/late_tree/table.tsv || \
	    { echo "check-tile-views-bad: the $$check fab_clk insertion did not fail by 25 ps"; exit 1; }; \
	done
	@echo "check-tile-views-bad: fast view as the slow one"
	@if $(call tile_compare,slow,$(TILE_BAD)/fast_as_slow,$(TILE_BUILD)/views/noc_tile_fast.lib); then \
	  echo "check-tile-views-bad: the fast view passed as slow"; exit 1; fi
	@awk -F'\t' '$$1 == "output" && $$9 == "FAIL" {found = 1} END {exit !found}' $(TILE_BAD)/fast_as_slow/table.tsv || \
	  { echo "check-tile-views-bad: the fast view failed without a clock-to-output miss"; exit 1; }
	@echo "check-tile-views-bad: both bad views failed as they should"

# Top: the hand-off's abstract and views in a wrapper, against the routed netlist and each mode's
# constraints as the views were written from them
# The results stay in the hand-off's work folder, and the manifest lists each verdict and table.
HANDOFF_VIEWS_CHECK := $(HANDOFF_WORK)/views_check
top_netlist_side = VIEWS_SDC=$(abspath $(HANDOFF_WORK)/sdc/noc_top_$(1).sdc) \
  VIEWS_NETLIST=$(abspath $(TOP_BUILD)/noc_top_final.v) VIEWS_SPEF=$(abspath $(TOP_BUILD)/noc_top.spef) \
  VIEWS_TILE_LIB=$(abspath $(TILE_BUILD)/views/noc_tile_$(2).lib) \
  VIEWS_PHY_LIB=$(abspath views/d2d_phy_$(PHY_CORNER_$(2)).lib)
top_view_side = VIEWS_SDC=$(abspath $(HANDOFF_WORK)/sdc/noc_top_$(1).sdc) VIEWS_LEF=$(abspath $(3))

# Compare one top view: mode, corner, folder, view, abstract
top_compare = $(call views_compare,top,$(1),$(2),$(3),$(call top_netlist_side,$(1),$(2)),$(call top_view_side,$(1),$(2),$(5)),$(4))

HANDOFF_VIEWS_INPUTS := scripts/view_correlation.tcl scripts/view_correlation.py flow/settings.tcl \
  $(TOP_BUILD)/noc_top_final.v $(TOP_BUILD)/noc_top.spef \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/noc_tile_$(corner).lib views/d2d_phy_$(PHY_CORNER_$(corner)).lib)

$(HANDOFF_WORK)/sums/views_check.sum: FORCE
	$(call require_files,$(HANDOFF_VIEWS_INPUTS))
	$(call input_sums,$(HANDOFF_VIEWS_INPUTS))

# Write each mode's and corner's verdict with its table, failed or passed
# The list is written only once every comparison has given a verdict.
$(HANDOFF_VIEWS_CHECK)/verdicts.tsv: $(HANDOFF_WORK)/sums/views_check.sum $(TOP_VIEW_FILES) \
  $(foreach mode,$(TOP_VIEW_MODES),$(HANDOFF_WORK)/sdc/noc_top_$(mode).sdc)
	@rm -f $@
	@$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),echo "check-handoff-views: $(mode) $(corner)"; \
	  $(call top_compare,$(mode),$(corner),$(HANDOFF_VIEWS_CHECK)/$(mode)_$(corner),$(TOP_VIEWS)/noc_top_$(mode)_$(corner).lib,$(TOP_VIEWS)/noc_top.lef) || true;))
	@for folder in $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS_CHECK)/$(mode)_$(corner))); do \
	  grep -q '^VIEWS \(PASS\|FAIL\) ' $$folder/verdict.txt || { echo "check-handoff-views: no verdict in $$folder"; exit 1; }; \
	  printf '%s\t%s\n' "$$(cat $$folder/verdict.txt)" $$folder/table.tsv; \
	done > $@.new
	@mv $@.new $@

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS_CHECK)/verdicts.tsv

check-handoff-views: $(HANDOFF_VIEWS_CHECK)/verdicts.tsv
	@echo "check-handoff-views: verdicts"
	@cut -f1 $<
	@! cut -f1 $< | grep -qv '^VIEWS PASS '

# Show the read-back failing on an abstract with one pin turned round, and on the fast
# functional view given as the slow one
HANDOFF_BAD := $(VIEWS_CHECK)/handoff_bad
check-handoff-views-bad: $(TOP_VIEW_FILES) $(HANDOFF_WORK)/sdc/noc_top_func.sdc
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^  PIN ahb_hsel$$/,/^  END ahb_hsel$$/s/DIRECTION INPUT/DIRECTION OUTPUT/' $(TOP_VIEWS)/noc_top.lef \
	  > $(HANDOFF_BAD)/noc_top_turned_pin.lef
	@! cmp -s $(TOP_VIEWS)/noc_top.lef $(HANDOFF_BAD)/noc_top_turned_pin.lef || \
	  { echo "check-handoff-views-bad: no ahb_hsel input to turn in the LEF"; exit 1; }
	@echo "check-handoff-views-bad: ahb_hsel an output in the LEF"
	@if $(call top_compare,func,slow,$(HANDOFF_BAD)/turned_pin,$(TOP_VIEWS)/noc_top_func_slow.lib,$(HANDOFF_BAD)/noc_top_turned_pin.lef); then \
	  echo "check-handoff-views-bad: the turned pin passed"; exit 1; fi
	@grep -q 'differ in direction, first ahb_hsel' $(HANDOFF_BAD)/turned_pin/verdict.txt || \
	  { echo "check-handoff-views-bad: the turned pin failed without naming it"; exit 1; }
	@echo "check-handoff-views-bad: fast functional view as the slow one"
	@if $(call top_compare,func,slow,$(HANDOFF_BAD)/fast_as_slow,$(TOP_VIEWS)/noc_top_func_fast.lib,$(TOP_VIEWS)/noc_top.lef); then \
	  echo "check-handoff-views-bad: the fast view passed as slow"; exit 1; fi
	@awk -F'\t' '$$1 == "output" && $$9 == "FAIL" {found = 1} END {exit !found}' $(HANDOFF_BAD)/fast_as_slow/table.tsv || \
	  { echo "check-handoff-views-bad: the fast view failed without a clock-to-output miss"; exit 1; }
	@echo "check-handoff-views-bad: both bad inputs failed as they should"
