set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 640 [get_ports core_clk]
create_clock -name hclk -period 1280 -waveform {0 640} [get_ports hclk]
create_clock -name rx_up_clk -period 649.7 [get_ports rx_up_clk]
create_clock -name rx_dn_clk -period 649.7 [get_ports rx_dn_clk]
create_clock -name tx_clk -period 649.7 [get_ports tx_clk]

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
# Scan shift is the other mode, so the shift enable stays low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports se_* -filter "direction == output"]

# PORT BUDGETS
# Each clock's reference pin is found once, before the first port delay, because every delay set sends the timer
# through the whole block again at the next query. Port delays leave the clock arrivals as they are.
source /opt/signoff/sdc.tcl
foreach clock {core_clk hclk rx_up_clk rx_dn_clk tx_clk} {
  set reference($clock) [at_mean_arrival $clock]
}

# Upstream and downstream receive
set outside $reference(rx_up_clk)
set_input_delay {*}$outside -max 260 [get_ports up_rx_*]
set_input_delay {*}$outside -min 30 [get_ports up_rx_*]

set outside $reference(rx_dn_clk)
set_input_delay {*}$outside -max 260 [get_ports dn_rx_*]
set_input_delay {*}$outside -min 30 [get_ports dn_rx_*]

# Upstream and downstream transmit
set outside $reference(tx_clk)
set transmit_outputs [get_ports {up_tx_* dn_tx_*} -filter "direction == output"]
set transmit_inputs [get_ports {up_tx_ready dn_tx_ready}]
set_output_delay {*}$outside -max 260 $transmit_outputs
set_output_delay {*}$outside -min -20 $transmit_outputs
set_input_delay {*}$outside -max 260 $transmit_inputs
set_input_delay {*}$outside -min 30 $transmit_inputs

# Search engine
set outside $reference(core_clk)
set engine_outputs [get_ports se_* -filter "direction == output"]
set engine_inputs [get_ports se_* -filter "direction == input"]
set_output_delay {*}$outside -max 350 $engine_outputs
set_output_delay {*}$outside -min 40 $engine_outputs
set_input_delay {*}$outside -max 350 $engine_inputs
set_input_delay {*}$outside -min 40 $engine_inputs

# AHB-Lite
set outside $reference(hclk)
set bus_outputs [get_ports ahb_* -filter "direction == output"]
set bus_inputs [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 640 $bus_outputs
set_output_delay {*}$outside -min 60 $bus_outputs
set_input_delay {*}$outside -max 640 $bus_inputs
set_input_delay {*}$outside -min 60 $bus_inputs

# Scan chains
# Each chain stays in one clock domain: 0 to 10 core_clk, 11 hclk, 12 rx_up_clk, 13 rx_dn_clk, 14 and 15 tx_clk.
# Scan ports hold no functional data, so they get a fifth of their clock's period at the pins.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  hclk rx_up_clk rx_dn_clk tx_clk tx_clk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set outside $reference($clock)
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS AND CROSSINGS
# Each clock's registers are found once, before any exception, because every exception sends the timer through
# the clock network again at the next register query, which takes about a minute on this block.
set domain_clocks {core_clk hclk rx_up_clk rx_dn_clk tx_clk}
foreach clock $domain_clocks {
  set ::clock_registers($clock) [all_registers -clock $clock -cells]
}

# Registers clocked by a clock, whose instance name contains the pattern.
proc registers_named {clock pattern} {
  set found {}
  foreach register $::clock_registers($clock) {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

set reset_ports {core_clk core_rst_n hclk hrst_n rx_up_clk rx_up_rst_n rx_dn_clk rx_dn_rst_n tx_clk tx_rst_n}
foreach destination $domain_clocks {
  set period [get_property [get_clocks $destination] period]
  set sources [get_clocks [lsearch -all -inline -not -exact $domain_clocks $destination]]

  set stages [registers_named $destination *reset_first_stage*]
  if {[llength $stages]} {
    set pin [get_ports [dict get $reset_ports $destination]]
    # A reset pin is asynchronous, so it is bounded to its synchronizer within one period of that domain.
    set_max_delay $period -ignore_clock_latency -from $pin -to $stages
    # The synchronizer absorbs the arrival time, so there is no hold check.
    set_false_path -hold -from $pin -to $stages
  }

  set stages [registers_named $destination *sync_first_stage*]
  if {[llength $stages]} {
    # A single-bit handshake from another domain is bounded at one period of the receiving clock.
    set_max_delay $period -ignore_clock_latency -from $sources -to $stages
    # The synchronizer absorbs the arrival time, so there is no hold check.
    set_false_path -hold -from $sources -to $stages
  }

  set stages [registers_named $destination *gray_first_stage*]
  if {[llength $stages]} {
    # Gray pointer bits are bounded at the core period less the 60 ps skew budget, so that successive pointer
    # values arrive in order whichever side is faster.
    set_max_delay 580 -ignore_clock_latency -from $sources -to $stages
    # The synchronizer absorbs the arrival time, so there is no hold check.
    set_false_path -hold -from $sources -to $stages
  }
}

set counter_clocks {rx_up_clk rx_dn_clk tx_clk}
set snapshots [concat {*}[lmap clock $counter_clocks {registers_named $clock *snapshot_value*}]]
if {[llength $snapshots]} {
  # A snapshot of the counters of an asynchronous domain is held still by the request and acknowledge handshake
  # while hclk reads it, so its paths into hclk are bounded at one hclk period.
  set_max_delay 1280 -ignore_clock_latency -from $snapshots -to [get_clocks hclk]
  # The handshake holds the snapshot for several hclk cycles, so there is no hold check.
  set_false_path -hold -from $snapshots -to [get_clocks hclk]
}
