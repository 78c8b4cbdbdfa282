# Tool commands and their fixed options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQUIV := eqcheck

# Macro definitions for the simulator, from NAME=VALUE words
sim_defines = $(addprefix -D,$(1))

PNR_FLAGS := -no_init -no_splash -threads $(THREADS) -exit

# Results carry no version stamp, so that equal runs give equal files
export EDA_NO_STAMP := 1

# Synthesis of one level: top, output folder, RTL files, SDC, black boxes, macro Liberty,
# modules that keep their borders
define run_synthesis
mkdir -p $(2)
FAB_PERIOD_PS=$(LAYOUT_FAB_PERIOD_PS) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
SYNTH_BLACKBOX="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_KEEP="$(7)" SYNTH_DEFINES="$(RTL_DEFINES)" \
$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# Settings of the layout tool's own for the top, which its floorplan keeps in the database
export LAYOUT_TOOL_TOP := $(CURDIR)/tools/layout_top.tcl

# One layout stage: script, log
define run_layout
FAB_PERIOD_PS=$(LAYOUT_FAB_PERIOD_PS) $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }
endef

# Power pricing of the tile's layout, and the dump of the tile's ports that it plays
export LAYOUT_TOOL_POWER := $(CURDIR)/tools/layout_power.tcl

# Dump the tile bench's ports at the sustained-traffic run: sources, output
define workload_dump
$(SIM) $(addprefix -D,$(RTL_DEFINES)) $(1) -Itb --timescale 1ns/1ps --top noc_tile_tb +test=workload +period_ns=$(BENCH_PERIOD) \
  -vcd $(2) --public-depth 2 > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

include tools/logic.mk
