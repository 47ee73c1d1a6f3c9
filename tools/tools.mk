# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ============================================================================
# The rest of the build names only the variables below.

SYNTH_TOOL  = gatesyn
PNR_TOOL    = laypnr
SIM_TOOL    = poppy
EQUIV_TOOL  = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_THREADS and SYNTH_EFFORT come from the
# Makefile; the script takes top, output folder, SDC and sources.
SYNTHESIZE  = $(SYNTH_TOOL) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A stage script runs in one session with a fixed thread count, so that runs
# repeat; a failed command ends the session with a non-zero status.
PNR         = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The router holds clock trunks to their layers by a setting of its own.
export FLOW_PRE_ROUTE_HOOK = $(abspath tools/hooks/pre_route.tcl)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATE    = $(SIM_TOOL) sim
SIM_FLAGS   = --timescale 1ns/1ps

# A parameter of the bench's top: $(call SIM_PARAMETER,NAME,VALUE)
SIM_PARAMETER = -G $(1)=$(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
REFERENCE   = $(SYNTH_TOOL) ref
PROVE       = $(EQUIV_TOOL) --config
