Run 017: hold buffer recovery ECO, release 1.1
===============================================

Release 1.0's final layout (run 015) was rebuilt in the working build folder from the frozen flow (``make synth
floorplan place cts route eco final``, 17 minutes at eight threads), and the recovery ECO was applied to a copy
of it (``make recovery``, in ``build/recovery``). The flow's stages and scripts are those of release 1.0; the
ECO is ``eco/hold_recovery.tcl`` with the list ``eco/hold_removals.tsv``, chosen by ``make recovery-select``.

Why the flow padded
-------------------

Release 1.0 holds 12,144 hold buffers (992.30 um2, 5.55% of the standard-cell area), added by five repair
passes with the flow's 10 ps hold margin at the slow and fast corners loaded together. Of each pass, the ECO
took out:

==============================================  ========  ==========  ================  ===============
Pass                                            Added     Area (um2)  Removed           Kept
==============================================  ========  ==========  ================  ===============
func behind the tree (placement estimate)       5,517     470.12      2,299 (42%)       3,218
shift behind the tree (placement estimate)      614       56.02       406 (66%)         208
func at global routing                          3,082     243.25      2,863 (93%)       219
shift at global routing                         1,963     152.08      1,843 (94%)       120
capture at global routing                       968       70.83       948 (98%)         20
==============================================  ========  ==========  ================  ===============

The passes at global routing came after the tree's own pass had already padded the same paths, and nearly all
of what they added is needed nowhere once the block is extracted. We timed every buffer of release 1.0 in func
at the fast corner on the three parasitics that the flow and sign-off use (``make recovery-estimate``,
``eco/estimate_check.tcl``). Against sign-off's extraction, the placement estimate reads the hold slack
through the tree pass's buffers a median 0.5 ps worse, but 37.5 ps worse at the tenth percentile and up to
81.5 ps worse; the global routes' estimate reads the slack through its own passes' buffers a median 1.5 ps and
at the tenth percentile 8.3 ps worse. Each pass then added the 10 ps margin on top. So the tree pass padded
paths whose estimate was far too pessimistic, and the later passes, on a closer estimate but with the full
margin again, padded the same paths a second time. Of the 3,785 buffers kept, at least 3,127 are needed in func
at the fast corner, most of them on scan inputs.

A new full build would repair hold once, after global routing, with a margin of about 6.5 ps, with each mode
and corner in a session of its own (as sign-off times them), and would finish with a recovery like this one on
the extracted wires. The frozen flow stays as it is, so that ``make`` still rebuilds release 1.0.

Choice of the buffers
---------------------

Need is judged on sign-off's extracted parasitics of release 1.0 (``signoff run --only parasitics,slack``,
which gave setup +6.2 ps and hold +7.8 ps, as run 015), in all nine modes and corners, each timed in a session
of its own. Our timing matches sign-off's worst hold slack in every one of the nine to 0.05 ps (func fast
+7.804 ps in both).

A buffer is a candidate when, in every mode and corner that times a path through it, its slack less its own
delay keeps the margin. 10,396 of the 12,144 were. Since need judged one buffer at a time fails for two buffers
on one path, every candidate was then removed at once in each of the nine sessions (``eco/removal_check.tcl``)
and the block timed again. Each endpoint under the margin takes back the removed buffers on its path, largest
delay first, until their delays cover its deficit. A buffer whose driver has less than 25 ps of setup slack is
taken back too, because the driver then sees the joined net's whole wire.

======  ========  ==================================  ==========
Round   Removed   Endpoints under 6.5 ps (9 views)    Taken back
======  ========  ==================================  ==========
1       10,396    7,916                               2,026
2       8,370     36                                  11
3       8,359     0                                   0
======  ========  ==================================  ==========

21 of the buffers taken back were for setup at their drivers. The sessions time a joined net without wires,
which makes its paths early and hold pessimistic by the wire's delay.

Margin. The selection cannot see what the router does to the joined nets' new wires and to their neighbours.
We bounded that by the difference between two extractions of the same wires on release 1.0: the router's own
and sign-off's. Through 999 of 1,000 buffers they differ by at most 6.2 ps in hold slack (slow corner, shift
and capture) and 4.0 ps at the fast corner where hold binds; the worst single buffer differs by 15.6 ps. One
rerouted net is a far smaller change than a second extraction of every wire, so 6.5 ps, above that tenth of a
percent in every mode and corner, is kept over sign-off's zero, where the flow's repair kept 10 ps on an
estimate.

Removed and kept, by cause (the list's and the hold report's counts):

==========  =======  ==========  ================  ===============
Cause       1.0      Area (um2)  Removed           Kept
==========  =======  ==========  ================  ===============
Crossing    151      13.05       123 (10.19)       28 (2.86)
Macro pin   2,004    165.85      1,157 (96.08)     847 (69.77)
Scan        7,321    586.92      4,815 (363.90)    2,506 (223.02)
I/O         1,577    139.98      1,273 (110.04)    304 (29.95)
Register    1,091    86.50       991 (77.61)       100 (8.89)
All         12,144   992.30      8,359 (657.82)    3,785 (334.48)
==========  =======  ==========  ================  ===============

The ECO
-------

``eco/hold_recovery.tcl`` reads the release database, checks that every listed instance is a hold buffer of
that cell, takes out the fillers and the 8,359 buffers, and routes the 6,822 joined nets incrementally::

   Hold recovery: 8359 hold buffers to remove, 657.82 um2
   [INFO RSZ-0026] Removed 8359 buffers.
   Hold recovery: 8359 cells removed, 6822 joined nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 113325 filler instances.
   Hold recovery: 3785 hold buffers kept in the record

Detailed routing took five passes, from 148 violations to none, with no open. The wire length fell from
1,057,910 to 1,051,861 um. The final stage (fill, report, GDS) runs as the flow's, in the recovery build.

Sign-off result
---------------

``signoff run signoff/lar_router_recovery.toml --record`` on the recovery build ran from 21:55 to 22:57 UTC
(62 minutes, all cores) and ended::

   PASS  frozen       6 of 6 items passed, 537 s
   PASS  slack        54 of 54 items passed, 807 s
   PASS  clocks       27 of 27 items passed, 3658 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=17227 wire_length_um=1.0519e+06 power_mw=160.71 period_ns=0.64
     setup_slack_ns=0.006835 hold_slack_ns=0.006944 ...
   SIGNOFF PASS lar_router_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 8,359 cells removed, none added, resized or moved, 15,484 nets rerouted, and ports, pins,
pin order, outline, logic and clock tree unchanged. Goals: power 160.71 mW (at most 161.49) and cell area
17,227 um2 (at most 17,885). Sign-off's notes are those of release 1.0: 259 of 83,198 compare points of the
RTL against the netlist rest on 20,000 random cycles, the design-rule deck ran on 100 of the die's 496 windows,
paths through the register-file macros rest on their typical-only view, and power and IR rest on the stated
2.5 mW a macro.

Hold against the selection's prediction, worst slack over each view (ps)::

   view            selection after removal   sign-off, run 017
   func SS         +6.6                      +10.2
   func TT         +7.5                      +9.6
   func FF         +6.5                      +6.9
   shift SS        +6.5                      +7.8
   shift TT        +8.4                      +8.0
   shift FF        +6.5                      +6.9
   capture         as shift                  as shift

Sign-off read every view at or above the selection's prediction but shift and capture at the typical corner,
which came 0.4 ps under it (+8.0 against +8.4), still over the margin. So the rerouting moved hold by less than
the margin everywhere, and at the fast corner, where hold binds, it only added slack (+0.4 ps).

The project's own checks ran on the recovery build (``make signoff-checks signoff-targets signoff-views
FLOW_BUILD=build/recovery`` with the recovery settings) and passed: equivalence of the final netlist with the
RTL, the scan shift through all 16 chains (24,982 flops), the reset check of the RTL and the netlist, the cell
report, the clock report in func, shift and capture at both corners, the hold report (1.94%, under 2.8%, 3,785
buffers each with a cause in name and record), the TT hold check and the views with their check (64 rules,
the handed-off constraints read in plain sessions). ``make hold-doc integration-figures RUN=017`` wrote the
generated documents from sign-off's parasitics of the recovery layout.

Before and after
----------------

=================================================  ==============================  ==============================
Figure                                             Release 1.0 (run 015)           Release 1.1 (run 017)
=================================================  ==============================  ==============================
Hold buffers (hold report, sign-off's parasitics)  12,144, 992.30 um2, 5.55%       3,785, 334.48 um2, 1.94%
Standard-cell area (sign-off)                      17,884.7 um2                    17,226.9 um2
Utilization, cells, taps and macros                67.4%                           65.9%
Power, sustained workload (sign-off)               161.49 mW                       160.71 mW
Leakage, in that power                             not recorded                    5.55 mW
Setup, func, slow corner                           +6.2 ps                         +6.8 ps
Hold, worst over every mode and corner             +7.8 ps                         +6.9 ps
TT hold, func, shift, capture (own check)          +11.9, +14.8, +14.8 ps          +9.6, +8.4, +8.4 ps
core_clk port registers from their mean            9.9 ps                          9.9 ps
Clock skew, slow corner (own report)               core_clk 44.8, others to 47.2   core_clk 44.9, others to 47.2
Clock skew, fast corner                            core_clk 33.0, others to 45.5   core_clk 33.0, others to 45.5
Spread of the five trees in shift                  47.2 slow, 45.5 fast            47.2 slow, 45.5 fast
Insertion delay                                    304.5 ps (tx_clk, slow)         304.5 ps (tx_clk, slow)
Static IR drop, VDD and VSS                        2.72%, 2.64%                    2.71%, 2.63%
Wire length                                        1,057,910 um                    1,051,862 um
Router markers and opens                           0 and 0                         0 and 0
Mutants caught (all benches)                       29 of 30, 18 of 20 (run 016)    29 of 30, 18 of 20
=================================================  ==============================  ==============================

The clock figures differ by at most 0.1 ps: the tree is the release's, and only the joined nets and the
neighbours that the router moved were extracted anew.

Release bars
------------

``signoff run signoff/lar_router_recovery.toml --release`` then ran on commit 8591972 and the same build, from
a clone inside the project's folder so that the lock was compared, from 23:34 to 00:27 UTC (53 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 424 s
   PASS  slack        54 of 54 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lar_router_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the mutants count the short runs alone: 17 of 20 in control logic (at least 70%). The SHA-256 of
each of the run's 33 inputs in the repository equals the file of the tagged commit.

CI trial
--------

A clean clone of commit d261659 ran ``.ci/run`` with an empty HOME (the first attempt was stopped three
minutes in, while the sign-off above held most of the memory, and started again). It passed all 22 steps in
36 minutes (2,170 s), against 85 minutes for the 18 sequential steps of run 016. The function checks (712 s)
ran beside the flow, and after routing the views, the netlist checks, sign-off's layout checks of each release
and the recovery ECO ran side by side::

   PASS flow_place (60 s, ended 60 s in)
   PASS function (712 s, ended 712 s in)
   PASS flow_route (1018 s, ended 1078 s in)
   PASS recovery (61 s, ended 1139 s in)
   PASS recovery_equiv (54 s, ended 1193 s in)
   PASS routed_layout (1053 s, ended 2131 s in)
   PASS recovery_layout (1031 s, ended 2170 s in)
   ci: 22 passed, 0 failed, 2170 s

The longest chain is now the flow and sign-off's layout check of release 1.0. The clean clone's final DEFs of
both releases are byte for byte those of the working build that sign-off judged.

What was not checked
--------------------

- Run 017 ran in the working build folder, not from a clean checkout: the layouts and the sign-off above are of
  that build. A clean checkout's ``make signoff``, which now builds and judges both releases in turn, was not
  run; release 1.0's configuration was not run whole again. Its ``parasitics`` and ``slack`` checks on the
  rebuilt release layout gave the same setup (+6.2 ps) and hold (+7.8 ps) as run 015. Run 018 later ran both
  configurations whole, from a clean checkout.
- The selection's sessions time the joined nets without wires, so they do not see the setup that a driver loses
  to the joined net's wire; the 25 ps setup guard at each driver stands in, and sign-off's setup on the routed
  ECO (+6.8 ps, from +6.2) confirms it for this list only.
- The removal check is seen to fail on a bad input in its own first round: with all 10,396 candidates out, it
  found 7,916 endpoints under the margin and named the removed buffers on each path.
- ``tests/hold_doc_fails.sh`` ran by hand on release 1.1's nine tables and failed as it should; it is not in CI.
