# Own layout checks: IR drop at shift activity, and the top's macro outlines

IR_BUILD := $(BUILD)/own/ir
IR_THREADS ?= 4
IR_SCRIPT := scripts/shift_ir.tcl
IR_TILE_SHARE_PCT := 0.6
IR_TOP_SHARE_PCT := 1.8
IR_TILE_LEF := $(BUILD)/tile/views/noc_tile.lef
IR_PHY_LEF := views/d2d_phy.lef
TOP_POWER_CONFIG := signoff/noc_top$(PRODUCT_SUFFIX).power.toml

# Slow corner and its supply
IR_CORNER := SS
IR_VOLTS := 0.63

# Sign-off's runs, and the power report's shift figures that each level must match
IR_SIGNOFF_TILE = $(POWER_SIGNOFF_TILE)
IR_SIGNOFF_TOP = $(POWER_SIGNOFF_TOP)
IR_POWER_TILE = $(POWER_BUILD)/tile_shift/summary.txt
IR_POWER_TOP = $(POWER_BUILD)/top_shift/summary.txt

.PHONY: ir ir-tile ir-top ir-bad check-macros check-macros-bad

# Run both levels, the top even when the tile fails
ir:
	@status=0; \
	$(MAKE) --no-print-directory ir-tile || status=1; \
	$(MAKE) --no-print-directory ir-top || status=1; \
	exit $$status

# Run the IR script: run name, level, sign-off run, power report summary, block power, sources,
# share in percent
define shift_ir
mkdir -p $(IR_BUILD)/$(1) && rm -f $(IR_BUILD)/$(1)/power.txt; \
echo "shift_ir: $(1), log in $(IR_BUILD)/$(1)/shift_ir.log"; \
IR_LEVEL=$(2) IR_SIGNOFF=$(3) IR_POWER_REPORT=$(4) IR_BLOCK_POWER="$(5)" IR_SOURCES="$(6)" IR_SHARE_PCT=$(7) \
IR_OUT=$(IR_BUILD)/$(1) IR_CORNER=$(IR_CORNER) IR_VOLTS=$(IR_VOLTS) \
  $(OPENROAD) -no_init -no_splash -threads $(IR_THREADS) -exit $(IR_SCRIPT) > $(IR_BUILD)/$(1)/shift_ir.log 2>&1; \
status=$$?; \
grep -E "^shift_ir:|^IR |Error|ERROR" $(IR_BUILD)/$(1)/shift_ir.log
endef

# Check that the power report's shift figures are newer than sign-off's layout: level, summary,
# sign-off run
define need_power_report
[ -s $(2) ] || { echo "IR FAIL $(1): no shift power report $(2); run make power-report first"; exit 1; }; \
[ $(2) -nt $(3)/layout/final.odb ] || \
  { echo "IR FAIL $(1): $(2) is older than sign-off's layout; run make power-report first"; exit 1; }
endef

# The tile is fed over its M6 supply pins, as sign-off feeds it
ir-tile:
	@$(call need_power_report,tile,$(IR_POWER_TILE),$(IR_SIGNOFF_TILE))
	@$(call shift_ir,tile,tile,$(IR_SIGNOFF_TILE),$(IR_POWER_TILE),,,$(IR_TILE_SHARE_PCT)); \
	[ $$status -eq 0 ] && grep -q "^IR PASS tile:" $(IR_BUILD)/tile/shift_ir.log

# The top is fed at sign-off's bump points, and each tile draws the power of the tile's run
ir-top:
	@$(call need_power_report,top,$(IR_POWER_TOP),$(IR_SIGNOFF_TOP))
	@[ -s $(IR_BUILD)/tile/power.txt ] || { echo "IR FAIL top: no tile power; run make ir-tile first"; exit 1; }
	@[ $(IR_BUILD)/tile/power.txt -nt $(IR_SIGNOFF_TILE)/layout/final.odb ] || \
	  { echo "IR FAIL top: the tile power is older than the tile layout; run make ir-tile first"; exit 1; }
	@$(call shift_ir,top,top,$(IR_SIGNOFF_TOP),$(IR_POWER_TOP),$(IR_BUILD)/tile/power.txt,$(TOP_POWER_CONFIG),$(IR_TOP_SHARE_PCT)); \
	[ $$status -eq 0 ] && grep -q "^IR PASS top:" $(IR_BUILD)/top/shift_ir.log

# Show the IR check failing on the tile fed at one corner point a rail, on a top given tile power
# from the typical corner, and on a tile whose power report reads half its power
ir-bad:
	@$(call need_power_report,tile,$(IR_POWER_TILE),$(IR_SIGNOFF_TILE))
	@$(call shift_ir,bad,tile,$(IR_SIGNOFF_TILE),$(IR_POWER_TILE),,tests/cases/ir_tile_one_corner.toml,$(IR_TILE_SHARE_PCT)); \
	if [ $$status -ne 0 ] && grep -q "^IR FAIL tile: VDD" $(IR_BUILD)/bad/shift_ir.log; then \
	  echo "ir-bad: the check failed as it should"; \
	else echo "ir-bad: the check did not fail with one feed point a rail"; exit 1; fi
	@$(call shift_ir,bad_corner,top,$(IR_SIGNOFF_TOP),$(IR_POWER_TOP),tests/cases/ir_tile_power_typical.txt,$(TOP_POWER_CONFIG),$(IR_TOP_SHARE_PCT)); \
	if [ $$status -ne 0 ] && grep -q "^IR FAIL top: .* is from corner TT" $(IR_BUILD)/bad_corner/shift_ir.log; then \
	  echo "ir-bad: the check failed as it should"; \
	else echo "ir-bad: the check took tile power of another corner"; exit 1; fi
	@$(call shift_ir,bad_power,tile,$(IR_SIGNOFF_TILE),tests/cases/ir_tile_shift_power_half.txt,,,$(IR_TILE_SHARE_PCT)); \
	if [ $$status -ne 0 ] && grep -q "^IR FAIL tile: power at shift .* apart, more than 1%" $(IR_BUILD)/bad_power/shift_ir.log; then \
	  echo "ir-bad: the check failed as it should"; \
	else echo "ir-bad: the check took power that the power report does not give"; exit 1; fi

# Macro outlines of the top
CHECK_MACROS_LEFS := --lef $(IR_TILE_LEF) --lef $(IR_PHY_LEF)

check-macros:
	$(PYTHON) scripts/check_macros.py $(BUILD)/top/finish.def $(CHECK_MACROS_LEFS)

# Show the check failing on a PHY moved onto its tile's L
check-macros-bad:
	@if $(PYTHON) scripts/check_macros.py tests/cases/top_phy_on_l.def $(CHECK_MACROS_LEFS); then \
	  echo "check-macros-bad: the check passed a PHY on the L"; exit 1; \
	fi; \
	echo "check-macros-bad: the check failed as it should"

# Write the bump feed points of the product's top into its sign-off configuration
# The block is committed; rerun this after the top's floorplan or grid changes.
.PHONY: bump-sources
bump-sources: $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/bump_sources.py --def $(TOP_BUILD)/place.def --toml $(TOP_POWER_CONFIG)
