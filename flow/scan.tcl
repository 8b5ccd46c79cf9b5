set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# SCAN FLOPS
# After the floorplan every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has QN only, as DFFHQN
# does, so the functional logic is unchanged and chains invert at every stage.
if {![llength $scan_flops]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan flops"
  return
}

# SCAN CHAINS
# After the first global placement the flops of each clock domain are cut into chains of equal length and
# stitched by location. Chain numbers follow the scan ports' clocks in the constraints.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  hclk rx_up_clk rx_dn_clk tx_clk tx_clk}

set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set first [lsearch -exact $chain_clocks $clock]

  # Flops in vertical strips of equal count, two strips a chain, up one strip and down the next, so that every
  # chain starts and ends near the scan ports on the south edge.
  set places {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend places [list $inst $x $y]
    }
  }
  set places [lsort -integer -index 1 $places]
  set strips [expr {2 * $count}]
  set total [llength $places]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set from [expr {$strip * $total / $strips}]
    set to [expr {($strip + 1) * $total / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach place [lsort -integer -index 2 $direction [lrange $places $from $to]] {
      lappend order [lindex $place 0]
    }
  }

  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $total / $count}]
    set to [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $order $from $to]

    # The crossings check wants a synchronizer's first stage to feed the second stage alone, so a chain never
    # ends on one: the last other flop moves to the end.
    set last [lindex $chain end]
    if {[string match *first_stage* [$last getName]]} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $chain $index] getName]]} {
          set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
          break
        }
      }
    }
    dict set chains [expr {$first + $part}] $chain
  }
}

# Each scan input feeds the first SI, each QN the next SI, and the last QN drives the scan output in place of the
# tie cell that held it low.
dict for {number chain} $chains {
  set input [$block findBTerm "scan_in\[$number\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  # The scan output gets a buffer of its own, so that the port's load never sits on the last flop.
  set output [$block findBTerm "scan_out\[$number\]"]
  set tied [$output getNet]
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$number"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_$number"]
  [$buffer findITerm Y] connect $net
  $output connect $net
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  puts "Scan: chain $number on [lindex $chain_clocks $number], [llength $chain] flops, ends at [[lindex $chain end] getName]"
}

global_connect

set stitched [tcl::mathop::+ {*}[lmap chain [dict values $chains] {llength $chain}]]
if {$stitched != [llength $scan_flops]} {
  error "Scan: [llength $scan_flops] scan flops, of which $stitched are on chains"
}
