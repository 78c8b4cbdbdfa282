# Sign-off of both levels from a clean build, and the own checks beside it

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CONFIGS := noc_tile noc_top noc_tile_1333 noc_top_1333

.PHONY: signoff signoff-tile signoff-top own-checks flat-timing-1333 clock-report-1333 power-report-1333 $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))

# Rebuild both levels, run the command at each level and clock, tile first, then every own check
# The layouts close the 1,333 MHz grade, and the same layouts are signed off at 1.2 GHz and at
# the grade. A level's two runs go side by side, since most of their checks run on one thread,
# and the top's run at each clock reads the tile's run at that clock. Each step runs even when
# an earlier one fails, and the target fails if any did.
signoff:
	rm -rf $(BUILD)/tile $(BUILD)/top
	$(MAKE) flow
	@status=0; \
	$(MAKE) -k -j2 --output-sync signoff-noc_tile signoff-noc_tile_1333 || status=1; \
	$(MAKE) -k -j2 --output-sync signoff-noc_top signoff-noc_top_1333 || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

$(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out $(SIGNOFF_OUT)/$*

signoff-tile: signoff-noc_tile
signoff-top: signoff-noc_top

# The project's own scripts on the final layouts
own-checks:
	@status=0; \
	for target in checks check-floorplan check-macros check-tile-views flat-timing clock-report \
	              power-report power-report-bad ir flat-timing-1333 clock-report-1333 power-report-1333 \
	              policy-gate \
	              xprop scan-sim-tile scan-sim-top equiv-tile equiv-top; do \
	  echo "own-checks: $$target"; \
	  $(MAKE) $$target || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Flat timing, the clock report and the power breakdown at the 1,333 MHz grade
# The constraints take the grade's period from the environment, and the breakdown reads the
# grade's own sign-off runs.
GRADE_PERIOD_PS := 750

flat-timing-1333 clock-report-1333: %-1333:
	FAB_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) $* FLAT_BUILD=$(BUILD)/flat_1333

power-report-1333:
	$(MAKE) power-report POWER_BUILD=$(BUILD)/own/power_1333 \
	  POWER_SIGNOFF_TILE=$(SIGNOFF_OUT)/noc_tile_1333 POWER_SIGNOFF_TOP=$(SIGNOFF_OUT)/noc_top_1333
