# SCAN INPUT BUFFERS AND SPARE CELLS
# The final layout is an ECO on the flow's final database, in a build folder of its own, in two steps. Each
# scan input first gets a buffer of its own beside its port (eco/scan_inputs.tcl). Then the spare clusters of
# eco/spare_clusters.tsv are placed (eco/spares.tcl). In each step the fillers come out, the new cells are
# placed with every other cell held, their nets are routed and the fillers laid again. The flow's build stays
# as its own rules leave it.
LAYOUT_BUILD = build/flow
LAYOUT_RESULTS = $(LAYOUT_BUILD)/orfs/results/asap7/lar_router/base
SPARES_BUILD = build/spares
SPARES_RESULTS = $(SPARES_BUILD)/orfs/results/asap7/lar_router/base
SPARES_ORFS = $(ORFS) FLOW_BUILD=$(SPARES_BUILD)
SPARE_PLAN ?= eco/spare_clusters.tsv
SPARES_INPUTS = $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/hold_buffers.tsv \
  $(FUNC_SDC) flow/config.mk eco/scan_inputs.tcl eco/spares.tcl eco/spare_mix.tsv $(SPARE_PLAN)

.PHONY: spares spares-plan spare-report
spares: $(SPARES_BUILD)/final.def

ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(SPARES_BUILD)))

$(SPARES_BUILD)/spares.stamp: $(LAYOUT_BUILD)/final.def flow_force
	@mkdir -p $(@D)
	@sha256sum $(SPARES_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_BUILD)/eco.def: $(SPARES_BUILD)/spares.stamp
	rm -rf $(SPARES_BUILD)/orfs
	mkdir -p $(SPARES_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(SPARES_RESULTS)/5_5_start.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	cp $(LAYOUT_RESULTS)/hold_buffers.tsv $(SPARES_RESULTS)/hold_buffers.tsv
	cp $(FUNC_SDC) $(SPARES_RESULTS)/func.sdc
	ECO_INPUT=5_5_start ECO_OUTPUT=5_5_scan_inputs \
	  $(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/scan_inputs.tcl RUN_LOG_NAME_STEM=5_5_scan_inputs > /dev/null
	test -f $(SPARES_RESULTS)/5_5_scan_inputs.odb
	grep -h "^Scan inputs:" $(SPARES_BUILD)/orfs/logs/asap7/lar_router/base/5_5_scan_inputs.log
	SPARE_MIX=$(CURDIR)/eco/spare_mix.tsv SPARE_PLAN=$(abspath $(SPARE_PLAN)) ECO_INPUT=5_5_scan_inputs \
	  ECO_OUTPUT=5_route $(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/spares.tcl RUN_LOG_NAME_STEM=5_5_spares > /dev/null
	test -f $(SPARES_RESULTS)/5_route.odb
	grep -h "^Spares:" $(SPARES_BUILD)/orfs/logs/asap7/lar_router/base/5_5_spares.log
	SAVE_ODB=$(SPARES_RESULTS)/5_route.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

# As the frozen flow's final stage, in the spares build.
$(SPARES_BUILD)/final.def: $(SPARES_BUILD)/eco.def flow/macro_lib.tcl
	$(SPARES_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	-$(SPARES_ORFS) do-6_report
	test $(SPARES_RESULTS)/6_final.def -nt $(SPARES_RESULTS)/6_1_fill.odb
	$(SPARES_ORFS) do-gds
	tclsh flow/macro_lib.tcl $(MACRO_LIB) $(SPARES_BUILD)/macro/fakeregfile_128x64.lib
	cp $(SPARES_RESULTS)/6_final.def $@.tmp
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$@.tmp PICTURE=$(SPARES_BUILD)/final.png $(VIEW_TOOL) -no_splash -exit \
	  flow/picture_final.tcl > $(SPARES_BUILD)/final.png.log 2>&1
	mv $@.tmp $@
endif

# The plan is made from the flow's final layout and committed; this target makes it again.
spares-plan: $(LAYOUT_BUILD)/final.def
	python3 eco/plan_spares.py --def $(LAYOUT_RESULTS)/6_final.def --mix eco/spare_mix.tsv --output eco/spare_clusters.tsv

# Count, area, mix, ties and reach of the spares in the final layout.
spare-report:
	python3 scripts/spare_report.py $(FLOW_RESULTS)/6_final.def
