THREADS ?= 4

# synthesis
SYNTH_VERSION = gatesyn --version
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# layout
PNR_VERSION = laypnr -version
PNR_EXE = $(shell command -v laypnr)

# simulation
SIM_VERSION = poppy --version
SIMULATE = poppy sim

# equivalence
EQUIV_VERSION = eqcheck --version
EQUIV_REFERENCE = gatesyn ref
EQUIV_CHECK = eqcheck
