set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS
# The block's straps sit in the middle of each gap between the key-distribution blockages that
# flow/floorplan.tcl drew on M7, one VDD and VSS pair a gap.
set m7 [[ord::get_db_tech] findLayer M7]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend blockages [list [$box xMin] [$box xMax]]
  }
}
set blockages [lsort -integer -index 0 $blockages]
if {[llength $blockages] < 2} {
  error "Grid: [llength $blockages] M7 blockages, so the M7 straps have no gaps to go in"
}
set strap_width 0.544
set strap_spacing 0.32
set period [expr {double([lindex $blockages 1 0] - [lindex $blockages 0 0]) / $dbu}]
set first_gap [expr {([lindex $blockages 0 1] + [lindex $blockages 1 0]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {$first_gap - $core_left - $strap_width - $strap_spacing / 2}]
puts [format "Grid: M7 straps every %.3f um from %.3f um, between %d blockages" $period $first_gap [llength $blockages]]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $period -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 are spread to 78 nm, because pdngen's default 34 nm cut spacing breaks the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# Twice the M5 straps over the SRAMs, which draw their current from M4 rails along their whole width.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
