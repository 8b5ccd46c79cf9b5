SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG  := signoff/lar_router.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

.PHONY: help bench mutants model ci picture signoff macro-lib

help:
	@echo "make ci          what CI runs: function checks, flow to placement, netlist checks, early sign-off, floorplan and scan rules"
	@echo "make bench       testbench runs on the RTL (sign-off design and bench checks)"
	@echo "make model       protocol models (outside CI)"
	@echo "make equiv [NETLIST=]  the flow's last netlist against the RTL, scan held off"
	@echo "make scan-sim    shift through all 16 chains of the flow's last netlist"
	@echo "make xcheck      control outputs known after reset, RTL and netlist"
	@echo "make cts | route | final   later stages of the flow"
	@echo "make synth | floorplan | place"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

model:
	bash model/run.sh

# CI
ci:
	bash .ci/test.sh

# DOCUMENTATION PICTURE
# The README's picture of the placed block, scaled down to 600 pixels wide.
picture: $(FLOW_BUILD)/place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$< PICTURE=$(FLOW_BUILD)/doc_place.png $(VIEW_TOOL) -no_splash -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/doc_place.log 2>&1
	convert $(FLOW_BUILD)/doc_place.png -resize 600x -strip doc/images/lar_router_place.png

# SIGN-OFF
# Rebuilds the layout to GDS from the committed files, then runs the whole sign-off and the project's own checks.
signoff:
	$(MAKE) synth floorplan place cts route final
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) equiv scan-sim xcheck

# MACRO LIBERTY FOR SIGN-OFF
# Sign-off reads a copy of the macro's Liberty without internal power; the early run needs it before the
# final stage has made it.
macro-lib: $(FLOW_BUILD)/macro/fakeregfile_128x64.lib

$(FLOW_BUILD)/macro/fakeregfile_128x64.lib: flow/macro_lib.tcl
	mkdir -p $(@D)
	tclsh flow/macro_lib.tcl $(MACRO_LIB) $@
