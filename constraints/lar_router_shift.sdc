set_units -time ps -capacitance fF

# CLOCKS
# The tester drives one 200 MHz clock into all five clock ports.
create_clock -name test_clk -period 5000 [get_ports {core_clk hclk rx_up_clk rx_dn_clk tx_clk}]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry a 10% derate in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Their hold requirement grows at the fast corner, and the view has one flat 50 ps check, so every hold check at
# a macro input is raised by 10% at every corner. The timer applies the early check derate to hold checks alone.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports se_* -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# Scan ports get a fifth of the test period at the pins, which leaves the tester's skew and the pads of a chip.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The tester holds the functional inputs and ignores the functional outputs while it shifts. They are timed
# all the same. An input changes no earlier than 30 ps after the edge, the least hold budget of the functional
# interfaces, so that hold repair in this mode never pads a functional input beyond what func needs.
set clock_ports [get_ports {core_clk hclk rx_up_clk rx_dn_clk tx_clk}]
set reset_ports [get_ports {core_rst_n hrst_n rx_up_rst_n rx_dn_rst_n tx_rst_n}]
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![string match scan_* $name] && [lsearch -exact [lmap clock $clock_ports {get_name $clock}] $name] < 0 &&
      [lsearch -exact [lmap reset $reset_ports {get_name $reset}] $name] < 0} {
    lappend functional_inputs $port
  }
}
set functional_outputs [get_ports {up_tx_* dn_tx_* se_* ahb_*} -filter "direction == output"]
set_input_delay {*}$outside -max 1000 $functional_inputs
set_input_delay {*}$outside -min 30 $functional_inputs
set_output_delay {*}$outside -max 1000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# RESETS
set stages {}
foreach register [all_registers -cells] {
  if {[string match *reset_first_stage* [get_full_name $register]]} {
    lappend stages $register
  }
}
# A reset pin stays asynchronous in shift, so it is bounded to its synchronizer within one test period.
set_max_delay 5000 -ignore_clock_latency -from $reset_ports -to $stages
# The synchronizer absorbs the arrival time, so there is no hold check.
set_false_path -hold -from $reset_ports -to $stages
