proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set results $flow_build/orfs/results/asap7/lar_router/base
set layout [from_environment LAYOUT_DEF $results/6_final.def]
set mode [from_environment MODE func]
set work [from_environment TARGETS_BUILD build/targets]
set slack_limit [from_environment HOLD_SLACK_LIMIT 0.0]
set corner typical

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
  puts "tt_hold $::mode: [expr {$::failures ? "FAIL, $::failures limits missed or not evaluated" : "PASS"}]"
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
# The macro has a typical view only, which serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
  read_liberty [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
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
# Port budgets count from the tree's mean arrival. Loads that the constraints set after the first SPEF are timed
# only once the SPEF is read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/lar_router_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# HOLD
puts "Hold at the typical corner, mode $mode, propagated clocks, extracted parasitics: the worst endpoints (ps)"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1 -fields {slew cap}

set failing 0
with_output_to_variable text {report_checks -path_delay min -slack_max -0.0001 -group_path_count 100000 \
  -endpoint_path_count 1 -format end}
foreach line [split $text \n] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr failing
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

# LIMITS
limit hold [expr {$worst ne "" && abs($worst) < 1e6 && $worst >= $slack_limit}] \
  [format "worst hold slack %.1f ps, %d endpoints below 0 (at least %s)" $worst $failing $slack_limit]
finish
