FLOW_BUILD ?= build/flow
export FLOW_BUILD
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/lar_router/base
FLOW_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/lar_router/base
SYNTH_NETLIST = $(FLOW_BUILD)/synth/lar_router.synth.v
FUNC_SDC = constraints/lar_router_func.sdc

# The stock flow runs from the project root on the layout tool, with the project's settings and hooks.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(PNR_TOOL) FLOW_VARIANT=base

SYNTH_INPUTS = design.json $(sort $(wildcard rtl/*.sv)) $(FUNC_SDC) $(SYNTH_SCRIPT)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
  flow/parasitics.tcl
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.def flow/config.mk flow/scan.tcl flow/parasitics.tcl
CTS_INPUTS = $(FLOW_BUILD)/place.def flow/config.mk flow/parasitics.tcl flow/pre_cts.tcl flow/post_cts.tcl \
  flow/hold.tcl flow/hold_causes.tcl flow/clock_network.tcl $(sort $(wildcard constraints/*.sdc)) \
  flow/case_ports.tcl
ROUTE_INPUTS = $(FLOW_BUILD)/cts.def flow/config.mk flow/parasitics.tcl flow/pre_global_route.tcl \
  flow/post_global_route.tcl flow/hold.tcl flow/hold_causes.tcl flow/clock_network.tcl \
  constraints/lar_router_shift.sdc constraints/lar_router_capture.sdc flow/case_ports.tcl
ECO_INPUTS = $(FLOW_BUILD)/route.def flow/config.mk flow/eco.tcl flow/macro_clock_eco.tcl flow/clock_network.tcl flow/case_ports.tcl \
  flow/hold_causes.tcl \
  $(FUNC_SDC) tools/hooks/routed_eco.tcl
FINAL_INPUTS = $(FLOW_BUILD)/eco.def flow/config.mk flow/macro_lib.tcl
MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: synth floorplan place cts route eco final flow_force
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.def
place: $(FLOW_BUILD)/place.def
cts: $(FLOW_BUILD)/cts.def
route: $(FLOW_BUILD)/route.def
eco: $(FLOW_BUILD)/eco.def
final: $(FLOW_BUILD)/final.def

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is redone when
# the content of its inputs changes and never for a new date alone.
define content_stamp
$(FLOW_BUILD)/$(1).stamp: $(2) flow_force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))

# STAGES
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	$(SYNTH_CMD) > $(FLOW_BUILD)/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth.log; exit 1)
	grep -h "^cells\|^area\|^registers" $(FLOW_BUILD)/synth/results.rpt

$(FLOW_BUILD)/floorplan.def: $(FLOW_BUILD)/floorplan.stamp
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	SAVE_ODB=$(FLOW_RESULTS)/2_floorplan.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.stamp
	$(ORFS) do-place
	$(PNR_CMD) flow/report_place.tcl > $(FLOW_BUILD)/place_report.txt 2>&1 || (tail -20 $(FLOW_BUILD)/place_report.txt; exit 1)
	SAVE_ODB=$(FLOW_RESULTS)/3_place.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$@.tmp $(VIEW_TOOL) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/place.png.log 2>&1
	mv $@.tmp $@

# Hold is repaired in func behind the tree, then in shift and in capture, each mode in a session of its own with
# its own constraints.
$(FLOW_BUILD)/cts.def: $(FLOW_BUILD)/cts.stamp
	rm -f $(FLOW_RESULTS)/hold_buffers.tsv
	$(ORFS) do-4_1_cts
	cp constraints/lar_router_shift.sdc $(FLOW_RESULTS)/shift.sdc
	cp constraints/lar_router_capture.sdc $(FLOW_RESULTS)/capture.sdc
	HOLD_MODE=shift HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_hold_shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold_shift > /dev/null
	HOLD_MODE=capture HOLD_INPUT=4_2_hold_shift HOLD_OUTPUT=4_3_hold_capture \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=4_3_hold_capture > /dev/null
	cp $(FLOW_RESULTS)/4_3_hold_capture.odb $(FLOW_RESULTS)/4_cts.odb
	SAVE_ODB=$(FLOW_RESULTS)/4_cts.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

# Global routing repairs func; shift and capture are repaired behind it, each in a session of its own, on the
# global routes' parasitics, before detailed routing.
$(FLOW_BUILD)/route.def: $(FLOW_BUILD)/route.stamp
	$(ORFS) do-5_1_grt
	cp constraints/lar_router_shift.sdc $(FLOW_RESULTS)/shift.sdc
	cp constraints/lar_router_capture.sdc $(FLOW_RESULTS)/capture.sdc
	HOLD_STAGE=global_route HOLD_MODE=shift HOLD_INPUT=5_1_grt HOLD_OUTPUT=5_1_grt_shift \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_shift > /dev/null
	HOLD_STAGE=global_route HOLD_MODE=capture HOLD_INPUT=5_1_grt_shift HOLD_OUTPUT=5_1_grt_capture \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_capture > /dev/null
	cp $(FLOW_RESULTS)/5_1_grt_capture.odb $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_routed.odb
	cp $(FLOW_RESULTS)/hold_buffers.tsv $(FLOW_RESULTS)/hold_buffers_routed.tsv
	SAVE_ODB=$(FLOW_RESULTS)/5_route.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

# The routed ECO starts from the routed database and hold buffer record that the route stage kept, so that it
# can be made again on its own, and its result takes the routed database's place ahead of the final stage.
$(FLOW_BUILD)/eco.def: $(FLOW_BUILD)/eco.stamp
	cp $(FUNC_SDC) $(FLOW_RESULTS)/func.sdc
	cp $(FLOW_RESULTS)/hold_buffers_routed.tsv $(FLOW_RESULTS)/hold_buffers.tsv
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	ECO_INPUT=5_3_routed ECO_OUTPUT=5_4_eco \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	SAVE_ODB=$(FLOW_RESULTS)/5_route.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

# The final report writes the database, DEF and netlist before it extracts. Extraction refuses a layout with
# shorts, and that stops the report but not the GDS, so that sign-off can judge a dirty layout too.
# The SRAM's Liberty for sign-off is made here, outside the repository, without internal power.
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.stamp
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	-$(ORFS) do-6_report
	test $(FLOW_RESULTS)/6_final.def -nt $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-gds
	tclsh flow/macro_lib.tcl $(MACRO_LIB) $(FLOW_BUILD)/macro/fakeregfile_128x64.lib
	cp $(FLOW_RESULTS)/6_final.def $@.tmp
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$@.tmp PICTURE=$(FLOW_BUILD)/final.png $(VIEW_TOOL) -no_splash -exit \
	  flow/picture_final.tcl > $(FLOW_BUILD)/final.png.log 2>&1
	mv $@.tmp $@
