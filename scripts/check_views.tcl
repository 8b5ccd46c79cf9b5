proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set views [from_environment VIEWS $flow_build/views]
set work [from_environment VIEWS_CHECK $views-check]
set part [from_environment PART layout]
set corner [from_environment CORNER typical]
set mode [from_environment MODE func]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

# TOLERANCES (ps)
# The arcs alone are read from the model's tables at the same 10 ps input transition as on the flat block. They
# agreed within 1.0 ps on the routed block, the model's setup being optimistic by about that much at every input.
# 2 ps leaves room for table interpolation and still fails a model of another corner, which moved most arcs by
# 30 to 340 ps.
set arc_tolerance 2.0
# With the constraints' driving cell, the driver sees the model's pin as one lumped capacitance, where on the
# flat block the net's resistance hides part of it. An input with a long net then reads later through the model,
# setup pessimistic and hold optimistic by the same amount: up to 6.1 ps on the scan inputs (12 to 14 fF).
set driven_tolerance 8.0

# REPORTING
# A rule body returns {passed figure}. An error inside it is a failure, so a rule that cannot be evaluated never
# passes.
set failures 0
set rules 0
proc rule {name body} {
  incr ::rules
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "not evaluated, [lindex [split $result \n] 0]"]
  }
  lassign $result passed figure
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {label} {
  puts "check_views $label: $::rules checks, [expr {$::failures ? "$::failures failed" : "all passed"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# The first few problems, to follow a figure.
proc summary {problems} {
  set count [llength $problems]
  if {!$count} {
    return ""
  }
  set shown [join [lrange $problems 0 2] ", "]
  if {$count > 3} {
    append shown ", and [expr {$count - 3}] more"
  }
  return ", $count wrong: $shown"
}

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

proc require {paths} {
  set missing {}
  foreach path $paths {
    if {![file isfile $path]} {
      lappend missing $path
    }
  }
  rule inputs {
    list [expr {![llength $missing]}] [expr {[llength $missing] ? "missing [join $missing {, }]" : \
      "[llength $paths] files"}]
  }
  if {[llength $missing]} {
    finish $::part
  }
}

# NETLIST PORTS
# {bit direction} for every port bit, and the declarations in the order of the netlist.
proc netlist_ports {path} {
  set bits {}
  set declarations {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      continue
    }
    lappend declarations [list $direction $name $msb $lsb]
    if {$msb eq ""} {
      dict set bits $name $direction
      continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      dict set bits $name\[$index\] $direction
    }
  }
  close $channel
  if {![dict size $bits]} {
    error "no ports in $path"
  }
  return [list $bits $declarations]
}

# LIBRARIES
proc read_corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty $::platform/lib/NLDM/fakeregfile_128x64.lib
}

# CONSTRAINTS FOR THE ARCS
# The handed-over func constraints with every data input at a 10 ps transition, about what the constraints'
# driving cell gives, and no driving cell, so that the arcs are timed alone. The clock ports have no driving
# cell, as the models were written. Sampled ports get a delay of 0 at their clock's edge, so the block's port
# budgets play no part and the tree's mean arrival is not searched. The reference pins are taken out of the copy
# first, because OpenSTA can crash some time after a port delay with a reference pin is replaced. Returns the
# constraints' driving cell command.
proc read_arc_constraints {} {
  set constraints [read_text $::views/lar_router_func.sdc]
  if {![regexp {\n(set_driving_cell [^\n]*)\[all_inputs\]} $constraints -> driver] ||
      [regsub {\nset_driving_cell [^\n]*\[all_inputs\]} $constraints \
        "\nset_input_transition 10 \[all_inputs -no_clocks\]" constraints] != 1} {
    error "no single set_driving_cell on all inputs in $::views/lar_router_func.sdc"
  }
  regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints "" constraints
  write_text $::work/arcs_func.sdc $constraints
  set ::clock_tree_built 0
  read_sdc $::work/arcs_func.sdc
  set_propagated_clock [all_clocks]
  return "$driver\[all_inputs -no_clocks\]"
}

# SAMPLED PORTS
# Every scalar port of an interface, and the first, middle and last bit of each of its buses. Scan ports take the
# clock of their chain. Resets, scan_en and the clocks are left out: the model drops the reset exceptions, and
# scan_en is held by case analysis.
set interfaces {
  upstream-receive    {up_rx_*}            rx_up_clk
  downstream-receive  {dn_rx_*}            rx_dn_clk
  upstream-transmit   {up_tx_*}            tx_clk
  downstream-transmit {dn_tx_*}            tx_clk
  engine              {se_*}               core_clk
  ahb                 {ahb_*}              hclk
  scan                {scan_in* scan_out*} chain
}
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  hclk rx_up_clk rx_dn_clk tx_clk tx_clk}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc samples {declarations} {
  set samples {}
  foreach {interface patterns clock} $::interfaces {
    foreach declaration $declarations {
      lassign $declaration direction name msb lsb
      if {![matches $patterns $name]} {
        continue
      }
      if {$msb eq ""} {
        set bits [list $name]
      } elseif {$interface eq "scan"} {
        set bits {}
        for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
          lappend bits $name\[$index\]
        }
      } else {
        set low [expr {min($msb, $lsb)}]
        set high [expr {max($msb, $lsb)}]
        set bits [lmap index [lsort -unique -integer [list $low [expr {($low + $high) / 2}] $high]] {
          set bit $name\[$index\]
        }]
      }
      foreach bit $bits {
        set bit_clock $clock
        if {$clock eq "chain"} {
          regexp {\[(\d+)\]$} $bit -> chain
          set bit_clock [lindex $::chain_clocks $chain]
        }
        lappend samples [list $interface $bit $direction $bit_clock]
      }
    }
  }
  return $samples
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

# {interface port check slack} for each sampled arc: setup and hold of an input, the latest and earliest clock to
# output of an output.
proc measure {samples} {
  foreach sample $samples {
    lassign $sample interface port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
  set results {}
  foreach sample $samples {
    lassign $sample interface port direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend results [list $interface $port [expr {$direction eq "input" ? "setup" : "late"}] \
      [worst_slack $side [get_ports $port] -path_delay max]]
    lappend results [list $interface $port [expr {$direction eq "input" ? "hold" : "early"}] \
      [worst_slack $side [get_ports $port] -path_delay min]]
  }
  return $results
}

# Both sets of slacks: the arcs alone, then with the constraints' driving cell on the data inputs.
proc measure_both {samples driver} {
  set alone [measure $samples]
  uplevel #0 $driver
  set driven [measure $samples]
  lmap first $alone second $driven {concat $first [lindex $second 3]}
}

# {compared largest where problems} for one column of the results, 3 for the arcs alone and 4 driven, against the
# flat block's {alone driven} by port and check.
proc compare {results flat column tolerance} {
  set compared 0
  set largest 0.0
  set where ""
  set problems {}
  foreach result $results {
    set key [lrange $result 1 2]
    if {![dict exists $flat $key]} {
      lappend problems "[join $key] not timed flat"
      continue
    }
    set slack [lindex $result $column]
    set flat_figure [lindex [dict get $flat $key] [expr {$column - 3}]]
    if {$slack eq "-" && $flat_figure eq "-"} {
      continue
    }
    if {$slack eq "-" || $flat_figure eq "-"} {
      lappend problems "[join $key] timed in one only"
      continue
    }
    incr compared
    set difference [expr {$slack - $flat_figure}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where [join $key]
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s %+.1f ps" [join $key] $difference]
    }
  }
  list $compared $largest $where $problems
}

switch $part {

layout {
  require [list $views/lar_router.lef $views/lar_router_pins.csv $views/lar_router.v]
  lassign [netlist_ports $views/lar_router.v] port_bits declarations
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/lar_router.lef
  set master [[ord::get_db] findMaster lar_router]
  if {$master eq "NULL"} {
    rule lef {list 0 "no macro lar_router in $views/lar_router.lef"}
    finish layout
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  # PINS
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list [$mterm getSigType] $boxes]
    } else {
      dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $boxes]
    }
  }

  rule lef-pins {
    set problems {}
    dict for {bit direction} $port_bits {
      if {![dict exists $pins $bit]} {
        lappend problems "$bit missing"
      } elseif {[lindex [dict get $pins $bit] 0] ne $direction} {
        lappend problems "$bit [lindex [dict get $pins $bit] 0], not $direction"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $port_bits $name]} {
        lappend problems "$name not in the netlist"
      }
    }
    list [expr {![llength $problems]}] \
      "[dict size $pins] signal pins against [dict size $port_bits] netlist port bits[summary $problems]"
  }

  rule lef-supplies {
    set problems {}
    foreach {name type} {VDD POWER VSS GROUND} {
      if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
        lappend problems "$name not a $type pin"
      } elseif {![llength [lsearch -all -index 0 [lindex [dict get $supplies $name] 1] M7]]} {
        lappend problems "$name has no M7 strap"
      }
    }
    list [expr {![llength $problems]}] "[dict size $supplies] supply pins[summary $problems]"
  }

  # Sides as the floorplan places them: each link's ports and its receive clock and reset on its own edge, the
  # engine north, and AHB-Lite, the other clocks and resets and scan south. Pins on west and east are on M4,
  # on north and south on M5.
  set expected_sides {
    up_rx_* west up_tx_* west rx_up_* west
    dn_rx_* east dn_tx_* east rx_dn_* east
    se_* north
    * south
  }
  proc side_of {box width height} {
    lassign $box layer left bottom right top
    if {$left <= 0} {
      return west
    } elseif {$right >= $width} {
      return east
    } elseif {$top >= $height} {
      return north
    } elseif {$bottom <= 0} {
      return south
    }
    return inside
  }
  rule pin-sides {
    set problems {}
    dict for {name pin} $pins {
      set boxes [lindex $pin 1]
      if {[llength $boxes] != 1} {
        lappend problems "$name has [llength $boxes] shapes"
        continue
      }
      foreach {pattern side} $expected_sides {
        if {[string match $pattern $name]} {
          break
        }
      }
      set layer [expr {$side in {west east} ? "M4" : "M5"}]
      set found [side_of [lindex $boxes 0] $width $height]
      if {$found ne $side || [lindex $boxes 0 0] ne $layer} {
        lappend problems "$name on $found [lindex $boxes 0 0], not $side $layer"
      }
    }
    list [expr {[dict size $pins] && ![llength $problems]}] "[dict size $pins] signal pins[summary $problems]"
  }

  # PIN ORDER
  rule pin-order {
    set problems {}
    set listed {}
    foreach line [split [read_text $views/lar_router_pins.csv] \n] {
      if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
        continue
      }
      lassign [split $line ,] name direction edge layer x y
      if {[dict exists $supplies $name]} {
        continue
      }
      if {![dict exists $pins $name]} {
        lappend problems "$name not a LEF pin"
        continue
      }
      if {[dict exists $listed $name]} {
        lappend problems "$name listed twice"
        continue
      }
      dict set listed $name 1
      set box [lindex [dict get $pins $name] 1 0]
      lassign $box lef_layer left bottom right top
      set lef_edge [side_of $box $width $height]
      if {$edge ne $lef_edge || $layer ne $lef_layer || $direction ne [lindex [dict get $pins $name] 0] ||
          abs($x * $dbu - ($left + $right) / 2.0) > 1 || abs($y * $dbu - ($bottom + $top) / 2.0) > 1} {
        lappend problems "$name at $edge $layer $x $y"
      }
    }
    foreach name [dict keys $pins] {
      if {![dict exists $listed $name]} {
        lappend problems "$name not listed"
      }
    }
    list [expr {[dict size $listed] && ![llength $problems]}] \
      "[dict size $listed] ports with the LEF's edge, layer and centre within 1 nm[summary $problems]"
  }

  # OBSTRUCTIONS
  # Nothing of the top may route on M1 to M6 over the block, so each of them is obstructed over the whole block.
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  rule obstructions {
    set problems {}
    foreach layer {M1 M2 M3 M4 M5 M6} {
      set whole 0
      foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box left bottom right top
        if {$left <= 0 && $bottom <= 0 && $right >= $width && $top >= $height} {
          set whole 1
        }
      }
      if {!$whole} {
        lappend problems $layer
      }
    }
    list [expr {![llength $problems]}] "M1 to M6 obstructed over the whole block[summary $problems]"
  }

  # RESERVED M7 TRACKS
  # An M7 track is open where a wire of M7's width keeps M7's spacing from every obstruction and supply strap.
  # A third of the tracks must be open, in columns of equal size.
  rule m7-columns {
    set m7 [$tech findLayer M7]
    set pitch [$m7 getPitch]
    set wire [$m7 getWidth]
    set spacing [$m7 getSpacing]
    set blocked [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
    dict for {name supply} $supplies {
      foreach box [lindex $supply 1] {
        if {[lindex $box 0] eq "M7"} {
          lappend blocked [lrange $box 1 end]
        }
      }
    }
    set edge 0
    set columns {}
    foreach box [lsort -integer -index 0 $blocked] {
      lassign $box left bottom right top
      if {$left > $edge} {
        lappend columns [list $edge $left]
      }
      set edge [expr {max($edge, $right)}]
    }
    if {$edge < $width} {
      lappend columns [list $edge $width]
    }
    set open {}
    foreach column $columns {
      lassign $column left right
      set room [expr {$right - $left - 2 * $spacing - $wire}]
      if {$room >= 0} {
        lappend open [expr {$room / $pitch + 1}]
      }
    }
    set tracks [expr {$width / $pitch}]
    set share [expr {100.0 * [tcl::mathop::+ 0 {*}$open] / $tracks}]
    list [expr {[llength $open] > 1 && abs($share - 100.0 / 3) <= 1 &&
                [tcl::mathfunc::max {*}$open] - [tcl::mathfunc::min {*}$open] <= 1}] \
      [format "%d open M7 columns of %s tracks, %.1f%% of %d tracks (expected 33.3%% +/- 1 point)" \
        [llength $open] [join [lsort -unique -integer $open] " or "] $share $tracks]
  }
  finish layout
}

flat {
  require [list $views/lar_router.v $views/lar_router_$corner.spef $views/lar_router_func.sdc]
  lassign [netlist_ports $views/lar_router.v] port_bits declarations
  read_corner_libraries $corner
  read_verilog $views/lar_router.v
  link_design lar_router
  read_spef $views/lar_router_$corner.spef

  # A driver that the parasitics leave out counts only where its net has a load.
  rule parasitics-$corner {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "no annotation summary"
    }
    set loaded {}
    foreach line [split $text \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      if {[llength $net] &&
          [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        lappend loaded $name
      }
    }
    list [expr {!$partial && ![llength $loaded]}] \
      "$unannotated drivers without parasitics, all without a load, $partial partly annotated[summary $loaded]"
  }

  set driver [read_arc_constraints]
  set results [measure_both [samples $declarations] $driver]
  write_text $work/flat_$corner.tsv [join [lmap result $results {join $result \t}] \n]\n
  rule flat-arcs-$corner {
    set timed [llength [lsearch -all -not -index 3 $results -]]
    list [expr {$timed > 0}] "$timed of [llength $results] sampled arcs timed on the flat block"
  }
  finish "flat $corner"
}

model {
  require [list $views/lar_router_$corner.lib $views/lar_router.v $views/lar_router_func.sdc $work/flat_$corner.tsv]
  lassign [netlist_ports $views/lar_router.v] port_bits declarations
  read_liberty $views/lar_router_$corner.lib
  rule liberty-$corner {
    set cells [get_lib_cells -quiet */lar_router]
    list [expr {[llength $cells] == 1}] "[llength $cells] cell lar_router in $views/lar_router_$corner.lib"
  }

  # The constraints' driving cell comes from the corner's own library.
  set tag [dict get {slow SS typical TT fast FF} $corner]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz

  # WRAPPER
  # The model stands alone in a top of the same ports, as the chip will read it.
  set wrapper "module lar_router_views ([join [lmap declaration $declarations {lindex $declaration 1}] {, }]);\n"
  foreach declaration $declarations {
    lassign $declaration direction name msb lsb
    append wrapper "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;\n"
  }
  append wrapper "  lar_router u_block ([join [lmap declaration $declarations {
    format ".%s(%s)" [lindex $declaration 1] [lindex $declaration 1]
  }] {, }]);\nendmodule\n"
  write_text $work/lar_router_views.v $wrapper
  read_verilog $work/lar_router_views.v
  link_design lar_router_views
  rule model-pins-$corner {
    set connected [llength [get_pins u_block/*]]
    list [expr {$connected == [dict size $port_bits]}] \
      "$connected model pins connected of [dict size $port_bits] netlist port bits"
  }

  # ARCS
  set driver [read_arc_constraints]
  set flat {}
  foreach line [split [read_text $work/flat_$corner.tsv] \n] {
    if {$line ne ""} {
      lassign [split $line \t] interface port check alone driven
      dict set flat [list $port $check] [list $alone $driven]
    }
  }
  set results [measure_both [samples $declarations] $driver]
  puts [format "%-20s %-18s %-6s %9s %9s %14s %14s" Interface Port Check Flat Model "Flat, driven" "Model, driven"]
  foreach result $results {
    lassign $result interface port check alone driven
    set flat_figure [expr {[dict exists $flat [list $port $check]] ? [dict get $flat [list $port $check]] : {? ?}}]
    puts [format "%-20s %-18s %-6s %9s %9s %14s %14s" $interface $port $check [lindex $flat_figure 0] $alone \
      [lindex $flat_figure 1] $driven]
  }
  foreach {interface patterns clock} $interfaces {
    lassign [compare [lsearch -all -inline -index 0 $results $interface] $flat 3 $arc_tolerance] \
      compared largest where problems
    rule arcs-$interface-$corner {
      list [expr {$compared > 0 && ![llength $problems]}] [format \
        "%d arcs, largest difference %+.1f ps (%s), tolerance %s ps%s" \
        $compared $largest $where $arc_tolerance [summary $problems]]
    }
  }
  lassign [compare $results $flat 4 $driven_tolerance] compared largest where problems
  rule driven-$corner {
    list [expr {$compared > 0 && ![llength $problems]}] [format \
      "%d arcs with the constraints' driving cell, largest difference %+.1f ps (%s), tolerance %s ps%s" \
      $compared $largest $where $driven_tolerance [summary $problems]]
  }
  finish "model $corner"
}

constraints {
  set constraints $views/lar_router_$mode.sdc
  require [list $views/lar_router.v $views/lar_router_typical.spef $constraints]
  set text [read_text $constraints]

  # STANDING ALONE
  # The chip's timer has none of our scripts, so the handed-off constraints source nothing and search no mean
  # arrival. The word source counts only where it begins a command, since create_generated_clock has a -source
  # option.
  rule standalone-$mode {
    set problems {}
    foreach line [split $text \n] {
      if {![regexp {^\s*#} $line] &&
          [regexp {(^|[\[;\{])\s*source\s|\m(at_mean_arrival|mean_clock_arrival)\M} $line]} {
        lappend problems "\"[string trim $line]\""
      }
    }
    list [expr {![llength $problems]}] [expr {[llength $problems] ? "lines that source a file or search the mean\
      arrival" : "none of [llength [split $text \n]] lines sources a file or searches the mean arrival"}][summary \
      $problems]
  }

  read_corner_libraries typical
  read_verilog $views/lar_router.v
  link_design lar_router
  read_spef $views/lar_router_typical.spef

  # As the chip's timer reads them, in a session of its own.
  set earlier $failures
  rule read-$mode {
    read_sdc $constraints
    list 1 "[file tail $constraints] read in a session of its own"
  }
  set read [expr {$failures == $earlier}]

  # Every clock counts its port budgets from one pin of the netlist, written out in the constraints. The pins are
  # looked up even where the constraints could not be read.
  rule reference-pins-$mode {
    set named {}
    foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      dict lappend named $clock $pin
    }
    set problems {}
    set found {}
    dict for {clock pins} $named {
      set pins [lsort -unique $pins]
      if {[llength $pins] != 1} {
        lappend problems "$clock with [llength $pins] reference pins"
        continue
      }
      set pin [lindex $pins 0]
      set match [get_pins -quiet $pin]
      if {[llength $match] != 1 || [get_full_name $match] ne $pin} {
        lappend problems "$pin not in the netlist"
        continue
      }
      lappend found "$clock $pin"
    }
    foreach clock [all_clocks] {
      if {![dict exists $named [get_name $clock]]} {
        lappend problems "[get_name $clock] without a reference pin"
      }
    }
    list [expr {[llength $found] && ![llength $problems]}] \
      "[expr {[llength $found] ? "reference pins in the netlist: [join $found {, }]" :
        "no reference pin in the netlist"}][summary $problems]"
  }
  if {!$read} {
    finish "constraints $mode"
  }

  # The loads that the constraints set are timed with the parasitics read again.
  set_propagated_clock [all_clocks]
  read_spef $views/lar_router_typical.spef
  set expected [dict get {func {core_clk hclk rx_dn_clk rx_up_clk tx_clk} shift test_clk capture test_clk} $mode]
  rule constraints-$mode {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    list [expr {$clocks eq $expected}] [format "clocks %s, worst setup %s ps and hold %s ps at the typical corner" \
      [join $clocks {, }] [worst_slack -path_delay max] [worst_slack -path_delay min]]
  }
  finish "constraints $mode"
}

default {
  error "unknown part $part"
}
}
