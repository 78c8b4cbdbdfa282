# Physical flow of the tile and the top

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
export FLOW_DIR := $(CURDIR)/flow

TILE_BUILD := $(BUILD)/tile
TOP_BUILD := $(BUILD)/top
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

RTL_FILES := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_CHAINS := $(shell sed -n 's/.*TILE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/noc_pkg.sv)
TILE_SDC := constraints/noc_tile_views.sdc
TOP_SDC := constraints/noc_top_func.sdc

# Synthesis reads functional mode alone
# With test_mode free, the shift clocks reach every register through the muxes and synthesis
# gives up on fab_clk (it then missed it by 880 ps); layout reads the merged views.
TILE_SYNTH_SDC := constraints/noc_tile_func.sdc
TOP_SYNTH_SDC := constraints/noc_top_func.sdc
PHY_LEF := views/d2d_phy.lef
PHY_LIB_SLOW := views/d2d_phy_ss.lib
PHY_LIB_FAST := views/d2d_phy_ff.lib

# Synthesis and layout close the speed grade's fabric period, the shorter of the two that
# sign-off judges; the same layouts are signed off at the specification's 833 ps as well.
LAYOUT_FAB_PERIOD_PS := 750
LAYOUT_PERIOD_FILE := $(BUILD)/layout_period.txt

TILE_STAGES := floorplan power_grid scan_swap global_place spares scan_stitch place cts route recover eco finish
TOP_STAGES := floorplan power_grid scan_swap global_place spares scan_stitch place cts route balance eco recover finish

.PHONY: flow flow-rebuild tile top tile-synth top-synth tile-picture top-picture tile-units \
        check-floorplan check-floorplan-bad FORCE

flow: tile top

flow-rebuild:
	rm -rf $(TILE_BUILD) $(TOP_BUILD)
	$(MAKE) flow

# Keep content sums of a stage's inputs
# The sum file is rewritten only when a sum changes, so a stage reruns on new content, never on
# a new date alone.
define input_sums
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The layout period as a file, rewritten only when it changes, so that a new period reruns
# synthesis and every stage behind it
$(LAYOUT_PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo $(LAYOUT_FAB_PERIOD_PS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The product's RTL defines as a file, rewritten only when they change, so that another depth
# reruns synthesis, the workload dump and every stage behind them
RTL_DEFINES_FILE := $(BUILD)/rtl_defines.txt

$(RTL_DEFINES_FILE): FORCE
	@mkdir -p $(@D)
	@echo $(RTL_DEFINES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(TILE_BUILD)/sums/synth.sum: FORCE $(LAYOUT_PERIOD_FILE) $(RTL_DEFINES_FILE)
	$(call input_sums,$(RTL_FILES) $(TILE_SYNTH_SDC) tools/synth.tcl tools/tools.mk $(LAYOUT_PERIOD_FILE) $(RTL_DEFINES_FILE))

$(TILE_BUILD)/synth/noc_tile.v: $(TILE_BUILD)/sums/synth.sum
	@echo "Synthesizing noc_tile"
	$(call run_synthesis,noc_tile,$(TILE_BUILD)/synth,$(RTL_FILES),$(TILE_SYNTH_SDC),d2d_phy,,noc_crossbar)

TOP_MACRO_LIBS := $(TILE_BUILD)/views/noc_tile_slow.lib $(PHY_LIB_SLOW)

$(TOP_BUILD)/sums/synth.sum: FORCE $(TOP_MACRO_LIBS) $(LAYOUT_PERIOD_FILE) $(RTL_DEFINES_FILE)
	$(call input_sums,$(RTL_FILES) $(TOP_SYNTH_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/tools.mk $(LAYOUT_PERIOD_FILE) $(RTL_DEFINES_FILE))

$(TOP_BUILD)/synth/noc_top.v: $(TOP_BUILD)/sums/synth.sum
	@echo "Synthesizing noc_top"
	$(call run_synthesis,noc_top,$(TOP_BUILD)/synth,$(RTL_FILES),$(TOP_SYNTH_SDC),noc_tile d2d_phy,$(TOP_MACRO_LIBS),)

tile-synth: $(TILE_BUILD)/synth/noc_tile.v

# Dump of the tile's ports at the workload, which the tile's layout prices power by
TILE_WORKLOAD_VCD := $(TILE_BUILD)/power/workload.vcd
TILE_WORKLOAD_SOURCES := $(TILE_RTL) $(KIT_CELLS) $(TILE_TB) tb/noc_tile_tb.sv

$(TILE_BUILD)/sums/workload.sum: FORCE $(RTL_DEFINES_FILE)
	$(call input_sums,$(TILE_WORKLOAD_SOURCES) $(RTL_DEFINES_FILE))

$(TILE_WORKLOAD_VCD): $(TILE_BUILD)/sums/workload.sum
	@mkdir -p $(@D)
	@echo "tile: workload dump"
	$(call workload_dump,$(TILE_WORKLOAD_SOURCES),$@)

$(foreach stage,global_place place cts route,$(eval tile_$(stage)_inputs := $(TILE_WORKLOAD_VCD) tools/layout_power.tcl))
top-synth: $(TOP_BUILD)/synth/noc_top.v

# Layout stages: level, stage, input files
define layout_stage
$(BUILD)/$(1)/sums/$(2).sum: FORCE $(3) $($(1)_$(2)_inputs)
	$$(call input_sums,flow/settings.tcl flow/$(1)/$(2).tcl $(3) $($(1)_$(2)_inputs))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/sums/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$$(call run_layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log) && \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

$(TILE_BUILD)/%.odb: export RESULTS := $(abspath $(TILE_BUILD))
$(TILE_BUILD)/%.odb: export SDC_FILE := $(abspath $(TILE_SDC))
$(TILE_BUILD)/%.odb: export LAYOUT_POWER_VCD := $(abspath $(TILE_WORKLOAD_VCD))
$(TOP_BUILD)/%.odb: export RESULTS := $(abspath $(TOP_BUILD))
$(TOP_BUILD)/%.odb: export SDC_FILE := $(abspath $(TOP_SDC))
$(TOP_BUILD)/%.odb: export SHIFT_SDC_FILE := $(abspath constraints/noc_top_shift.sdc)
$(TOP_BUILD)/%.odb: export TILE_RESULTS := $(abspath $(TILE_BUILD))
$(TOP_BUILD)/%.odb: export PHY_LEF := $(abspath $(PHY_LEF))
$(TOP_BUILD)/%.odb: export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
$(TOP_BUILD)/%.odb: export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))
$(TOP_BUILD)/%.odb: export EXTRACT_TOOL = $(OPENROAD)
$(TOP_BUILD)/%.odb: export MACRO_LEFS := $(abspath $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF))

# Chain the stages of a level: level, stages, first input, inputs of every stage
layout_chain = $(eval $(call layout_stage,$(1),$(firstword $(2)),$(3) $(4)))$(if $(word 2,$(2)),$(call layout_chain,$(1),$(wordlist 2,99,$(2)),$(BUILD)/$(1)/$(firstword $(2)).odb,$(4)))

# The finish stage times each mode at each corner in sessions of its own
tile_finish_inputs := flow/tile/report.tcl constraints/noc_tile_func.sdc constraints/noc_tile_shift.sdc

tile_recover_inputs := constraints/noc_tile_func.sdc constraints/noc_tile_shift.sdc
tile_eco_inputs := constraints/noc_tile_func.sdc constraints/noc_tile_shift.sdc

$(call layout_chain,tile,$(TILE_STAGES),$(TILE_BUILD)/synth/noc_tile.v,$(TILE_SDC))

# Tile views for the top: LEF over the L, and Liberty a corner a session
$(TILE_BUILD)/views/noc_tile.lef: $(TILE_BUILD)/finish.odb scripts/tile_lef.py
	$(PYTHON) scripts/tile_lef.py $(TILE_BUILD)/views/noc_tile_abstract.lef $@

# The pins that the constraints bound by set_max_delay take their arcs from ideal-clock views,
# one for each group of them.
TILE_VIEW_WORK = $(TILE_BUILD)/views/work/noc_tile_$*

$(TILE_BUILD)/views/noc_tile_%.lib: $(TILE_BUILD)/finish.odb flow/tile/views.tcl scripts/splice_view_pins.py
	VIEW_CORNER=$* RESULTS=$(abspath $(TILE_BUILD)) SDC_FILE=$(abspath $(TILE_SDC)) \
	  $(call run_layout,flow/tile/views.tcl,$(TILE_BUILD)/logs/views_$*.log)
	$(PYTHON) scripts/splice_view_pins.py $(TILE_VIEW_WORK).lib $(TILE_VIEW_WORK)_ideal_fab_rst_n.lib \
	  $(TILE_VIEW_WORK)_spliced_1.lib --pins 'fab_rst_n' --prefix fab_rst_n_
	$(PYTHON) scripts/splice_view_pins.py $(TILE_VIEW_WORK)_spliced_1.lib $(TILE_VIEW_WORK)_ideal_cpl_rst_n.lib \
	  $(TILE_VIEW_WORK)_spliced_2.lib --pins 'cpl_rst_n' --prefix cpl_rst_n_
	$(PYTHON) scripts/splice_view_pins.py $(TILE_VIEW_WORK)_spliced_2.lib $(TILE_VIEW_WORK)_ideal_cfg_tile_id.lib \
	  $@ --pins 'cfg_tile_id\[[0-9]+\]' --prefix cfg_tile_id_

$(TILE_BUILD)/noc_tile.gds: $(TILE_BUILD)/finish.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(TILE_BUILD)/finish.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  $(foreach flavor,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

TILE_VIEWS := $(TILE_BUILD)/views/noc_tile.lef $(TILE_BUILD)/views/noc_tile_slow.lib \
  $(TILE_BUILD)/views/noc_tile_typical.lib $(TILE_BUILD)/views/noc_tile_fast.lib

tile-views: $(TILE_VIEWS)

# The clock balance and the ECO work on the extraction that sign-off runs
top_balance_inputs := $(TOP_BUILD)/route.spef
top_eco_inputs := $(TOP_BUILD)/balance.spef
top_recover_inputs := $(TOP_BUILD)/eco.spef

$(call layout_chain,top,$(TOP_STAGES),$(TOP_BUILD)/synth/noc_top.v,$(TOP_SDC) constraints/noc_top_shift.sdc flow/top/settings.tcl \
  $(TILE_VIEWS) $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_FAST) $(LAYOUT_TOOL_TOP))

# The PHY is a black box with no layout of its own
$(TOP_BUILD)/noc_top.gds: $(TOP_BUILD)/finish.odb $(TILE_BUILD)/noc_tile.gds scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(TOP_BUILD)/finish.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(PLATFORM_LEFS) $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF),--lef $(lef)) \
	  $(foreach flavor,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --gds $(TILE_BUILD)/noc_tile.gds --allow-empty '^d2d_phy$$'

# Extract as sign-off does, for the ECO and the last report
# The ECO repairs on these parasitics, since the router's own extraction read the top's port
# paths some 10 ps faster, and repair stopped short of them.
$(TOP_BUILD)/route.spef $(TOP_BUILD)/balance.spef $(TOP_BUILD)/eco.spef $(TOP_BUILD)/noc_top.spef: $(TOP_BUILD)/%.spef: flow/extract.tcl \
  $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF)
	MACRO_LEFS="$(abspath $(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF))" DEF_FILE=$(TOP_BUILD)/$(if $(filter noc_top,$*),finish,$*).def \
	  SPEF_FILE=$@ $(OPENROAD) -no_init -exit flow/extract.tcl > $(TOP_BUILD)/logs/extract_$*.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/logs/extract_$*.log; exit 1; }
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/balance.spef: $(TOP_BUILD)/balance.odb
$(TOP_BUILD)/eco.spef: $(TOP_BUILD)/eco.odb
$(TOP_BUILD)/noc_top.spef: $(TOP_BUILD)/finish.odb

$(TOP_BUILD)/reports/finish_scenes.rpt: export RESULTS := $(abspath $(TOP_BUILD))
$(TOP_BUILD)/reports/finish_scenes.rpt: export SDC_FILE := $(abspath $(TOP_SDC))
$(TOP_BUILD)/reports/finish_scenes.rpt: export SHIFT_SDC_FILE := $(abspath constraints/noc_top_shift.sdc)
$(TOP_BUILD)/reports/finish_scenes.rpt: export TILE_RESULTS := $(abspath $(TILE_BUILD))
$(TOP_BUILD)/reports/finish_scenes.rpt: export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
$(TOP_BUILD)/reports/finish_scenes.rpt: export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))
$(TOP_BUILD)/reports/finish_scenes.rpt: $(TOP_BUILD)/noc_top.spef flow/top/report.tcl flow/top/settings.tcl \
  $(TOP_SDC) constraints/noc_top_shift.sdc
	@for mode in func shift; do for corner in slow fast; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    $(call run_layout,flow/top/report.tcl,$(TOP_BUILD)/logs/report_$${mode}_$$corner.log); \
	done; done
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_BUILD)/reports/finish_$(mode)_$(corner).rpt)) > $@
	awk '$$3 == "setup" {s = (s == "" || $$4 < s) ? $$4 : s} $$3 == "hold" {h = (h == "" || $$4 < h) ? $$4 : h} \
	  END {print "wns max " s; print "worst slack min " h}' $@ > $(TOP_BUILD)/reports/finish_wns.rpt
	cat $@

top: top-finish $(TOP_BUILD)/noc_top.gds $(TOP_BUILD)/reports/finish_scenes.rpt
tile: tile-finish tile-views $(TILE_BUILD)/noc_tile.gds
.PHONY: tile-views

# Chain check behind the stitch
# Placement goes on past unequal groups, which check-floorplan still reports.
$(TILE_BUILD)/reports/scan_chains.ok: $(TILE_BUILD)/scan_stitch.odb scripts/check_scan_chains.py
	$(PYTHON) scripts/check_scan_chains.py $(TILE_BUILD)/reports/scan_chains.tsv \
	  $(TILE_BUILD)/reports/scan_chains.rpt $(TILE_BUILD)/scan_stitch.def --balance 1 \
	  --chains-per-group $$(($(TILE_CHAINS) / 4)) --chiplet-chains $$(($(TILE_CHAINS) - 2)) $$(($(TILE_CHAINS) - 1))
	touch $@

$(TILE_BUILD)/place.odb: | $(TILE_BUILD)/reports/scan_chains.ok

$(TOP_BUILD)/reports/scan_chains.ok: $(TOP_BUILD)/scan_stitch.odb scripts/check_scan_chains.py
	$(PYTHON) scripts/check_scan_chains.py $(TOP_BUILD)/reports/scan_chains.tsv \
	  $(TOP_BUILD)/reports/scan_chains.rpt $(TOP_BUILD)/scan_stitch.def --balance 1 \
	  --chains-per-group 2 --chiplet-chains --first-port $$((8 * $(TILE_CHAINS)))
	touch $@

$(TOP_BUILD)/place.odb: | $(TOP_BUILD)/reports/scan_chains.ok

# Pictures of the placed and the routed layouts
OPENROAD := openroad

$(TILE_BUILD)/reports/place.png $(TILE_BUILD)/reports/finish.png: $(TILE_BUILD)/reports/%.png: $(TILE_BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="" PICTURE_DEF=$(TILE_BUILD)/$*.def \
	  PICTURE_OUT=$(TILE_BUILD)/reports/$* $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(TILE_BUILD)/logs/picture_$*.log 2>&1

$(TOP_BUILD)/reports/place.png $(TOP_BUILD)/reports/finish.png: $(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TILE_BUILD)/views/noc_tile.lef $(PHY_LEF)" \
	  PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_OUT=$(TOP_BUILD)/reports/$* \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(TOP_BUILD)/logs/picture_$*.log 2>&1

tile-picture: $(TILE_BUILD)/reports/place.png $(TILE_BUILD)/reports/finish.png
top-picture: $(TOP_BUILD)/reports/place.png $(TOP_BUILD)/reports/finish.png

# The routed tile's cells coloured by unit, with their counts and areas
$(TILE_BUILD)/reports/units.png: $(TILE_BUILD)/finish.odb scripts/tile_units.py scripts/layout_files.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/tile_units.py $(TILE_BUILD)/finish.def --netlist $(TILE_BUILD)/noc_tile_final.v \
	  $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) --output $@ --report $(TILE_BUILD)/reports/units.rpt

tile-units: $(TILE_BUILD)/reports/units.png

# Every picture of a product's layouts
.PHONY: pictures
pictures: tile-picture top-picture tile-units

# Floorplan and scan targets
# The tile's utilization counts the finished layout's cells, as the specification sets it.
check-floorplan: $(TILE_BUILD)/place.odb $(TILE_BUILD)/finish.odb $(TILE_BUILD)/noc_tile.gds $(TILE_BUILD)/reports/scan_chains.ok \
                 $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/scan_chains.ok
	$(PYTHON) scripts/check_floorplan.py $(TILE_BUILD)/place.def --finished-def $(TILE_BUILD)/finish.def \
	  --gds $(TILE_BUILD)/noc_tile.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --flow flow/tile --chains $(TILE_BUILD)/reports/scan_chains.tsv $(TILE_BUILD)/reports/scan_chains.rpt \
	  --tile-chains-per-group $$(($(TILE_CHAINS) / 4))
	$(PYTHON) scripts/check_floorplan.py $(TOP_BUILD)/place.def $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)) \
	  --lef $(TILE_BUILD)/views/noc_tile.lef --lef $(PHY_LEF) --level top --top-layer M7 \
	  --flow flow/top --chains $(TOP_BUILD)/reports/scan_chains.tsv $(TOP_BUILD)/reports/scan_chains.rpt \
	  --tile-chains-per-group $$(($(TILE_CHAINS) / 4))

# Show the check failing on a floorplan that breaks each rule
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/tile_floorplan_bad.def \
	    $(foreach lef,$(PLATFORM_LEFS),--lef $(lef)); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: the check failed as it should"; fi
	@out=$$($(PYTHON) scripts/check_floorplan.py tests/cases/tile_notch_wires.def \
	    $(foreach lef,$(PLATFORM_LEFS),--lef $(lef))); status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed wires in the notch"; exit 1; fi; \
	if ! grep -q "M2 shape .* enters the notch" <<< "$$out"; then \
	  echo "check-floorplan-bad: the check failed without naming the wires in the notch"; exit 1; fi; \
	echo "check-floorplan-bad: the check found the wires in the notch"
