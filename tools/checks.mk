CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECK_THREADS ?= 4
EQUIV_BUDGET ?= 1800

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

.PHONY: equiv scan-sim xcheck checks-netlist

# NETLIST
# The netlist of the stage that the flow finished last, unless NETLIST names one.
FLOW_STAGES = place cts route final
STAGE_DB_place = 3_place
STAGE_DB_cts = 4_cts
STAGE_DB_route = 5_route
STAGE_DB_final = 6_final
STAGE_MARKS = $(wildcard $(FLOW_STAGES:%=$(FLOW_BUILD)/%.def))
LAST_STAGE := $(basename $(notdir $(if $(STAGE_MARKS),$(firstword $(shell ls -t $(STAGE_MARKS))))))
NETLIST ?= $(CHECKS_BUILD)/$(or $(LAST_STAGE),place).v

define stage_netlist
$(CHECKS_BUILD)/$(1).v: $(FLOW_RESULTS)/$(STAGE_DB_$(1)).odb
	mkdir -p $$(@D)
	NETLIST_ODB=$$< NETLIST_OUT=$$@.tmp $(PNR_CMD) tools/checks/write_netlist.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	mv $$@.tmp $$@
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_netlist,$(stage))))

checks-netlist: $(NETLIST)
	@echo $(NETLIST)

# Cell models of the kit come in one threshold only; the others are the same logic under another suffix. Cells
# without pins, such as taps and fill, have no model.
SIM_NETLIST = sed -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' -e '/^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$/d'
SIM_NETLIST_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1

# EQUIVALENCE
# The proof runs in the real folder behind the build link, with its inputs one folder below.
EQUIV_BUILD ?= $(CHECKS_BUILD)/equiv

$(EQUIV_BUILD)/in/ref.v: design.json $(DESIGN_FILES)
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top lar_router --lib $(CELL_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(CELL_LIBS)/fakeregfile_128x64.lib --remove-port scan_out --findings $(@D)/findings.txt -o $@ \
	  $(DESIGN_FILES) > $(EQUIV_BUILD)/ref.log 2>&1 || (tail -20 $(EQUIV_BUILD)/ref.log; exit 1)

$(EQUIV_BUILD)/in/stages/hints.lec: design.json $(DESIGN_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/checks/stages.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	FLOW_BUILD=$(EQUIV_BUILD) STAGES_DIR=$(@D) CHECK_THREADS=$(CHECK_THREADS) $(SYNTH_TOOL) tools/checks/stages.tcl \
	  > $(EQUIV_BUILD)/synth.log 2>&1 || (tail -20 $(EQUIV_BUILD)/synth.log; exit 1)
	cmp -s $(EQUIV_BUILD)/synth/lar_router.synth.v $(SYNTH_NETLIST) || \
	  echo "equiv: note: the stages are of a netlist other than $(SYNTH_NETLIST)"

equiv: $(NETLIST) $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/stages/hints.lec
	sed -E -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  -e '/^ *[A-Za-z0-9_]+ [^ ]+ \(\);$$/d' $(NETLIST) > $(EQUIV_BUILD)/in/net.v
	@if grep -q -E '^ *(output.* scan_out;|scan_out[,)])' $(EQUIV_BUILD)/in/net.v; then \
	  echo "equiv: FAIL, scan_out is still a port of the netlist copy"; exit 1; fi
	sed -e 's|@LIB_DIR@|$(CELL_LIBS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(CHECK_THREADS)|' \
	  tools/checks/equiv.yaml > $(EQUIV_BUILD)/job.yaml
	@echo "equiv: $(NETLIST) against the RTL"
	@cd "$$(realpath $(EQUIV_BUILD))" && rm -f report.json equiv.log && \
	  { $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; }; \
	  grep -h "Verdict" run.log | sed 's/^.*\] //'; \
	  case $$status in \
	    0) echo "equiv: PASS, the netlist equals the RTL with scan held off";; \
	    1) echo "equiv: FAIL, the netlist differs from the RTL";; \
	    *) echo "equiv: FAIL, no proof or no run (exit code $$status, see $(EQUIV_BUILD)/run.log)";; \
	  esac; \
	  exit $$status

# SCAN SHIFT
SCAN_BUILD ?= $(CHECKS_BUILD)/scan

scan-sim: $(NETLIST)
	mkdir -p $(SCAN_BUILD)
	$(SIM_NETLIST) $(NETLIST) > $(SCAN_BUILD)/netlist.v
	bash tests/scan_chains.sh $(SCAN_BUILD)/netlist.v > $(SCAN_BUILD)/chains.args
	printf -- '-v %s\n' $(CELL_MODELS) > $(SCAN_BUILD)/files.f
	printf '%s\n' models/fakeregfile_128x64.sv $(SCAN_BUILD)/netlist.v tests/scan_shift_tb.sv >> $(SCAN_BUILD)/files.f
	@echo "scan-sim: $(NETLIST)"
	@{ $(SIM_CMD) -f $(SCAN_BUILD)/files.f -f $(SCAN_BUILD)/chains.args $(SIM_NETLIST_OPTIONS) --top scan_shift_tb \
	  > $(SCAN_BUILD)/sim.log 2>&1; status=$$?; }; \
	  grep -E "^(PASS|FAIL) |^chain [0-9]+: shift|scan shift" $(SCAN_BUILD)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan shift: all 16 chains pass" $(SCAN_BUILD)/sim.log; then \
	    tail -5 $(SCAN_BUILD)/sim.log; echo "scan-sim: FAIL (exit code $$status)"; exit 1; fi

# UNKNOWNS AFTER RESET
# The RTL's concurrent assertions are left to the bench: in four states they fire at the first core edge, while the
# reset behind its synchronizer is still unknown.
XCHECK_BUILD ?= $(CHECKS_BUILD)/xcheck
XCHECK_ROOT ?= .
XCHECK_NETLIST ?= $(NETLIST)

xcheck: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv $(addprefix $(XCHECK_ROOT)/,$(DESIGN_FILES)) \
	  tests/xcheck_tb.sv > $(XCHECK_BUILD)/rtl.f
	@echo "xcheck: RTL in $(XCHECK_ROOT)"
	@{ $(SIM_CMD) -f $(XCHECK_BUILD)/rtl.f --timescale 1ns/1ps --no-assert --threads $(CHECK_THREADS) --seed 1 \
	  --top xcheck_tb > $(XCHECK_BUILD)/rtl.log 2>&1; status=$$?; }; \
	  grep -E "^(PASS|FAIL) |x check" $(XCHECK_BUILD)/rtl.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^x check: all 8" $(XCHECK_BUILD)/rtl.log; then \
	    tail -5 $(XCHECK_BUILD)/rtl.log; echo "xcheck: FAIL on the RTL (exit code $$status)"; exit 1; fi
ifneq ($(XCHECK_NETLIST),)
	$(SIM_NETLIST) $(XCHECK_NETLIST) > $(XCHECK_BUILD)/netlist.v
	printf -- '-v %s\n' $(CELL_MODELS) > $(XCHECK_BUILD)/netlist.f
	printf '%s\n' models/fakeregfile_128x64.sv $(XCHECK_BUILD)/netlist.v tests/xcheck_tb.sv >> $(XCHECK_BUILD)/netlist.f
	@echo "xcheck: $(XCHECK_NETLIST)"
	@{ $(SIM_CMD) -f $(XCHECK_BUILD)/netlist.f $(SIM_NETLIST_OPTIONS) --top xcheck_tb > $(XCHECK_BUILD)/netlist.log 2>&1; \
	  status=$$?; }; \
	  grep -E "^(PASS|FAIL) |x check" $(XCHECK_BUILD)/netlist.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^x check: all 8" $(XCHECK_BUILD)/netlist.log; then \
	    tail -5 $(XCHECK_BUILD)/netlist.log; echo "xcheck: FAIL on the netlist (exit code $$status)"; exit 1; fi
endif
