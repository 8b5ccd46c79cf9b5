proc from_environment {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set flow_build [from_environment FLOW_BUILD build/flow]
set layout [from_environment LAYOUT_DEF $flow_build/orfs/results/asap7/lar_router/base/6_final.def]
set slvt_limit [from_environment SLVT_LIMIT 25.0]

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
  puts "cell_report: [expr {$::failures ? "FAIL, $::failures limits missed or not evaluated" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# LAYOUT
if {![file isfile $layout]} {
  limit layout 0 "no routed layout at $layout"
  finish
}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNTS
# Logic cells are every standard cell that is neither a tap nor fill (fillers and decaps). The threshold is the
# last letters of the name: _L, _R or _SL.
foreach group {logic tap fill macro} {
  set count($group) 0
  set area($group) 0.0
}
foreach vt {L R SL other} {
  set count($vt) 0
  set area($vt) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* { set group macro }
    CORE_WELLTAP { set group tap }
    CORE_SPACER { set group fill }
    default { set group logic }
  }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
  if {$group eq "logic"} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      set vt other
    }
    incr count($vt)
    set area($vt) [expr {$area($vt) + $cell_area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "%-24s %9s %12s" Group Cells "Area (um2)"]
foreach {group label} {logic "logic cells" L "  LVT" R "  RVT" SL "  SLVT" other "  other" tap "taps" \
    macro "macros" fill "fill and decaps"} {
  puts [format "%-24s %9d %12.1f" $label $count($group) $area($group)]
}
puts [format "%-24s %9s %12.1f" "core area" "" $core_area]

# LIMITS
if {$count(logic) == 0 || $core_area <= 0} {
  limit slvt 0 "no logic cells or no core area in $layout"
  finish
}
set slvt [expr {100.0 * $count(SL) / $count(logic)}]
limit slvt [expr {$slvt <= $slvt_limit}] [format "%d of %d logic cells are SLVT (%.1f%%, at most %.1f%%)" \
  $count(SL) $count(logic) $slvt $slvt_limit]
set used [expr {$area(logic) + $area(tap) + $area(macro)}]
puts [format "utilization: cells, taps and macros %.1f of %.1f um2 core, %.1f%%; logic cells alone %.1f%% of the\
  area beside the macros" $used $core_area [expr {100.0 * $used / $core_area}] \
  [expr {100.0 * $area(logic) / ($core_area - $area(macro))}]]
limit other-cells [expr {$count(other) == 0}] "$count(other) logic cells of no known threshold"
finish
