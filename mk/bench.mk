# Tile testbench in Verilator and in the simulator

# Build the product's defines into the RTL and both benches (PRODUCT=d6 for the derivative), or
# another mesh VC depth with VC_DEPTH=N, which builds in folders of its own.
BENCH_DEFINES := $(if $(VC_DEPTH),NOC_VC_DEPTH=$(VC_DEPTH),$(RTL_DEFINES))
BENCH_VARIANT := $(if $(VC_DEPTH),_depth$(VC_DEPTH))

BENCH_BUILD := $(BUILD)/bench$(BENCH_VARIANT)
BENCH_THREADS ?= 4
BENCH_TESTS := workload vc_stream latency monitor policy_move peer_deny local_stream resets link_down
BENCH_PERIOD := 0.833

TILE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/noc_tile.json'))['files']))")
TILE_TB := tb/noc_tile_tb_pkg.sv
KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
  -j $(BENCH_THREADS) $(addprefix -D,$(BENCH_DEFINES))

.PHONY: bench-tile bench-tile-verilator bench-tile-sim bench-depth

bench-tile: bench-tile-verilator bench-tile-sim

# Build once and run every run of the sign-off list
bench-tile-verilator:
	mkdir -p $(BENCH_BUILD)
	$(VERILATOR_BENCH) --top-module noc_tile_tb -Mdir $(BENCH_BUILD)/tile $(TILE_RTL) $(KIT_CELLS) \
	  $(TILE_TB) tb/noc_tile_tb.sv > $(BENCH_BUILD)/build_tile.log 2>&1 || { tail -20 $(BENCH_BUILD)/build_tile.log; exit 1; }
	@status=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_BUILD)/tile/Vnoc_tile_tb +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/run_$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH' $(BENCH_BUILD)/run_$$test.log | tail -1); \
	  echo "verilator $$test: $${result:-no verdict}"; \
	  grep '^FIGURE' $(BENCH_BUILD)/run_$$test.log | sed 's/^/  /'; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Run the same list in the four-state simulator
bench-tile-sim:
	mkdir -p $(BENCH_BUILD)/sim
	@status=0; for test in $(BENCH_TESTS); do \
	  $(SIM) $(call sim_defines,$(BENCH_DEFINES)) $(TILE_RTL) $(KIT_CELLS) $(TILE_TB) tb/noc_tile_tb.sv -Itb \
	    --timescale 1ns/1ps --top noc_tile_tb \
	    +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim/run_$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH' $(BENCH_BUILD)/sim/run_$$test.log | tail -1); \
	  echo "simulator $$test: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# One VC's rate at VC_DEPTH 5 and 2: expect 100% and 40%
bench-depth:
	mkdir -p $(BENCH_BUILD)
	@status=0; for depth in 5 2; do \
	  $(VERILATOR_BENCH) --top-module noc_tile_depth_tb -GVC_DEPTH=$$depth -Mdir $(BENCH_BUILD)/depth$$depth \
	    $(TILE_RTL) $(KIT_CELLS) $(TILE_TB) tb/noc_tile_depth_tb.sv > $(BENCH_BUILD)/build_depth$$depth.log 2>&1 \
	    || { tail -20 $(BENCH_BUILD)/build_depth$$depth.log; exit 1; }; \
	  $(BENCH_BUILD)/depth$$depth/Vnoc_tile_depth_tb +test=vc_stream +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/run_depth$$depth.log 2>&1; \
	  echo "VC_DEPTH $$depth: $$(grep '^FIGURE vc_stream_pct' $(BENCH_BUILD)/run_depth$$depth.log) $$(grep -E '^BENCH' $(BENCH_BUILD)/run_depth$$depth.log | tail -1)"; \
	  grep -q '^BENCH PASS' $(BENCH_BUILD)/run_depth$$depth.log || status=1; \
	done; exit $$status
