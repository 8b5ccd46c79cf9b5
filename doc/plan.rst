Orvieto-LAR design plan
=======================

``lar_router`` is the Interlaken Look-Aside cascade router of a search
coprocessor. It takes host requests from the upstream link, classifies up to
two per core cycle against a range table, serves each on the local search
engine or forwards it to the next device in the cascade, and returns every
result to the host in request order. The block is hardened as one flat level
in ASAP7, with 42 two-clock register-file macros, five clock domains and full
scan. What the ports and registers do is specified in the Orvieto-LAR
interface specification; this plan covers the implementation.

Data flow
---------

::

   up_rx --> rx_framer --> cdc_fifo --+--> classifier --+--> engine_if --------> se_req
            (rx_up_clk)   (4 macros)  |   range_table   |    se_rsp --> local store (16)
                                      |                 +--> forward_packer --> cdc_fifo --> tx_framer --> dn_tx
                                      |                 |                       (4 macros)   (tx_clk)
                                      |                 +--> reorder_window (512 records, ready map)
                                      |
   dn_rx --> rx_framer --> cdc_fifo --+--> response_matcher --> tag table (2), forward store (8)
            (rx_dn_clk)   (4 macros)
                                           merge --> cdc_fifo --> tx_framer --> up_tx
                                                     (4 macros)   (tx_clk)

Every request taken from the upstream FIFO takes a sequence number, rejected
ones too, because their error results return in order with the others. The
admission stage reads the FIFO only when every resource that the words
already in flight could need is reserved (two window entries, one tag in each
bank, two local queue entries and one downstream FIFO word per word). The
pipeline behind it therefore never stalls, and no stall signal crosses a
256-bit datapath. The merge likewise issues a head only with an entry
reserved in the host transmit FIFO.

Clocks and modes
----------------

=========  ==========  ===============================  =====================================
Clock      Period      Source                           Relation
=========  ==========  ===============================  =====================================
core_clk   640 ps      chip PLL, line rate / 16.5       main clock
hclk       1280 ps     clock generator, core_clk / 2    synchronous, rising edges aligned
rx_up_clk  649.7 ps    upstream PCS                     asynchronous
rx_dn_clk  649.7 ps    downstream PCS                   asynchronous
tx_clk     649.7 ps    transmit PLL, both framers       asynchronous to core_clk
=========  ==========  ===============================  =====================================

649.7 ps is 1/1.539 GHz rounded down, so the constraints are never easier than
the line clock. Every clock carries 20 ps of setup and 8 ps of hold
uncertainty, and every corner 5% OCV early and late. The macros have only a
typical Liberty view, so their instances get a 10% derate on their delays. The
view also has one flat 50 ps hold check, while a macro's hold requirement grows
at the fast corner, so every hold check at a macro input is raised by 10%, to
55 ps, at every corner.

There are two modes. ``func`` times the five clocks above. ``shift`` creates
one clock, ``test_clk``, at 5 ns on all five clock ports with ``scan_en``
held at 1. A third set of constraints, ``capture``, times the scan capture
cycle: the same test clock on all five ports and none of the functional hold
exceptions on the crossings. ``scan_en`` is free there, with an input delay of
30 ps to 1 ns after the test clock edge, so that its change between the last
shift edge and the capture edge is timed through its tree to every scan flop
and clock gate, for setup and hold. A Gray pointer flop feeding a
synchronizer is hold-checked in neither func (false hold path) nor shift
(``scan_en`` high), so without it new data could race through on the capture
edge when the trees of two domains differ by their skew and OCV (review
finding S5). The flow repairs hold in all three.

Throughput
----------

Sixteen lanes at 25.78125 Gb/s carry 394.03 Gb/s after 64b/67b coding, which
is 1.539 G words of 256 bits a second, the rate of the PCS clocks. The core
moves one 256-bit beat per cycle on each input and at the merge, which is
256 bits x 1.5625 GHz = 400 Gb/s, so it is never the bottleneck.

A burst of n data words takes n + 2 words on the link, so at most 8 of 10 words
carry data. The host link can therefore return at most
0.8 x 1.539 / 1.5625 = 0.79 results per core cycle, while the upstream link can
bring up to two requests per data word, 1.58 per core cycle. In steady state
the host link's result rate sets the request rate, and xoff holds the host
back (finding R1 of the design review).

The merge's rate cannot be seen on the host link, because the host transmit
FIFO fills in about 600 core cycles, after which any merge runs at the link's
rate. ahb_regs therefore holds two counters, results written into the host
transmit FIFO and core cycles in which the head result was ready and the FIFO
had a free reserved entry, and the sustained workload turns them into
``FIGURE merge_gbps`` (goal: at least 394).

Units
-----

===================  ============  ====================================================
Unit                 Domain        Job
===================  ============  ====================================================
rx_framer (x2)       rx_up_clk,    input registers at the pins, burst state, CRC24 in two
                     rx_dn_clk     stages, writes data words into its crossing FIFO and
                                   commits at a good end word
cdc_fifo (x4)        two clocks    128 x 256 from four macros, Gray pointers through
                                   two-stage synchronizers, reset handshake
admission            core_clk      resource reservation, reads the upstream FIFO
classifier           core_clk      two slots a cycle against every range entry (four
                                   comparators per entry), lowest matching entry wins
range_table          core_clk      RANGE_ENTRIES entries in flops, written from AHB
                                   through a staging register and a one-cycle commit
reorder_window       core_clk      512 sequence records (kind, tag, written) and a
                                   512-bit ready map in flops
tag_pool             core_clk      256 tags in two banks of 128 by the tag LSB, age per
                                   awaiting tag, timeout and quarantine
engine_if            core_clk      local request queue to the engine, engine results
                                   into the local result store
forward_packer       core_clk      forwarded slots of one word into one downstream word
response_matcher     core_clk      tag lookup, host tag restored, forwarded store write,
                                   timeout results
merge                core_clk      head pointer, one advance a cycle, store read, host
                                   transmit FIFO write
tx_framer (x2)       tx_clk        bursts of up to 8 words, CRC24 in two stages, output
                                   registers at the pins, xoff pause
ahb_regs             hclk          AHB-Lite slave, configuration, range table access,
                                   counter reads
event_counters (x3)  rx_up, rx_dn  counters of the asynchronous domains, read through a
                     and tx        request and acknowledge snapshot
===================  ============  ====================================================

Two latencies are fixed by the architecture. The head advance (the readiness
select over 512 entries and the pointer increment) closes in one core cycle,
and a ready head result reaches the host transmit FIFO's write port within 5
core cycles. A result is marked ready one cycle after its store write, so the
merge never reads an entry in the cycle in which it is written.

The RTL keeps SRAMs, clock gates and synchronizers behind wrappers
(``sram_128x64_2clk``, ``clock_gate``, ``sync_bit``, ``sync_gray``,
``reset_sync``). Every register bank with a load enable is clocked through a
``clock_gate`` whose test enable is ``scan_en``.

Memories
--------

All 42 macros are ``fakeregfile_128x64`` (two-clock 1R1W, 8.36 x 33.6 um, 212
pins on the west edge on M4, 218 ps clock to output, 50 ps setup and hold).
Writes are whole words, so ``wmask_in`` is tied high in the wrapper. The kit's
simulation model has other ports, so the project has its own.

============================  ============  ======  ===========  ==========
Memory                        Organisation  Macros  Write clock  Read clock
============================  ============  ======  ===========  ==========
upstream receive FIFO         128 x 256     4       rx_up_clk    core_clk
downstream receive FIFO       128 x 256     4       rx_dn_clk    core_clk
host transmit FIFO            128 x 256     4       core_clk     tx_clk
downstream transmit FIFO      128 x 256     4       core_clk     tx_clk
tag table                     256 x 64      2       core_clk     core_clk
local result store            512 x 256     16      core_clk     core_clk
forwarded result store        256 x 256     8       core_clk     core_clk
============================  ============  ======  ===========  ==========

The tag table's two macros are the two tag banks, so two forwards in one
cycle always write different macros. The range table is compared in parallel
and stays in flops.

Window and tag sizes
--------------------

At the host link's 0.79 results per core cycle, the 512-entry window covers
512 / 0.79 = 650 core cycles (415 ns) from a request being taken to its result
leaving the merge. The 256 tags cover a forwarded round trip of 256 / 0.79 =
325 core cycles (208 ns) when every request is forwarded. Longer engine or
cascade latencies lower the request rate through admission and xoff, but
never lose a request.

Crossings
---------

- Each cdc_fifo passes Gray pointers through ``sync_gray``, and its data words
  are qualified by the synchronized pointer. The receive framer commits a
  burst only at its end with a good CRC and rewinds on a bad one, so the core
  only sees good words. The Gray pointer that crosses steps by one entry per
  write clock toward the committed pointer, because a jump of several entries
  changes several Gray bits at once (finding R2).
- A reset of either side of a cdc_fifo is a handshake. The side entering reset
  raises its in-reset flag and holds its Gray pointer. The other side stops,
  clears its pointer and its synchronized copy, keeps that copy at zero while
  the flag is seen, and returns an acknowledge. The side in reset clears its
  pointer only after the acknowledge, and drops its flag at least 6 of its
  cycles later, so that the zero has passed the synchronizer before the other
  side looks at the pointer again. Both sides resume once the acknowledge has
  dropped and both resets have ended (finding R5 and the second review's
  case 3).
- Counters in asynchronous domains are read through a request and acknowledge
  snapshot. If the domain is in reset, or no acknowledge has come within 64
  hclk cycles, the AHB read ends with ERROR (finding R10).
- xoff requests (core to tx) and received xoff (rx to tx) are single bits
  through ``sync_bit``.
- hclk and core_clk are one synchronous pair and are timed both ways. AHB
  writes to the range table and the configuration are ordinary synchronous
  transfers, handed to the core as toggles.

Every asynchronous crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. Gray pointer bits are
bounded at 580 ps, the 640 ps core period less the 60 ps skew budget, so that
the bits of successive pointer values arrive in order even into tx_clk, whose
649.7 ps period is longer than the source's (finding R9). Single-bit
handshakes and resets are bounded at one destination period, and snapshot data
at one hclk period. There are no clock groups and no blanket false paths.

Flow control margins
--------------------

The upstream receive FIFO asks for xoff above XOFF_LEVEL words. After the
level is crossed, words still arrive for: the core's view of the level (3
cycles), the xoff request register and its synchronizer into tx_clk (3), the
next control word of the host transmit framer (up to 9 words), the host's
burst in progress (up to 10 words) and the link round trip R in words. A burst
needs 8 free entries to be accepted, so
XOFF_LEVEL <= 128 - 8 - (25 + R). The reset value 64 allows a round trip of
31 words, about 20 ns; the integration notes give the rule.

Timeout and drain
-----------------

Tags age on a tick of TICK_PERIOD core cycles and time out after TIMEOUT
ticks. The reset values, 256 and 15, give 3,840 cycles (2.46 us). A timed-out
tag is kept out of the pool until the merge has read its timeout result, its
request has left the downstream transmit FIFO, and another TIMEOUT ticks have
passed since it left (the second review's cases 1 and 2). The pool sees a
request leave only after its timeout, so each tag keeps the highest TIMEOUT
since its tag table write (four registers a tag) and the quarantine counts
that, never less than TIMEOUT as it stood at the departure. A response must
have passed the downstream receive framer and FIFO within TIMEOUT - 1 tick
periods of its request leaving the downstream transmit FIFO, so a stop of
rx_dn_clk while it is on its way in counts too, and the next device must
answer each request at most once. Turning the timeout off stops the ticks
alone: a tag whose age has run out still gets its timeout result, and a
quarantine holds until ticks come again. The protocol models showed that a duplicated response that arrives after
its tag has been released answers the tag's next owner; quarantining every
answered tag would prevent it but would cap forwarding at 256 requests a
timeout period, so the rule is put on the next device instead. After a core reset the
classifier takes nothing for DRAIN core cycles (reset value 4096, 2.6 us,
longer than the default timeout), and during that time the matcher and
engine_if drop everything, so results from before the reset never land on
reused sequence numbers or tags (finding R4).

Resets
------

Each domain has its own active-low reset pin, taken through ``reset_sync``
(two flip-flops of its own clock) into a synchronous reset. ASAP7 scan flops
have no asynchronous reset, so every register resets synchronously or not at
all. A reset of one domain alone clears that domain and flushes both sides of
every crossing FIFO that it touches. The interface specification gives what
each reset loses and when each port takes transfers again.

``se_req_valid``, ``se_rsp_ready``, ``up_tx_valid`` and ``dn_tx_valid`` come
from registers that the reset clears one edge after the domain enters it, so
each port is also gated by the domain's synchronized reset. The four ports
are low from the edge at which the domain enters reset.

Scan and test
-------------

Full scan with 16 chains, declared in the RTL with outputs tied low:

=========  ======  ==============================================
Domain     Chains  Notes
=========  ======  ==============================================
core_clk   11      lengths within 5% of each other
hclk       1
rx_up_clk  1
rx_dn_clk  1
tx_clk     2       one for each transmit framer and its FIFO side
=========  ======  ==============================================

A chain never crosses a clock domain and never ends on a synchronizer's first
stage. Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. In ``shift`` the five trees run
from one test clock, so they are built to one common insertion target.

The spare flops (``spare_*``) stay outside the 16 chains, because stitching
them in would reorder the chains of the flow's layout.
The scan shift simulation names them as an exception and fails if one of them
sits on a chain or has its scan input or scan enable untied.

Floorplan
---------

The outline is a 2:1 rectangle, wide side east to west along the data flow,
at 62% utilization of the scan netlist's cells and macros. It was computed
from the frozen RTL's netlist and is now fixed in the floorplan script:

===========  ======================  ==========
Outline      Width x height (um)     Area (um2)
===========  ======================  ==========
Core         298.134 x 149.040       44,433.9
Die          300.294 x 151.200       45,404.5
===========  ======================  ==========

The die adds a 1.08 um margin on every side. The scan netlist holds 27,553 um2
of cells and macros (13,934 um2 of cells, 1,821 um2 more once the flops are
scan flops, and 11,798 um2 of macros).

- West band: upstream receive framer behind the ``up_rx_*`` pins in the north
  half of the west edge, host transmit framer behind the ``up_tx_*`` pins in
  the south half, and the upstream receive FIFO and host transmit FIFO macros
  just inside them.
- East band: the mirror, with the downstream framers and FIFOs.
- North centre: the local result store under the engine pins, with engine_if.
- Centre: classifier and range table, with the tag table and forwarded store
  toward the east, where responses arrive, and the reorder window and merge
  toward the west, where results leave.
- South centre: ahb_regs and the clock entry points.
- Macros stay unrotated (R0 or MY) so that their M4 pins escape along M4,
  grouped in back-to-back pairs whose pin edges face a channel toward the
  logic they serve. Channel width and halos follow from a pin-access count in
  the floorplan script, which finds every macro by query.
- One third of the M7 tracks is kept for the chip's key-distribution bus, as
  evenly spaced vertical M7 routing blockages across the block. Signals route
  on M1 to M7.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, denser over the macro groups,
and M7 straps in the block's share of M7, which carry the block's supply pins.
Each macro is taken at 2.5 mW for IR analysis, 105 mW for all 42. The kit's
macro Liberty gives each clock pin 1.345 pJ a transition, about 8.4 mW a macro
(finding R6), so the flow makes a run-time copy of that Liberty, outside the
repository, with every timing arc and no internal power. Power and IR figures
that rest on it are estimates. Static IR drop must stay within 3% of the
supply on VDD and on VSS.

Clock trees and hold
--------------------

Every tree has at most 380 ps of insertion delay and at most 60 ps of skew
over all its sinks, macro clock pins included, and all five trees are built to
one insertion target so that in ``shift`` the paths between domains see no
more than the skew inside one. hclk is balanced to core_clk. The tx_clk tree
runs from the south pin to both framers. The macros need 55 ps of hold on
every input at every corner (see Clocks), so their clock pins are taken off the register
tree at a point that clocks them early within the skew window, 20 ps before the
register mean at the slow corner. Each macro gets a buffer of its own, which
stands beside the tree net that it taps, so that the long wire to the macro
hangs on that buffer and not on the tree: a buffer placed at its macro loaded
the tapped net with the whole wire and spread the registers from 18 to 49 ps.
Clock buffers use LVT, with the clock wire estimate set for M5 and M6.

The tree step aims the macro buffers on the placement estimate, which puts the
long macro wires slower than they route: in run 014 six core_clk SRAMs came
25 to 46 ps before the earliest register once extracted. The routed ECO
therefore sizes every macro buffer again on the extracted wires of the routed
block, to the same aim, for each one more than 8 ps from it, in up to three
rounds, each routed and extracted again; a buffer that no size can make late
enough gets a delay buffer ahead of it. The buffers stay where they stand, so
only their own nets are routed again. After routing the trees need not keep
their common target (in run 023 tx_clk and rx_up_clk ran about 18 ps earlier
than core_clk), so no macro pin may also come more than 55 ps before the
latest register of all five trees, which keeps the five trees within 60 ps of
each other in shift. A size already tried is judged by the arrival it gave.

Port budgets count from the mean clock arrival at a clock's port registers,
and each port register stays within 32 ps of that mean. Registers behind a
clock gate come a level later, so after the tree a gate whose port registers
lie over 8 ps from the mean takes an earlier tap, or a buffer in front when it
is early.

The last setup misses are repaired on the routed database, in a routed ECO
stage that times extracted wires and routes its changes; the scan enable tree,
which func holds by case analysis, is repaired with that case analysis lifted,
behind the tree, after global routing and in the ECO. The same stage then
repairs hold at the SRAM inputs alone, to the 10 ps margin of the earlier
stages. Detailed routing can take a few of them below zero at the fast
corner, where the extracted wires read them slightly better than sign-off
does, while they read most other hold paths worse, so a repair of every
endpoint there would pad thousands of paths that sign-off passes.

Hold buffers must stay under 7% of standard-cell area. Each one is attributed
to a cause (crossing, macro pin, scan, I/O) by the endpoints it serves, and the
hold report gives the area per corner, mode and cause. SLVT cells stay at or
under 25% of cells.

Spare cells
-----------

An ECO adds spare clusters to the flow's routed layout and keeps every other
cell where it is, so that a late fix can be made in metal alone. The mix of a cluster follows the block's own cell use and what a
small fix needs: inverters and buffers in two drive strengths, NAND2, NOR2,
AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2, two AO22 for a 2:1 select (the
library has no mux), two of the block's scan flip-flops (``SDFHx1``, 23,924 of
its 24,981 registers in run 021) and one of its clock gates (``ICGx1``).
All are RVT, the flavour of 82,517 of the flow's 109,750 logic cells in run
021. Four
``TIELOx1`` cells tie a cluster's 53 inputs, so that no tie net has more than
14 loads. A cluster has 23 spares and 4 tie cells, 3.237 um2.

Every row site must lie within 30 um, counted as ``|dx| + |dy|``, of a whole
cluster, that is of the cluster's farthest cell. Placed by legalization next
to their centre, a cluster's cells spread up to about 6.5 um from it, so a
centre must lie within about 24 um of every site. The centres start from a
staggered lattice, rows 17 um apart with points 34 um apart along a row and
every other row offset by 17 um. Its covering radius in ``|dx| + |dy|`` is 17
um, one point for every 578 um2. Each point may move up to 5 um to the spot
with the least logic density and routing use around it that still has one and
a half times a cluster's area of filler and decap to clear, which keeps
within the 24 um. A point that falls on a macro is dropped, and a centre is
added wherever a site would otherwise lie farther than 24 um. On run 021's
layout ten were added so, five along the south edge, three along the north
edge, one on the west edge and two beside macros.

A centre also keeps 6 um in x and 4 um in y from every SRAM clock buffer
(``clock_macro_*``). In run 019 a cluster stood on the rows of
``clock_macro_21`` to ``clock_macro_25``, at the east edge of the local store,
and sign-off's static IR drop at ``clock_macro_25`` rose from 2.63% to 2.70%
of the supply on VSS, although all the spare and tie cells together drew 0.28
uW. With that cluster moved 6 um south, VSS read 2.63% again.

On run 021's layout this gives 83 clusters: 1,909 spares and 332 tie cells,
268.7 um2, which is 1.51% of the other 17,794.4 um2 of logic cells (the aim
was 1% to 2%). Around the chosen centres the logic fills 45% of the rows
against 59% over the block, and the routing uses 16% of the M2 to M7 tracks
against 27% (``eco/plan_spares.py`` on the flow's final DEF). The farthest row
site lies 26.2 um from a whole cluster.

RTL freeze
----------

The RTL is frozen at commit 8ff9ad6, with ``RANGE_ENTRIES`` at 80. Synthesis
of that commit gives 86,168 cells, 24,982 of them registers, and 25,491.8 um2
with the macros. The last changes before the freeze took the late engine
inputs off wide loads and clock-gate enables: the request side now alternates
between two held registers behind a select, and the result registers are
gated by the registered ``se_rsp_ready``. A later RTL change needs a reason from a report, a review finding or a failing
test. Run 021 took four repairs, each with a test that failed before it (the
testbench run ``registers``), and synthesis then gave 85,303 cells, 24,981 of
them registers.

The block is one flat level, so timing across a hierarchy of partitions does
not arise: sign-off times the whole netlist at once in every mode and corner.

Verification
------------

The ordering rules (sequence allocation, tag allocation and return, response
matching and the in-order merge) are model-checked in Murphi (see
Orvieto-LAR protocol models). The self-checking testbench is written from the
interface specification by a different author from the RTL, with a reference
model that predicts every result word, and runs a sustained workload that
gives the merge rate and the activity for power.
