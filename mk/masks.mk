# Mask comparison of a metal-only ECO against its base layout
# A metal ECO names its layout as MASKS_ECO; the cases on bad copies run on the base alone.

MASKS_BASE ?= $(BUILD)/top/noc_top.gds
MASKS_ECO ?=
MASKS_REPORT ?= $(BUILD)/masks/masks.rpt
MASKS_BAD ?= $(BUILD)/masks/bad
MASKS_SITE_WIDTH := 0.054

# The kit names the DEF reader's region layer without a number, so the GDS writer gives it a
# free one. That is 31/0 in the release layouts, and the comparison fails if it moves.
MASKS_LAYER_NAMES := --layer-name 31/0=REGIONS

compare_masks = $(PYTHON) scripts/compare_masks.py $(1) $(2) --top noc_top --report $(3) \
  --allow metal-and-via $(MASKS_LAYER_NAMES)

.PHONY: compare-masks compare-masks-bad

# The GDS files are not prerequisites, so that this target never rebuilds the base layout.
compare-masks:
	@[ -n "$(MASKS_ECO)" ] || { echo "compare-masks: give the ECO's layout as MASKS_ECO"; exit 1; }
	@mkdir -p $(dir $(MASKS_REPORT))
	$(call compare_masks,$(MASKS_BASE),$(MASKS_ECO),$(MASKS_REPORT))

# Edit one copy of the base layout
# Arguments: base GDS, copy, edit (active, move or metal), site width in um.
define MASKS_EDIT
import sys
import klayout.db as db

base, copy, edit, site_width = sys.argv[1:5]
layout = db.Layout()
layout.read(base)
top = layout.cell("noc_top")
center = top.bbox().center()

if edit == "active":
    top.shapes(layout.layer(11, 0)).insert(db.Box.new(center, center + db.Vector(216, 216)))
    print(f"masks_bad: one Active rectangle added at {center}")
elif edit == "metal":
    top.shapes(layout.layer(30, 0)).insert(db.Box.new(center, center + db.Vector(72, 720)))
    print(f"masks_bad: one M3 rectangle added at {center}")
elif edit == "move":
    step = round(float(site_width) / layout.dbu)
    instance = next(instance for instance in top.each_inst() if "ASAP7" in instance.cell.name)
    instance.transform(db.Trans(db.Vector(step, 0)))
    print(f"masks_bad: instance of {instance.cell.name} moved by {step} database units")
else:
    sys.exit(f"masks_bad: unknown edit {edit}")

layout.write(copy)
endef
export MASKS_EDIT

# Show the comparison failing on a front-end shape, a moved cell and a missing file, and
# passing one added wire
compare-masks-bad:
	@[ -s $(MASKS_BASE) ] || { echo "compare-masks-bad: no base layout $(MASKS_BASE)"; exit 1; }
	@mkdir -p $(MASKS_BAD)
	@for edit in active move metal; do \
	  $(PYTHON) -c "$$MASKS_EDIT" $(MASKS_BASE) $(MASKS_BAD)/$$edit.gds $$edit $(MASKS_SITE_WIDTH) || exit 1; \
	done
	@echo "compare-masks-bad: Active rectangle added"
	@if $(call compare_masks,$(MASKS_BASE),$(MASKS_BAD)/active.gds,$(MASKS_BAD)/active.rpt); then \
	  echo "compare-masks-bad: FAIL, an added Active rectangle passed"; exit 1; fi
	@grep -q '^MASKS FAIL: .*Active drawing 11/0' $(MASKS_BAD)/active.rpt || \
	  { echo "compare-masks-bad: FAIL, the report does not name Active drawing 11/0"; exit 1; }
	@echo "compare-masks-bad: cell instance moved by one site"
	@if $(call compare_masks,$(MASKS_BASE),$(MASKS_BAD)/move.gds,$(MASKS_BAD)/move.rpt); then \
	  echo "compare-masks-bad: FAIL, a moved instance passed"; exit 1; fi
	@grep -q '^MASKS FAIL: .* is moved from ' $(MASKS_BAD)/move.rpt || \
	  { echo "compare-masks-bad: FAIL, the report does not name the moved instance"; exit 1; }
	@echo "compare-masks-bad: ECO layout missing"
	@rm -f $(MASKS_BAD)/missing.gds
	@if $(call compare_masks,$(MASKS_BASE),$(MASKS_BAD)/missing.gds,$(MASKS_BAD)/missing.rpt); then \
	  echo "compare-masks-bad: FAIL, a missing layout passed"; exit 1; fi
	@echo "compare-masks-bad: M3 rectangle added"
	@$(call compare_masks,$(MASKS_BASE),$(MASKS_BAD)/metal.gds,$(MASKS_BAD)/metal.rpt) || \
	  { echo "compare-masks-bad: FAIL, an added M3 rectangle failed"; exit 1; }
	@grep -qx 'Changed mask layers: M3 drawing 30/0' $(MASKS_BAD)/metal.rpt || \
	  { echo "compare-masks-bad: FAIL, the report does not list M3 drawing 30/0 alone"; exit 1; }
	@echo "compare-masks-bad: PASS, every case gave the expected verdict"
