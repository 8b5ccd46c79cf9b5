set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
      SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_sdc constraints/lar_router_func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}

proc through_slack {name} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [get_pins $name/Y] slack_min_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "-"}
}

# THREE PARASITICS
# The repairs of the flow timed the placement estimate and the global routes' estimate; sign-off times the
# extracted wires. Each buffer's row holds the worst hold slack through it on each.
set slacks {}
estimate_parasitics -placement
foreach name $names {
  dict lappend slacks $name [through_slack $name]
}
set_routing_layers -signal M2-M7
global_route
estimate_parasitics -global_routing
foreach name $names {
  dict lappend slacks $name [through_slack $name]
}
read_spef $::env(ESTIMATE_SPEF)
foreach name $names {
  dict lappend slacks $name [through_slack $name]
}

set channel [open $::env(ESTIMATE_TABLE) w]
puts $channel [join {instance placement global_route extracted} \t]
dict for {name values} $slacks {
  puts $channel [join [concat $name $values] \t]
}
close $channel
puts "Estimate check: [llength $names] hold buffers in $::env(ESTIMATE_TABLE)"
