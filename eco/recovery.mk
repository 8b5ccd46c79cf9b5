# HOLD BUFFER RECOVERY
# Release 1.1 is an ECO on release 1.0's final database: the hold buffers that eco/hold_removals.tsv lists come
# out, their nets are routed again and the final stage runs once more, in a build folder of its own. The release
# build stays as the frozen flow left it.
RELEASE_BUILD = build/flow
RELEASE_RESULTS = $(RELEASE_BUILD)/orfs/results/asap7/lar_router/base
RECOVERY_BUILD = build/recovery
RECOVERY_RESULTS = $(RECOVERY_BUILD)/orfs/results/asap7/lar_router/base
RECOVERY_ORFS = $(ORFS) FLOW_BUILD=$(RECOVERY_BUILD)
RECOVERY_INPUTS = $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/5_route.sdc $(RELEASE_RESULTS)/hold_buffers.tsv \
  $(FUNC_SDC) flow/config.mk eco/hold_recovery.tcl eco/hold_removals.tsv
RECOVERY_SIGNOFF = build/signoff/lar_router

.PHONY: recovery recovery-select recovery-estimate
recovery: $(RECOVERY_BUILD)/final.def

# The checks and views of release 1.1 run with FLOW_BUILD set to the recovery build, where the flow's own stage
# rules name the same files; the ECO's rules stand only beside the release build.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(RECOVERY_BUILD)))

$(RECOVERY_BUILD)/recovery.stamp: $(RECOVERY_INPUTS) flow_force
	@mkdir -p $(@D)
	@sha256sum $(RECOVERY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RECOVERY_BUILD)/eco.def: $(RECOVERY_BUILD)/recovery.stamp
	rm -rf $(RECOVERY_BUILD)/orfs
	mkdir -p $(RECOVERY_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.odb $(RECOVERY_RESULTS)/5_5_release.odb
	cp $(RELEASE_RESULTS)/5_route.sdc $(RECOVERY_RESULTS)/5_route.sdc
	cp $(RELEASE_RESULTS)/hold_buffers.tsv $(RECOVERY_RESULTS)/hold_buffers_release.tsv
	cp $(FUNC_SDC) $(RECOVERY_RESULTS)/func.sdc
	HOLD_REMOVALS=$(CURDIR)/eco/hold_removals.tsv ECO_INPUT=5_5_release ECO_OUTPUT=5_route \
	  $(RECOVERY_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/hold_recovery.tcl RUN_LOG_NAME_STEM=5_5_recovery > /dev/null
	test -f $(RECOVERY_RESULTS)/5_route.odb
	grep -h "^Hold recovery:" $(RECOVERY_BUILD)/orfs/logs/asap7/lar_router/base/5_5_recovery.log
	SAVE_ODB=$(RECOVERY_RESULTS)/5_route.odb SAVE_DEF=$@.tmp $(PNR_CMD) flow/save_def.tcl > $@.log 2>&1
	mv $@.tmp $@

# As the frozen flow's final stage, in the recovery build.
$(RECOVERY_BUILD)/final.def: $(RECOVERY_BUILD)/eco.def flow/macro_lib.tcl
	$(RECOVERY_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	-$(RECOVERY_ORFS) do-6_report
	test $(RECOVERY_RESULTS)/6_final.def -nt $(RECOVERY_RESULTS)/6_1_fill.odb
	$(RECOVERY_ORFS) do-gds
	tclsh flow/macro_lib.tcl $(MACRO_LIB) $(RECOVERY_BUILD)/macro/fakeregfile_128x64.lib
	cp $(RECOVERY_RESULTS)/6_final.def $@.tmp
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$@.tmp PICTURE=$(RECOVERY_BUILD)/final.png $(VIEW_TOOL) -no_splash -exit \
	  flow/picture_final.tcl > $(RECOVERY_BUILD)/final.png.log 2>&1
	mv $@.tmp $@
endif

# The list is chosen on sign-off's parasitics of the release layout and the hold report's nine tables of it
# (make hold-doc), and is committed; this target makes it again.
recovery-select:
	mkdir -p $(RECOVERY_BUILD)/select
	python3 eco/select_removals.py --tables $(RELEASE_BUILD)/targets/hold_doc --spef-dir $(RECOVERY_SIGNOFF)/parasitics \
	  --layout $(RELEASE_RESULTS)/6_final.def --work $(RECOVERY_BUILD)/select --output eco/hold_removals.tsv \
	  --timer "$(VIEW_TOOL) -no_splash -threads 2 -exit"

# Hold slack through each of the release's hold buffers in func at the fast corner, on the placement estimate, on
# the global routes' estimate and on sign-off's extraction, for the record of how far the repairs padded.
recovery-estimate:
	mkdir -p $(RECOVERY_BUILD)/estimate
	ESTIMATE_ODB=$(RELEASE_RESULTS)/6_final.odb ESTIMATE_SPEF=$(RECOVERY_SIGNOFF)/parasitics/FF.spef \
	  ESTIMATE_TABLE=$(RECOVERY_BUILD)/estimate/release.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_CMD) eco/estimate_check.tcl > $(RECOVERY_BUILD)/estimate/release.log 2>&1
	grep "^Estimate check:" $(RECOVERY_BUILD)/estimate/release.log
