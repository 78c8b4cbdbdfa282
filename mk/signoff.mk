# Sign-off of both levels from a clean build, and the own checks beside it

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-tile signoff-top own-checks

# Rebuild both levels, run the command at each, tile first, then every own check
# Each step runs even when an earlier one fails, and the target fails if any did.
signoff:
	rm -rf $(BUILD)/tile $(BUILD)/top
	$(MAKE) flow
	@status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/noc_tile.toml --out $(SIGNOFF_OUT)/noc_tile

signoff-top:
	$(SIGNOFF) run signoff/noc_top.toml --out $(SIGNOFF_OUT)/noc_top

# The project's own scripts on the final layouts
own-checks:
	@status=0; \
	for target in checks check-floorplan check-macros check-tile-views flat-timing clock-report ir \
	              power-report power-report-bad policy-gate \
	              xprop scan-sim-tile scan-sim-top equiv-tile equiv-top; do \
	  echo "own-checks: $$target"; \
	  $(MAKE) $$target || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	exit $$status
