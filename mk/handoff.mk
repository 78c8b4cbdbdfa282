# Hand-off views of both levels of a product
# Each product's hand-off stands in its own build folder (make handoff, make handoff PRODUCT=d6).

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
TOP_VIEWS := $(HANDOFF_WORK)/views
VIEW_CORNERS := slow typical fast
TOP_VIEW_MODES := func shift
PHY_CORNER_slow := ss
PHY_CORNER_typical := tt
PHY_CORNER_fast := ff

.PHONY: handoff handoff-bad

# Inputs from the final layouts, the constraints and the PHY views
# None of them is rebuilt here: the hand-off takes the layouts as they stand and stops if a
# file is missing.
HANDOFF_TILE_FILES := $(TILE_BUILD)/noc_tile.gds $(TILE_BUILD)/views/noc_tile.lef \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/noc_tile_$(corner).lib) \
  $(TILE_BUILD)/noc_tile_final.v $(TILE_BUILD)/noc_tile.spef $(TILE_BUILD)/reports/scan_chains.tsv
HANDOFF_TOP_FILES := $(TOP_BUILD)/noc_top.gds $(TOP_BUILD)/noc_top_final.v $(TOP_BUILD)/noc_top.spef \
  $(TOP_BUILD)/reports/scan_chains.tsv
HANDOFF_TILE_SDC := constraints/noc_tile_func.sdc constraints/noc_tile_shift.sdc $(TILE_SDC)
HANDOFF_TOP_SDC := $(foreach mode,$(TOP_VIEW_MODES),constraints/noc_top_$(mode).sdc)
HANDOFF_PHY_FILES := $(PHY_LEF) $(foreach corner,$(VIEW_CORNERS),views/d2d_phy_$(PHY_CORNER_$(corner)).lib)
HANDOFF_LAYOUTS := $(TILE_BUILD)/finish.odb $(TOP_BUILD)/finish.odb
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Stop when an input is missing or empty, and name each one
define require_files
@missing=0; \
for file in $(1); do \
  [ -s $$file ] || { echo "handoff: missing or empty input $$file"; missing=1; }; \
done; \
[ $$missing = 0 ]
endef

# Top views: LEF abstract, and Liberty a corner and a mode a session
TOP_VIEW_INPUTS := flow/settings.tcl flow/top/settings.tcl flow/top/views.tcl \
  scripts/entry_wire_tables.py scripts/splice_view_pins.py \
  $(TOP_BUILD)/finish.odb $(TOP_BUILD)/noc_top.spef \
  $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/views/noc_tile_$(corner).lib) \
  $(HANDOFF_PHY_FILES) $(HANDOFF_TOP_SDC)

$(HANDOFF_WORK)/sums/top_views.sum: FORCE
	$(call require_files,$(TOP_VIEW_INPUTS))
	$(call input_sums,$(TOP_VIEW_INPUTS))

$(TOP_VIEWS)/%: export RESULTS := $(abspath $(TOP_BUILD))
$(TOP_VIEWS)/%: export TILE_RESULTS := $(abspath $(TILE_BUILD))
$(TOP_VIEWS)/%: export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
$(TOP_VIEWS)/%: export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))

$(TOP_VIEWS)/noc_top.lef: $(HANDOFF_WORK)/sums/top_views.sum
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: top LEF abstract"
	VIEW_CORNER=abstract VIEW_FILE=$(abspath $@) \
	  $(call run_layout,flow/top/views.tcl,$(HANDOFF_WORK)/logs/views_abstract.log)

# Drop the driving cell from the mode's constraints, since the timing model would count it
# into every arc
$(HANDOFF_WORK)/sdc/noc_top_%.sdc: $(HANDOFF_WORK)/sums/top_views.sum
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/noc_top_$*.sdc > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: $@ still sets a driving cell"; exit 1; }

# One Liberty view: mode, corner
# Both written views take the inputs' entry wires into their setup tables from the wire delays
# that the session times. The reset pins, which the constraints bound by set_max_delay, then
# take their arcs from the second view, written with ideal clocks.
TOP_BOUNDED_PINS := fab_rst_n|cpl[0-7]_rst_n
TOP_RAW_VIEWS := $(HANDOFF_WORK)/views_raw

define top_liberty
$(TOP_VIEWS)/noc_top_$(1)_$(2).lib: $(HANDOFF_WORK)/sums/top_views.sum $(HANDOFF_WORK)/sdc/noc_top_$(1).sdc \
  scripts/entry_wire_tables.py scripts/splice_view_pins.py
	@mkdir -p $$(@D) $(TOP_RAW_VIEWS) $(HANDOFF_WORK)/logs
	@echo "handoff: top Liberty, $(1) mode, $(2) corner"
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FILE=$(abspath $(TOP_RAW_VIEWS))/noc_top_$(1)_$(2).lib \
	  VIEW_IDEAL_FILE=$(abspath $(TOP_RAW_VIEWS))/noc_top_$(1)_$(2)_ideal.lib \
	  VIEW_WIRES_FILE=$(abspath $(TOP_RAW_VIEWS))/noc_top_$(1)_$(2)_wires.tsv \
	  VIEW_PHY_LIB=$(abspath views/d2d_phy_$(PHY_CORNER_$(2)).lib) SDC_FILE=$(abspath $(HANDOFF_WORK)/sdc/noc_top_$(1).sdc) \
	  $$(call run_layout,flow/top/views.tcl,$(HANDOFF_WORK)/logs/views_$(1)_$(2).log)
	$(PYTHON) scripts/entry_wire_tables.py $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2).lib \
	  $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_wires.tsv $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_wired.lib
	$(PYTHON) scripts/entry_wire_tables.py $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_ideal.lib \
	  $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_wires.tsv $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_ideal_wired.lib
	$(PYTHON) scripts/splice_view_pins.py $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_wired.lib \
	  $(TOP_RAW_VIEWS)/noc_top_$(1)_$(2)_ideal_wired.lib $$@ --pins '$(TOP_BOUNDED_PINS)'
endef

$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_liberty,$(mode),$(corner)))))

TOP_VIEW_FILES := $(TOP_VIEWS)/noc_top.lef \
  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/noc_top_$(mode)_$(corner).lib))

# Hand-off folder and manifest
# The folder is staged in the work folder and takes the old one's place only once every file
# is in.
HANDOFF_INPUTS := $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_TILE_SDC) $(HANDOFF_TOP_SDC) \
  $(HANDOFF_PHY_FILES) $(HANDOFF_LAYOUTS) $(RC_RULES) scripts/handoff_manifest.py

$(HANDOFF_WORK)/sums/handoff.sum: FORCE
	$(call require_files,$(HANDOFF_INPUTS))
	$(call input_sums,$(HANDOFF_INPUTS))

entries = $(foreach file,$(2),--file $(1)/$(notdir $(file))=$(file))

$(HANDOFF)/manifest.txt: $(HANDOFF_WORK)/sums/handoff.sum $(TOP_VIEW_FILES)
	@echo "handoff: assembling $(HANDOFF)"
	rm -rf $(HANDOFF_WORK)/staging
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_WORK)/staging --rc-rules $(RC_RULES) \
	  --layout noc_tile=$(TILE_BUILD)/finish.odb --layout noc_top=$(TOP_BUILD)/finish.odb \
	  $(call entries,noc_tile,$(HANDOFF_TILE_FILES) $(HANDOFF_TILE_SDC)) \
	  $(call entries,noc_top,$(HANDOFF_TOP_FILES) $(TOP_VIEW_FILES) $(HANDOFF_TOP_SDC)) \
	  $(call entries,d2d_phy,$(HANDOFF_PHY_FILES)) \
	  --views-check $(HANDOFF_VIEWS_CHECK)/verdicts.tsv
	rm -rf $(HANDOFF)
	mv $(HANDOFF_WORK)/staging $(HANDOFF)

handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: $(HANDOFF) is complete, sums in $(HANDOFF)/SHA256SUMS"

# Show the hand-off stopping without the tile's layout, and on a fast view named as slow
handoff-bad:
	@mkdir -p $(HANDOFF_WORK)/empty
	@if $(MAKE) --no-print-directory handoff TILE_BUILD=$(HANDOFF_WORK)/empty \
	    HANDOFF=$(HANDOFF_WORK)/bad HANDOFF_WORK=$(HANDOFF_WORK)/bad_work; then \
	  echo "handoff-bad: the hand-off went on without the tile's layout"; exit 1; \
	else echo "handoff-bad: the hand-off stopped without the tile's layout, as it should"; fi
	@rm -rf $(HANDOFF_WORK)/bad_corner
	@if $(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_WORK)/bad_corner --rc-rules $(RC_RULES) \
	    --file noc_tile/noc_tile_slow.lib=$(TILE_BUILD)/views/noc_tile_fast.lib; then \
	  echo "handoff-bad: the manifest took a fast view as slow"; exit 1; \
	else echo "handoff-bad: the manifest refused a fast view named as slow, as it should"; fi
