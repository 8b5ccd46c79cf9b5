Run 005: macro clock taps and a kept clock network
==================================================

This run repeated the clock tree stage of run 004 on the netlist of 01:55 with two changes: the clock network
kept as built through repair, and the macro clock buffers tuned by tap and size. It went on to global and
detailed routing (run 006).

Findings
--------

The first tuning tapped macro buffers onto nets of weak tree buffers far away. The wire to the macro buffer
slowed that buffer's own registers by up to 30 ps::

   clkbuf_3_0_0_tx_clk/Y (BUFx4_ASAP7_75t_L)   5 loads, 21.9 fF, 65.1 ps slew, 76.2 ps

Taps are now taken on the nets of BUFx8, BUFx12f and BUFx16f within 60 um, and on weaker ones only within
15 um. One macro of the forward store found no tap late enough and gets a second buffer in front of its own.

==========  ========  ==============  ==============  =========
Clock       Mean      Registers       Macro pins      Skew
==========  ========  ==============  ==============  =========
core_clk    252.2     237.4 to 266.7  219.6 to 241.1  47.1
hclk        253.9     250.7 to 257.8  none            7.1
rx_up_clk   255.1     245.2 to 262.9  225.4 to 238.2  37.5
rx_dn_clk   261.0     254.9 to 268.3  246.9 to 249.5  21.4
tx_clk      247.9     240.2 to 252.1  227.1 to 235.9  25.0
==========  ========  ==============  ==============  =========

Times in ps after repair, on estimated wires, as in run 004. The tree means lie within 13 ps of each other,
so shift sees no more skew between domains than inside one. At the slow corner the latest core_clk sink is
360 ps late, under the 380 ps limit.

Hold repair added 4,952 buffers in func (scan 3,943, register 442, I/O 564), 2,076 in shift (I/O 1,991,
crossing 63, scan 14, register 8) and none in capture. No macro input needed a hold buffer, since the
macro pins come 20 ps ahead of the mean register.

Setup after the tree was -21.8 ps, on se_req_ready to the enable of u_core.u_engine_if.u_request_gate: the
port's 350 ps input delay and the gate's early clock leave the enable logic 240 ps.

Fix
---

Kept for the next runs.

Unchecked
---------

The hold record also renamed 26 setup buffers of the global route repair as hold buffers. Only the cells that
the hold repair names holdN are recorded since.
