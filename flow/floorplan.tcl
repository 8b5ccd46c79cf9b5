set db [ord::get_db]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $::dbu / $::dbu - $area}]
  }
}

# The outline is frozen with the RTL: 62% of the scan netlist's cells and macros at the freeze (27,553 um2 of
# 86,168 synthesized cells, 42 macros and scan flops), in a 2:1 rectangle on whole sites and rows. The figures
# below measure the present netlist against it.
set row_height 0.270
set ::site_width 0.054
set margin 1.08
set core_width 298.134
set core_height 149.040
set ::die_width [expr {$core_width + 2 * $margin}]
set ::die_height [expr {$core_height + 2 * $margin}]
set netlist_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "Outline: cells %.0f um2, scan flops %.0f um2 more, macros %.0f um2, total %.0f um2" \
  $cell_area $scan_area $macro_area $netlist_area]
puts [format "Outline: frozen core %.3f x %.3f um (%.0f um2), %.1f%% of it taken by the netlist, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $netlist_area / $core_width / $core_height}] \
  $::die_width $::die_height]

initialize_floorplan -die_area [list 0 0 $::die_width $::die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PINS
# Ports by pattern, in bus order along each edge segment.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly from one end of an edge segment to the other.
proc place_ports {names edge from to} {
  set count [llength $names]
  if {!$count} {
    return
  }
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch < 0.27} {
    error [format "Floorplan: %d pins on %.1f um of the %s edge, %.3f um a pin, less than 0.27" \
      $count [expr {$to - $from}] $edge $pitch]
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um, %.3f um a pin" $count $edge $from $to $pitch]
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $::die_height] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# West and east: receive in the north half, transmit in the south half, the link's clock and reset between them.
set middle [expr {$::die_height / 2.0}]
place_ports [ports_matching up_rx_*] west [expr {$middle + 1.0}] [expr {$::die_height - 1.0}]
place_ports [ports_matching up_tx_*] west 1.0 [expr {$middle - 1.0}]
place_ports [ports_matching {rx_up_clk rx_up_rst_n}] west [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_ports [ports_matching dn_rx_*] east [expr {$middle + 1.0}] [expr {$::die_height - 1.0}]
place_ports [ports_matching dn_tx_*] east 1.0 [expr {$middle - 1.0}]
place_ports [ports_matching {rx_dn_clk rx_dn_rst_n}] east [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# North: the search engine, over the middle of the edge above the local result store.
place_ports [ports_matching se_*] north [expr {0.15 * $::die_width}] [expr {0.85 * $::die_width}]

# South: AHB-Lite west of the clock entry points, scan east of them.
set centre [expr {$::die_width / 2.0}]
place_ports [ports_matching ahb_*] south [expr {0.25 * $::die_width}] [expr {$centre - 3.0}]
place_ports [ports_matching {core_clk hclk tx_clk core_rst_n hrst_n tx_rst_n}] south [expr {$centre - 3.0}] \
  [expr {$centre + 3.0}]
place_ports [ports_matching scan_*] south [expr {$centre + 3.0}] [expr {0.75 * $::die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Floorplan: ports on no edge: $unplaced"
}

# MACROS
set ::macro_master [$db findMaster fakeregfile_128x64]
set ::macro_width [expr {double([$::macro_master getWidth]) / $::dbu}]
set ::macro_height [expr {double([$::macro_master getHeight]) / $::dbu}]

proc macros_in {memory} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $::macro_master && [string match "*$memory*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pin access: every signal pin of a macro lies on its west edge in R0 (east in MY) on M4. Nets leave a channel
# between two facing pin edges by vertical M3 and M5 tracks, one net a track over half the channel's length, and
# a third of the M5 tracks carry supply straps.
set pins_per_edge 0
foreach iterm [[lindex [macros_in u_] 0] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
    incr pins_per_edge
  }
}
set tracks_per_um [expr {1 / 0.036 + (2.0 / 3) / 0.048}]
set ::channel [expr {ceil(2 * $pins_per_edge / 2.0 / $tracks_per_um / $::site_width) * $::site_width}]
set halo [expr {ceil($::channel / 2.0 / $::site_width) * $::site_width}]
puts [format "Macros: %d connected pins an edge, %.1f vertical tracks an um, channel %.2f um, pin-side halo %.2f um" \
  $pins_per_edge $tracks_per_um $::channel $halo]

# Back-to-back pairs, R0 with its pins west and MY with its pins east, pairs parted by a channel. Rows stack
# north from y. Places snap to the site grid in x and the M4 track pitch in y, so that the pins sit on tracks.
proc place_macro_rows {memory x y pairs_per_row} {
  set macros [macros_in $memory]
  set pair_width [expr {2 * $::macro_width + $::channel}]
  set index 0
  foreach inst $macros {
    set pair [expr {$index / 2}]
    set column [expr {$pair % $pairs_per_row}]
    set row [expr {$pair / $pairs_per_row}]
    set left [expr {round(($x + $column * $pair_width) / $::site_width) * $::site_width}]
    set left [expr {$left + ($index % 2) * $::macro_width}]
    set bottom [expr {round(($y + $row * $::macro_height) / 0.048) * 0.048}]
    $inst setOrient [expr {$index % 2 ? "MY" : "R0"}]
    $inst setLocation [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}]

    # A mirrored instance keeps its origin, so its box is shifted back onto the place.
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($left * $::dbu) - [$box xMin]}] [expr {2 * round($bottom * $::dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "Macros: %d of %s from (%.1f, %.1f)" [llength $macros] $memory $x $y]
  return [llength $macros]
}

proc group_width {pairs} {
  expr {$pairs * 2 * $::macro_width + ($pairs - 1) * $::channel}
}

# West band: the framers sit behind the pins, their crossing FIFOs just inside them.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set band [expr {0.1 * $core_width}]
set quarter [expr {$core_height / 4.0}]
place_macro_rows u_up_rx_fifo [expr {$core_left + $band}] [expr {$core_bottom + 3 * $quarter - $::macro_height / 2}] 2
place_macro_rows u_host_tx_fifo [expr {$core_left + $band}] [expr {$core_bottom + $quarter - $::macro_height / 2}] 2

# East band: the mirror.
set east_x [expr {$core_right - $band - [group_width 2]}]
place_macro_rows u_dn_rx_fifo $east_x [expr {$core_bottom + 3 * $quarter - $::macro_height / 2}] 2
place_macro_rows u_dn_tx_fifo $east_x [expr {$core_bottom + $quarter - $::macro_height / 2}] 2

# North centre: the local result store under the engine pins, leaving a band for the engine's port registers.
set store_x [expr {$core_left + ($core_width - [group_width 4]) / 2}]
set store_y [expr {$core_top - 8.0 - 2 * $::macro_height}]
place_macro_rows u_local_store $store_x $store_y 4

# Toward the east, where responses arrive: the forwarded result store and the tag table in one row, above a band
# for the AHB registers and the clock entry points.
set forward_x [expr {$east_x - 2 * $halo - [group_width 5]}]
set forward_y [expr {$core_bottom + 15.0}]
place_macro_rows u_forward_store $forward_x $forward_y 4
place_macro_rows u_tag_table [expr {$forward_x + [group_width 4] + $::channel}] $forward_y 1

set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $::macro_master && ![$inst isPlaced]} {
    puts "Macros: [$inst getName] is in no group"
    incr unplaced
  }
}
if {$unplaced} {
  error "Floorplan: $unplaced macros in no group"
}

# Halos: the pin edges keep room for the pins' escape and the hold buffers of the macro inputs, the other edges
# a row or two.
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $::macro_master} {
    continue
  }
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  set west [expr {[$box xMin] - round(($pins_west ? $halo : 1.0) * $::dbu)}]
  set east [expr {[$box xMax] + round(($pins_west ? 1.0 : $halo) * $::dbu)}]
  set blockage [odb::dbBlockage_create $block $west [expr {[$box yMin] - round(0.54 * $::dbu)}] \
    $east [expr {[$box yMax] + round(0.54 * $::dbu)}]]
  $blockage setSoft
}

# M7 SHARE
# A third of the M7 tracks belongs to the chip's key-distribution bus: evenly spaced vertical blockages over the
# whole height. flow/pdn.tcl puts the block's M7 straps between them.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [expr {double([$m7 getPitch]) / $::dbu}]
set bus_period 19.2
set bus_count [expr {int($::die_width / $bus_period)}]
set bus_period [expr {$::die_width / $bus_count}]
set bus_tracks [expr {round($bus_period / $m7_pitch / 3.0)}]
set bus_width [expr {$bus_tracks * $m7_pitch}]
for {set bus 0} {$bus < $bus_count} {incr bus} {
  set left [expr {round(($bus * $bus_period + ($bus_period - $bus_width) / 2) / $m7_pitch) * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [expr {round($left * $::dbu)}] 0 \
    [expr {round(($left + $bus_width) * $::dbu)}] [expr {round($::die_height * $::dbu)}]
}
puts [format "M7: %d blockages of %d tracks (%.3f um) every %.3f um, %.1f%% of the tracks" \
  $bus_count $bus_tracks $bus_width $bus_period [expr {100.0 * $bus_count * $bus_width / $::die_width}]]
