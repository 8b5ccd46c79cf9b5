source $::env(SCRIPTS_DIR)/load.tcl

# SCAN INPUT BUFFERS
# The flow buffers its input ports ahead of global placement, when the scan inputs are still unconnected: the
# chains are stitched after it. Each scan input's first cell is therefore wherever placement and hold repair put
# it, up to 114 um from the port, and the port itself carries that wire. This ECO gives each scan input a buffer
# of its own beside its port, as every other input has, with every cell of the layout held where it stands.
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_R

proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_length {net} {
  set points {}
  foreach bterm [$net getBTerms] {
    lappend points [port_location $bterm]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
if {![llength $ports]} {
  error "Scan inputs: no scan_in port in the database"
}

remove_fillers
global_route -start_incremental

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# The buffer starts on the port's point inside the core and is legalized to the nearest free site.
set core [$block getCoreArea]
set added {}
foreach name $ports {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    error "Scan inputs: $name drives no cell"
  }
  foreach iterm [$net getITerms] {
    if {[string match scan_in_buffer_* [[$iterm getInst] getName]]} {
      error "Scan inputs: $name already has its buffer"
    }
  }
  set before [net_length $net]
  lassign [port_location $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  regexp {\[(\d+)\]} $name -> number
  set buffer [insert_buffer -net $name -buffer_cell $buffer_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_in_buffer_$number \
    -net_name scan_in_$number]
  if {$buffer eq ""} {
    error "Scan inputs: no buffer made for $name"
  }
  set inst [sta::sta_to_db_inst $buffer]
  if {![$inst rename scan_in_buffer_$number]} {
    error "Scan inputs: the buffer of $name cannot take the name scan_in_buffer_$number"
  }
  lappend added [list $name $inst $before]
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Both nets of each port are routed again: the port's old wire led to the far cell.
foreach entry $added {
  lassign $entry name inst before
  set port_net [[$block findBTerm $name] getNet]
  set buffered [[$inst findITerm Y] getNet]
  foreach net [list $port_net $buffered] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "Scan inputs: %s buffered by %s, port net %.1f um, was %.1f um; the buffer drives %.1f um" \
    $name [$inst getName] [net_length $port_net] $before [net_length $buffered]]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_inputs.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_scan_inputs_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
puts "Scan inputs: [llength $added] buffers added"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
