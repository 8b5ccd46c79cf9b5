record_hold_buffers $::hold_before global_route

# The scan enable tree is repaired again on the global routes' parasitics, with 15% of the slew limit in hand
# for detailed routing, and the changed nets are routed again.
source [file join [file dirname [info script]] case_ports.tcl]
global_route -start_incremental
repair_held_ports {scan_en 0} global_routing 15
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_case_ports.rpt
estimate_parasitics -global_routing
