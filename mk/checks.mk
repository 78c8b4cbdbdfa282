# Own sign-off checks: SLVT share, hold buffers, utilization of the L

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_TOP_LEFS := $(CHECK_CELL_LEFS) $(BUILD)/tile/views/noc_tile.lef views/d2d_phy.lef

CHECK_TILE_DEF ?= $(BUILD)/tile/finish.def
CHECK_TOP_DEF ?= $(BUILD)/top/finish.def
CHECK_TILE_HOLD_LOGS ?= $(wildcard $(BUILD)/tile/logs/*.log)
CHECK_TOP_HOLD_LOGS ?= $(wildcard $(BUILD)/top/logs/*.log)

CHECK_SCRIPTS := scripts
lef_args = $(foreach lef,$(1),--lef $(lef))
log_args = $(foreach log,$(1),--log $(log))

.PHONY: checks checks-bad check-slvt check-hold-buffers check-hold-buffers-bad check-util-l

checks: check-slvt check-hold-buffers check-util-l

check-slvt:
	$(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py $(CHECK_TILE_DEF)
	$(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py $(CHECK_TOP_DEF)

check-hold-buffers:
	$(PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py $(CHECK_TILE_DEF) $(call lef_args,$(CHECK_CELL_LEFS)) \
	  $(call log_args,$(CHECK_TILE_HOLD_LOGS))
	$(PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py $(CHECK_TOP_DEF) $(call lef_args,$(CHECK_TOP_LEFS)) \
	  $(call log_args,$(CHECK_TOP_HOLD_LOGS))

check-util-l:
	$(PYTHON) $(CHECK_SCRIPTS)/util_l.py $(CHECK_TILE_DEF) $(call lef_args,$(CHECK_CELL_LEFS))

# Show the hold-buffer check failing on layouts padded by the tile's ECO alone
# The first holds ECO cells over the limit and a log that agrees, so the share fails. The
# second stays under the limit, but its log reports one cell fewer than the layout holds.
HOLD_BAD_BUILD := $(BUILD)/checks/hold_bad

check-hold-buffers-bad:
	@mkdir -p $(HOLD_BAD_BUILD)
	$(PYTHON) tests/cases/eco_hold_heavy.py $(HOLD_BAD_BUILD)/share --flops 2 --cells 4
	@if $(PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py $(HOLD_BAD_BUILD)/share/eco_hold_heavy.def \
	    $(call lef_args,$(CHECK_CELL_LEFS)) --log $(HOLD_BAD_BUILD)/share/eco.log > $(HOLD_BAD_BUILD)/share.log 2>&1; then \
	  cat $(HOLD_BAD_BUILD)/share.log; echo "check-hold-buffers-bad: the check passed ECO cells over the limit"; exit 1; \
	fi; \
	cat $(HOLD_BAD_BUILD)/share.log; \
	grep -q "^hold_buffers: FAIL: hold buffers" $(HOLD_BAD_BUILD)/share.log
	$(PYTHON) tests/cases/eco_hold_heavy.py $(HOLD_BAD_BUILD)/count --flops 20 --cells 2 --logged 1
	@if $(PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py $(HOLD_BAD_BUILD)/count/eco_hold_heavy.def \
	    $(call lef_args,$(CHECK_CELL_LEFS)) --log $(HOLD_BAD_BUILD)/count/eco.log > $(HOLD_BAD_BUILD)/count.log 2>&1; then \
	  cat $(HOLD_BAD_BUILD)/count.log; echo "check-hold-buffers-bad: the check passed ECO cells that its log does not report"; exit 1; \
	fi; \
	cat $(HOLD_BAD_BUILD)/count.log; \
	grep -q "^hold_buffers: FAIL: the logs report 1 ECO hold cells" $(HOLD_BAD_BUILD)/count.log
	@echo "check-hold-buffers-bad: the check failed on both layouts, as it should"

# Show each check failing on its bad input
checks-bad: check-hold-buffers-bad
	@set -e; \
	expect_fail() { \
	  if "$$@"; then echo "checks-bad: $$2 passed a bad input"; exit 1; fi; \
	  echo "checks-bad: $$2 failed as it should"; \
	}; \
	expect_fail $(PYTHON) $(CHECK_SCRIPTS)/slvt_share.py tests/cases/slvt_heavy.v; \
	expect_fail $(PYTHON) $(CHECK_SCRIPTS)/hold_buffers.py tests/cases/hold_heavy.def $(call lef_args,$(CHECK_CELL_LEFS)); \
	expect_fail $(PYTHON) $(CHECK_SCRIPTS)/util_l.py tests/cases/notch_rows.def $(call lef_args,$(CHECK_CELL_LEFS)); \
	expect_fail $(PYTHON) $(CHECK_SCRIPTS)/bump_sources.py --def tests/cases/notch_rows.def --toml /dev/null
