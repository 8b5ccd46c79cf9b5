# Sourced by flow/eco.tcl (ROUTED_ECO_TCL in tools/tools.mk), on the routed database with fillers removed and
# the scan enable tree repaired and routed.
#
# laypnr's repair_routed_timing repairs setup on extracted wires, routes the changes, extracts again and undoes
# a round that makes matters worse. The extracted wires read hold 25 ps and more worse than sign-off does, so
# hold is left to the earlier stages' repair, in every mode, and not repaired here on func alone.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args
puts "Routed ECO: timing before repair"
report_tns
report_wns
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -skip_hold -skip_design \
  -extract_args $extract_args -route_args [list -output_drc $::eco_drc_report -verbose 1]
