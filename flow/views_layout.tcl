proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set results $flow_build/orfs/results/asap7/lar_router/base
set views [from_environment VIEWS $flow_build/views]
set origin [from_environment VIEWS_ORIGIN "an unrecorded commit"]
set work $views/log

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# RESERVED M7 COLUMNS
# The floorplan marks the key-distribution bus with full-height M7 blockages. The final report deletes them
# before it writes the DEF, so only the database still holds them.
set m7 [$tech findLayer M7]
set m7_spacing [$m7 getSpacing]
set columns {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend columns [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] < 2} {
  error "Views: [llength $columns] full-height M7 blockages in $results/6_final.odb"
}
puts "Views: [llength $columns] reserved M7 columns of [microns [expr {[lindex $columns 0 1] - [lindex $columns 0 0]}]] um"

# BLOCK METAL BESIDE THE COLUMNS
# The abstract leaves each column open up to one spacing of its edge, so the block's own M7 metal, drawn at its
# real size, must stay at least that far away. The blockages were taken out of this session's copy only.
write_abstract_lef -bloat_factor 0 $work/drawn.lef
set drawn [read_text $work/drawn.lef]
set shapes 0
set intruders {}
set at 0
while {[set at [string first "LAYER M7 ;" $drawn $at]] >= 0} {
  incr at 10
  set section_end [string length $drawn]
  foreach word {LAYER END} {
    set next [string first $word $drawn $at]
    if {$next >= 0 && $next < $section_end} {
      set section_end $next
    }
  }
  foreach {match left right} [regexp -all -inline {RECT\s+(\S+)\s+\S+\s+(\S+)} \
      [string range $drawn $at $section_end]] {
    incr shapes
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    foreach column $columns {
      lassign $column column_left column_right
      if {$right > $column_left - $m7_spacing && $left < $column_right + $m7_spacing} {
        lappend intruders "[microns $left] to [microns $right] um"
      }
    }
  }
  set at $section_end
}
unset drawn
file delete $work/drawn.lef
if {!$shapes || [llength $intruders]} {
  error "Views: $shapes M7 shapes, [llength $intruders] within a spacing of a reserved column:\
    [join [lrange $intruders 0 4] {, }]"
}
puts "Views: $shapes M7 shapes of the block, none within [microns $m7_spacing] um of a reserved column"

# LEF ABSTRACT
# Every layer that the block uses is obstructed over the whole block, except M7, whose obstruction stops one
# spacing short of each reserved column.
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
set lef [read_text $work/occupied.lef]
set obstructions_at [string first "\n  OBS\n" $lef]
if {$obstructions_at < 0} {
  error "Views: no obstructions in the abstract"
}
set m7_rects {}
set left [$die xMin]
foreach column $columns {
  lassign $column column_left column_right
  if {$column_left - $m7_spacing > $left} {
    lappend m7_rects [format "     RECT  %s %s %s %s ;" [microns $left] [microns [$die yMin]] \
      [microns [expr {$column_left - $m7_spacing}]] [microns [$die yMax]]]
  }
  set left [expr {$column_right + $m7_spacing}]
}
if {$left < [$die xMax]} {
  lappend m7_rects [format "     RECT  %s %s %s %s ;" [microns $left] [microns [$die yMin]] [microns [$die xMax]] \
    [microns [$die yMax]]]
}
set head [string range $lef 0 $obstructions_at]
set obstructions [string range $lef [expr {$obstructions_at + 1}] end]
if {[regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $obstructions "\\1[join $m7_rects \n]\n" obstructions] != 1} {
  error "Views: the abstract has no single M7 obstruction to open"
}
regsub {^(# generated-by:[^\n]*\n)?} $head "&# Written by make views from $results/6_final.odb, $origin.\n" head
write_text $views/lar_router.lef $head$obstructions
file delete $work/occupied.lef
puts "Views: LEF abstract with [llength $m7_rects] M7 obstructions around the reserved columns"

# PIN ORDER
# Edge by edge, west and east from south to north, north and south from west to east, then the supply straps.
set rank {west 0 north 1 east 2 south 3 over 4}
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge over
        set along $x
      }
      if {$edge eq "over" && [$bterm getSigType] ni {POWER GROUND}} {
        error "Views: port [$bterm getName] has a pin inside the block"
      }
      set fields [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [format %.4f [expr {$x / $dbu}]] [format %.4f [expr {$y / $dbu}]] \
        [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
      lappend rows [list [dict get $rank $edge] $along [join $fields ,]]
    }
  }
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
set table "# Pin order of lar_router, written by make views from $results/6_final.odb, $origin.\n"
append table "# Positions are pin centres in um from the block's lower left corner. VDD and VSS are M7 straps over\
  the block.\n"
append table "port,direction,edge,layer,x,y,width,height\n"
foreach row $rows {
  append table [lindex $row 2]\n
}
write_text $views/lar_router_pins.csv $table
puts "Views: [llength $rows] pin shapes of [llength [$block getBTerms]] ports in the pin order"
