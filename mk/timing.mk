# Flat timing across the hierarchy and clock reports

FLAT_BUILD := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TILE_NETLIST ?= $(BUILD)/tile/noc_tile_final.v
FLAT_TILE_SPEF ?= $(BUILD)/tile/noc_tile.spef
FLAT_TOP_NETLIST ?= $(BUILD)/top/noc_top_final.v
FLAT_TOP_SPEF ?= $(BUILD)/top/noc_top.spef
FLAT_TILE_SDC := $(foreach mode,$(FLAT_MODES),constraints/noc_tile_$(mode).sdc)
FLAT_TOP_SDC := $(foreach mode,$(FLAT_MODES),constraints/noc_top_$(mode).sdc)
FLAT_INPUTS := $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
  $(FLAT_TILE_SDC) $(FLAT_TOP_SDC) views/d2d_phy_ss.lib views/d2d_phy_ff.lib

# The parasitics are written by the last layout stage, beside the netlists
$(BUILD)/tile/noc_tile.spef: $(BUILD)/tile/finish.odb
$(BUILD)/top/noc_top.spef: $(BUILD)/top/finish.odb

# One session: script, level, mode, corner, output folder, further settings
# The terminal shows the scripts' own lines, and session.log keeps everything.
define flat_session
rm -f $(5)/verdict.txt && mkdir -p $(5) && set -o pipefail && \
FLAT_LEVEL=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(abspath $(5)) FLAT_THREADS=$(FLAT_THREADS) \
FLAT_TILE_NETLIST=$(abspath $(FLAT_TILE_NETLIST)) FLAT_TILE_SPEF=$(abspath $(FLAT_TILE_SPEF)) \
FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) $(6) \
$(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(5)/session.log | grep --line-buffered -E '^(flat_timing|clock_report|FLAT|CLOCKS|  )'
endef

.PHONY: flat-timing flat-timing-tile flat-timing-bad clock-report

# Keep the inputs' sums, and fail a set of runs whose inputs changed under it
inputs_kept = mkdir -p $(FLAT_BUILD) && sha256sum $(2) > $(FLAT_BUILD)/$(1).sha256
inputs_unchanged = sha256sum --quiet -c $(FLAT_BUILD)/$(1).sha256 || { echo "$(1): inputs changed during the runs"; status=1; }

# Run every mode and corner of one level, then fail if any run failed: level, target, inputs
define flat_all
@status=0; \
$(call inputs_kept,$(2),$(3)); \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    echo "$(2): $(1) $$mode $$corner"; \
    $(call flat_session,scripts/flat_timing.tcl,$(1),$$mode,$$corner,$(FLAT_BUILD)/$(1)_$${mode}_$$corner) || status=1; \
  done; \
done; \
$(call inputs_unchanged,$(2)); \
echo "$(2): verdicts"; \
cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(1)_$(mode)_$(corner)/verdict.txt)) || status=1; \
exit $$status
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_all,top,flat-timing,$(FLAT_INPUTS))

# The tile alone through the same script, for the block-level figures
flat-timing-tile: $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TILE_SDC)
	$(call flat_all,tile,flat-timing-tile,$(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TILE_SDC))

# Skew and insertion at the port registers of the tile alone and of the flat top
clock-report: $(FLAT_INPUTS)
	@status=0; \
	$(call inputs_kept,clock-report,$(FLAT_INPUTS)); \
	for level in tile top; do \
	  for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	      echo "clock-report: $$level $$mode $$corner"; \
	      $(call flat_session,scripts/clock_report.tcl,$$level,$$mode,$$corner,$(FLAT_BUILD)/clock_$${level}_$${mode}_$$corner) \
	        || status=1; \
	    done; \
	  done; \
	done; \
	$(call inputs_unchanged,clock-report); \
	exit $$status

# Show the flat run failing on a fabric clock cut to 0.3 ns and on a missing tile SPEF
FLAT_BAD := $(FLAT_BUILD)/bad
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	@echo "flat-timing-bad: fab_clk at 0.3 ns"
	@if $(call flat_session,scripts/flat_timing.tcl,top,func,SS,$(FLAT_BAD)/short_period,FAB_PERIOD_PS=300); then \
	  echo "flat-timing-bad: the short period passed"; exit 1; fi
	@grep -q '^FLAT FAIL.*setup misses' $(FLAT_BAD)/short_period/verdict.txt || \
	  { echo "flat-timing-bad: the short period failed without a setup miss"; exit 1; }
	@echo "flat-timing-bad: tile parasitics missing"
	@if $(call flat_session,scripts/flat_timing.tcl,top,func,SS,$(FLAT_BAD)/missing_spef,FLAT_TILE_SPEF=$(abspath $(FLAT_BAD))/none.spef); then \
	  echo "flat-timing-bad: the missing SPEF passed"; exit 1; fi
	@grep -q '^FLAT FAIL.*cannot read' $(FLAT_BAD)/missing_spef/verdict.txt || \
	  { echo "flat-timing-bad: the missing SPEF failed without naming it"; exit 1; }
	@echo "flat-timing-bad: both bad inputs failed as they should"
