# SYNTHESIS WITH STAGES
# The flow's own script, with synthesize also writing its inner stages for the equivalence proof. The same inputs
# give the same netlist byte for byte, so the stages describe the netlist that the flow placed.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::env(STAGES_DIR) {*}$args
}

# The checks run beside other jobs, so the thread count is theirs, not the flow's.
rename set_thread_count set_thread_count_flow
proc set_thread_count {count} {
  set_thread_count_flow $::env(CHECK_THREADS)
}

source tools/synth.tcl
