SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG  := signoff/lar_router.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

.PHONY: help bench mutants model ci picture picture-final signoff macro-lib

help:
	@echo "make ci          what CI runs: function checks, flow to placement, netlist checks, early sign-off, floorplan and scan rules"
	@echo "make bench       testbench runs on the RTL (sign-off design and bench checks)"
	@echo "make model       protocol models (outside CI)"
	@echo "make equiv [NETLIST=]  the flow's last netlist against the RTL, scan held off"
	@echo "make scan-sim    shift through all 16 chains of the flow's last netlist"
	@echo "make xcheck      control outputs known after reset, RTL and netlist"
	@echo "make cts | route | eco | final   later stages of the flow"
	@echo "make targets     skew and insertion, hold buffers by cause, SLVT share and utilization, TT hold"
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

# The picture of the routed block that the final stage draws, scaled down the same way.
picture-final: $(FLOW_BUILD)/final.png
	mkdir -p doc/images
	convert $< -resize 800x -strip doc/images/lar_router_final.png

# SIGN-OFF
# Rebuilds the layout to GDS from the committed files, then runs the whole sign-off and the project's own checks.
# Every check runs even where an earlier one fails, and the target fails if any of them did.
signoff:
	$(MAKE) synth floorplan place cts route eco final
	status=0; $(SIGNOFF) run $(CONFIG) || status=1; \
	  $(MAKE) -k equiv scan-sim xcheck targets || status=1; exit $$status

# MACRO LIBERTY FOR SIGN-OFF
# Sign-off reads a copy of the macro's Liberty without internal power; the early run needs it before the
# final stage has made it.
macro-lib: $(FLOW_BUILD)/macro/fakeregfile_128x64.lib

$(FLOW_BUILD)/macro/fakeregfile_128x64.lib: flow/macro_lib.tcl
	mkdir -p $(@D)
	tclsh flow/macro_lib.tcl $(MACRO_LIB) $@

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# One session for each mode and corner; the logs go to $(FLOW_BUILD)/targets.
TARGETS_BUILD = $(FLOW_BUILD)/targets
REPORT_CMD = $(VIEW_TOOL) -no_splash -threads 4 -exit
REPORT_MODES = func shift capture
.PHONY: targets cell-report clock-report hold-report tt-hold targets-tests
targets: cell-report clock-report hold-report tt-hold

cell-report:
	@mkdir -p $(TARGETS_BUILD)
	@$(REPORT_CMD) scripts/cell_report.tcl > $(TARGETS_BUILD)/cell.log 2>&1; status=$$?; \
	  sed -n '/^\(Group\|FAIL layout\)/,$$p' $(TARGETS_BUILD)/cell.log; exit $$status

clock-report hold-report:
	@mkdir -p $(TARGETS_BUILD); status=0; name=$(subst -,_,$@); \
	for mode in $(REPORT_MODES); do for corner in slow fast; do \
	  log=$(TARGETS_BUILD)/$$name.$$mode.$$corner.log; \
	  MODE=$$mode CORNER=$$corner TARGETS_BUILD=$(TARGETS_BUILD) $(REPORT_CMD) scripts/$$name.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^\(Clock trees, mode\|Hold buffers in\|FAIL inputs\)/,$$p' $$log; \
	done; done; exit $$status

tt-hold:
	@mkdir -p $(TARGETS_BUILD); status=0; \
	for mode in $(REPORT_MODES); do log=$(TARGETS_BUILD)/tt_hold.$$mode.log; \
	  MODE=$$mode TARGETS_BUILD=$(TARGETS_BUILD) $(REPORT_CMD) scripts/tt_hold.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|tt_hold) ' $$log; done; exit $$status

targets-tests:
	bash tests/cell_report_fails.sh && bash tests/clock_report_fails.sh && bash tests/hold_report_fails.sh && bash tests/tt_hold_fails.sh
