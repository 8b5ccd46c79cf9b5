Run 002: first full-size placement
==================================

The 80-entry netlist was floorplanned and placed with scan flops swapped in
and the chains stitched. The outline came out at 289.224 x 144.720 um of core
(41,856 um2), die 291.384 x 146.880 um, from 12,539 um2 of cells, 1,598 um2
more for scan flops and 11,798 um2 of macros at 62%.

Placed timing at the slow corner, ideal clocks, estimated wires, with OCV and
uncertainty:

=========  ========  =====================
Clock      WNS (ps)  Failing endpoints
=========  ========  =====================
core_clk   -97.1     760
hclk       -46.1     6
rx_up_clk  +85.7     0
rx_dn_clk  +45.9     0
tx_clk     +17.5     0
=========  ========  =====================

Grouped by start and end register, the misses sit in a handful of places:

- tag pool: the allocation choice (``bank_free``) fans out to every tag's age
  counter (about 500 endpoints, -79 ps), and the expiry search runs from the
  age counters into the matcher's claim (-87 ps).
- classifier: the database ID against 80 entries of 24-bit bounds (-95 ps
  worst, about 60 groups from -44 to -65 ps) and the priority select (-55 ps).
- admission: the receive FIFO's read flag through the reservation decision
  (-97 ps).
- engine_if: ``se_req_ready``, which arrives 350 ps into the cycle, into the
  queue count (-78 ps).
- ahb_regs: the read-back select of a range entry (-64 ps) and the AHB address
  decode from a 640 ps input delay (-46 ps on hclk).

The SDFHx1 scan flop takes about 120 ps from clock to QN at this corner with
a slow output slew, so the logic has about 460 ps a cycle. Every group above
is a logic depth problem, not placement, so the fix is in the RTL. The target
is -32 ps (5% of the period) on core_clk.
