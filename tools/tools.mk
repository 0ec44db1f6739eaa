# ============================================================================
# tools.mk - how synthesis, layout, simulation and proofs are invoked
# ============================================================================

THREADS ?= 8

# Synthesis: tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
SYNTH = env SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: a flow script runs in one session, its log given by -log
PNR     = laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_LOG = -log

# Simulation: file list, then --top and the options of the run
SIM = poppy sim

# Equivalence: the job file
EQ = eqcheck --config

# Proofs of each level's last netlist
include tools/eq.mk
