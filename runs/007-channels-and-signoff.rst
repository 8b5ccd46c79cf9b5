Run 007: ten micron channels and the first sign-off
===================================================

The flow ran from synthesis to GDS on the netlist of 02:55 (86,035 cells, 24,974 flops), with the pin-side
channels of run 006 widened to 9.99 um and the naming fixes in place. The whole sign-off then ran on the
result, once.

Clock trees and hold
--------------------

==========  ========  ==============  ==============  =========
Clock       Mean      Registers       Macro pins      Skew
==========  ========  ==============  ==============  =========
core_clk    252.4     238.6 to 271.1  219.7 to 242.0  51.4
hclk        236.7     234.9 to 239.0  none            4.1
rx_up_clk   241.7     235.9 to 246.1  214.1 to 228.2  32.1
rx_dn_clk   263.0     250.2 to 269.6  236.7 to 242.6  33.0
tx_clk      247.8     237.8 to 252.7  219.9 to 233.1  32.7
==========  ========  ==============  ==============  =========

Times in ps after repair on estimated wires, midway between the fast early and slow late edge.

==============  =========  ========  =====  ========  =====  ===========
Pass            Crossing   Macro     Scan   Register  I/O    Area (um2)
==============  =========  ========  =====  ========  =====  ===========
func            0          0         3,876  550       347    362.7
shift           46         0         39     11        1,682  151.0
capture         0          0         0      0         0      0.0
global route    0          0         1,890  619       0      187.7
==============  =========  ========  =====  ========  =====  ===========

The 9,060 hold buffers take 701.5 um2. SLVT cells are 9,470 of 107,746 (8.8%).

Routing
-------

Global routing ended with 4,435 tracks over the adjusted capacity on 4,185 gcell edges, all with free tracks,
and the tightest gcell at 113%. M6 carried 63% and M4 53% of their tracks. Detailed routing stopped after 10
rounds with 5,940 violations and 3 nets open::

   Violations left: 2656 Metal Spacing on M4, 1023 Lef58SpacingEndOfLine on M4, 833 Lef58EolKeepOut on M4,
   589 Short on M4, 343 Corner Spacing on M4, 198 Lef58EolKeepOut on M5, ...
     29 at ( 171.76 94.06 ) - ( 171.86 94.99 ): an obstruction takes the tracks

The wider channels did not help: the markers stay on the pin edges themselves. Sign-off names the macros' own
supply stripes in most of them (``VDD and _025297_ at 242.618 21.924 um``). The fakeregfile abstract draws its
M4 supply stripes from 0.048 um inside the pin edge, every 0.768 um, and its signal pins are 0.024 um squares
on that edge, so wires that leave the pins pass within the stripes' end-of-line zone. The stage stops at
unrouted nets, so the route was saved by hand with the same detailed_route call to let sign-off judge it.

Sign-off
--------

==============  =======================================================================
Check           Result
==============  =======================================================================
slack           setup func SS -41.8 ps (3 ends, se_req_ready to the request gate enable);
                hold -4.5 ps in shift and capture at 3 to 4 port registers; func hold met
electrical      139 slews over 0.32 ns on the scan enable net; scan_out[7] without buffer
routing         5,940 markers, 3 opens
lvs             12 shorts, 3 opens
drc             V1.M2.EN.2 (1), V4.S.1-2-3 (3)
structure       135 constant outputs, 9 unread inputs
gatesim         every run fails on both netlists
mutants         20 of 30 caught
crossings       pass, with the entries drafted from this run
equiv, rtl      pass
power, ir       pass (estimates: the macros carry only the 2.5 mW of the limits)
==============  =======================================================================

Next
----

- Give the macro pins room against the stripe ends: a blockage or a routing rule that keeps wires out of the
  stripe ends, or access from M5 straight above the pins.
- Buffer scan_en before clock tree synthesis, and repair hold in all three modes once more after global
  routing.
- The engine ports drive clock gate enables directly (se_req_ready, se_rsp_valid); registering them is an RTL
  change.

Unchecked
---------

The final report's own extraction refused the layout (RCX-0577, 616 shorts), so the flow's routed slack is
not known; only sign-off's is.
