source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] case_ports.tcl]
source [file join [file dirname [info script]] hold_causes.tcl]

# ROUTED ECO
# The last setup misses and the scan enable's slew are repaired on the routed database, in func with its own
# constraints. Fillers come out first and go back in at the end; the changed nets are routed again.
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_network

remove_fillers
set ::eco_drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# The scan enable tree is repaired once more on the placement estimate, which read run 012's routed tree as
# sign-off did (0.41 ns against 0.39 ns at the worst pin), with a tenth of the slew limit in hand, and the
# changed nets are routed again.
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_held_ports {scan_en 0} placement 10
detailed_placement
global_route -end_incremental
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
  detailed_route -output_drc $::eco_drc_report -verbose 1
}

# The macro buffers are sized again on the extracted wires, in up to three rounds, each routed before the next
# extraction measures it; the last extraction shows the result and what a further round would still change.
source [file join [file dirname [info script]] macro_clock_eco.tcl]
for {set round 1} {$round <= 3} {incr round} {
  eco_extract $::env(RESULTS_DIR)/5_4_eco_macro.spef
  lassign [eco_plan_macro_round "before round $round"] plan aims
  if {![llength $plan]} {
    break
  }
  global_route -start_incremental
  eco_apply_macro_plan $plan
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::eco_drc_report -verbose 1
}
eco_extract $::env(RESULTS_DIR)/5_4_eco_macro.spef
lassign [eco_plan_macro_round "after tuning"] plan aims
puts "Routed ECO: timing after the macro clock pins"
report_wns
report_worst_slack -min

# Setup slack kept in hand, in ps. On run 012's layout the extracted wires read the worst setup slack 18 ps
# worse than sign-off did.
set ::eco_setup_margin 0
source $::env(ROUTED_ECO_TCL)

# HOLD AT SRAM INPUTS
# The extracted wires read most hold paths 10 ps and more worse than sign-off does, but the SRAM inputs up to
# 4 ps better, and detailed routing can leave a few of those below zero at the fast corner (run 023). Hold is
# repaired to the earlier stages' margin at the SRAM inputs alone, with every other endpoint left out.
eco_extract $::env(RESULTS_DIR)/5_4_eco_hold.spef
set other_endpoints {}
foreach pin [all_registers -data_pins] {
  if {![string match *.u_macro/* [get_full_name $pin]]} {
    lappend other_endpoints $pin
  }
}
set_false_path -hold -to $other_endpoints
set_false_path -hold -to [all_outputs]
set hold_before [hold_instance_names]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::eco_drc_report -verbose 1
unset_path_exceptions -hold -to $other_endpoints
unset_path_exceptions -hold -to [all_outputs]
record_hold_buffers $hold_before routed
eco_extract $::env(RESULTS_DIR)/5_4_eco_hold.spef

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

puts "Routed ECO: timing after repair"
report_tns
report_wns
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
