Run 014: macro clock buffers beside their taps, decided constraint audits, hand-off views
=========================================================================================

The frozen RTL (commit 8ff9ad6) went through the whole flow again with the flow of commit 9cd230f, once in the
working build folder (``make synth floorplan place cts route eco final``, about 40 min at eight threads beside
other jobs) and once from a clean clone of that commit with an empty build folder and an empty HOME
(``make signoff RUN=014``). The two routed databases have the same checksum. The whole sign-off of the clean
run is the one recorded here; the project reports, the views and the generated documents ran on the working
build folder's copy of the same layout, with the clean run's sign-off parasitics for the hold report and the
integration figures.

Cause and fix
-------------

Run 013's clock report put core_clk's registers 56.2 ps apart at the slow corner. The tree step's own reports,
added after each stage of the hook behind the tree, showed where the spread came from::

   Clock trees as built:                 core_clk  219.8  211.1  229.6     -      -     18.5
   Clock trees with the macro buffers:   core_clk  228.6  213.0  261.8  191.5  215.5   70.3

Each SRAM's clock buffer stood at its macro, so the wire from the tapped tree net to the buffer, up to 60 um,
loaded that net and made every register below it late. The buffer now stands beside the net that it taps,
and the long wire hangs on the buffer's output::

   Clock trees with the macro buffers:   core_clk  222.6  211.1  237.1  191.6  233.3   45.5

The first routed layout with that change (registers 30.2 ps apart at the slow corner) still showed the macro
pins up to 56 ps before the registers at the slow corner and within 12 ps at the fast one: the tuning aimed
them at a measure halfway between the fast early and the slow late edge, and a long wire's delay scales less
between the corners than a buffer's. They are now aimed 20 ps before the register mean at the slow corner,
with BUFx8 and BUFx12f allowed and taps up to 80 um away.

A second idea, moving whole gated branches and leaf buffers to other tree nets by their registers' offset
from the mean, was tried on run 013's database and dropped: every round left the registers further apart
(67.8 ps before, 80.0 and 126.1 ps after), because the moved loads slowed the nets that took them.

Constraint audits
-----------------

Run 013's audit of func at the slow corner ran past its time-out. Its log showed it timing every port
alone, at one to three seconds a search, and reading the func constraints took 320 s, because each of the
21 reference-pin queries and the five register queries came after a port delay or an exception and sent the
timer through the whole block again. The constraints now find each clock's reference pin and each clock's
registers once, before the first port delay and exception (commit db77562), which took the reading to 141 s;
the exceptions stay as they were and synthesis gives the same 86,168 cells. A trial of starting the
crossing exceptions from the launching registers instead of from whole clocks halved the time of a port
search, but synthesis then found fewer of those registers in its own netlist and gave 88,570 cells, so it was
taken back. With the tripled time-out, the four checks decided on run 013's layout in a run of their own
(2 h 10 min at four jobs beside the flow)::

   PASS  exceptions   3 of 3 items passed, 7765 s
   FAIL  clocks       27 of 28 items passed, 7769 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
   PASS  constrained  26 of 26 items passed, 7770 s
   PASS  sdc          33 of 33 items passed, 7777 s

The port register skew of core_clk passed there, so its pending row went.

Sign-off result
---------------

The clean run's ``make signoff RUN=014`` started at 03:09 UTC; the flow took 39 minutes beside the working
build, and the whole sign-off began at 03:48. Every check that had ended when this record was written
passed::

   PASS  lock, size, placement, structure, design, grid, bench, equiv, coverage, crossings, macros, lvs,
         gatesim, parasitics, electrical, corners, slack, drc, power, rtl, routing, mutants, ir

Setup is met in every mode and corner, worst +6.2 ps in func at the slow corner (the enable of
``u_core.u_range_table.g_entry[65].u_gate.u_icg``), against +3.9 ps in run 013. Hold is met in every mode and
corner, worst +8.3 ps at the fast corner (``u_core.u_forward_packer.tag_table_write_address[4]``, scan input),
against +0.7 ps. No pin is over a slew limit. Power is 161.5 mW (56.5 mW of cells and the 105 mW stated for
the macros), the same as run 013's 161.1 mW, but the static drop rose from 1.47% to 2.57% on VDD and from
1.15% to 2.63% on VSS, still within 3%; its cause was not traced. The mutants check of this run, on the
testbench before commit fcef2c0, caught 29 of 30 and 15 of 20 as before.

The constraint audits of the three modes at the slow corner then decided, after 127 minutes::

   PASS  exceptions   3 of 3 items passed, 7626 s
   PASS  clocks       27 of 27 items passed, 7631 s
   PASS  constrained  26 of 26 items passed, 7631 s
   PASS  sdc          33 of 33 items passed, 7636 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       11 of 12 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
           exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL lar_router (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Every check of the design passed, core_clk's port register skew included. The one failure is the record:
``make signoff`` did not pass ``--record``, so the audit's four new figures are not in ``runs/signoff.csv``,
and the run wrote no row. The target now passes ``--record``. The lock is not applicable in a clone outside
the project's own folder. Figures: 86,126 cells at sign-off's synthesis, cell area 17,886 um2, die
45,404 um2, 161.55 mW, 1.0579e6 um of wire, setup +6.2 ps, hold +8.3 ps, 163,810 timed endpoints, 15
exceptions over 280 endpoints. The project's steps of ``make signoff`` after the sign-off
did not run in the clean checkout. The reports, views, documents, the scan shift, the project's own
equivalence run (``make equiv``: equivalent with scan held off) and the reset simulation (``make xcheck``:
all 8 control outputs known from 6 cycles after reset) ran in the working build on the same layout. There, the chain trace that
the scan shift simulation and the integration figures share stopped at a CKINVDCx16 that the repair had put
on chain 15, 117 flops short of its scan input; with the trace fixed (commit f2ced9f) ``make scan-sim``
passes (all 16 chains, 24,982 scan flops, 4,058 shift cycles). The clean checkout has the old trace, so its
scan shift would stop at this chain; its steps after the sign-off were stopped before they ran.

Project reports
---------------

=================================  ==============================================  =======  ==============
Report                             Run 014                                         Verdict  Run 013
=================================  ==============================================  =======  ==============
SLVT share                         7,614 of 110,397 logic cells (6.9%)             PASS     8.9%
Utilization                        cells, taps and macros 67.4% of the core        (figure) 67.4%
Insertion, slow corner             at most 309.0 ps (core_clk)                     PASS     343.0 ps
Skew per tree, slow corner         core_clk 76.1 (registers 30.0), hclk 5.7,       FAIL     80.3 (56.2)
                                   rx_up 27.9, rx_dn 30.5, tx 49.0 ps
Skew per tree, fast corner         core_clk 34.4 (registers 23.0), others 6.3      PASS     64.0 (48.4)
                                   to 45.5 ps
Spread of five trees (shift)       76.1 ps slow, 45.5 ps fast                      FAIL     87.5, 67.1
Hold buffers                       12,144, 992.30 um2, 5.55% of cell area          PASS     5.41%
Hold buffer attribution            every buffer with a cause, in all nine modes    PASS     34 without
                                   and corners
Worst hold, own report             +8.3 ps (fast corner, func, shift, capture)     PASS     -1.5 ps
TT hold, func, shift, capture      +11.9, +15.7, +15.7 ps                          PASS     +8.7 in each
Hand-off views and their check     every view loads, arcs within tolerance         PASS     none
=================================  ==============================================  =======  ==============

The hold figures come from ``doc/hold_report.rst`` (``make hold-doc RUN=014``), which now times every mode
and corner on sign-off's parasitics; run 013's -1.5 ps was read on the flow's own extraction, which leaves out
via resistance.

Hold buffers by cause, run 013 to run 014: scan 8,454 to 7,321, register 1,709 to 1,091, I/O 873 to 1,577,
macro 549 to 2,004, crossing 178 to 151. The tighter register tree cut the scan and register-to-register
buffers; the macro clock pins, now 20 ps before the register mean at the slow corner where run 013 left most
of them 25 to 45 ps before it, take four times as many buffers at their 50 ps hold. By the hold report's
measure 8,201 of the 12,144 buffers are needed in no mode or corner once routed, which says that the repairs
on the placement estimate pad more than the extracted wires need; the repair margin was not changed.

What is left
------------

The core_clk skew and the spread in shift miss at the slow corner only, by the early clock pins of five local
store banks and one forward store bank (210 to 231 ps against the earliest register at 256 ps). Their buffers
drive long wires whose delay the placement estimate overstates: the tree step read them 8 to 37 ps after
their aim, and routed they are 25 to 46 ps before the earliest register. This is the third attempt at the core_clk skew (run 013, the buffers beside
their taps at the halfway measure, and this one), so the misses stay in ``signoff/pending`` with these
figures. Tuning the macro buffers once more on extracted wires, in the routed ECO stage, is the next step.
