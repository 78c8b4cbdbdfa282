# Sign-off of both levels of both products from a clean build, and the own checks beside it

SIGNOFF_OUT := build/signoff
SIGNOFF_CONFIGS := noc_tile noc_tile_1333 noc_tile_d6 noc_top noc_top_1333 noc_top_d6

.PHONY: signoff signoff-tile signoff-top own-checks flat-timing-1333 clock-report-1333 power-report-1333 $(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config))
.PHONY: signoff-memory-plan peak-memory-test peak-memory-bad

# Memory of each sign-off run
# SIGNOFF_FLAGS passes options to every run, such as --record.
MEMORY_LOG := $(BUILD)/memory/peaks.tsv
PEAK_MEMORY := $(PYTHON) scripts/peak_memory.py

# Side-by-side budget
# Runs of one group go side by side only when their peaks in the table sum to no more than
# the budget, which keeps a fifth of the machine free for CI and the rest of the load. Every
# figure is in units of 2^30 bytes, as MemTotal / 1048576 and the probe give them.
MEMORY_PEAKS := runs/memory_peaks.tsv
MEMORY_BUDGET_GB ?= $(shell awk '$$1 == "MemTotal:" { printf "%.1f", $$2 * 0.8 / 1048576 }' /proc/meminfo)

# Groups of runs, in sign-off order
# Each top's run reads its own tile's run, so the tiles come first. A group takes only the
# configurations that SIGNOFF_CONFIGS lists.
SIGNOFF_GROUPS := tile tile_d6 top
SIGNOFF_GROUP_tile := noc_tile noc_tile_1333
SIGNOFF_GROUP_tile_d6 := noc_tile_d6
SIGNOFF_GROUP_top := noc_top noc_top_1333 noc_top_d6
signoff_group = $(filter $(SIGNOFF_GROUP_$(1)),$(SIGNOFF_CONFIGS))

# Job count of a group and its reason, from the table
# A configuration without a number in the table counts as too large, never as zero, and a
# line of the table that does not parse stops the plan.
memory_plan_awk := \
  BEGIN { FS = "\t"; count = split(group, configs, " ") } \
  /^\#/ || NF == 0 || $$1 == "config" { next } \
  NF != 3 { printf "memory plan: %s line %d does not hold 3 tab-separated fields\n", FILENAME, FNR > "/dev/stderr"; failed = 1; exit } \
  { peak[$$1] = $$2 } \
  END { \
    if (failed) exit 1; \
    if (budget !~ /^[0-9]+(\.[0-9]+)?$$/) { print 1, "one at a time, since there is no memory budget"; exit } \
    for (i = 1; i <= count; i++) { \
      value = peak[configs[i]]; \
      if (value !~ /^[0-9]+(\.[0-9]+)?$$/) { print 1, "one at a time, since " configs[i] " has no measured peak in " FILENAME; exit } \
      total += value; \
      sum = sum (i > 1 ? " + " : "") value; \
    } \
    if (count < 2) { print 1, "alone"; exit } \
    if (total <= budget) print count, "side by side, since the peaks " sum " = " total " GB fit the budget of " budget " GB"; \
    else print 1, "one at a time, since the peaks " sum " = " total " GB exceed the budget of " budget " GB"; \
  }

memory_plan = awk -v budget="$(MEMORY_BUDGET_GB)" -v group="$(1)" '$(memory_plan_awk)' $(MEMORY_PEAKS)

# Rebuild both levels of both products, run the command on each configuration, tiles first,
# then every own check of each product
# The full-size layouts close the 1,333 MHz grade, and the same layouts are signed off at
# 1.2 GHz and at the grade. Runs of a group go side by side where their measured peaks fit the
# memory budget, since most of their checks run on one thread. Each step runs even when an
# earlier one fails, and the target fails if any did.
signoff: signoff-memory-plan
	rm -rf $(BUILD)/tile $(BUILD)/top $(BUILD)/d6 $(SIGNOFF_OUT)
	$(MAKE) flow
	$(MAKE) PRODUCT=d6 flow
	@status=0; \
	$(foreach group,$(SIGNOFF_GROUPS),$(if $(call signoff_group,$(group)),\
	plan=$$($(call memory_plan,$(call signoff_group,$(group)))) || exit 1; \
	read jobs reason <<< "$$plan"; \
	echo "signoff: $(call signoff_group,$(group)): $$reason"; \
	$(MAKE) -k -j$$jobs --output-sync $(addprefix signoff-,$(call signoff_group,$(group))) || status=1; \
	)) \
	$(MAKE) own-checks || status=1; \
	$(MAKE) PRODUCT=d6 own-checks || status=1; \
	$(MAKE) compare-products || status=1; \
	echo "signoff: $$( [ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

$(foreach config,$(SIGNOFF_CONFIGS),signoff-$(config)): signoff-%:
	$(PEAK_MEMORY) --out $(MEMORY_LOG) --label $* -- $(SIGNOFF) run signoff/$*.toml --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS)

# Print each group's choice, before the build is cleared
signoff-memory-plan:
	@echo "signoff: memory budget $(MEMORY_BUDGET_GB) GB, peaks from $(MEMORY_PEAKS)"
	@$(foreach group,$(SIGNOFF_GROUPS),$(if $(call signoff_group,$(group)),\
	plan=$$($(call memory_plan,$(call signoff_group,$(group)))) || exit 1; \
	echo "signoff: $(call signoff_group,$(group)): $${plan#* }"; \
	))

# Measure a child that holds about 500 MB
peak-memory-test:
	@rm -f $(BUILD)/memory/test.tsv
	$(PEAK_MEMORY) --out $(BUILD)/memory/test.tsv --label allocate -- $(PYTHON) -c \
	  "import subprocess, sys; subprocess.run([sys.executable, '-c', 'import time; block = b\"x\" * (500 << 20); time.sleep(3)'], check=True)"
	@awk -F '\t' '$$1 == "allocate" { found = 1; if ($$2 >= 0.4 && $$2 <= 0.8 && $$5 == 0) ok = 1; print "peak-memory-test: peak " $$2 " GB, status " $$5 } \
	  END { if (!found) print "peak-memory-test: no line for the run"; exit !ok }' $(BUILD)/memory/test.tsv
	@echo "peak-memory-test: peak within 0.4 to 0.8 GB"

# Show the probe and the plan failing on bad inputs
peak-memory-bad:
	@echo "Memory probe on a command that does not exist, expected to fail"
	@if $(PEAK_MEMORY) --out $(BUILD)/memory/bad.tsv --label missing -- /nonexistent/signoff-command; then \
	  echo "memory probe passed a command that cannot start"; exit 1; else echo "memory probe failed as expected"; fi
	@echo "Memory plan on a table with a line that does not parse, expected to fail"
	@mkdir -p $(BUILD)/memory
	@printf 'config\tpeak_gb\trun\nnoc_tile 12.0\n' > $(BUILD)/memory/bad_peaks.tsv
	@if $(MAKE) --no-print-directory signoff-memory-plan MEMORY_PEAKS=$(BUILD)/memory/bad_peaks.tsv; then \
	  echo "memory plan passed a bad table"; exit 1; else echo "memory plan failed as expected"; fi

signoff-tile: signoff-noc_tile
signoff-top: signoff-noc_top

# The project's own scripts on a product's final layouts
# The grade's checks belong to the full-size product alone.
OWN_CHECKS := checks check-floorplan check-macros check-tile-views flat-timing clock-report \
  power-report power-report-bad ir policy-gate bench-lock-sim bench-lock-netlist bench-lock-netlist-bad check-spares \
  bench-log bench-log-bad bench-log-netlist bench-top-seeds bench-directed-netlist xprop scan-sim-tile scan-sim-top \
  equiv-tile equiv-top
OWN_CHECKS_GRADE := flat-timing-1333 clock-report-1333 power-report-1333
# The directed benches run both depths on the RTL, so the product's own checks alone run them
OWN_CHECKS_RTL := bench-directed bench-directed-bad bench-cut-marker-phases

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS) $(if $(PRODUCT),,$(OWN_CHECKS_GRADE) $(OWN_CHECKS_RTL)); do \
	  echo "own-checks$(if $(PRODUCT), $(PRODUCT)): $$target"; \
	  $(MAKE) $$target || { echo "own-checks$(if $(PRODUCT), $(PRODUCT)): $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Release runs on the clean run's build
# The release bars turn an open tool: row into a failure, so these runs stand apart from the
# sign-off's verdict. They go one at a time, and each verdict is judged against what is open:
# a tile must pass, and a top may fail on its macros row alone.
RELEASE_OUT := build/release

.PHONY: release-runs
release-runs:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "release-runs: $$config"; \
	  $(PEAK_MEMORY) --out $(MEMORY_LOG) --label release_$$config -- \
	    $(SIGNOFF) run signoff/$$config.toml --release --out $(RELEASE_OUT)/$$config || true; \
	done; \
	$(PYTHON) scripts/release_verdicts.py $(RELEASE_OUT) $(SIGNOFF_CONFIGS) --open-at-top macros \
	  | tee $(RELEASE_OUT)/verdicts.txt; \
	exit $${PIPESTATUS[0]}

# Flat timing, the clock report and the power breakdown at the 1,333 MHz grade
# The constraints take the grade's period from the environment, and the breakdown reads the
# grade's own sign-off runs.
GRADE_PERIOD_PS := 750

flat-timing-1333 clock-report-1333: %-1333:
	FAB_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) $* FLAT_BUILD=$(BUILD)/flat_1333

power-report-1333:
	$(MAKE) power-report POWER_BUILD=$(BUILD)/own/power_1333 \
	  POWER_SIGNOFF_TILE=$(SIGNOFF_OUT)/noc_tile_1333 POWER_SIGNOFF_TOP=$(SIGNOFF_OUT)/noc_top_1333

# The derivative against the full-size product, from their 1.2 GHz sign-off runs
COMPARE_LEVELS := --level tile noc_tile noc_tile_d6 --level top noc_top noc_top_d6

.PHONY: compare-products compare-products-bad release-verdicts-bad
compare-products:
	@mkdir -p $(BUILD)/own
	$(PYTHON) scripts/compare_products.py $(SIGNOFF_OUT) $(COMPARE_LEVELS) | tee $(BUILD)/own/products.txt; \
	exit $${PIPESTATUS[0]}

# Show the comparison failing where the second run draws more, the grade's against 1.2 GHz, and
# the verdicts failing on runs that were not made with the release bars
compare-products-bad:
	@if $(PYTHON) scripts/compare_products.py $(SIGNOFF_OUT) --level tile noc_tile noc_tile_1333; then \
	  echo "compare-products-bad: the comparison passed a run that draws more"; exit 1; \
	else echo "compare-products-bad: the comparison failed as it should"; fi

release-verdicts-bad:
	@if $(PYTHON) scripts/release_verdicts.py $(SIGNOFF_OUT) noc_tile noc_top --open-at-top macros; then \
	  echo "release-verdicts-bad: the verdicts passed runs made without the release bars"; exit 1; \
	else echo "release-verdicts-bad: the verdicts failed as they should"; fi
