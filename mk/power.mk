# Power by clock network, registers, unit and threshold voltage

POWER_BUILD := $(BUILD)/own/power
POWER_THREADS ?= 4
POWER_CORNER := SS
POWER_SIGNOFF_TILE ?= $(SIGNOFF_OUT)/noc_tile$(PRODUCT_SUFFIX)
POWER_SIGNOFF_TOP ?= $(SIGNOFF_OUT)/noc_top$(PRODUCT_SUFFIX)

.PHONY: power-report power-report-tile power-report-top power-report-bad

# The report reads sign-off's own runs of each level, which must have run the power check
power-report:
	@status=0; \
	$(MAKE) --no-print-directory power-report-tile || status=1; \
	$(MAKE) --no-print-directory power-report-top || status=1; \
	exit $$status

# One report: level, activity, sign-off folder, output folder, activity file, extra options
define power_report
mkdir -p $(4) && rm -f $(4)/summary.txt $(4)/report.txt && \
POWER_LEVEL=$(1) POWER_ACTIVITY=$(2) POWER_SIGNOFF=$(3) POWER_CORNER=$(POWER_CORNER) POWER_OUT=$(4) \
POWER_ANNOTATE=$(5) $(OPENROAD) -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_report.tcl \
  > $(4)/power_report.log 2>&1; \
grep -E "^power_report:|^POWER FAIL|Error" $(4)/power_report.log; \
[ -s $(4)/summary.txt ] && $(PYTHON) scripts/power_report.py $(1) $(2) $(4) --signoff $(3) $(6)
endef

power-report-tile:
	@$(call power_report,tile,workload,$(POWER_SIGNOFF_TILE),$(POWER_BUILD)/tile_workload,$(POWER_SIGNOFF_TILE)/activity/activity.tcl,) && \
	$(call power_report,tile,shift,$(POWER_SIGNOFF_TILE),$(POWER_BUILD)/tile_shift,,)

# Each tile instance takes the tile's own report of the same activity
power-report-top:
	@$(call power_report,top,workload,$(POWER_SIGNOFF_TOP),$(POWER_BUILD)/top_workload,$(POWER_SIGNOFF_TOP)/activity/activity.tcl,--block-power noc_tile=$(POWER_BUILD)/tile_workload) && \
	$(call power_report,top,shift,$(POWER_SIGNOFF_TOP),$(POWER_BUILD)/top_shift,,--block-power noc_tile=$(POWER_BUILD)/tile_shift)

# Show the report failing on a unit list with a unit that matches no cell, and on a missing
# activity file
power-report-bad:
	@if $(PYTHON) scripts/power_report.py tile workload $(POWER_BUILD)/tile_workload --signoff $(POWER_SIGNOFF_TILE) \
	    --units tests/cases/power_units_missing.tsv > $(POWER_BUILD)/bad_units.log 2>&1; then \
	  echo "power-report-bad: the report passed a unit with no cell"; exit 1; \
	fi; \
	grep "^POWER FAIL" $(POWER_BUILD)/bad_units.log
	@if $(call power_report,tile,workload,$(POWER_SIGNOFF_TILE),$(POWER_BUILD)/bad_activity,$(POWER_BUILD)/no_such_activity.tcl,); then \
	  echo "power-report-bad: the report ran without its activity file"; exit 1; \
	fi; \
	echo "power-report-bad: the report failed as it should"
