# Spare cells of both levels

SPARES_CHECK := $(BUILD)/spares_check

.PHONY: check-spares check-spares-bad

# Hold each finished layout's spare cells to the spare stage's placement and ties
check-spares:
	@mkdir -p $(SPARES_CHECK)
	@status=0; \
	for level in tile top; do \
	  echo "check-spares: $$level"; \
	  $(PYTHON) scripts/check_spares.py $(BUILD)/$$level/reports/spares.tsv $(BUILD)/$$level/finish.def \
	    --report $(SPARES_CHECK)/$$level.rpt || status=1; \
	done; \
	exit $$status

# Show the check failing on a tile whose first spare cell moved one site, and on one whose
# first spare gate drives a net
check-spares-bad:
	@mkdir -p $(SPARES_CHECK)/bad
	@awk '!done && /^ *- spare_/ && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 54 " "); done = 1 } { print }' \
	  $(TILE_BUILD)/finish.def > $(SPARES_CHECK)/bad/moved.def
	@if $(PYTHON) scripts/check_spares.py $(TILE_BUILD)/reports/spares.tsv $(SPARES_CHECK)/bad/moved.def \
	    --report $(SPARES_CHECK)/bad/moved.rpt > /dev/null; then \
	  echo "check-spares-bad: a moved spare passed"; exit 1; fi
	@grep -q "FAULT.*: at " $(SPARES_CHECK)/bad/moved.rpt || { echo "check-spares-bad: the move was not named"; exit 1; }
	@echo "check-spares-bad: the moved spare failed as it should"
	@gate=$$(awk -F'\t' 'NR > 1 && $$2 ~ /^INV/ {print $$1; exit}' $(TILE_BUILD)/reports/spares.tsv); \
	awk -v gate="$$gate" '/^NETS/ {nets = 1} nets && !done && /^ *- .* \+ / && !/spare_/ { \
	    sub(/ \+ /, " ( " gate " Y ) + "); done = 1 } { print }' \
	  $(TILE_BUILD)/finish.def > $(SPARES_CHECK)/bad/driven.def; \
	if $(PYTHON) scripts/check_spares.py $(TILE_BUILD)/reports/spares.tsv $(SPARES_CHECK)/bad/driven.def \
	    --report $(SPARES_CHECK)/bad/driven.rpt > /dev/null; then \
	  echo "check-spares-bad: a spare gate driving a net passed"; exit 1; fi; \
	grep -q "FAULT	$$gate: output connected" $(SPARES_CHECK)/bad/driven.rpt || \
	  { echo "check-spares-bad: the driven output was not named"; exit 1; }
	@echo "check-spares-bad: the spare gate's driven output failed as it should"
