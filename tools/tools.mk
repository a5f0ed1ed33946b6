# ============================================================================
# tools.mk    Commands of the synthesis, layout and checking tools
# ============================================================================

# Eight threads on eight pinned cores
THREADS  ?= 8
CPUS     ?= 0-7
PIN      := taskset -c $(CPUS)

SYNTHESIZE   = $(PIN) gatesyn tools/synth.tcl
LAYOUT       = $(PIN) laypnr -exit
SIMULATE     = poppy
PROVE        = eqcheck

SYNTH_SCRIPT = tools/synth.tcl

# Hold repair on the routed design pads only the ends under its margin.
export FLOW_ECO_HOLD_OPTIONS = -hold_missed_only

include tools/equiv.mk

include tools/sim.mk
