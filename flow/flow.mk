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

.PHONY: synth floorplan place flow_force
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.def
place: $(FLOW_BUILD)/place.def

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
