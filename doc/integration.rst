Orvieto-LAR integration notes
=============================

``lar_router`` is delivered as one hardened block with its GDS, final
netlist, LEF abstract, Liberty timing views and SPEF at the slow, typical and
fast corners, the constraints of the func, shift and capture modes, the pin
order and the Orvieto-LAR hold report (``make views``, ``make hold-doc``).
The figures below are those of run 024: the flow's final layout of the RTL as
it stands, with a buffer beside each scan input and spare cells added by an
ECO that keeps every other cell where it is. Where release 1.1 (run 017), the last tagged release, differs, its
figure is given in parentheses. The generated clock insertion, scan chain and
hold tables name the run that made them.

These notes give what the chip top must provide and respect. What each port
and register does is in the Orvieto-LAR interface specification.

Ports
-----

Every pin is on the die boundary. The link pins are on M4, the others on M5.

==========================================  ===========  ===================================
Ports                                       Edge         Place
==========================================  ===========  ===================================
``up_rx_*``                                 west         north half
``rx_up_clk``, ``rx_up_rst_n``              west         middle
``up_tx_*``                                 west         south half
``dn_rx_*``                                 east         north half
``rx_dn_clk``, ``rx_dn_rst_n``              east         middle
``dn_tx_*``                                 east         south half
``se_*``                                    north        middle 70% of the edge
``ahb_*``                                   south        west of the centre
``core_clk``, ``hclk``, ``tx_clk`` and      south        centre
their resets
``scan_en``, ``scan_in``, ``scan_out``      south        east of the centre
==========================================  ===========  ===================================

Clocks
------

=========  ===========  ===================================================
Clock      Frequency    Source and relation
=========  ===========  ===================================================
core_clk   1.5625 GHz   chip PLL
hclk       781.25 MHz   core_clk divided by two, rising edges aligned
rx_up_clk  1.539 GHz    upstream PCS, asynchronous
rx_dn_clk  1.539 GHz    downstream PCS, asynchronous
tx_clk     1.539 GHz    transmit PLL, both framers, asynchronous
=========  ===========  ===================================================

core_clk and hclk must come from one generator with their rising edges
aligned at the block's pins. The block times them as one synchronous pair
through its own trees, so the top must not skew one against the other to make
up for the difference between the two trees. The other three clocks are
asynchronous to core_clk and to each other inside the block, and their port
registers sit next to their pins.

The top balances each clock to the block against the insertion delay below,
taking a tree's mean as the block's latency. The port budgets count from the
mean arrival at the clock's port registers, which the constraints take from
the same tree, so an interface register of the top that is clocked earlier or
later than that mean moves the budget of its paths by the difference.

.. include:: clock_insertion.rst

Every tree lies within 60 ps over all its sinks, SRAM clock pins included, at
both corners (core_clk 44.9 ps at the slow corner, as in release 1.1).
The SRAM clock pins are aimed 20 ps before the registers' mean at the slow
corner, as the macros' 55 ps of hold needs. Sign-off's check that each clock's
port registers lie within 32 ps of their mean passes on run 024 (19.5 ps at
worst; 9.9 ps in release 1.1).

Test clock
----------

In shift and capture the tester drives one clock, ``test_clk`` at 200 MHz
(5 ns), into all five clock pins together. The constraints create it on the
five pins at once, so the block assumes that the five pins switch at the same
time, within the 8 ps hold uncertainty that the constraints carry. The five
trees inside the block differ by the spread in the second table above, which
the hold repair in shift and capture has already covered. The top must add
nothing to it. Sign-off found +6.0 ps of hold slack at worst on run 024 (+6.9
ps in release 1.1), so
any difference between the five pins beyond the uncertainty comes off that
margin.

Resets
------

Each domain has its own active-low reset pin (``core_rst_n``, ``hrst_n``,
``rx_up_rst_n``, ``rx_dn_rst_n``, ``tx_rst_n``). A pin may be asserted and
released at any time, asynchronously. It is taken through two flip-flops of
its own clock into a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. The clock must therefore run while its reset is
asserted, or the domain never enters reset.

A reset must last at least 8 cycles of the slower of the two clocks of each
crossing FIFO that its domain touches, so that the FIFO's reset handshake sees
it. hrst_n touches no crossing FIFO and must last at least 8 hclk cycles.

At power-up all five resets are asserted with every clock running. The order
that the testbench verifies, and that we ask of the top, is:

#. Release ``hrst_n`` first.
#. Write DRAIN, XOFF_LEVEL, TICK_PERIOD and TIMEOUT where the reset values do
   not suit the system. These registers survive a core reset.
#. Release the other four resets, in any order.
#. Program the range table once the core is out of reset, because
   RANGE_COMMIT and RANGE_LOAD end with ERROR while it is in reset. A core
   reset clears every valid bit and leaves the bounds and actions, so every
   entry in use must be committed again after each core reset.
#. Wait until STATUS reads zero (no domain in reset, drain time over) before
   the host sends traffic.

After that each domain may be reset alone, in mid-traffic. A reset of one side
of a crossing FIFO flushes both sides. The side entering reset raises a flag
and holds its Gray pointer, the other side stops, clears its pointer and
acknowledges, and the side in reset clears its own pointer only after the
acknowledge and drops its flag at least 6 of its cycles later. This handshake
needs the clocks of both sides running, so a domain whose neighbour's clock is
stopped stays stopped at that FIFO until the clock returns.

===============  ==========  ====================================================
Reset            Clock       Ports take transfers again
===============  ==========  ====================================================
``core_rst_n``   core_clk    ``se_rsp_ready`` rises at edge 3, so the first
                             engine result is transferred at edge 4, and
                             requests are taken again DRAIN core cycles later
``rx_up_rst_n``  rx_up_clk   words taken again from edge 24
``rx_dn_rst_n``  rx_dn_clk   words taken again from edge 24
``tx_rst_n``     tx_clk      idle words once both transmit FIFOs are flushed
``hrst_n``       hclk        a transfer with its address phase at edge 3 or
                             later is taken
===============  ==========  ====================================================

Edge 1 is the first edge of the domain's clock that samples the pin high. The
Orvieto-LAR interface specification (section Resets) gives what each reset
loses. DRAIN must exceed the longest time that a response from the next
device or a result from the engine can take.

Port budgets
------------

The constraints of func give the top's share of every port in ps, counted
from the mean clock arrival at the port registers of the clock named. For an
input, max and min are the top's delay from its launching edge to the pin. For
an output, max is the top's delay from the pin to its register with that
register's setup, and min the delay less its hold time.

=====================  ==================================  =========  =======  =======  ========  ========
Interface              Ports                               Clock      In max   In min   Out max   Out min
=====================  ==================================  =========  =======  =======  ========  ========
Upstream receive       ``up_rx_*``                         rx_up_clk  260      30
Downstream receive     ``dn_rx_*``                         rx_dn_clk  260      30
Transmit, both links   ``up_tx_*``, ``dn_tx_*``            tx_clk     260      30       260       -20
Search engine          ``se_*``                            core_clk   350      40       350       40
AHB-Lite               ``ahb_*``                           hclk       640      60       640       60
Scan, in func          ``scan_in[i]``, ``scan_out[i]``     chain's    20% of   0        20% of    0
                                                           clock      period            period
=====================  ==================================  =========  =======  =======  ========  ========

On the transmit interfaces the input figures apply to ``up_tx_ready`` and
``dn_tx_ready``. An output min of -20 ps means that the block holds its
transmit outputs at least 20 ps past the clock edge.

In shift and capture every port is timed against the 5 ns test clock. The
top may take up to 1 ns before an input pin and after an output pin. A
functional input must not change earlier than 30 ps after the edge, while the
scan inputs may change at the edge, and the outputs have 0 ps min. Sign-off's
port checks hold the same limits.

Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every output with a
3 fF load, 5 fF on the engine outputs. A stronger load or a weaker driver at
the top takes its difference out of the budgets above.

The handed-off constraints give each clock's reference pin by name. ``make
views`` reads the constraints of each mode on the final layout, with the
parasitics of all three corners, and writes a copy in which every port delay
counts from the clock pin of the register nearest the tree's mean arrival at
every corner. The copies load in a plain OpenSTA or OpenROAD session, with no
script of ours beside them. They hold for this layout's clock trees only, so
we write them again with every new layout. ``make views-check`` fails a copy
that sources a file, searches the mean arrival itself or names a pin that the
netlist lacks.

Scan chains
-----------

Full scan has 16 chains, each inside one clock domain and never ending on a
synchronizer's first stage. ``scan_en`` high shifts every chain from
``scan_in[i]`` to ``scan_out[i]``. In functional operation ``scan_en`` must be
held low, and ``scan_out`` is then undefined. Each scan input drives one
buffer beside its port, and each scan output has a buffer of its own.

``scan_en`` changes only between test clock edges, from 30 ps to 1 ns after
an edge, with the edge counted as for the port budgets, at the mean arrival of
``test_clk`` at the registers (see Ports). The capture constraints time it
against those bounds through its buffer tree to every scan flop and clock
gate, for setup and hold at every corner, so it may fall after the last shift
edge and rise after the capture edge without a dead cycle. The chains were stitched by location, each starting and ending near
the scan pins on the south edge.

The spare flops that the spare-cell ECO adds (``spare_*``) are outside the 16
chains, because stitching them in would reorder the chains of the flow's layout.
Their scan inputs and scan enables are tied low, and the scan shift simulation
names them as an exception instead of counting them as chain flops.

.. include:: scan_chains.rst

Power
-----

The supply pins are the block's VDD and VSS straps on M7, 14 of each, in the
gaps between the key-distribution blockages. The block takes 165.2 mW from its
0.7 V supply on the testbench's sustained workload, about 236 mA (sign-off's
power check on run 024; 160.7 mW in release 1.1).

Static IR drop must stay within 3% of the supply on each rail. Sign-off's IR
check on run 024, static and with ideal supplies at the block's M7 pins,
measured the block's own drop:

====  =================  ==========================
Rail  Block's own drop   Left of 3% for the top
====  =================  ==========================
VDD   1.45% (10.2 mV)    1.55% (10.8 mV)
VSS   1.96% (13.7 mV)    1.04% (7.3 mV)
====  =================  ==========================

Where the chip's 3% is counted from its supply to the cells, the top's own
drop down to the block's M7 straps must stay within what is left. The worst
points on both rails lie at the SRAM clock buffer ``clock_macro_15`` beside
the local store banks. Release 1.1 measured 2.71% and 2.63%, with four SRAM
clock buffers and a large leaf buffer side by side there; the macro buffers
now keep 6 um from each other where their tap nets allow.

The SRAM macros are taken at 2.5 mW each for power and IR, 105 mW for all 42.
The kit's macro Liberty gives each clock pin 1.345 pJ a transition, about
8.4 mW a macro, so sign-off reads a copy of that Liberty without internal
power and adds the stated figure. The power and IR figures above rest on that
stated figure and are estimates.

Routing over the block
----------------------

One third of the M7 tracks over the block is kept for the chip's
key-distribution bus, as 15 vertical M7 routing blockages over the whole
height of the block, each 104 tracks (6.656 um) wide, every 20.020 um (33.2%
of the tracks). The block routes nothing inside them, and its M7 straps sit in
the gaps between them. The block routes signals on M1 to M7, so nothing of the
top may route on M1 to M6 over the block, nor on M7 outside the blockages.
The block has nothing on M8 and M9.

Link flow control
-----------------

- The host must stop starting bursts while the router's control words carry
  xoff. The router raises xoff when its upstream receive FIFO holds more than
  XOFF_LEVEL words. With a link round trip of R words (from the router's
  transmit pins back to its receive pins), XOFF_LEVEL must be at most
  128 - 8 - (25 + R). The reset value 64 allows R up to 31 words.
- The same rule holds for the downstream link, with the round trip to the next
  device.
- Every response must have passed the router's downstream receive framer and
  FIFO within (TIMEOUT - 1) x TICK_PERIOD core cycles of its request leaving
  the downstream transmit FIFO (interface specification, Tags and timeout).
  The link, that framer and FIFO, and any stop of rx_dn_clk while a response
  is on its way in all count toward that time. With both clocks running, the
  framer and FIFO take at most 10 rx_dn_clk cycles and 7 core_clk cycles
  (11 ns) from the response's end word at the rx_dn pins, so the end word
  must be at the pins by that much earlier. A later response can be taken
  as the answer to the tag's next owner.
- The next device must answer each request at most once. A late duplicate that
  arrives after its tag has been reused would be taken as the answer to the
  tag's next owner.

Metal-only changes
------------------

The block carries 83 clusters of spare cells over the whole standard-cell
area, so that a late functional fix can be made in metal alone. Every
cluster holds the same cells, all in the RVT flavour that three quarters of
the block's logic uses:

==========================================  ===================
Cells                                       In each cluster
==========================================  ===================
``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``  2 each
``NAND2x1``, ``NOR2x1``                     2 each
``AOI21x1``, ``OAI21x1``, ``AOI22x1``,      1 each
``OAI22x1``, ``XOR2x2``, ``XNOR2x2``
``AO22x1`` (2:1 select with an inverter)    2
``SDFHx1``, the block's scan flip-flop      2
``ICGx1``, the block's clock gate           1
``TIELOx1``                                 4
==========================================  ===================

The views hold the spare list, ``lar_router_spares.tsv``, with each spare's
instance, cell, cluster, origin and orientation; ``make views-check``
compares it with the final DEF. Spares are named
``spare_<cluster>_<cell>_<n>`` (``spare_c07_nand2_1``), so a query on
``spare_*`` finds them all, and a cluster's tie nets are
``spare_<cluster>_low_<n>``. Every row site lies within 30 um of a whole
cluster, counted as ``|dx| + |dy|`` to the cluster's farthest cell.

Every spare input is tied low through a tie cell of its own cluster: the
flip-flops' ``D``, ``SI``, ``SE`` and ``CLK``, and the clock gate's ``ENA``,
``SE`` and ``CLK``. The outputs are open. Spares, tie cells and tie nets are
marked dont_touch in the database, so repair and a later ECO must keep them.

A metal-only change keeps every cell and filler where it is and may use M1 to
M7. On M7 it must stay out of the 15 key-distribution columns, which belong
to the top. A spare flip-flop joins a clock by lifting its ``CLK`` from the
tie net and connecting it to a leaf net of the same domain's tree, the net
that clocks a register next to the cluster. For a gated register, the
cluster's ``ICGx1`` takes the leaf net on ``CLK``, the enable on ``ENA`` and
``scan_en`` on ``SE``, and its ``GCLK`` clocks the flip-flop. The extra load
moves the leaf net's other sinks by a few picoseconds, so the change must be
timed again in every mode and corner.

The spare flip-flops stay outside the scan chains (see Scan chains), so a
spare flip-flop taken into use is not scanned unless the change also threads
it into a chain, which needs new test patterns.

Estimates
---------

The SRAM macros have a typical Liberty view only, which the constraints use
at every corner with a 10% derate on its delays in place of the 5%. Its hold
check is one flat 50 ps, and the constraints raise every hold check at a
macro input by 10%, to 55 ps, at every corner, as an allowance for the growth
of the macros' hold requirement at the fast corner. These figures rest on the
view and are estimates:

- the arrival at the macro clock pins in the clock table, through the pins'
  capacitance, at the slow and fast corners
- every setup and hold slack of a path that starts or ends at a macro, and
  the macro-pin hold buffers of the hold report
- the power and IR figures, which take the stated 2.5 mW a macro
