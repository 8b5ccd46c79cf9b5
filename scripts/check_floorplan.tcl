proc from_environment {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set floorplan_def [from_environment FLOORPLAN_DEF build/flow/floorplan.def]
set place_def [from_environment PLACE_DEF build/flow/place.def]
set flow_config [from_environment FLOW_CONFIG flow/config.mk]
set flow_limits [from_environment FLOW_LIMITS signoff/lar_router.limits.toml]

# REPORTING
# A rule body returns {passed figure}. An error inside it is a failure, so a rule that cannot be evaluated never
# passes.
set failures 0
set rules 0
proc rule {name body} {
  incr ::rules
  if {$name ne "inputs" && ![info exists ::inputs_read]} {
    set result {0 "not evaluated without the inputs"}
  } elseif {[catch {uplevel 1 $body} result]} {
    set result [list 0 "not evaluated, [lindex [split $result \n] 0]"]
  }
  lassign $result passed figure
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
  if {!$passed} {
    incr ::failures
  }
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
  return [format ", %d %s: %s" $count [expr {$count == 1 ? "problem" : "problems"}] $shown]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Each DEF goes into a database of its own, so that the floorplan and the placement can be read side by side.
proc load_def {path} {
  if {![file isfile $path]} {
    error "no DEF at $path"
  }
  set lefs $::env(FLOW_HOME)/platforms/asap7/lef
  set db [odb::dbDatabase_create]
  odb::read_lef $db $lefs/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    odb::read_lef $db $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_lef $db $lefs/fakeregfile_128x64.lef
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL" || [llength [[$chip getBlock] getInsts]] == 0} {
    error "no instances read from $path"
  }
  return [$chip getBlock]
}

# INPUTS
rule inputs {
  set floorplan [load_def $floorplan_def]
  set placed [load_def $place_def]
  set dbu [$placed getDbUnitsPerMicron]
  set tech [[$placed getDataBase] getTech]

  set project [file dirname [file dirname [file normalize $flow_config]]]
  set settings {}
  foreach line [split [read_text $flow_config] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [string map [list {$(PROJECT)} $project] $value]
    }
  }

  set macros {}
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend macros $inst
    }
  }
  set inputs_read 1
  list 1 [format "%s %d instances, %s %d instances, %s %d settings" $floorplan_def \
    [llength [$floorplan getInsts]] $place_def [llength [$placed getInsts]] $flow_config [dict size $settings]]
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::flow_config sets no $name"
  }
  dict get $::settings $name
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# OUTLINE
rule outline {
  set core [$placed getCoreArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  set ratio [expr {$width / $height}]
  list [expr {abs($ratio / 2.0 - 1) <= 0.01}] \
    [format "core %.3f x %.3f um (width x height), %.3f:1, expected 2:1 +/- 1%%" $width $height $ratio]
}

# UTILIZATION
# Well taps are left out, because the outline is sized from the netlist before they are inserted.
proc utilization {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / [$core area]}
}

rule utilization {
  set initial [utilization $floorplan]
  set final [utilization $placed]
  list [expr {abs($initial - 62) <= 1}] \
    [format "%.1f%% at the floorplan, expected 62%% +/- 1 point, %.1f%% placed" $initial $final]
}

# M7 KEEP-OUTS
rule keep-outs {
  set m7 [$tech findLayer M7]
  if {[$m7 getDirection] ne "VERTICAL"} {
    error "M7 is not a vertical layer"
  }
  set core [$placed getCoreArea]
  set blockages {}
  foreach obstruction [$placed getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
      lappend blockages [list [$box xMin] [$box xMax]]
    }
  }
  set blockages [lsort -integer -index 0 $blockages]
  if {[llength $blockages] < 2} {
    error "[llength $blockages] full-height M7 blockages"
  }

  set tracks 0
  set covered 0
  foreach x [[$placed findTrackGrid $m7] getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} {
      continue
    }
    incr tracks
    foreach blockage $blockages {
      if {$x >= [lindex $blockage 0] && $x <= [lindex $blockage 1]} {
        incr covered
        break
      }
    }
  }
  set share [expr {100.0 * $covered / $tracks}]

  set pitches {}
  for {set index 1} {$index < [llength $blockages]} {incr index} {
    lappend pitches [expr {[lindex $blockages $index 0] - [lindex $blockages [expr {$index - 1}] 0]}]
  }
  set pitch [expr {[tcl::mathop::+ {*}$pitches] / double([llength $pitches])}]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches]) / $pitch}]

  list [expr {abs($share - 100.0 / 3) <= 1 && $spread <= 5}] \
    [format "%d vertical M7 blockages over %d of %d core M7 tracks (%.1f%%, expected 33.3%% +/- 1 point),\
      pitch %.3f um with %.1f%% spread (expected at most 5%%)" \
      [llength $blockages] $covered $tracks $share [microns $pitch] $spread]
}

# MACRO HALOS
# Every macro needs a placement blockage past each of its edges, wider on its pin edge (west in R0, east in MY).
rule macro-halos {
  if {![llength $macros]} {
    error "no fakeregfile_128x64 instances"
  }
  set boxes [lmap blockage [$placed getBlockages] {$blockage getBBox}]
  set problems {}
  set pin_margin {}
  set other_margin {}
  foreach inst $macros {
    set box [$inst getBBox]
    set found 0
    foreach halo $boxes {
      set west [expr {[$box xMin] - [$halo xMin]}]
      set east [expr {[$halo xMax] - [$box xMax]}]
      set south [expr {[$box yMin] - [$halo yMin]}]
      set north [expr {[$halo yMax] - [$box yMax]}]
      if {[tcl::mathfunc::min $west $east $south $north] <= 0} {
        continue
      }
      lassign [expr {[$inst getOrient] eq "MY" ? [list $east $west] : [list $west $east]}] pin far
      if {$pin > $far} {
        lappend pin_margin $pin
        lappend other_margin $far $south $north
        set found 1
        break
      }
    }
    if {!$found} {
      lappend problems [$inst getName]
    }
  }
  if {[llength $problems]} {
    list 0 "[llength $problems] of [llength $macros] macros without a wider blockage on the pin edge[summary $problems]"
  } else {
    list 1 [format "%d macros in placement blockages, at least %.2f um on the pin edge and %.2f um elsewhere" \
      [llength $macros] [microns [tcl::mathfunc::min {*}$pin_margin]] [microns [tcl::mathfunc::min {*}$other_margin]]]
  }
}

# PIN SIDES
# Ports by pattern, with their edge and, where it matters, the half of that edge.
set pin_sides {
  up_rx_*      west  north
  up_tx_*      west  south
  rx_up_clk    west  any
  rx_up_rst_n  west  any
  dn_rx_*      east  north
  dn_tx_*      east  south
  rx_dn_clk    east  any
  rx_dn_rst_n  east  any
  se_*         north any
  ahb_*        south any
  core_clk     south any
  hclk         south any
  tx_clk       south any
  core_rst_n   south any
  hrst_n       south any
  tx_rst_n     south any
  scan_*       south any
}

rule pin-sides {
  set die [$placed getDieArea]
  set counts {west 0 east 0 north 0 south 0}
  set problems {}
  set total 0
  foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr total
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend problems "$name unplaced"
      continue
    }
    set box [$bterm getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
      [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "none"}]
    if {$edge ne "none"} {
      dict incr counts $edge
    }
    set half [expr {([$box yMin] + [$box yMax]) > ([$die yMin] + [$die yMax]) ? "north" : "south"}]

    set expected ""
    foreach {pattern side part} $pin_sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      lappend problems "$name matches no edge"
    } elseif {$edge ne $expected} {
      lappend problems "$name on the $edge edge, expected $expected"
    } elseif {$part ne "any" && $half ne $part} {
      lappend problems "$name in the $half half of the $edge edge, expected the $part half"
    }
  }
  if {!$total} {
    error "no ports"
  }
  list [expr {![llength $problems]}] [format "%d ports (west %d, east %d, north %d, south %d)%s" $total \
    {*}[dict values $counts] [summary $problems]]
}

# MACRO ORIENTATION
rule macro-orientation {
  set core [$placed getCoreArea]
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "$name in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      lappend problems "$name outside the core"
    }
  }

  # Back-to-back pairs abut, so only a shared area counts as an overlap.
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
      set other_box [$other getBBox]
      if {min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
          min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        lappend problems "[[lindex $macros $first] getName] overlaps [$other getName]"
      }
    }
  }
  list [expr {[llength $macros] == 42 && ![llength $problems]}] \
    [format "%d fakeregfile_128x64 (expected 42), FIXED in R0 or MY inside the core and apart%s" [llength $macros] \
      [summary $problems]]
}

# SCAN CHAINS
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  hclk rx_up_clk rx_dn_clk tx_clk tx_clk}

# The input pin of a buffer or inverter, or nothing for any other cell.
proc buffer_input {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::buffer_inputs($name)]} {
    set inputs {}
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { lappend inputs [$mterm getName] }
        OUTPUT { incr outputs }
      }
    }
    set ::buffer_inputs($name) [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
  }
  return $::buffer_inputs($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next stops of a chain from a net, through the buffers and inverters that repair put on it: scan inputs of flops
# and scan output ports.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[$iterm isInputSignal] && [buffer_input $inst] ne ""} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $sinks
}

# Clock port of a net, back through buffers, inverters and clock gates.
proc clock_port {net} {
  if {$net eq "NULL"} {
    error "a scan flop has no clock"
  }
  if {[info exists ::clock_ports($net)]} {
    return $::clock_ports($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set ::clock_ports($net) [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : [buffer_input $inst]}]
      if {$input eq ""} {
        error "clock net [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
      }
      return [set ::clock_ports($net) [clock_port [[$inst findITerm $input] getNet]]]
    }
  }
  error "clock net [$net getName] has no driver"
}

rule chains {
  set problems {}
  foreach hook {SDC_FILE POST_GLOBAL_PLACE_TCL} {
    if {![regexp {set chain_clocks \{([^\}]*)\}} [read_text [setting $hook]] -> clocks]} {
      error "no chain_clocks in [setting $hook]"
    }
    if {[join $clocks] ne [join $chain_clocks]} {
      lappend problems "[file tail [setting $hook]] maps the chains to [join $clocks]"
    }
  }

  set scan_flops 0
  foreach inst [$placed getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  if {!$scan_flops} {
    error "no scan flops"
  }

  array set chain_of {}
  set lengths {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set expected [lindex $chain_clocks $chain]
    set input [$placed findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$input getNet]
    set flops {}
    set crossings 0
    while 1 {
      set sinks [scan_sinks $net]
      set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      if {[llength $sinks] != 1} {
        lappend problems "chain $chain goes from $from to [llength $sinks] scan inputs"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match scan_out* $sink]} {
        if {$sink ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at $sink"
        }
        break
      }
      if {[info exists chain_of($sink)]} {
        lappend problems "chain $chain runs into [$sink getName] of chain $chain_of($sink)"
        break
      }
      set chain_of($sink) $chain
      lappend flops $sink
      if {[clock_port [[$sink findITerm CLK] getNet]] ne $expected} {
        incr crossings
      }
      set net [output_net $sink]
    }
    if {$crossings} {
      lappend problems "chain $chain has $crossings flops off $expected"
    }
    if {![llength $flops]} {
      lappend problems "chain $chain is empty"
    } elseif {[regexp {(sync|gray|reset)_first_stage} [[lindex $flops end] getName]]} {
      lappend problems "chain $chain ends on [[lindex $flops end] getName]"
    }
    dict lappend lengths $expected [llength $flops]
  }

  set stitched [array size chain_of]
  if {$stitched != $scan_flops} {
    lappend problems "[expr {$scan_flops - $stitched}] of $scan_flops scan flops on no chain"
  }
  set domains {}
  dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    lappend domains [format "%s %d x %d-%d" $clock [llength $counts] $shortest $longest]
    if {$longest > 1.05 * $shortest} {
      lappend problems "$clock chains of $shortest to $longest flops"
    }
  }
  list [expr {![llength $problems]}] [format "%d chains over %d scan flops (%s)%s" [llength $chain_clocks] \
    $stitched [join $domains ", "] [summary $problems]]
}

# ROUTING LAYERS
rule routing-layers {
  if {![regexp {\[routing\][^\[]*?top_layer\s*=\s*"(\w+)"} [read_text $flow_limits] -> top]} {
    error "no routing top_layer in $flow_limits"
  }
  set problems {}
  if {$top ne "M7"} {
    lappend problems "limits top layer $top, expected M7"
  }
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set layers {}
  foreach name [lsort -unique [concat MIN_ROUTING_LAYER MAX_ROUTING_LAYER [dict keys $settings *ROUTING_LAYER]]] {
    set layer [$tech findLayer [setting $name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
      lappend problems "$name [setting $name], expected M1 to M7"
    }
    lappend layers "$name [setting $name]"
  }

  # Hooks are the settings that name a Tcl file of the project.
  set hooks 0
  dict for {name path} $settings {
    if {![string match *.tcl $path]} {
      continue
    }
    incr hooks
    set number 0
    foreach line [split [read_text $path] \n] {
      incr number
      if {[regexp {set_routing_layers|set\s+(::)?env\(\w*ROUTING_LAYER\)} $line]} {
        lappend problems "[file tail $path]:$number sets routing layers"
      }
    }
  }
  if {!$hooks} {
    error "no hooks in $flow_config"
  }
  list [expr {![llength $problems]}] [format "%s, limits top layer %s, %d hooks searched%s" \
    [join $layers ", "] $top $hooks [summary $problems]]
}

puts "$rules rules, [expr {$rules - $failures}] passed, $failures failed"
puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
