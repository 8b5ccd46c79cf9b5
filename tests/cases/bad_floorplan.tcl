set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def [expr {[info exists ::env(PLACE_DEF)] ? $::env(PLACE_DEF) : "build/flow/place.def"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO ORIENTATION
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "Bad: [$inst getName] in R90"
    break
  }
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  if {[string match se_* [$bterm getName]]} {
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    puts "Bad: [$bterm getName] on the south edge"
    break
  }
}

# SCAN CHAINS
# The first flop of a chain, past the buffers that repair may have put on its scan input.
proc first_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
}

set core_flop [first_flop 0]
set bus_flop [first_flop 11]
set core_net [[$core_flop findITerm SI] getNet]
set bus_net [[$bus_flop findITerm SI] getNet]
[$core_flop findITerm SI] disconnect
[$bus_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect $bus_net
[$bus_flop findITerm SI] connect $core_net
puts "Bad: scan inputs of [$core_flop getName] (chain 0) and [$bus_flop getName] (chain 11) swapped"

# M7 KEEP-OUTS
set m7 [[ord::get_db_tech] findLayer M7]
set blockages [lmap obstruction [$block getObstructions] {
  expr {[[$obstruction getBBox] getTechLayer] eq $m7 ? $obstruction : [continue]}
}]
set middle [lindex $blockages [expr {[llength $blockages] / 2}]]
puts "Bad: M7 blockage at x [expr {[[$middle getBBox] xMin] / double($dbu)}] um removed"
odb::dbObstruction_destroy $middle

file mkdir build/check
write_def build/check/bad.def
