source [file join [file dirname [info script]] hold_causes.tcl]
source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] case_ports.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {core_clk hclk rx_up_clk rx_dn_clk tx_clk}
set tree_buffer BUFx4_ASAP7_75t_L
estimate_parasitics -placement

# Clock arrival at a pin, midway between the early fast and the late slow edge.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  expr {($late + $early) / 2.0}
}

# Late arrival at the slow corner. The macro buffers drive long wires, whose delay scales less from the fast to
# the slow corner than a buffer's, so they are tuned on the slow corner, where the skew is largest.
proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean, earliest and latest arrival over the registers of a clock, macros left out.
proc register_arrivals {clock {measure arrival}} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend times [$measure $pin]
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]
}

proc report_trees {clocks title} {
  puts "Clock trees $title: clock, mean, earliest and latest register, earliest and latest macro arrival, skew (ps)"
  foreach clock $clocks {
    lassign [register_arrivals $clock] mean earliest latest
    set times {}
    if {[info exists ::macro_buffers]} {
      foreach entry $::macro_buffers {
        lassign $entry name macro_clock inst_name pins
        if {$macro_clock eq $clock} {
          foreach pin $pins {
            lappend times [arrival [get_pins $inst_name/$pin]]
          }
        }
      }
    }
    set first [tcl::mathfunc::min $earliest {*}$times]
    set last [tcl::mathfunc::max $latest {*}$times]
    set macro_range [expr {[llength $times] ? [format "%7.1f %7.1f" [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times]] : "      -       -"}]
    puts [format "  %-10s %7.1f %7.1f %7.1f %s %7.1f" $clock $mean $earliest $latest $macro_range [expr {$last - $first}]]
  }
}

report_trees $clocks "as built"

# COMMON INSERTION TARGET
# In shift one test clock drives all five ports, so every tree is brought to the latest tree's mean arrival by
# buffers at its root. hclk is thereby balanced to core_clk as well.
set target 0.0
foreach clock $clocks {
  set target [expr {max($target, [lindex [register_arrivals $clock] 0])}]
}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set added 0
  set mean [lindex [register_arrivals $clock] 0]
  set step 0.0
  while {$target - $mean > $step / 2 && $added < 40} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell $tree_buffer -location $location \
      -buffer_name ${clock}_insertion -net_name ${clock}_insertion_net
    estimate_parasitics -placement
    set later [lindex [register_arrivals $clock] 0]
    set step [expr {$later - $mean}]
    set mean $later
    incr added
  }
  puts "Clock trees: $added buffers at the root of $clock"
}
report_trees $clocks "at the common target"

# MACRO CLOCK PINS
# Each SRAM gets a buffer of its own on the register tree. Tap net and buffer size are chosen so that the
# macro's clock pins come 20 ps ahead of the mean register, because the macro inputs need 50 ps of hold. Far
# more would take the macros out of the 60 ps skew window, which registers fill by up to 40 ps.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_macro_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc distance_to_net {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
  }
  return $best
}

# A macro buffer stands beside the tree net that it taps, so that the long wire to the macro hangs on the macro
# buffer and not on the tree: with the buffers at the macros (run 013) the wires slowed whole branches, and the
# registers went from 18 to 49 ps apart. It keeps 6 um from every other macro buffer, because four of them beside
# one leaf buffer in run 021 took the static drop on VDD to 3.46% there; where no sink of the net allows that,
# it takes the nearest.
set ::macro_buffer_spacing 6.0

proc place_beside_net {buffer net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$::macro_buffer_spacing * $dbu}]
  set others {}
  if {[info exists ::macro_buffers]} {
    foreach entry $::macro_buffers {
      set other [$block findInst [lindex $entry 0]]
      if {$other ne "NULL" && $other ne $buffer && [$other isPlaced]} {
        lappend others [$other getLocation]
      }
    }
  }
  set best ""
  set best_distance 1e30
  set nearest ""
  set nearest_distance 1e30
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || [string match clock_macro_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [list $ix $iy]
    }
    set clear 1
    foreach location $others {
      lassign $location ox oy
      if {abs($ix - $ox) + abs($iy - $oy) < $spacing} {
        set clear 0
        break
      }
    }
    if {$clear && $distance < $best_distance} {
      set best_distance $distance
      set best [list $ix $iy]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    return
  }
  lassign $best ix iy
  set step [expr {round(1.0 * $dbu)}]
  set bx [expr {$ix + ($x > $ix ? $step : ($x < $ix ? -$step : 0))}]
  $buffer setLocation $bx $iy
  $buffer setPlacementStatus PLACED
}

# Location of a macro's first clock pin.
proc macro_pin_location {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffer sizes with their delay into two macro clock pins, relative to BUFx4. The larger ones serve macros far
# from any tap of the right arrival.
set ::macro_buffer_sizes {BUFx2_ASAP7_75t_L 1.6 BUFx3_ASAP7_75t_L 1.25 BUFx4_ASAP7_75t_L 1.0 BUFx6f_ASAP7_75t_L 0.8
  BUFx8_ASAP7_75t_L 0.7 BUFx12f_ASAP7_75t_L 0.6}
# BUFx2 is never chosen: two macro clock pins load it so heavily that its slew reached 0.32 ns on a 6 um wire
# and 0.40 ns on a 63 um one at the slow corner (run 021), against the 0.32 ns limit.
set ::macro_buffer_candidates {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L}

proc macro_aims {clocks} {
  set aims {}
  foreach clock $clocks {
    lassign [register_arrivals $clock late_arrival] mean earliest latest
    dict set aims $clock [expr {$mean - 20.0}]
  }
  return $aims
}

# Picks tap and size for every macro buffer from the delay that its present size shows, in a few rounds, and
# then the size alone, which leaves the wires as they are.
proc tune_macro_clocks {clocks rounds size_rounds} {
  set block [ord::get_db_block]
  set aims [macro_aims $clocks]
  for {set round 0} {$round < $rounds + $size_rounds} {incr round} {
    set taps {}
    foreach clock $clocks {
      set root [[$block findBTerm $clock] getNet]
      set list {}
      foreach net [tree_nets $root] {
        if {$net eq $root || [string match ${clock}_insertion* [$net getName]]} {
          continue
        }
        set driver [net_driver_pin $net]
        lappend list [list $net [late_arrival $driver]]

      }
      dict set taps $clock $list
    }
    set moved 0
    foreach entry $::macro_buffers {
      lassign $entry name clock inst_name pins
      set buffer [$block findInst $name]
      set input_net [[$buffer findITerm A] getNet]
      set size [[$buffer getMaster] getName]
      set now [late_arrival [get_pins $inst_name/[lindex $pins 0]]]
      set delay [expr {$now - [late_arrival [net_driver_pin $input_net]]}]
      set unit [expr {$delay / [dict get $::macro_buffer_sizes $size]}]
      lassign [macro_pin_location $inst_name [lindex $pins 0]] x y
      set aim [dict get $aims $clock]
      set best_cost 1e30
      foreach tap [dict get $taps $clock] {
        lassign $tap net time
        if {$round >= $rounds && $net ne $input_net} {
          continue
        }
        set distance [expr {[distance_to_net $net $x $y] / 1000.0}]
        if {$distance > 80.0 && $net ne $input_net} {
          continue
        }
        foreach candidate $::macro_buffer_candidates {
          set factor [dict get $::macro_buffer_sizes $candidate]
          set cost [expr {abs($time + $unit * $factor - $aim) + 0.05 * $distance}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $candidate]
          }
        }
      }
      if {$best_cost > abs($now - $aim) - 3.0} {
        continue
      }
      lassign $best net candidate
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      if {$net ne $input_net} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        place_beside_net $buffer $net $x $y
        incr moved
      }
      if {$candidate ne $size} {
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        incr moved
      }
      $buffer setDoNotTouch $kept
    }
    detailed_placement
    estimate_parasitics -placement
    puts "Macro clock pins, round [expr {$round + 1}]: $moved changes"

    # A macro that no tap and size can make late enough gets a second buffer in front of its own.
    if {$round == $rounds + $size_rounds - 2} {
      foreach entry $::macro_buffers {
        lassign $entry name clock inst_name pins
        if {[late_arrival [get_pins $inst_name/[lindex $pins 0]]] < [dict get $aims $clock] - 10.0} {
          set buffer [$block findInst $name]
          set kept [$buffer isDoNotTouch]
          $buffer setDoNotTouch 0
          set delay [insert_buffer -load_pins [get_pins $name/A] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name ${name}_delay -net_name ${name}_delay_net]
          [sta::sta_to_db_inst $delay] setDoNotTouch $kept
          $buffer setDoNotTouch $kept
          puts "Macro clock pins: $inst_name late by a second buffer"
        }
      }
      detailed_placement
      estimate_parasitics -placement
    }
  }
  foreach entry $::macro_buffers {
    lassign $entry name clock inst_name pins
    set buffer [$block findInst $name]
    set input_net [[$buffer findITerm A] getNet]
    puts [format "  %-18s %-10s %-45s tap %-28s %6.1f %-20s pin %6.1f aim %6.1f" $name $clock $inst_name [$input_net getName] \
      [late_arrival [net_driver_pin $input_net]] [[$buffer getMaster] getName] [late_arrival [get_pins $inst_name/[lindex $pins 0]]] [dict get $aims $clock]]
  }

  puts "Macro clock pins: clock, aim, earliest and latest arrival (ps)"
  foreach clock $clocks {
    set times {}
    foreach entry $::macro_buffers {
      lassign $entry name macro_clock inst_name pins
      if {$macro_clock eq $clock} {
        foreach pin $pins {
          lappend times [late_arrival [get_pins $inst_name/$pin]]
        }
      }
    }
    if {[llength $times]} {
      puts [format "  %-10s %7.1f %7.1f %7.1f" $clock [dict get $aims $clock] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
}

# PORT REGISTERS BEHIND CLOCK GATES
# Port budgets count from the mean clock arrival at a clock's port registers, and each port register has to lie
# within 32 ps of that mean. A clock gate adds a level, and its registers come late: in run 012 the held request
# registers, 288 port registers behind two gates, arrived 35.9 ps after the mean. A gate whose port registers
# lie more than 8 ps from the mean takes its clock from the tree net that brings them nearest, within 40 um.
proc port_clock_pins {clocks} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[lsearch -exact $clocks $name] < 0 && ![string match scan_* $name] && ![string match *rst_n $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne "" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      dict set cells [get_full_name $cell] $clock_pin
    }
  }
  return [dict values $cells]
}

# The clock gate above a register, across the tree's buffers, or an empty string.
proc gate_above {clock_pin} {
  set block [ord::get_db_block]
  set net [[$block findITerm [get_full_name $clock_pin]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean late arrival at each clock's port registers, and at the port registers behind each clock gate.
proc port_arrivals {pins clock} {
  set times {}
  set gates {}
  foreach pin $pins {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_full_name [lindex $pin_clocks 0]] ne $clock} {
      continue
    }
    set time [late_arrival $pin]
    lappend times $time
    set gate [gate_above $pin]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  set means {}
  dict for {name gate_times} $gates {
    dict set means $name [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times]}]
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times] $means
}

# A late gate moves to an earlier tap; an early one that no tap serves gets up to three buffers in front of it.
proc tune_port_gates {clocks} {
  set block [ord::get_db_block]
  set pins [port_clock_pins $clocks]
  foreach clock $clocks {
    set arrivals [port_arrivals $pins $clock]
    if {![llength $arrivals]} {
      continue
    }
    lassign $arrivals mean earliest latest count means
    puts [format "Port registers of %s: %d, mean %.1f, earliest %.1f, latest %.1f ps" $clock $count $mean $earliest $latest]
    set taps {}
    foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
      if {![string match ${clock}_insertion* [$net getName]]} {
        lappend taps [list $net [late_arrival [net_driver_pin $net]]]
      }
    }
    dict for {name gate_mean} $means {
      if {abs($gate_mean - $mean) <= 8.0} {
        continue
      }
      set gate [$block findInst $name]
      set clock_iterm [$gate findITerm CLK]
      set input_net [$clock_iterm getNet]
      set now [late_arrival [net_driver_pin $input_net]]
      lassign [$gate getLocation] x y
      set best $input_net
      set best_cost [expr {abs($gate_mean - $mean)}]
      foreach tap $taps {
        lassign $tap net time
        set distance [expr {[distance_to_net $net $x $y] / 1000.0}]
        if {$distance > 40.0} {
          continue
        }
        set cost [expr {abs($gate_mean + $time - $now - $mean) + 0.1 * $distance}]
        if {$cost < $best_cost - 3.0} {
          set best_cost $cost
          set best $net
        }
      }
      if {$best ne $input_net} {
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $clock_iterm disconnect
        $clock_iterm connect $best
        $gate setDoNotTouch $kept
        puts [format "  gate %-50s at %.1f ps, clock from %s" $name $gate_mean [$best getName]]
      }
    }
    estimate_parasitics -placement
    for {set round 0} {$round < 3} {incr round} {
      lassign [port_arrivals $pins $clock] mean earliest latest count means
      set added 0
      dict for {name gate_mean} $means {
        if {$mean - $gate_mean <= 8.0} {
          continue
        }
        set gate [$block findInst $name]
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        set delay [insert_buffer -load_pins [get_pins $name/CLK] \
          -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_gate_delay_[incr ::port_gate_delays] \
          -net_name port_gate_delay_net_$::port_gate_delays]
        # The buffer's size is the one that leaves the port registers least apart from their mean.
        set buffer [sta::sta_to_db_inst $delay]
        set best_size ""
        set best_worst 1e30
        foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          lassign [port_arrivals $pins $clock] size_mean size_earliest size_latest
          set worst [expr {max($size_latest - $size_mean, $size_mean - $size_earliest)}]
          if {$worst < $best_worst} {
            set best_worst $worst
            set best_size $size
          }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_size]
        $buffer setDoNotTouch $kept
        $gate setDoNotTouch $kept
        puts [format "  gate %-50s at %.1f ps, %s in front, port registers within %.1f ps of their mean" $name \
          $gate_mean $best_size $best_worst]
        incr added
      }
      if {!$added} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
    lassign [port_arrivals $pins $clock] mean earliest latest count means
    puts [format "Port registers of %s after tuning: mean %.1f, earliest %.1f, latest %.1f ps" $clock $mean $earliest $latest]
  }
}
set ::port_gate_delays 0

# Macros grouped by clock net, one buffer for both pins where the two ports share a clock. Each starts on the
# nearest tree net.
set groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend groups [list $inst_name $net_name] $pin
}
set ::macro_buffers {}
set index 0
dict for {key pins} $groups {
  lassign $key inst_name clock
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    set distance [distance_to_net $net $x $y]
    if {$distance < $nearest_distance && ![string match ${clock}_insertion* [$net getName]]} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  set name clock_macro_[incr index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  place_beside_net $buffer $nearest $x $y
  [$buffer findITerm A] connect $nearest
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::macro_buffers [list $name $clock $inst_name $pins]
}
global_connect
detailed_placement
estimate_parasitics -placement
tune_macro_clocks $clocks 2 3
report_trees $clocks "with the macro buffers"
tune_port_gates $clocks
report_trees $clocks "with the port gates tuned"

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
keep_clock_network

# The scan enable gets its buffer tree before timing repair, with a fifth of the slew limit in hand for the
# wires still to come.
repair_held_ports {scan_en 0} placement 20
detailed_placement
estimate_parasitics -placement
report_trees $clocks "with the scan enable repaired"

# Setup repair ends with a hold step of its own (34 buffers in run 013), so the count of hold buffers starts
# ahead of it.
set before [hold_instance_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
report_trees $clocks "after setup and hold repair"

# Repair and legalizing move registers, so the macro buffers are tuned again and the macro inputs repaired.
tune_macro_clocks $clocks 1 3
tune_port_gates $clocks
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
record_hold_buffers $before cts_func
estimate_parasitics -placement
report_trees $clocks "after repair"
report_tns
report_wns
report_worst_slack -min
