source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_causes.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

# The tree stands, so port budgets in the mode's constraints count from its mean arrival.
set ::clock_tree_built 1
load_design $::env(HOLD_INPUT).odb $::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
keep_clock_network

puts "Hold in $::env(HOLD_MODE) before repair"
report_worst_slack -min

set before [hold_instance_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
record_hold_buffers $before $::env(HOLD_MODE)
estimate_parasitics -placement

puts "Hold in $::env(HOLD_MODE) after repair"
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
