proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set results $flow_build/orfs/results/asap7/lar_router/base
set layout [from_environment LAYOUT_DEF $results/6_final.def]
set mode [from_environment MODE func]
set corner [from_environment CORNER slow]
set work [from_environment TARGETS_BUILD build/targets]
set insertion_limit [from_environment INSERTION_LIMIT 380.0]
set skew_limit [from_environment SKEW_LIMIT 60.0]
set tree_ports {core_clk hclk rx_up_clk rx_dn_clk tx_clk}

# REPORTING
# A limit that cannot be evaluated fails.
set failures 0
proc limit {name passed figure} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "clock_report $::mode $::corner: [expr {$::failures ? "FAIL, $::failures limits missed or not evaluated" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# ASAP7 has one set of extraction rules, so one SPEF can serve every corner.
proc parasitics {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  if {[info exists ::env(SPEF_DIR)]} {
    return $::env(SPEF_DIR)/$tag.spef
  }
  if {[file exists $::results/6_final.spef]} {
    return $::results/6_final.spef
  }
  return build/signoff/lar_router/parasitics/$tag.spef
}
set spef [parasitics $corner]
foreach {what path} [list layout $layout parasitics $spef constraints constraints/lar_router_$mode.sdc] {
  if {![file isfile $path]} {
    limit inputs 0 "no $what at $path"
    finish
  }
}
if {[file mtime $spef] < [file mtime $layout]} {
  limit inputs 0 "$spef is older than $layout, so it is of another layout"
  finish
}

# CLOCK GATES
# The kit's clock gates time the falling clock edge under a condition on ENA and SE. Where SE is held at 1, as in
# shift, OpenSTA takes the condition as true and drops the plain rising arc beside it, so every register behind a
# gate goes unclocked. The copy read here has no such condition.
proc clock_gate_liberty {source} {
  set target $::work/liberty/[file tail $source]
  if {[file exists $target] && [file mtime $target] >= [file mtime $source]} {
    return $target
  }
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*} $text {\1} text]} {
    error "no clock gate condition in $source"
  }
  file mkdir [file dirname $target]
  set channel [open $target.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $target.[pid] $target
  return $target
}

# LIBRARIES
set tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
  read_liberty [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $layout

# CONSTRAINTS AND PARASITICS
# Port budgets do not change a clock's latency, so the constraints are read as before the tree, which spares the
# timing update behind every port budget.
read_sdc constraints/lar_router_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 1

# SINKS
# A tree runs from its clock port through buffers, inverters and clock gates. Every register or macro clock pin
# that it reaches is a sink of that tree.
proc tree_sinks {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set is_macro [[$inst getMaster] isBlock]
      if {$is_macro || [get_property $pin is_register_clock]} {
        lappend sinks [list $pin $is_macro]
      }
    }
  }
  return $sinks
}

# ARRIVALS
# Insertion is the latest late arrival. Skew is taken midway between the early and late arrival, where the 5%
# derates cancel, as a spread of the tree itself.
set rows {}
set everything {}
set unclocked {}
foreach port $tree_ports {
  set times {}
  set latest 0.0
  set macro_pins 0
  foreach sink [tree_sinks $port] {
    lassign $sink pin is_macro
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    incr macro_pins $is_macro
    set middle [expr {($late + $early) / 2.0}]
    lappend times $middle
    lappend part_times($port,$is_macro) $middle
    lappend everything $middle
    set latest [expr {max($latest, $late)}]
  }
  if {![llength $times]} {
    lappend rows [list $port 0 0 0 0 0 0 0]
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  lappend rows [list $port [llength $times] $macro_pins [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    $earliest $last [expr {$last - $earliest}] $latest]
}

puts "Clock trees, mode $mode, corner $corner, propagated, extracted: times in ps"
puts [format "%-10s %7s %6s %7s %7s %7s %7s %9s" Tree Sinks Macro Mean Min Max Skew Insertion]
foreach row $rows {
  puts [format "%-10s %7d %6d %7.1f %7.1f %7.1f %7.1f %9.1f" {*}$row]
}
# The same arrivals split into register and macro clock pins, to show where a tree's skew comes from.
puts [format "%-10s %7s %7s %7s %7s %7s" Tree "Reg min" "Reg max" "Reg skew" "Mac min" "Mac max"]
foreach port $tree_ports {
  set columns {}
  foreach is_macro {0 1} {
    if {[info exists part_times($port,$is_macro)]} {
      set first [tcl::mathfunc::min {*}$part_times($port,$is_macro)]
      set last [tcl::mathfunc::max {*}$part_times($port,$is_macro)]
      lappend columns [format %7.1f $first] [format %7.1f $last]
      if {!$is_macro} {
        lappend columns [format %8.1f [expr {$last - $first}]]
      }
    } else {
      lappend columns [format %7s -] [format %7s -]
      if {!$is_macro} {
        lappend columns [format %8s -]
      }
    }
  }
  puts [format "%-10s %s" $port [join $columns " "]]
}
if {[llength $everything]} {
  set spread [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
  set means [lmap row $rows {lindex $row 3}]
  puts [format "%-10s %7d %6s %7s %7.1f %7.1f %7.1f   (tree means %.1f apart)" "all trees" [llength $everything] "" "" \
    [tcl::mathfunc::min {*}$everything] [tcl::mathfunc::max {*}$everything] $spread \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# LIMITS
set empty {}
foreach row $rows {
  if {[lindex $row 1] == 0} {
    lappend empty [lindex $row 0]
  }
}
limit sinks [expr {![llength $empty] && ![llength $unclocked]}] [format "%d sinks with an arrival%s%s" \
  [llength $everything] [expr {[llength $empty] ? ", none on $empty" : ""}] \
  [expr {[llength $unclocked] ? ", [llength $unclocked] without one, such as [lindex $unclocked 0]" : ""}]]
set figures [join [lmap row $rows {format "%s %.1f" [lindex $row 0] [lindex $row 7]}] ", "]
set worst [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 7}]]
limit insertion [expr {[llength $everything] && $worst <= $insertion_limit}] "$figures ps (at most $insertion_limit)"
set figures [join [lmap row $rows {format "%s %.1f" [lindex $row 0] [lindex $row 6]}] ", "]
set worst [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 6}]]
limit skew [expr {[llength $everything] && $worst <= $skew_limit}] "$figures ps within each tree (at most $skew_limit)"

# In shift and capture one test clock drives all five ports, so paths between trees see the spread over all sinks.
if {$mode ne "func"} {
  limit tree-spread [expr {[llength $everything] && $spread <= $skew_limit}] \
    [format "%.1f ps over the sinks of all five trees (at most %s)" $spread $skew_limit]
}
finish
