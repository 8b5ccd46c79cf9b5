proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout $::env(LAYOUT_DEF)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set removals_file $::env(REMOVALS)
set table $::env(CHECK_TABLE)
set work [file dirname $table]
set margin [from_environment HOLD_MARGIN 5.0]
file delete -force $table

foreach path [list $layout $spef constraints/lar_router_$mode.sdc $removals_file] {
  if {![file isfile $path]} {
    error "removal check: no input at $path"
  }
}

# CLOCK GATES
# As in the hold report: the copy of the kit's sequential Liberty drops the clock gate's condition on ENA and SE,
# which would leave every register behind a gate unclocked in shift.
proc clock_gate_liberty {source} {
  set target $::work/liberty/[file tail $source]
  if {[file exists $target]} {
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

# LIBRARIES AND LAYOUT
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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $layout
set block [ord::get_db_block]

read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/lar_router_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# REMOVALS
set removals {}
set channel [open $removals_file]
while {[gets $channel line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    dict set removals [lindex [split $line \t] 0] 1
  }
}
close $channel

# BEFORE REMOVAL
# Each removed buffer's delay (the smaller edge), the setup slack at the cell that drives it, and its loads. A load
# that is itself removed passes its loads on, so that a chain of removed buffers maps each final load pin to
# every buffer that stood ahead of it.
proc edge_min {pin what} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${what}_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# The database escapes brackets in names where the timer does not.
proc pin_name {iterm} {
  string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set delays {}
set driver_setup {}
set beside {}
set loads {}
foreach name [dict keys $removals] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removal check: no instance $name in $layout"
  }
  set delay ""
  foreach edge {rise fall} {
    set late [get_property [get_pins $name/Y] arrival_min_$edge]
    set early [get_property [get_pins $name/A] arrival_min_$edge]
    if {$late ne "" && $early ne "" && abs($late) < 1e6 && abs($early) < 1e6} {
      set edge_delay [expr {$late - $early}]
      if {$delay eq "" || $edge_delay < $delay} {
        set delay $edge_delay
      }
    }
  }
  dict set delays $name $delay
  set setup ""
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set setup [edge_min [get_pins [pin_name $iterm]] slack_max]
    }
  }
  dict set driver_setup $name $setup
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend ::beside [pin_name $iterm] $name
    }
  }
  set output_loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend output_loads [pin_name $iterm]
    }
  }
  dict set loads $name $output_loads
}

set ahead {}
proc final_loads {name depth} {
  if {$depth > 64} {
    error "removal check: a chain of removed buffers through $name loops"
  }
  set found {}
  foreach load [dict get $::loads $name] {
    set load_inst [string range $load 0 [expr {[string last / $load] - 1}]]
    if {[dict exists $::removals $load_inst] && [string range $load end-1 end] eq "/A"} {
      lappend found {*}[final_loads $load_inst [expr {$depth + 1}]]
    } else {
      lappend found $load
    }
  }
  return $found
}
foreach name [dict keys $removals] {
  foreach load [final_loads $name 0] {
    dict lappend ahead $load $name
  }
}

proc failing_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $::margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $pins]
  }
  return $found
}

set before [failing_endpoints]
puts "Removal check, mode $mode, corner $corner: [dict size $removals] buffers to remove, [dict size $before]\
  endpoints under $margin ps before"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# AFTER REMOVAL
# The nets that join are timed without wires, which makes the paths through them early and hold pessimistic.
# With an empty list, remove_buffers would take out every buffer of the block, clock trees too.
set cells_before [llength [$block getInsts]]
if {[dict size $removals]} {
  remove_buffers {*}[dict keys $removals]
}
if {[llength [$block getInsts]] != $cells_before - [dict size $removals]} {
  error "removal check: [expr {$cells_before - [llength [$block getInsts]]}] cells removed for [dict size $removals]\
    listed"
}
set left [lmap name [dict keys $removals] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
if {[llength $left]} {
  puts "Removal check: [llength $left] buffers were not removed: [lrange $left 0 9]"
}
set after [failing_endpoints]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# TABLE
# One row a removed buffer with its delay and setup slack at its driver, then one a failing endpoint whose slack
# fell, with the removed buffers that stood on its path and those whose driver is on it, whose loads the driver
# no longer sees.
set channel [open $table.[pid] w]
puts $channel "# mode\t$mode"
puts $channel "# corner\t$corner"
puts $channel "# margin_ps\t$margin"
puts $channel "# not_removed\t[llength $left]"
foreach name [dict keys $removals] {
  puts $channel [join [list buffer $name [dict get $delays $name] [dict get $driver_setup $name]] \t]
}
set unexplained 0
dict for {endpoint entry} $after {
  lassign $entry slack pins
  if {[dict exists $before $endpoint] && [lindex [dict get $before $endpoint] 0] <= $slack} {
    continue
  }
  set on_path {}
  set driven {}
  foreach pin $pins {
    if {[dict exists $ahead $pin]} {
      lappend on_path {*}[dict get $ahead $pin]
    }
    if {[dict exists $beside $pin]} {
      lappend driven {*}[dict get $beside $pin]
    }
  }
  if {![llength $on_path] && ![llength $driven]} {
    incr unexplained
  }
  puts $channel [join [list endpoint $endpoint $slack [join [lsort -unique $on_path] ,] \
    [join [lsort -unique $driven] ,]] \t]
}
puts $channel "# unexplained\t$unexplained"
close $channel
file rename -force $table.[pid] $table
puts "Removal check: [dict size $after] endpoints under $margin ps after removal, $unexplained with no removed\
  buffer on the path; table $table"
