# ==========================================================================
# tools.mk : how make calls the team's tools
# ==========================================================================

# Synthesis, layout, simulation and equivalence
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Stage commands
# SYNTH runs tools/synth.tcl with the SYNTH_* variables in the environment.
# PNR runs one flow script and exits, with a log next to its database.
SYNTH      = $(GATESYN) tools/synth.tcl
PNR        = $(LAYPNR) -no_init -no_splash -exit
SIMULATE   = $(POPPY) sim
EQUIVALENT = $(EQCHECK) --config

# Gate-level runs of routed netlists, from the kit's cell models and with
# their specify blocks off: the netlists carry no delays to check.
SIM_THREADS      ?= 4
SIMULATE_NETLIST  = $(SIMULATE) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Options of laypnr's own, given to the flow's steps
export PNR_HOOKS = tools/pnr_hooks.tcl

# The router reads its own databases only. Other tools get DEF.
PNR_DB_EXT = odb

# Command names, for the build's tool check
tool-commands:
	@echo $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

.PHONY: tool-commands
