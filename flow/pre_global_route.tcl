source [file join [file dirname [info script]] hold_causes.tcl]
set ::hold_before [hold_instance_names]

# SRAM PIN ACCESS
# M5 is kept off each SRAM pin column, from the pins' inner edge to the M4 obstruction at 0.1 um. A via dropped
# from M5 onto a 24 nm pin otherwise puts its landing and M4 minimum-area patch over the supply stripe ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip_from [expr {round(0.024 * $dbu)}]
set strip_to [expr {round(0.1 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set left [expr {[$box xMin] + $strip_from}]
    set right [expr {[$box xMin] + $strip_to}]
  } else {
    set left [expr {[$box xMax] - $strip_to}]
    set right [expr {[$box xMax] - $strip_from}]
  }
  odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
  incr strips
}
puts "Pin access: $strips M5 strips over the SRAM pin edges"
