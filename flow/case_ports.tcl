# SCAN ENABLE TREE
# The scan enable is held at 0 by case analysis in func, and the router neither estimates the wires of a net
# that case analysis holds nor repairs its slew: run 012's tree reached 0.39 ns at sign-off against the 0.32 ns
# limit, while the router read 0.13 ns on the same nets. The ports are therefore let go for the repair, their
# wires estimated, the design repaired with a share of the slew limit in hand, and the ports held again.
# held: port and value pairs; estimate: placement or global_routing; margin: percent of the slew limit.
proc repair_held_ports {held estimate margin} {
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -$estimate
  repair_design -slew_margin $margin
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  estimate_parasitics -$estimate
}
