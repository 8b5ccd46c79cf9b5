Run 004: first clock trees
==========================

The first clock tree stage ran on the netlist of 76,774 cells (21,915 flops) with every tree built by the tree
builder under a 40 ps skew bound, the SRAM clock pins held out of it, and the five trees brought to one common
insertion by root buffers. Timing repair then ran in func, and hold repair in func, shift and capture.

Findings
--------

The trees came out as built within 20 ps each, and the root buffers brought them to one mean:

=========  ============  ================  ======================
Clock      Built (ps)    Root buffers      After root buffers (ps)
=========  ============  ================  ======================
core_clk   234.9         0                 234.9
hclk       149.7         5                 245.7
rx_up_clk  159.4         4                 233.7
rx_dn_clk  190.9         2                 229.6
tx_clk     194.1         2                 229.6
=========  ============  ================  ======================

Arrivals are the mean of the register clock pins, midway between the fast early and the slow late edge, on
estimated wires.

After setup repair the core_clk registers spread from 230.7 to 277.1 ps, and the macro pins started at 193.2
ps, so the tree spanned 84 ps over all its sinks against the 60 ps limit. The late registers sat behind clock
gates of the engine interface::

   clkbuf_0__026926_/Y (BUFx12f_ASAP7_75t_L)   7 loads, 35.0 fF, 31.7 ps
   clkbuf_leaf_6__026926_/Y (BUFx12f_ASAP7_75t_L)  21 loads, 15.7 fF, 29.8 ps
   u_core.u_engine_if.gen_entry[12].entry_value[131]$_DFF_P_/CLK  948.2 (latency 308 ps)

Setup repair had moved and resized cells of the clock network along with the data paths. The macro clock
buffers had all been hung on one buffer size, and their tap nets came in steps of about 35 ps, so the macro
pins spread by 38 ps among themselves.

Hold repair added 5,808 buffers (470 um2): 4,097 in func (scan 3,074, register 599, I/O 424) and 1,711 in
shift (I/O 1,569, crossing 52, register 50, scan 40); capture needed none. Setup ended at -79 ps on
se_req_ready to the clock gate enable of u_core.u_engine_if.u_request_gate.

Fix
---

- Every cell of the clock network is kept as built (dont_touch) through setup and hold repair.
- Each macro buffer takes its tap net and its size (BUFx2 to BUFx6f) from its measured delay in a few rounds,
  and is tuned again after repair.
- Macros are told from registers by their master's class, not by the timer's macro flag, which was false.

Unchecked
---------

Routing and sign-off did not run on this netlist.
