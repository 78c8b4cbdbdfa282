# Own layout checks: IR drop at shift activity, and the top's macro outlines

IR_BUILD := $(BUILD)/own/ir
IR_THREADS ?= 4
IR_SCRIPT := scripts/shift_ir.tcl
IR_TILE_SHARE_PCT := 0.6
IR_TOP_SHARE_PCT := 1.8
IR_TILE_LEF := $(BUILD)/tile/views/noc_tile.lef
IR_PHY_LEF := views/d2d_phy.lef

# Slow corner and its supply
IR_CORNER := SS
IR_VOLTS := 0.63
IR_TILE_LIB := $(BUILD)/tile/views/noc_tile_slow.lib
IR_PHY_LIB := views/d2d_phy_ss.lib

.PHONY: ir ir-tile ir-top ir-bad check-macros check-macros-bad

# Run both levels, the top even when the tile fails
ir:
	@status=0; \
	$(MAKE) --no-print-directory ir-tile || status=1; \
	$(MAKE) --no-print-directory ir-top || status=1; \
	exit $$status

# Run the IR script: run name, level, DEF, SPEF, macro LEFs, macro Liberty, block power,
# sources, share in percent
define shift_ir
mkdir -p $(IR_BUILD)/$(1); \
echo "shift_ir: $(1), log in $(IR_BUILD)/$(1)/shift_ir.log"; \
IR_LEVEL=$(2) IR_DEF=$(3) IR_SPEF=$(4) IR_MACRO_LEFS="$(5)" IR_MACRO_LIBS="$(6)" IR_BLOCK_POWER="$(7)" \
IR_SOURCES="$(8)" IR_SHARE_PCT=$(9) IR_OUT=$(IR_BUILD)/$(1) IR_CORNER=$(IR_CORNER) IR_VOLTS=$(IR_VOLTS) \
  $(OPENROAD) -no_init -no_splash -threads $(IR_THREADS) -exit $(IR_SCRIPT) > $(IR_BUILD)/$(1)/shift_ir.log 2>&1; \
status=$$?; \
grep -E "^shift_ir:|^IR |Error|ERROR" $(IR_BUILD)/$(1)/shift_ir.log
endef

# The tile is fed over its M6 supply pins, as sign-off feeds it
ir-tile:
	@$(call shift_ir,tile,tile,$(BUILD)/tile/finish.def,$(BUILD)/tile/noc_tile.spef,,,,,$(IR_TILE_SHARE_PCT)); \
	[ $$status -eq 0 ] && grep -q "^IR PASS tile:" $(IR_BUILD)/tile/shift_ir.log

# The top is fed at sign-off's bump points, and each tile draws the power of the tile's run
ir-top:
	@[ -s $(IR_BUILD)/tile/power.txt ] || { echo "IR FAIL top: no tile power; run make ir-tile first"; exit 1; }
	@[ $(IR_BUILD)/tile/power.txt -nt $(BUILD)/tile/finish.def ] || \
	  { echo "IR FAIL top: the tile power is older than the tile layout; run make ir-tile first"; exit 1; }
	@$(call shift_ir,top,top,$(BUILD)/top/finish.def,$(BUILD)/top/noc_top.spef,$(IR_TILE_LEF) $(IR_PHY_LEF),$(IR_TILE_LIB) $(IR_PHY_LIB),$(IR_BUILD)/tile/power.txt,signoff/noc_top.toml,$(IR_TOP_SHARE_PCT)); \
	[ $$status -eq 0 ] && grep -q "^IR PASS top:" $(IR_BUILD)/top/shift_ir.log

# Show the IR check failing on the tile fed at one corner point a rail, and on a top given
# tile power from the typical corner
ir-bad:
	@$(call shift_ir,bad,tile,$(BUILD)/tile/finish.def,$(BUILD)/tile/noc_tile.spef,,,,tests/cases/ir_tile_one_corner.toml,$(IR_TILE_SHARE_PCT)); \
	if [ $$status -ne 0 ] && grep -q "^IR FAIL tile: VDD" $(IR_BUILD)/bad/shift_ir.log; then \
	  echo "ir-bad: the check failed as it should"; \
	else echo "ir-bad: the check did not fail with one feed point a rail"; exit 1; fi
	@$(call shift_ir,bad_corner,top,$(BUILD)/top/finish.def,$(BUILD)/top/noc_top.spef,$(IR_TILE_LEF) $(IR_PHY_LEF),$(IR_TILE_LIB) $(IR_PHY_LIB),tests/cases/ir_tile_power_typical.txt,signoff/noc_top.toml,$(IR_TOP_SHARE_PCT)); \
	if [ $$status -ne 0 ] && grep -q "^IR FAIL top: .* is from corner TT" $(IR_BUILD)/bad_corner/shift_ir.log; then \
	  echo "ir-bad: the check failed as it should"; \
	else echo "ir-bad: the check took tile power of another corner"; exit 1; fi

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
