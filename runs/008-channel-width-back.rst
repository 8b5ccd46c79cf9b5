Run 008: pin-side channels back to 5 um
=======================================

Run 007 widened the channels in front of the macro pin edges from 5.02 to
9.99 um to give every pin its own vertical track. The detailed route still
ended with its markers on the pin edges themselves, so the wider channels
bought nothing there. Placed again on the current RTL, they cost timing,
because the logic around the macros spreads further:

=========  ==================  ==================
Clock      9.99 um WNS (ps)    5.02 um WNS (ps)
=========  ==================  ==================
core_clk   -45.6 (22)          -13.5 (4)
hclk       +5.6                -9.3 (1)
rx_up_clk  -16.6 (2)           +6.3
rx_dn_clk  +6.9                +24.7
tx_clk     -38.0 (3)           +4.6
=========  ==================  ==================

Slow corner, ideal clocks, estimated wires; failing endpoints in parentheses.
The 9.99 um channels missed the 5% target on core_clk and tx_clk, so the
floorplan keeps 5.02 um. The router markers at the pin edges come from the
macro abstract (signal pins 24 nm from the ends of its own M4 supply stripes)
and need a fix at the pins, not more channel.
