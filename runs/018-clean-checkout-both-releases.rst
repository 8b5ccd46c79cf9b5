Run 018: both releases from a clean checkout in one make signoff
======================================================  ==============  =======
Step                                                    Time (UTC)      Minutes
======================================================  ==============  =======
Frozen flow, synthesis to GDS, eight threads            01:13 to 01:29  16
Recovery ECO (``make recovery``)                        01:29 to 01:31  1.3
Release 1.0: whole sign-off, checks, reports, views     01:31 to 02:25  54
Release 1.1: the same on its own configuration          02:25 to 03:19  54
Hold report and integration figures of release 1.1      03:19 to 03:33  14
======================================================  ==============  =======

Layouts
-------

The clean build's final DEF and netlist of each release have the same SHA-256 as those of the working build,
which run 017 judged (release 1.0 ``6_final.def`` 0744b584cb5ea41d..., release 1.1 a75e480bec08fcc4...).
The GDS files differ only in the library's and structures' dates: record by record, all else is equal. The
ECO printed what it printed in run 017::

   Hold recovery: 8359 hold buffers to remove, 657.82 um2
   Hold recovery: 8359 cells removed, 6822 joined nets to route
   Hold recovery: 3785 hold buffers kept in the record

Sign-off result
---------------

Release 1.0, ``signoff/lar_router.toml``, 54 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  clocks       27 of 27 items passed, 3214 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=17885 wire_length_um=1.0579e+06 power_mw=161.49 period_ns=0.64
     setup_slack_ns=0.006172 hold_slack_ns=0.007804 ...
   SIGNOFF PASS lar_router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1, ``signoff/lar_router_recovery.toml``, 54 minutes::

   PASS  frozen       6 of 6 items passed, 484 s
   PASS  slack        54 of 54 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1311 s
   PASS  clocks       27 of 27 items passed, 3236 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=17227 wire_length_um=1.0519e+06 power_mw=160.71 period_ns=0.64
     setup_slack_ns=0.006835 hold_slack_ns=0.006944 ...
   SIGNOFF PASS lar_router_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their 14 figures to ``runs/signoff.csv`` with ``--record``. The file came out the same as the
committed one, so runs 015 and 017 and this run recorded the same figures.

The project's checks passed on both layouts:

- equivalence of the final netlist with the RTL, scan held off;
- the shift through all 16 chains (24,982 scan flops, 4,058 shift cycles);
- the reset check of the RTL and the netlist;
- the cell report (SLVT 6.9% and 7.5%; utilization 67.4% and 65.9%);
- the clock report in func, shift and capture at both corners;
- the hold report, with every buffer's cause in name and record (1.0: 12,144 buffers, 5.55%, under 7.0%;
  1.1: 3,785 buffers, 1.94%, under 2.8%);
- the TT hold check;
- the views and their check.

``make hold-doc integration-figures RUN=018`` then wrote release 1.1's hold report, clock insertion table and
scan chain table from sign-off's parasitics of the recovery layout. Apart from the run and the commit that they
name, they are the same as run 017's. One line was wrong. The hold report, written second, named its commit
"192a765836 (dirty)": the clock and scan tables, written beside it a moment earlier, were then the only changed
files. Commit d5eed52 makes each generator leave all three generated documents out of its dirty test. The
documents were written again with it on the same build (``make hold-doc integration-figures RUN=018`` with the
recovery settings, after the release bars below), and those are the ones committed. They name commit d5eed52,
and their tables are the same as those of the first writing.

Before and after
----------------

All figures are from this run, from sign-off where sign-off measures them and from the project's reports
otherwise. Each equals run 015's for release 1.0 and run 017's for release 1.1.

=================================================  ==============================  ==============================
Figure                                             Release 1.0                     Release 1.1
=================================================  ==============================  ==============================
Hold buffers (hold report, sign-off's parasitics)  12,144, 992.30 um2, 5.55%       3,785, 334.48 um2, 1.94%
Standard-cell area (sign-off)                      17,884.7 um2                    17,226.9 um2
Utilization, cells, taps and macros                67.4%                           65.9%
Power, sustained workload (sign-off, estimate)     161.49 mW                       160.71 mW
Setup, func, slow corner                           +6.2 ps                         +6.8 ps
Hold, worst over every mode and corner             +7.8 ps                         +6.9 ps
TT hold, func, shift, capture (own check)          +11.9, +14.8, +14.8 ps          +9.6, +8.4, +8.4 ps
Clock skew, slow corner (own report)               core_clk 44.8, others to 47.2   core_clk 44.9, others to 47.2
Clock skew, fast corner                            core_clk 33.0, others to 45.5   core_clk 33.0, others to 45.5
Spread of the five trees in shift                  47.2 slow, 45.5 fast            47.2 slow, 45.5 fast
Insertion delay                                    304.5 ps (tx_clk, slow)         304.5 ps (tx_clk, slow)
Static IR drop, VDD and VSS (estimate)             2.72%, 2.64%                    2.71%, 2.63%
Wire length                                        1,057,910 um                    1,051,862 um
Mutants caught by the short runs (release count)   29 of 30, 17 of 20              29 of 30, 17 of 20
=================================================  ==============================  ==============================

Release bars
------------

``signoff run signoff/lar_router_recovery.toml --release`` then ran in the same clean clone on its build, at
commit 192a765. It started at 03:35 and ended at 04:31 UTC (56 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 441 s
   PASS  slack        54 of 54 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  clocks       27 of 27 items passed, 3429 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lar_router_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst static drop is 2.71% on VDD at ``clock_macro_23`` and 2.63% on VSS at ``clock_macro_25``. These
are the figures and points of run 017.

After the release bars had run, the generated documents were written again with the mended generators
(commit d5eed52), in 17 minutes. That run read the parasitics that the release run had extracted again.

CI trial
--------

A clean clone of commit 15a1110 ran ``.ci/run`` with an empty HOME and passed all 22 steps in 41 minutes
(2,446 s). The longest chain was again the flow and sign-off's layout check of release 1.0 (routed layout
1,208 s, ended 2,440 s in).

What was not checked
--------------------

- Sign-off's notes stand as in run 017: the design-rule deck ran on 100 of the die's 496 windows, paths through
  the register-file macros rest on their typical-only view, and power and IR rest on the stated 2.5 mW a macro.
  Some compare points of the RTL against the netlist rest on random cycles rather than a proof: 262 of 83,198
  for release 1.0 and 259 for release 1.1.
- Peak memory was not recorded.
- ``tests/hold_doc_fails.sh`` was not run on this run's tables. It needs them and is not part of CI.
