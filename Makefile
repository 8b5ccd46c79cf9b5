SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG  := signoff/lar_router.toml

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include eco/spares.mk

# Share of the standard-cell area that hold buffers may take.
HOLD_AREA_LIMIT ?= 7.0
export HOLD_AREA_LIMIT

.PHONY: help bench mutants model ci picture picture-final picture-release signoff macro-lib views views-check

help:
	@echo "make ci          what CI runs: function checks, flow to placement, netlist checks, early sign-off, floorplan and scan rules"
	@echo "make bench       testbench runs on the RTL (sign-off design and bench checks)"
	@echo "make model       protocol models (outside CI)"
	@echo "make equiv [NETLIST=]  the flow's last netlist against the RTL, scan held off"
	@echo "make scan-sim    shift through all 16 chains of the flow's last netlist"
	@echo "make xcheck      control outputs known after reset, RTL and netlist"
	@echo "make cts | route | eco | final   later stages of the flow"
	@echo "make targets     skew and insertion, hold buffers by cause, SLVT share and utilization, TT hold"
	@echo "make hold-doc [RUN=N]   doc/hold_report.rst from the final layout, every mode at three corners; RUN names"
	@echo "                        the run that made the layout, and without it the document names none"
	@echo "make integration-figures [RUN=N]   clock insertion and scan chain tables that doc/integration.rst includes"
	@echo "make synth | floorplan | place"
	@echo "make signoff [RUN=N] the flow from a clean checkout to GDS, the spare-cell ECO on it, the whole sign-off, the"
	@echo "                     project's checks, views and documents of the final layout"
	@echo "make spares      the spare-cell ECO on the flow's final layout, in build/spares"
	@echo "make spare-report  spare count, area, mix, ties and reach of the final layout (FLOW_BUILD=build/spares)"
	@echo "make views       hand-off views of the final layout: GDS, netlist, LEF, Liberty and SPEF a corner, SDCs, pins"
	@echo "make views-check read the views back and compare the timing models with the flat block"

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

# The README's opening picture: macros, standard cells and the spare clusters of a release's routed layout.
RELEASE_DEF ?= $(SPARES_RESULTS)/6_final.def
picture-release: $(RELEASE_DEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$< PICTURE=$<.png $(VIEW_TOOL) -no_splash -exit flow/picture_release.tcl \
	  > $<.png.log 2>&1
	grep "^Spare cells:" $<.png.log
	convert $<.png -resize 800x -strip doc/images/lar_router_release.png

# SIGN-OFF
# Rebuilds the layout to GDS from the committed files, then runs the whole sign-off and the project's own checks.
# Every check runs even where an earlier one fails, and the target fails if any of them did. The project's checks
# and views run beside the sign-off in three groups, each in its own order; the generated documents come after
# it, since they read its extracted parasitics. The final layout is the flow's with the spare cells, in
# build/spares, and is judged whole.
.PHONY: signoff-run signoff-checks signoff-targets signoff-views
SPARES_SETTINGS = FLOW_BUILD=$(SPARES_BUILD) CONFIG=signoff/lar_router_spares.toml SIGNOFF_NAME=lar_router_spares
RELEASE_JUDGE = $(MAKE) -k -j4 signoff-run signoff-checks signoff-targets signoff-views
signoff:
	$(MAKE) synth floorplan place cts route eco final
	$(MAKE) spares
	status=0; \
	  $(RELEASE_JUDGE) $(SPARES_SETTINGS) || status=1; \
	  $(MAKE) spare-report $(SPARES_SETTINGS) || status=1; \
	  $(MAKE) -k -j2 hold-doc integration-figures $(SPARES_SETTINGS) || status=1; \
	  FLOW_BUILD=$(SPARES_BUILD) bash tests/hold_doc_fails.sh || status=1; \
	  exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) --record

signoff-checks:
	$(MAKE) -k -j1 equiv scan-sim xcheck

signoff-targets:
	$(MAKE) -k -j1 targets

signoff-views:
	$(MAKE) -j1 views
	$(MAKE) -j1 views-check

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

# GENERATED DOCUMENTS
# Each table comes from one session of its own and is made again only when its inputs change. The sessions run two
# at a time, whatever -j the caller gave. A session whose limits fail still leaves its table with the verdicts in
# it, while one that stopped early leaves none and the target fails.
.PHONY: hold-doc integration-figures
DOC_CORNERS = slow typical fast
LAYOUT_INPUTS = $(FLOW_RESULTS)/6_final.def $(wildcard $(FLOW_RESULTS)/6_final.spef)
HOLD_DOC_BUILD = $(TARGETS_BUILD)/hold_doc
HOLD_TABLES = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(DOC_CORNERS),$(HOLD_DOC_BUILD)/hold_report.$(mode).$(corner).tsv))
FIGURES_BUILD = $(TARGETS_BUILD)/figures
CLOCK_LOGS = $(foreach mode,func shift,$(foreach corner,$(DOC_CORNERS),$(FIGURES_BUILD)/clock_report.$(mode).$(corner).log))
# RUN, where given, names the run that made the layout, such as RUN=024; the documents name none without it.
RUN_OPTION = $(if $(strip $(RUN)),--run $(strip $(RUN)))

# Sign-off's own extraction, where a sign-off run of this layout left one, so that the tables agree with it.
SIGNOFF_NAME ?= lar_router
SIGNOFF_PARASITICS = build/signoff/$(SIGNOFF_NAME)/parasitics
SPEF_DIR_USED = $(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/TT.spef $(SIGNOFF_PARASITICS)/FF.spef),$(SIGNOFF_PARASITICS))
SPEF_SETTING = $(if $(SPEF_DIR_USED),SPEF_DIR=$(SPEF_DIR_USED))
PARASITICS_TEXT = $(if $(SPEF_DIR_USED),sign-off's extracted parasitics of each corner,the flow's extracted parasitics)

# The document's tables stand apart from the target report's, which time on the flow's own extraction, and are
# made again when sign-off's parasitics change.
define hold_table
$$(HOLD_DOC_BUILD)/hold_report.$(1).%.tsv: scripts/hold_report.tcl constraints/lar_router_$(1).sdc $$(LAYOUT_INPUTS) \
    $$(FLOW_RESULTS)/hold_buffers.tsv $$(wildcard $$(SIGNOFF_PARASITICS)/*.spef)
	@mkdir -p $$(@D)
	@rm -f $$@
	-@MODE=$(1) CORNER=$$* TARGETS_BUILD=$$(HOLD_DOC_BUILD) $$(SPEF_SETTING) $$(REPORT_CMD) scripts/hold_report.tcl \
	  > $$(HOLD_DOC_BUILD)/hold_report.$(1).$$*.log 2>&1
	@grep -E '^(PASS|FAIL|hold_report) ' $$(HOLD_DOC_BUILD)/hold_report.$(1).$$*.log
	@test -s $$@ || { echo "no table in $$@"; exit 1; }
endef
$(foreach mode,$(REPORT_MODES),$(eval $(call hold_table,$(mode))))

hold-doc:
	@$(MAKE) --no-print-directory -j2 $(HOLD_TABLES)
	python3 scripts/hold_doc.py $(RUN_OPTION) --layout $(FLOW_RESULTS)/6_final.def --output doc/hold_report.rst \
	  --parasitics "$(PARASITICS_TEXT)" --budget $(HOLD_AREA_LIMIT) \
	  $(HOLD_TABLES)

define clock_log
$$(FIGURES_BUILD)/clock_report.$(1).%.log: scripts/clock_report.tcl constraints/lar_router_$(1).sdc $$(LAYOUT_INPUTS)
	@mkdir -p $$(@D)
	-@MODE=$(1) CORNER=$$* TARGETS_BUILD=$$(TARGETS_BUILD) $$(SPEF_SETTING) $$(REPORT_CMD) scripts/clock_report.tcl > $$@.tmp 2>&1
	@grep -q '^Clock trees, mode' $$@.tmp && grep -q '^clock_report ' $$@.tmp || \
	  { tail -5 $$@.tmp; echo "clock_report $(1) $$* stopped early"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(eval $(call clock_log,$(mode))))

$(FIGURES_BUILD)/scan_chains.txt: $(FLOW_RESULTS)/6_final.v tests/scan_chains.sh
	@mkdir -p $(@D)
	bash tests/scan_chains.sh $< 2> $@.tmp > /dev/null
	mv $@.tmp $@

integration-figures:
	@$(MAKE) --no-print-directory -j2 $(CLOCK_LOGS) $(FIGURES_BUILD)/scan_chains.txt
	python3 scripts/integration_figures.py $(RUN_OPTION) --layout $(FLOW_RESULTS)/6_final.def \
	  --scan $(FIGURES_BUILD)/scan_chains.txt --clock-output doc/clock_insertion.rst \
	  --scan-output doc/scan_chains.rst $(CLOCK_LOGS)

# HAND-OFF VIEWS
# The views for chip integration, written from the final database into $(VIEWS). The router writes the LEF,
# the pin order and, one corner a session, the parasitics and the timing model. The timing models are written
# from a copy of the project's constraints, which the handed-off constraints then replace, one mode a session on
# the views' parasitics, with each clock's reference pin written out.
VIEWS = $(FLOW_BUILD)/views
VIEWS_CHECK = $(VIEWS)-check
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture
VIEWS_ORIGIN = commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)

views:
	@mkdir -p $(VIEWS)/log
	rm -f $(VIEWS)/lar_router* $(VIEWS)/SHA256SUMS
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/lar_router.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/lar_router.v
	python3 scripts/spare_report.py --list $(VIEWS)/lar_router_spares.tsv $(FLOW_RESULTS)/6_final.def
	cp $(foreach mode,$(VIEW_MODES),constraints/lar_router_$(mode).sdc) $(VIEWS)/
	@for mode in $(VIEW_MODES); do if [ -f $(FLOW_RESULTS)/$$mode.sdc ] && \
	  ! cmp -s constraints/lar_router_$$mode.sdc $(FLOW_RESULTS)/$$mode.sdc; then \
	  echo "Views: note, constraints/lar_router_$$mode.sdc differs from the copy that the flow used"; fi; done
	@VIEWS=$(VIEWS) VIEWS_ORIGIN="$(VIEWS_ORIGIN)" $(VIEWS_CMD) flow/views_layout.tcl > $(VIEWS)/log/layout.log 2>&1 \
	  || { tail -20 $(VIEWS)/log/layout.log; exit 1; }; grep "^Views:" $(VIEWS)/log/layout.log
	@for corner in $(VIEW_CORNERS); do log=$(VIEWS)/log/$$corner.log; \
	  CORNER=$$corner VIEWS=$(VIEWS) VIEWS_ORIGIN="$(VIEWS_ORIGIN)" $(VIEWS_CMD) flow/views_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; grep "^Views:" $$log; done
	rm -f $(VIEW_MODES:%=$(VIEWS)/lar_router_%.sdc)
	@for mode in $(VIEW_MODES); do log=$(VIEWS)/log/constraints_$$mode.log; \
	  MODE=$$mode VIEWS=$(VIEWS) VIEWS_ORIGIN="$(VIEWS_ORIGIN)" $(VIEWS_CMD) flow/views_constraints.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; grep "^Views:" $$log; done
	cd $(VIEWS) && sha256sum lar_router* > SHA256SUMS

# Each part runs in a session of its own and every part runs, whatever an earlier one found.
views-check:
	@mkdir -p $(VIEWS_CHECK); status=0; \
	check() { log=$(VIEWS_CHECK)/$$1.log; shift; \
	  env "$$@" VIEWS=$(VIEWS) VIEWS_CHECK=$(VIEWS_CHECK) $(VIEWS_CMD) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " $$log || { echo "FAIL $$log: no result"; status=1; }; }; \
	check layout PART=layout; \
	for corner in $(VIEW_CORNERS); do \
	  check flat_$$corner PART=flat CORNER=$$corner; check model_$$corner PART=model CORNER=$$corner; done; \
	for mode in $(VIEW_MODES); do check constraints_$$mode PART=constraints MODE=$$mode; done; \
	log=$(VIEWS_CHECK)/spares.log; \
	  python3 scripts/spare_report.py --compare $(VIEWS)/lar_router_spares.tsv $(FLOW_RESULTS)/6_final.def > $$log 2>&1 \
	  || status=1; grep -E "^(PASS|FAIL) " $$log || { echo "FAIL $$log: no result"; status=1; }; \
	echo "views-check: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status
