proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set results $flow_build/orfs/results/asap7/lar_router/base
set layout [from_environment LAYOUT_DEF $results/6_final.def]
set record [from_environment HOLD_RECORD $results/hold_buffers.tsv]
set mode [from_environment MODE func]
set corner [from_environment CORNER fast]
set work [from_environment TARGETS_BUILD build/targets]
set area_limit [from_environment HOLD_AREA_LIMIT 7.0]
set margin [from_environment HOLD_SLACK_MARGIN 10.0]
set causes {crossing macro scan io register}
set table $work/hold_report.$mode.$corner.tsv
file delete -force $table
set passes {cts_func shift capture global_route grt_shift grt_capture routed}

# REPORTING
# A limit that cannot be evaluated fails.
set failures 0
set verdicts {}
proc limit {name passed figure} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $figure"
  dict set ::verdicts $name [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  puts "hold_report $::mode $::corner: [expr {$::failures ? "FAIL, $::failures limits missed or not evaluated" : "PASS"}]"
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
foreach {what path} [list layout $layout "hold buffer record" $record parasitics $spef \
    constraints constraints/lar_router_$mode.sdc] {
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RECORD
set channel [open $record]
gets $channel header
set recorded {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell recorded_area pass cause start end
  dict set recorded $name [list $pass $cause $end]
}
close $channel

# AREA
# Standard cells are all but macros, taps and fill. A hold buffer is any instance named hold by the repair. Its
# cause is the one in its name, which must agree with the record.
set cell_area 0.0
set buffers {}
set sizes {}
set unattributed {}
set unattributed_area 0.0
foreach cause $causes {
  foreach pass [concat $passes all] {
    set count($pass,$cause) 0
    set area($pass,$cause) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  dict set sizes $name [list [$master getName] $size]
  if {![regexp "^hold_(.+)_([join $causes |])_\[0-9\]+\$" $name -> pass cause] || ![dict exists $recorded $name] ||
      [lindex [dict get $recorded $name] 1] ne $cause || $pass ni $passes} {
    lappend unattributed $name
    set unattributed_area [expr {$unattributed_area + $size}]
    continue
  }
  lappend buffers [list $name $pass $cause]
  foreach column [list $pass all] {
    incr count($column,$cause)
    set area($column,$cause) [expr {$area($column,$cause) + $size}]
  }
}
set hold_area $unattributed_area
foreach cause $causes {
  set hold_area [expr {$hold_area + $area(all,$cause)}]
}

puts "Hold buffers in $layout by cause and repair pass: count and area (um2)"
puts [format "%-10s %s %16s" Cause [join [lmap pass $passes {format %16s $pass}] ""] all]
foreach cause $causes {
  puts [format "%-10s %s %7d %8.2f" $cause [join [lmap pass $passes {format "%7d %8.2f" $count($pass,$cause) \
    $area($pass,$cause)}] " "] $count(all,$cause) $area(all,$cause)]
}
puts [format "%-10s %7d %8.2f" "no cause" [llength $unattributed] $unattributed_area]
puts [format "%d hold buffers, %.2f um2 of %.2f um2 standard-cell area (%.2f%%)" [expr {[llength $buffers] + [llength $unattributed]}] $hold_area \
  $cell_area [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0}]]

# The recorded endpoint shows where a buffer's path ends, whatever cause its name took.
set at_macros {}
foreach buffer $buffers {
  lassign $buffer name pass cause
  set end [lindex [dict get $recorded $name] 2]
  set end_inst [$block findInst [file dirname $end]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    dict incr at_macros $cause
  }
}
if {[dict size $at_macros]} {
  puts "Buffers whose recorded path ends at a macro pin, by the cause in their name: $at_macros"
}

# CONSTRAINTS AND PARASITICS
# Port budgets count from the tree's mean arrival. Loads that the constraints set after the first SPEF are timed
# only once the SPEF is read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/lar_router_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# SLACK BY CAUSE
# The worst hold slack through a buffer's output is that of the worst path that it serves. A buffer is needed here
# when that slack less its own delay, rise or fall, is under the repair's margin, so that a repair in this mode and
# corner would put it back. A buffer with a slack but no arrival at its input has no delay and is counted as needed.
set timing {}
set no_delay 0
foreach name [concat [lmap buffer $buffers {lindex $buffer 0}] $unattributed] {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  set slack ""
  set delay ""
  set needed 0
  foreach edge {rise fall} {
    set edge_slack [get_property $output slack_min_$edge]
    if {$edge_slack eq "" || abs($edge_slack) > 1e6} {
      continue
    }
    set late [get_property $output arrival_min_$edge]
    set early [get_property $input arrival_min_$edge]
    set edge_delay ""
    if {$late ne "" && $early ne "" && abs($late) < 1e6 && abs($early) < 1e6} {
      set edge_delay [expr {$late - $early}]
    }
    if {$slack eq "" || $edge_slack < $slack} {
      set slack $edge_slack
      set delay $edge_delay
    }
    if {$edge_delay eq "" || $edge_slack - $edge_delay < $margin} {
      set needed 1
    }
  }
  if {$slack ne "" && $delay eq ""} {
    incr no_delay
  }
  dict set timing $name [list $slack $delay $needed]
}
if {$no_delay} {
  puts "$no_delay hold buffers with a slack but no input arrival, counted as needed"
}

puts "Hold slack through the buffers, mode $mode, corner $corner (ps), needed within a $margin ps margin"
puts [format "%-10s %8s %8s %8s %8s %9s  %s" Cause Buffers Worst "Below 0" Needed "Area" "Worst buffer"]
foreach cause $causes {
  set worst ""
  set worst_name ""
  set failing 0
  set timed 0
  set needed_count 0
  set needed_area 0.0
  foreach buffer $buffers {
    lassign $buffer name pass buffer_cause
    if {$buffer_cause ne $cause} {
      continue
    }
    lassign [dict get $timing $name] slack delay needed
    if {$slack eq ""} {
      continue
    }
    incr timed
    incr failing [expr {$slack < 0}]
    if {$needed} {
      incr needed_count
      set needed_area [expr {$needed_area + [lindex [dict get $sizes $name] 1]}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  puts [format "%-10s %8d %8s %8d %8d %9.2f  %s" $cause $timed [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
    $failing $needed_count $needed_area $worst_name]
}
report_worst_slack -min -digits 1
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_endpoint ""
set paths [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $paths]} {
  set worst_endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
}

# LIMITS
if {[llength $unattributed]} {
  puts "Hold buffers without a cause: [join $unattributed " "]"
}
limit attribution [expr {[llength $buffers] > 0 && ![llength $unattributed]}] [format "%d hold buffers with a cause\
  in name and record, %d without%s" [llength $buffers] [llength $unattributed] \
  [expr {[llength $unattributed] ? ": [join [lrange $unattributed 0 2] {, }]" : ""}]]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
limit hold-area [expr {$cell_area > 0 && $share < $area_limit}] \
  [format "%.2f%% of standard-cell area (under %s%%)" $share $area_limit]

# TABLE
# One row a buffer, with the session's figures and verdicts as comment lines ahead of the header. It is written
# only here, so a session that stopped early leaves none.
set channel [open $table.[pid] w]
foreach {key value} [list mode $mode corner $corner layout $layout layout_mtime [file mtime $layout] \
    parasitics $spef margin_ps $margin standard_cell_area_um2 [format %.4f $cell_area] \
    worst_slack_ps [expr {abs($worst_slack) < 1e6 ? [format %.2f $worst_slack] : "-"}] worst_endpoint $worst_endpoint] {
  puts $channel "# $key\t$value"
}
dict for {name verdict} $verdicts {
  puts $channel "# limit_$name\t$verdict"
}
puts $channel [join {instance cell area_um2 pass cause slack_ps delay_ps needed} \t]
foreach buffer [concat $buffers [lmap name $unattributed {list $name none none}]] {
  lassign $buffer name pass cause
  lassign [dict get $sizes $name] cell size
  lassign [dict get $timing $name] slack delay needed
  puts $channel [join [list $name $cell [format %.6f $size] $pass $cause \
    [expr {$slack eq "" ? "-" : [format %.2f $slack]}] [expr {$delay eq "" ? "-" : [format %.2f $delay]}] $needed] \t]
}
close $channel
file rename -force $table.[pid] $table
puts "Table: $table"
finish
