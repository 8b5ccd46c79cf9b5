# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The layout tool takes OpenROAD's command line and Tcl, so it stands in for OpenROAD in the flow's Makefile.
PNR_TOOL ?= /usr/local/bin/laypnr
PNR_CMD = $(PNR_TOOL) -no_splash -threads 8 -exit
# The hand-off views run beside other sessions, at four threads.
VIEWS_CMD = $(PNR_TOOL) -no_splash -threads 4 -exit

# Pictures and reads of the layout's own database stay with the open tool.
VIEW_TOOL ?= openroad

# SIMULATION
SIM_TOOL ?= poppy
SIM_CMD = $(SIM_TOOL) sim

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_CMD = $(EQUIV_TOOL) --config

# HOOKS
# Steps that need the layout tool's own commands, sourced by the flow's scripts.
export ROUTED_ECO_TCL = $(CURDIR)/tools/hooks/routed_eco.tcl
