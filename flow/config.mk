PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = lar_router
export DESIGN_NICKNAME = lar_router
FLOW_BUILD ?= build/flow
export WORK_HOME = $(PROJECT)/$(FLOW_BUILD)/orfs
export NUM_CORES = 8

export SYNTH_NETLIST_FILES = $(PROJECT)/$(FLOW_BUILD)/synth/lar_router.synth.v
export SDC_FILE = $(PROJECT)/constraints/lar_router_func.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The macro has no GDS of its own.
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform assigns its own list after this file, so the list is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# The first outline is replaced by flow/floorplan.tcl with one computed from the scan netlist's area.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT)/flow/pdn.tcl

# ROUTING LAYERS AND PARASITICS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/parasitics.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE AND REPAIR
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# LVT buffers only. The SRAM clock pins are held out of the tree builder and hung on the register tree after it.
export CTS_ARGS = -max_skew 40 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL = $(PROJECT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The flow unsets SDC_FILE before the tree, and the hook reads the constraints again behind it.
export FUNC_SDC_FILE = $(PROJECT)/constraints/lar_router_func.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/post_global_route.tcl
