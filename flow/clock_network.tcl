# Clock network cells: tree buffers, clock gates and the buffers of flow/post_cts.tcl, found from each clock port
# through buffers and gates. Timing repair keeps them as built, so that skew and insertion stay as balanced.
proc clock_network_instances {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc keep_clock_network {} {
  set names [clock_network_instances]
  foreach name $names {
    set_dont_touch [get_cells $name]
  }
  puts "Clock network: [llength $names] cells kept as built"
}
