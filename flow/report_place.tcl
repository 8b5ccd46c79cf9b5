set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_BUILD)/orfs/results/asap7/lar_router/base

# SLOW CORNER
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
    SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/3_place.odb
read_sdc constraints/lar_router_func.sdc
set ::env(PLATFORM_DIR) $platform
source flow/parasitics.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
puts "Placed, slow corner, ideal clocks, estimated wires"
puts [format "%-10s %10s %10s %10s" clock setup_ps hold_ps endpoints]
foreach clock {core_clk hclk rx_up_clk rx_dn_clk tx_clk} {
  set setup [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -to [get_clocks $clock] -sort_by_slack] 0]
  set ends [llength [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -slack_max 0]]
  puts [format "%-10s %10.1f %10.1f %10d" $clock [get_property $setup slack] [get_property $hold slack] $ends]
}
report_tns
report_wns

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# AREA AND CELLS
report_design_area
set cells 0
set flops 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
puts "Cells $cells, scan flops $flops, clock gates $gates"
