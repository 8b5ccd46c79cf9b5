Run 015: macro clock buffers sized on extracted wires, release 1.0
===================================================================

The frozen RTL (commit 8ff9ad6) went through the whole flow with the flow of commit d49fcf2, first in the
working build folder from run 014's routed database (``make eco final``, the stages before it unchanged), then
from a clean clone of commit 184dc61 with an empty build folder and an empty HOME (``make signoff RUN=015``,
started at 07:49 UTC; the flow took 32 minutes at eight threads). The two final databases, DEFs and netlists
have the same checksums. The clean run's whole sign-off, its project reports and its generated documents are
the ones recorded here.

Cause and fix
-------------

Run 014 left six SRAM clock pins of core_clk 25 to 46 ps before the earliest register at the slow corner,
which took the tree's skew to 76.1 ps and the spread of the five trees in shift to 76.1 ps, against 60 ps. The
tree step aims each macro buffer 20 ps before its clock's mean register at the slow corner, on the placement
estimate, and that estimate puts the long macro wires slower than they route.

The routed ECO stage now measures the macro clock pins on the routed block's own extraction and sizes each
macro buffer again, to the same aim, where it lies more than 8 ps from it (``flow/macro_clock_eco.tcl``). The
first attempt read the pins at their aim, 268 to 294 ps, because the router's extraction reaches timing only
once it is written and read back as SPEF (``tools/README.rst``); with the SPEF read back for both corners, the
arrivals agreed with sign-off's extraction within 1 ps::

   clock_macro_20  BUFx12f  slow late arrival  227.6 ps, aim 271.1 ps
   clock_macro_21  BUFx12f                     224.7 ps
   clock_macro_23  BUFx8                       236.6 ps
   clock_macro_4   BUFx12f                     237.2 ps

Three rounds, each routed and extracted again, made 38 changes: 37 sizes and one delay buffer, ahead of
``clock_macro_50`` (tx_clk, already BUFx2 at 248.3 ps, then 267.0 ps against its aim of 267.3 ps). They left
every macro pin within 18 ps of its aim. A fourth round would have changed eight more: buffers that went back
and forth between BUFx4 and BUFx6f, because a resized buffer's net is routed again, on other layers, and its
tap's load changes with it. The ECO's extraction then read hold at +6.0 ps (+6.4 ps before) and setup met
after the ECO's setup repair.

A weakness of the step, seen after the run: the guard that keeps a buffer from getting a second delay buffer
looked for the name without the number that buffer insertion appends to it, so it never held. No buffer
needed a second one in this run. The guard was mended after the release (commit 9e93667): it now looks for a
driver of the buffer's input whose name begins with that name. A probe on run 015's final database found the
delay buffer ahead of ``clock_macro_50`` and none ahead of ``clock_macro_20`` or ``clock_macro_23``, where the
old test found none anywhere. The mended ECO, run again on run 015's routed database in the working build
folder (``make eco final``, 76 s), wrote an ECO database and DEF with the same SHA-256 as the release build's,
so the final stage was not redone and the layout of release 1.0 stands for the mended flow too.

Project clock report, run 014 to run 015 (``make targets``, the flow's extraction)::

   core_clk skew, slow corner     76.1 ps (registers 30.0)   to  44.8 ps (registers 25.0)
   core_clk skew, fast corner     34.4 ps                    to  33.0 ps
   spread of five trees (shift)   76.1 ps slow, 45.5 fast    to  47.2 ps slow, 45.5 ps fast
   insertion, slow corner         309.0 ps (core_clk)        to 304.5 ps (tx_clk)

The earliest sink of all five trees at the slow corner is now a tx_clk macro at 236.1 ps, the latest a tx_clk
register at 283.3 ps.

Sign-off result
---------------

The clean run's ``make signoff RUN=015`` ran from 07:49 to 10:31 UTC (2 h 42 min, peak 18 GB): the flow for
32 minutes, then the whole sign-off with ``--record`` beside the project's checks and views, then the two
generated documents. The sign-off took 2 h 1 min, most of it the constraint audits at the slow corner::

   PASS  design, size, placement, structure, grid, bench, macros, coverage, equiv, crossings, lvs, gatesim,
         parasitics, electrical, slack, corners, rtl, power, drc, mutants, routing, ir, goals
   PASS  exceptions   3 of 3 items passed, 7283 s
   PASS  clocks       27 of 27 items passed, 7286 s
   PASS  constrained  26 of 26 items passed, 7286 s
   PASS  sdc          33 of 33 items passed, 7290 s
   N/A   record       14 figures were written to runs/signoff.csv
   SIGNOFF PASS lar_router: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's own folder (the release run below compared it).
Setup is met in every mode and corner, worst +6.2 ps in func at the slow corner; hold worst +7.8 ps at the fast
corner (func, shift and capture). core_clk's port registers lie within 9.9 ps of their mean at the slow corner
(at most 32). Power 161.49 mW; static IR drop 2.72% on VDD and 2.64% on VSS, with the worst points at the SRAM
clock buffers ``clock_macro_23`` and ``clock_macro_25`` (run 014: 2.57% and 2.63%). Mutants 29 of 30 and 17 of
20; line and branch coverage 99.8% and 99.4%; 86,126 cells at sign-off's synthesis, 17,885 um2 of cells, die
45,404 um2, 1.0579e6 um of wire, 0 router markers.

Project reports
---------------

=================================  ==============================================  =======  ==============
Report                             Run 015                                         Verdict  Run 014
=================================  ==============================================  =======  ==============
SLVT share                         7,614 of 110,398 logic cells (6.9%)             PASS     6.9%
Utilization                        cells, taps and macros 67.4% of the core        figure   67.4%
Insertion, slow corner             at most 304.5 ps (tx_clk)                       PASS     309.0 ps
Skew per tree, slow corner         core_clk 44.8 (registers 25.0), hclk 5.7,       PASS     76.1 (30.0)
                                   rx_up 27.9, rx_dn 33.5, tx 47.2 ps
Skew per tree, fast corner         core_clk 33.0 (registers 21.0), others 6.3      PASS     34.4 (23.0)
                                   to 45.5 ps
Spread of five trees (shift)       47.2 ps slow, 45.5 ps fast                      PASS     76.1, 45.5
Hold buffers                       12,144, 992.30 um2, 5.55% of cell area          PASS     5.55%
Hold buffer attribution            every buffer with a cause, in all modes and     PASS     the same
                                   corners
TT hold, func, shift, capture      +11.9, +14.8, +14.8 ps                          PASS     +11.9, +15.7,
                                                                                            +15.7
Equivalence with the RTL           equal with scan held off                        PASS     the same
Scan shift, 16 chains              24,982 flops, 0 wrong bits                      PASS     the same
Control outputs after reset        8 of 8 known, RTL and netlist                   PASS     the same
Hand-off views and their check     every view loads, arcs within tolerance         PASS     the same
=================================  ==============================================  =======  ==============

The clock figures are the project's clock report on the flow's extraction. On sign-off's parasitics the
integration notes' tables (``make integration-figures RUN=015``) put the tree means within 5 ps of these
and the range over all sinks of the five trees at 48.5 ps slow and 44.1 ps fast. Those tables name commit
184dc61 as dirty: the run's ``--record`` had already written runs/signoff.csv, the only file changed.

The hold report's first build in this run took its slow and fast tables from the target report's, which
time on the flow's own extraction, while the document names sign-off's parasitics. Those six tables were
made again on sign-off's parasitics in the same build folder (``make hold-doc RUN=015`` after removing them),
and the Makefile now keeps the document's tables apart and remakes them when sign-off's parasitics change
(a commit after the release).

Release bars
------------

``signoff run signoff/lar_router.toml --release`` ran on the same build folder at commit b0968ca (commit
184dc61 with this run's record), from a clone inside the project's folder so that the lock was compared, with
its own output folder. It ran from 10:59 to 12:52 UTC (1 h 53 min), beside the hold report's tables, and ended
**SIGNOFF PASS**. Its report lists 37 inputs (the final DEF and GDS, the synthesized netlist, the three
constraint files, design.json, the RTL and the macro model and view); each one's SHA-256 equals the file at
commit b0968ca or in that build folder. A first attempt with ``--record`` was refused at once (a release
compares its figures with the record and cannot write it). Excerpt of its summary::

   signoff 1.6d: lar_router (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement, size, structure, design, grid, bench, equiv, crossings, coverage, macros, lvs,
         parasitics, electrical, slack (54 of 54), corners, gatesim, power, rtl, drc, ir, routing, mutants
   PASS  exceptions   3 of 3 items passed, 6735 s
   PASS  constrained  26 of 26 items passed, 6738 s
   PASS  clocks       27 of 27 items passed, 6738 s
   PASS  sdc          33 of 33 items passed, 6741 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lar_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the recorded run (setup +6.2 ps, hold +7.8 ps, 161.49 mW, IR 2.72%, mutants 29 of 30
and 17 of 20). Notes that it printed and that stand as limits of this sign-off: the rtl check compared 262 of
83,198 points (in the downstream receive framer) on 20,000 random cycles rather than by proof; the drc check ran
the deck on 100 of the die's 496 windows; paths through the register-file macros are estimates on its
typical-only view; the static IR drop has ideal supplies at the 14 M7 pin shapes of each rail.
