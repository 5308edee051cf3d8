# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
export GATESYN EQCHECK

# Synthesis: file list, constraints, netlist, stages folder, threads
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout stage or check script
LAYOUT = $(LAYPNR) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Layout stage that ends on its own checks; the run record file follows
LAYOUT_CHECKED = $(LAYPNR) -no_init -no_splash -threads $(NUM_THREADS) --run-record
export PLACE_RUN_CHECKS := tools/place_checks.tcl

# Equivalence of a layout netlist with the RTL
EQUIVALENCE = tools/eqcheck.sh

# Global-route overflow from the route stage's log
ROUTE_OVERFLOW = python3 tools/route_overflow.py
