set out_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]/synth
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The macro's Liberty is in ns and pF, so it comes after a cell library has set ps and fF.
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN to be swapped for SDFH later.
# Scan flops come in with the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*}

# SOURCES
# The design's file list, in the order of design.json, unless files are named on the command line.
if {[llength $argv]} {
  set sources $argv
} else {
  set channel [open design.json]
  set design [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^]]*)\]} $design -> listed]} {
    error "design.json names no files"
  }
  set sources [regexp -all -inline {[^\s",]+} $listed]
}
read_rtl -top lar_router {*}$sources

# REGISTERS
# Registers keep their names, polarity and count, so that the netlist can be compared register by register with
# the RTL and the crossing constraints find every synchronizer stage.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/lar_router_func.sdc

# An always-enabled gate would otherwise be removed with its enable logic.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize

# RESULTS
write_netlist $out_dir/lar_router.synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
