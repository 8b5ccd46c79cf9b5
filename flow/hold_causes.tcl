# HOLD BUFFER CAUSES
# Each buffer that a hold repair adds (named holdN by the repair) is renamed after the class of endpoint that it
# serves, and listed in
# hold_buffers.tsv beside the results, so that the hold report can give area by cause, mode and corner.
# The class comes from the worst early path through the buffer:
#   macro     ends at an SRAM pin
#   scan      ends at a scan input
#   io        starts at an input port or ends at an output port
#   crossing  ends at a synchronizer or starts at a counter snapshot
#   register  any other path between registers
proc hold_instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# A buffer with no timed path through it (its path may be timed in another mode only) takes its class from the
# pins that it drives, followed through further buffers.
proc hold_cause_by_loads {name} {
  set block [ord::get_db_block]
  set queue [list $name]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      dict set found io 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        dict set found macro 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set found scan 1
      } elseif {[string match hold* [$load getName]] && [$load findITerm Y] ne "NULL"} {
        lappend queue [$load getName]
      } elseif {[string match *first_stage* [$load getName]]} {
        dict set found crossing 1
      } else {
        dict set found register 1
      }
    }
  }
  foreach cause {macro scan io crossing register} {
    if {[dict exists $found $cause]} {
      return [list $cause "" "" ""]
    }
  }
  return [list register "" "" ""]
}

proc hold_cause {name} {
  set output [get_pins -quiet "$name/Y"]
  if {![llength $output]} {
    return [hold_cause_by_loads $name]
  }
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return [hold_cause_by_loads $name]
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set slack [get_property $path slack]
  set end_is_port [expr {[get_property $end is_port]}]
  set start_is_port [expr {[get_property $start is_port]}]
  if {!$end_is_port && [[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
    set cause macro
  } elseif {!$end_is_port && [get_property $end lib_pin_name] eq "SI"} {
    set cause scan
  } elseif {$start_is_port || $end_is_port} {
    set cause io
  } elseif {[string match *first_stage* $end_name] || [string match *snapshot_value* $start_name]} {
    set cause crossing
  } else {
    set cause register
  }
  return [list $cause $start_name $end_name $slack]
}

proc record_hold_buffers {before pass} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set record [file join $::env(RESULTS_DIR) hold_buffers.tsv]
  set new_record [expr {![file exists $record]}]
  set channel [open $record a]
  if {$new_record} {
    puts $channel "instance\tcell\tarea_um2\tpass\tcause\tstartpoint\tendpoint\tslack"
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set index 0
  set counts {}
  foreach inst $added {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    lassign [hold_cause [$inst getName]] cause start end slack
    set name "hold_${pass}_${cause}_[incr index]"
    $inst rename $name
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $channel [join [list $name [$master getName] [format %.4f $area] $pass $cause $start $end $slack] \t]
    dict incr counts $cause
  }
  close $channel
  puts "Hold buffers of pass $pass: [llength $added] cells added, by cause: $counts"
}
