# ----------------------------------------------------------------------------
# tools.mk    Team tools and the options the build gives them
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,PARAMETERS)
synthesize = THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's scripts as they stand.
PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
PNR_FLAGS     := -exit -no_init -no_splash -threads $(THREADS)
FLOW_HOOKS    := tools/hooks

# $(call layout,SCRIPT,LOG)
layout = FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM           := poppy
EQUIV         := eqcheck

# $(call check_equivalence,TOP,NETLIST,SYNTH_DIR,WORK_DIR,FILE_LIST)
check_equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
