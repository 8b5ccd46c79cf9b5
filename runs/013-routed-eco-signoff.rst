Run 013: routed ECO, tuned clock gates, and a recorded whole sign-off
=====================================================================

The frozen RTL (commit 8ff9ad6, 80 range entries) and run 012's placement went on through the clock tree,
routing, the new routed ECO stage and GDS with the flow of commit d585ebf (``make cts route eco final``, 24 min
at eight threads, beside other jobs). The whole sign-off then ran on the result with ``--record``
(``signoff run signoff/lar_router.toml -j 8 --record``, 97 min beside the project reports and a CI trial),
which wrote the first row of ``runs/signoff.csv``.

What changed against run 012
----------------------------

- Routed ECO stage (``make eco``): on the routed database the scan enable is repaired on the placement
  estimate, and setup is repaired on extracted wires with the router's own rounds of routing and extraction.
  It found 5 endpoints at -21.3 ps by its own extraction and closed them with 5 resized cells (3 smaller,
  2 of another threshold); the router left 0 markers.
- The scan enable is repaired with its case analysis lifted, behind the tree (20% of the slew limit in hand),
  after global routing (15%) and in the ECO (10%). None of the three passes found a net to repair on this
  run.
- Port registers behind clock gates: the two held request gates moved to an earlier tap
  (``clknet_leaf_5_core_clk``), and the result gate got a BUFx6f in front. On the placement estimate core_clk's
  port registers went from 34 ps over their mean to within 25 ps of it.

Sign-off result
---------------

``SIGNOFF FAIL lar_router (not signed off): 22 passed; failed: slack, clocks, electrical, sdc, constrained,
exceptions, record``. The slack, electrical and record failures only said that their pending rows (setup in
func, the scan enable slew, the missing record) had nothing left under them; those rows are gone. Setup is met
in every mode and corner, worst +3.9 ps in func at the slow corner (``u_core.u_engine_if.shown[5]``); hold is
met in every mode and corner, worst +0.7 ps at the fast corner (``u_core.u_response_matcher.older_claim_tag[2]``,
scan input); no pin is over a slew limit. The other four did not decide::

   ERROR sdc          0 of 1 items passed, 5776 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see
           .../timing/func/SS/audit.log
   ERROR exceptions   (the same audit)
   ERROR constrained  (the same audit)
   ERROR clocks       (the same audit)

The constraint audit of func at the slow corner ran past its hour; in run 012 the whole sign-off had taken
51 minutes. So the port register skew of core_clk, the unconstrained endpoints and the exceptions are not
judged on this layout. The configuration now triples every time-out (``patience = 3``).

Figures (``runs/signoff.csv``): 86,126 cells at synthesis, cell area 17,884 um2, die 45,404 um2, 161.1 mW,
1.0559e6 um of wire, setup slack +3.9 ps, hold slack +0.7 ps. LVS, DRC, parasitics, the final-netlist
simulation, equivalence, power, IR, routing, macros, grid, crossings, coverage and mutants pass.

Project reports (``make targets``)
----------------------------------

=================================  ==============================================  =======
Report                             Measured                                        Verdict
=================================  ==============================================  =======
SLVT share                         9,839 of 110,156 logic cells (8.9%)             PASS
Utilization                        cells, taps and macros 67.4% of the core        (figure)
Insertion, slow corner             at most 343.0 ps (core_clk)                     PASS
Skew per tree, slow corner         core_clk 80.3 (registers 56.2), hclk 5.6,       FAIL
                                   rx_up 43.2, rx_dn 36.3, tx 44.8 ps
Skew per tree, fast corner         core_clk 64.0, others 6.3 to 43.4 ps            FAIL
Spread of five trees (shift)       87.5 ps slow, 67.1 ps fast                      FAIL
Hold buffers                       11,797, 966.81 um2, 5.41% of cell area          PASS
Hold buffer attribution            34 without a cause                              FAIL
TT hold, func, shift, capture      +8.7 ps in each                                 PASS
=================================  ==============================================  =======

Hold buffers by cause (count, all passes): scan 8,454, register 1,709, io 873, macro 549, crossing 178.

Diagnosis and what follows
--------------------------

- Attribution: the 34 buffers without a cause came from the hold step that the setup repair behind the tree
  runs at its end, before the count of the cts_func pass began (run 010 had 31 such). The count now starts
  ahead of the setup repair (commit 95124c4). A clean-checkout CI trial of that commit rebuilt the same
  layout (11,797 hold buffers, 966.81 um2), and the hold report on it, in func at the slow corner, found every
  buffer with a cause (``PASS attribution: 11797 hold buffers with a cause in name and record, 0 without``);
  the other modes and corners were not rerun on it.
- core_clk skew: the registers alone spread 56.2 ps, and the macro clock pins, taken off 20 ps before the
  register mean, start 24 ps before the earliest register. The latest registers are gated (the engine
  interface's entries and held requests) or sit on a deep leaf of the tree (``u_core.u_range_table.read_select``
  on ``clknet_leaf_130_core_clk``). Meeting 60 ps needs both the late leaves evened and the macro aim raised,
  which costs hold buffers at the macro inputs; not tried.
- Scan enable: no repair pass found a net over its margin on this run, and sign-off found none over the
  limit, while run 012's tree (made by the same stages with the router's ``-case_ports`` and the case analysis
  held) had 121 pins over. Why the tree came out different is not understood, so the margin of the passes is
  not shown to be the cause.
- Clocks, sdc, constrained, exceptions: to be run again with the longer time-out.

CI trial
--------

``bash .ci/run`` on a clean checkout of commit 95124c4, with an empty HOME, passed every step
(``failed steps: none``) in 73 min, beside a sign-off run on the same machine; it rebuilt the flow through the
routed ECO stage and GDS, and sign-off's macro, grid, routing and slack checks passed on the result.
