source $::env(SCRIPTS_DIR)/load.tcl

# FINAL DATABASE OF THE FLOW
set ::clock_tree_built 1
load_design $::env(ECO_INPUT).odb func.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIX AND PLAN
proc read_table {path} {
  set rows {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lappend rows [split $line \t]
  }
  close $channel
  return [lrange $rows 1 end]
}

set mix [read_table $::env(SPARE_MIX)]
set plan [read_table $::env(SPARE_PLAN)]
foreach entry $mix {
  lassign $entry key cell count
  if {[$db findMaster $cell] eq "NULL"} {
    error "Spares: no cell $cell in the libraries"
  }
}
if {![llength $plan]} {
  error "Spares: the plan lists no cluster"
}

# CLEAR THE FILLERS
remove_fillers
global_route -start_incremental

# CREATE
# Every cell of a cluster starts on the cluster's centre; legalization then spreads them over the nearest free
# sites while every cell of the flow's layout is locked where it stands.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set spares {}
foreach row $plan {
  lassign $row cluster x y
  foreach entry $mix {
    lassign $entry key cell count
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${cluster}_${key}_$index
      if {[$block findInst $name] ne "NULL"} {
        error "Spares: $name is already in the database"
      }
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares [list $inst $cluster $key $x $y]
    }
  }
}
puts "Spares: [llength $spares] cells in [llength $plan] clusters created"

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set farthest 0.0
foreach spare $spares {
  lassign $spare inst cluster key x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Spares: placed, farthest cell %.2f um from its cluster's centre" $farthest]

# TIES
# Each cluster's inputs go to its tie cells in order of x, a share to each, so that every tie net stays short.
set tie_nets 0
foreach row $plan {
  set cluster [lindex $row 0]
  set ties {}
  set inputs {}
  foreach spare $spares {
    lassign $spare inst owner key
    if {$owner ne $cluster} {
      continue
    }
    if {$key eq "tie"} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs [list [lindex [$inst getLocation] 0] $iterm]
      }
    }
  }
  if {![llength $ties]} {
    error "Spares: cluster $cluster has no tie cell"
  }
  set inputs [lsort -integer -index 0 $inputs]
  set share [expr {int(ceil(double([llength $inputs]) / [llength $ties]))}]
  set ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ties]
  foreach tie $ties {
    set index [lindex [split [$tie getName] _] end]
    set net [odb::dbNet_create $block spare_${cluster}_low_$index]
    [$tie findITerm L] connect $net
    foreach input [lrange $inputs 0 [expr {$share - 1}]] {
      [lindex $input 1] connect $net
    }
    set inputs [lrange $inputs $share end]
    $net setDoNotTouch 1
    incr tie_nets
  }
}
foreach spare $spares {
  [lindex $spare 0] setDoNotTouch 1
}
global_connect
puts "Spares: $tie_nets tie nets"

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
