# Setup by class of path on each level's placed tree and global routes

STUDY_BUILD := $(BUILD)/study
STUDY_THREADS ?= 4

.PHONY: study study-tile study-top

study: study-tile study-top

# One level: level, database, functional constraints
define study_level
mkdir -p $(STUDY_BUILD)/$(1)
@echo "study: $(1), log in $(STUDY_BUILD)/$(1)/study.log"
FAB_PERIOD_PS=$(LAYOUT_FAB_PERIOD_PS) STUDY_LEVEL=$(1) STUDY_ODB=$(abspath $(2)) STUDY_SDC=$(abspath $(3)) \
STUDY_OUT=$(abspath $(STUDY_BUILD)/$(1)) RESULTS=$(abspath $(STUDY_BUILD)/$(1)/work) \
  $(PNR) -no_init -no_splash -threads $(STUDY_THREADS) -exit scripts/study_classes.tcl > $(STUDY_BUILD)/$(1)/study.log 2>&1 \
  || { tail -5 $(STUDY_BUILD)/$(1)/study.log; exit 1; }
grep "^study:" $(STUDY_BUILD)/$(1)/study.log
endef

study-tile: $(TILE_BUILD)/cts.odb
	$(call study_level,tile,$(TILE_BUILD)/cts.odb,constraints/noc_tile_func.sdc)

study-top: export SHIFT_SDC_FILE := $(abspath constraints/noc_top_shift.sdc)
study-top: export TILE_RESULTS := $(abspath $(TILE_BUILD))
study-top: export PHY_LIB_SLOW := $(abspath $(PHY_LIB_SLOW))
study-top: export PHY_LIB_FAST := $(abspath $(PHY_LIB_FAST))
study-top: $(TOP_BUILD)/cts.odb
	$(call study_level,top,$(TOP_BUILD)/cts.odb,constraints/noc_top_func.sdc)
