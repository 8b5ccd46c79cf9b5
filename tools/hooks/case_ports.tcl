# Sourced by flow/post_cts.tcl (CASE_PORT_REPAIR_TCL in tools/tools.mk).
# laypnr's repair_design leaves the net of a port under set_case_analysis with all its loads (RSZ-9702), so the
# scan enable, held at 0 in func, would reach every scan flop unbuffered. -case_ports gives it a buffer tree.
repair_design -case_ports
