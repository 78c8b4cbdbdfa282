# Equivalence and simulation commands of the logic checks

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
LOWER := yosys

# Slow-corner Liberty of the three flavors that synthesis maps to
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Prove a netlist against the RTL
# Arguments: top, netlist, work folder, clocks, held inputs, black boxes, synthesis stages, expectation,
# resets that start both designs.
# The scan outputs come off both sides, since the RTL ties them low and the layout drives them
# from the chains.
define equivalence_check
$(PYTHON) tools/equiv.py --top $(1) --netlist $(2) --work $(3) --clock $(4) \
  $(if $(strip $(5)),--constant $(5)) $(if $(strip $(6)),--blackbox $(6)) $(if $(strip $(9)),--reset $(9)) \
  $(if $(strip $(7)),--hints $(7)) --expect $(8) \
  --rtl $(LOGIC_RTL) --lib $(EQUIV_LIBS) --remove-port scan_out $(if $(RTL_DEFINES),--define $(RTL_DEFINES)) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
  --reference-command "$(SYNTH) ref" --equiv-command "$(EQUIV)"
endef

# Prove a candidate against a golden RTL that is named in full
# Arguments: top, golden RTL files, candidate (--netlist FILE or --candidate-rtl FILES), work folder,
# clocks, held inputs, black boxes, expectation, resets that start both designs, hint files.
define design_equivalence_check
$(PYTHON) tools/equiv.py --top $(1) --rtl $(2) $(3) --work $(4) --clock $(5) \
  $(if $(strip $(6)),--constant $(6)) $(if $(strip $(7)),--blackbox $(7)) $(if $(strip $(9)),--reset $(9)) \
  $(if $(strip $(10)),--hint-file $(10)) --expect $(8) \
  --lib $(EQUIV_LIBS) --remove-port scan_out \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
  --reference-command "$(SYNTH) ref" --equiv-command "$(EQUIV)" --lower-command "$(LOWER)"
endef

# Four-state simulation of RTL with the kit's cell models
# Arguments: bench top, cell model files, sources, log.
define four_state_simulation
$(SIM) --seed 1 --threads 1 $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(2)) $(3) --top $(1) > $(4) 2>&1
endef

# Four-state simulation of RTL at defines of its own in place of the product's
# Arguments: bench top, defines (NAME=VALUE words), seed, cell model files, sources, log.
define four_state_simulation_at
$(SIM) --seed $(3) --threads 1 $(addprefix -D,$(2)) $(addprefix -v ,$(4)) $(5) --top $(1) > $(6) 2>&1
endef

# Four-state simulation of a netlist, without the models' timing
# Arguments: bench top, cell model files, sources, include folder, log.
define netlist_simulation
$(SIM) -nospecify --seed 1 --threads 1 $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(2)) +incdir+$(4) $(3) --top $(1) > $(5) 2>&1
endef

# Start of the cell models' flops in a netlist simulation: x, zeros, ones or randomN
# x leaves them unknown. randomN draws each flop's value with seed N.
netlist_start = $(strip \
  $(if $(filter x,$(1)),, \
  $(if $(filter zeros,$(1)),-initreg 0, \
  $(if $(filter ones,$(1)),-initreg 1, \
  $(if $(filter random%,$(1)),-initreg random:$(patsubst random%,%,$(1)), \
  $(error unknown start state $(1)))))))
