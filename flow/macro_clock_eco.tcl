# MACRO CLOCK PINS ON EXTRACTED WIRES
# The tree step aims every SRAM's clock pins 20 ps ahead of the mean register of its clock at the slow corner,
# on the placement estimate. Its macro buffers drive long wires, and the estimate overstates their delay: in
# run 014, once routed and extracted, six SRAM clock pins of core_clk came 25 to 46 ps before the earliest
# register, which took the tree's skew to 76 ps against 60. Here each macro buffer is sized again on the routed
# block's extracted wires, to the same aim, and one that the smallest size cannot make late enough gets a delay
# buffer ahead of it. The buffers stay where they stand, so only their own two nets are routed again.
#
# Sourced by flow/eco.tcl with fillers removed; the caller routes the changes.

# Buffer sizes with their delay into the macro clock pins, relative to BUFx4, as at the tree step. The tree step
# may leave BUFx2 on a short wire; it is not chosen here, since on the longest wires its slew at the macro pin
# would come near the clock slew limit.
set ::eco_macro_sizes {BUFx2_ASAP7_75t_L 1.6 BUFx3_ASAP7_75t_L 1.25 BUFx4_ASAP7_75t_L 1.0 BUFx6f_ASAP7_75t_L 0.8
  BUFx8_ASAP7_75t_L 0.7 BUFx12f_ASAP7_75t_L 0.6}
set ::eco_macro_candidates {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L}
set ::eco_macro_aim_before_mean 20.0
# A buffer within this much of its aim is left alone: a resized buffer changes the load on its tap, and with it
# its neighbours' arrivals, so a tighter band only trades sizes back and forth.
set ::eco_macro_tolerance 8.0
# How far a macro pin may come before the latest register of all five trees. The tx_clk and rx_up_clk trees ended
# about 18 ps earlier than core_clk on the routed block of run 023, and their macros, aimed 20 ps before their own
# registers and left up to the tolerance early, took the five trees to 64.9 ps apart against 60.
set ::eco_macro_spread_allowance 55.0

# Timing reads an extraction once it comes back as SPEF, for every corner; ASAP7 has one set of extraction rules.
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_late {pin} {
  get_property $pin arrival_max_rise
}

proc eco_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock port at the root of the tree that drives a net, found up through buffers, inverters and clock gates.
proc eco_tree_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [eco_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival over the registers of a clock at the slow corner, macros left out.
proc eco_register_mean {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend times [eco_late $pin]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Latest late arrival over the registers of every tree at the slow corner, macros left out. In shift one test
# clock drives all five trees, and every sink must lie within 60 ps of every other, so a macro pin on an early
# tree is also held to no more than this less the spread allowance below.
proc eco_registers_latest {} {
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set latest [expr {max($latest, [eco_late $pin])}]
  }
  return $latest
}

# Every macro buffer of the tree step with its clock and its macro clock pins.
proc eco_macro_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_macro_[0-9]+$} $name]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [eco_sta_pin $iterm]
      }
    }
    set clock [eco_tree_port [[$inst findITerm A] getNet]]
    if {![llength $pins] || $clock eq ""} {
      error "macro buffer $name: no macro pins or no clock port behind it"
    }
    lappend found [list $inst $clock $pins]
  }
  return $found
}

proc eco_report_macro_pins {title aims} {
  puts "Macro clock pins $title: buffer, clock, size, late arrival at the slow corner and aim (ps)"
  foreach entry [eco_macro_buffers] {
    lassign $entry inst clock pins
    set times {}
    foreach pin $pins {
      lappend times [eco_late $pin]
    }
    puts [format "  %-18s %-10s %-20s %7.1f %7.1f %7.1f" [$inst getName] $clock [[$inst getMaster] getName] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $aims $clock]]
  }
}

# Arrival measured for each buffer at each size that it has had, so that a later round weighs a size already
# tried by what it gave. The size steps are about as wide as the tolerance band, and sizes chosen from the
# estimate alone swapped back and forth round after round and ended on the worse one (run 023).
set ::eco_macro_measured {}

# How far an arrival lies outside its window, early counting twice because it widens the spread of the trees,
# with the distance from the aim to choose between sizes inside it.
proc eco_macro_cost {arrival low high aim} {
  set outside [expr {$arrival < $low ? 2.0 * ($low - $arrival) : max(0.0, $arrival - $high)}]
  expr {$outside + 0.1 * abs($arrival - $aim)}
}

# One round's plan: the aims from the registers, then a size for every buffer that lies outside its window, which
# is the tolerance around its aim and no earlier than the spread allowance before the latest register. A size is
# judged by its measured arrival where it has been tried, else by the delay that the present size shows. Measured
# on the extracted wires, before the caller starts the incremental routing; returns the changes and the aims.
proc eco_plan_macro_round {title} {
  set aims {}
  foreach entry [eco_macro_buffers] {
    lassign $entry inst clock pins
    if {![dict exists $aims $clock]} {
      dict set aims $clock [expr {[eco_register_mean $clock] - $::eco_macro_aim_before_mean}]
    }
  }
  eco_report_macro_pins $title $aims
  set floor [expr {[eco_registers_latest] - $::eco_macro_spread_allowance}]
  puts [format "  no macro pin before %.1f ps" $floor]
  set plan {}
  foreach entry [eco_macro_buffers] {
    lassign $entry inst clock pins
    set aim [dict get $aims $clock]
    set low [expr {max($aim - $::eco_macro_tolerance, $floor)}]
    set high [expr {$aim + $::eco_macro_tolerance}]
    set now [eco_late [lindex $pins 0]]
    set size [[$inst getMaster] getName]
    dict set ::eco_macro_measured [$inst getName] $size $now
    if {$now >= $low && $now <= $high} {
      continue
    }
    set input [eco_late [get_pins [$inst getName]/A]]
    set unit [expr {($now - $input) / [dict get $::eco_macro_sizes $size]}]
    set best $size
    set best_cost [eco_macro_cost $now $low $high $aim]
    set expected $now
    foreach candidate $::eco_macro_candidates {
      if {[dict exists $::eco_macro_measured [$inst getName] $candidate]} {
        set arrival [dict get $::eco_macro_measured [$inst getName] $candidate]
      } else {
        set arrival [expr {$input + $unit * [dict get $::eco_macro_sizes $candidate]}]
      }
      set cost [eco_macro_cost $arrival $low $high $aim]
      if {$cost < $best_cost - 1.0} {
        set best_cost $cost
        set best $candidate
        set expected $arrival
      }
    }
    # Still early by more than the tolerance below its window at the best size: a delay buffer goes ahead of it.
    set delay [expr {$expected < $low - $::eco_macro_tolerance && ![eco_has_delay_buffer $inst]}]
    if {$best ne $size || $delay} {
      puts [format "  %s: %s to %s%s, %.1f ps to about %.1f" [$inst getName] $size $best \
        [expr {$delay ? " with a delay buffer ahead" : ""}] $now $expected]
      lappend plan [list [$inst getName] $best $delay]
    }
  }
  return [list $plan $aims]
}

# True where the buffer's input is driven by a delay buffer that an earlier round put ahead of it. Buffer
# insertion appends a number to the name that it is given, so the driver is matched by its name's prefix.
proc eco_has_delay_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
        && [string match "[$inst getName]_eco_delay*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_apply_macro_plan {plan} {
  set block [ord::get_db_block]
  foreach change $plan {
    lassign $change name size delay
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$size ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    if {$delay} {
      set buffer [insert_buffer -load_pins [get_pins $name/A] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${name}_eco_delay -net_name ${name}_eco_delay_net]
      [sta::sta_to_db_inst $buffer] setDoNotTouch $kept
    }
    $inst setDoNotTouch $kept
  }
}
