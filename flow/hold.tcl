source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_causes.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

# One hold repair in one mode, in a session of its own with that mode's constraints. HOLD_STAGE is cts behind
# the tree, with placement parasitics, or global_route after global routing, with the global routes' parasitics
# and the changed nets routed again.
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "cts"}]

# The tree stands, so port budgets in the mode's constraints count from its mean arrival.
set ::clock_tree_built 1
load_design $::env(HOLD_INPUT).odb $::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
keep_clock_network

puts "Hold in $::env(HOLD_MODE) at $stage before repair"
report_worst_slack -min

set before [hold_instance_names]
if {$stage eq "global_route"} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
if {$stage eq "global_route"} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_$::env(HOLD_MODE).rpt
  set pass grt_$::env(HOLD_MODE)
  estimate_parasitics -global_routing
} else {
  set pass $::env(HOLD_MODE)
  estimate_parasitics -placement
}
record_hold_buffers $before $pass

puts "Hold in $::env(HOLD_MODE) at $stage after repair"
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
