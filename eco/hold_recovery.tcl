source $::env(SCRIPTS_DIR)/load.tcl

# RELEASE DATABASE
# The release's final database, copied into this variant's results, in func with its own constraints.
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REMOVAL LIST
set removals {}
set channel [open $::env(HOLD_REMOVALS)]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} {
    continue
  }
  lassign [split $line \t] name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match hold_* $name] || [[$inst getMaster] getName] ne $cell} {
    error "Hold recovery: $name ($cell) is not a hold buffer of this database"
  }
  lappend removals $name
}
close $channel

set area_removed 0.0
foreach name $removals {
  set master [[$block findInst $name] getMaster]
  set area_removed [expr {$area_removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Hold recovery: %d hold buffers to remove, %.2f um2" [llength $removals] $area_removed]

# REMOVE
# Each buffer's loads join its input net. The joined net loses its old wires, so the router lays it again from
# the driver, and every other wire stays as routed.
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set loads {}
foreach name $removals {
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $removals]} {
  error "Hold recovery: the list is empty, and remove_buffers would then take out every buffer"
}
remove_buffers {*}$removals
set joined {}
foreach load $loads {
  lassign $load inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    dict set joined [$net getName] $net
  }
}
foreach net [dict values $joined] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set cells_after [llength [$block getInsts]]
puts "Hold recovery: [expr {$cells_before - $cells_after}] cells removed, [dict size $joined] joined nets to route"
if {$cells_before - $cells_after != [llength $removals]} {
  error "Hold recovery: [llength $removals] buffers listed, [expr {$cells_before - $cells_after}] removed"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_recovery.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_recovery_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RECORD
# The release's record of hold buffers, without the removed ones.
set kept 0
set input [open $::env(RESULTS_DIR)/hold_buffers_release.tsv]
set output [open $::env(RESULTS_DIR)/hold_buffers.tsv w]
gets $input header
puts $output $header
while {[gets $input line] >= 0} {
  if {[$block findInst [lindex [split $line \t] 0]] ne "NULL"} {
    puts $output $line
    incr kept
  }
}
close $input
close $output
puts "Hold recovery: $kept hold buffers kept in the record"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
