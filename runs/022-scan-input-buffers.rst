Run 022: scan input buffers by ECO, whole sign-off
==================================================

Run 021's layout passed sign-off, but ``make views-check`` failed one arc:
through the slow timing model with the constraints' BUFx4, ``scan_in[1]`` had
8.02 ps less setup slack than the flat block, against the 8 ps tolerance.
This run finds the cause, mends it by an ECO on the routed database and runs
the whole sign-off again from a clean checkout.

Cause
-----

The flow buffers its input ports ahead of global placement. The scan chains
are stitched after it (``flow/scan.tcl``, in the global placement hook), so
each scan input was connected straight to the SI pin of its chain's first
flop, and later placement and hold repair left its first cell wherever those
put it. On run 021's final DEF the port net of each scan input ran to a cell
12 to 114 um away (``scan_in[1]``: 114 um to ``hold_cts_func_scan_1554``),
against at most 64 um for any other input, whose first cell is the port
buffer. A long wire on the port net is what a timing model abstracts least
well behind a driver, and the worst arc was at the longest port net.

Mend
----

The final ECO now runs in two steps on the flow's final database: first
``eco/scan_inputs.tcl`` puts a BUFx2 beside each of the 16 scan input ports
(``scan_in_buffer_0`` to ``_15``), with every other cell held, and routes the
port net and the buffer's net again; then ``eco/spares.tcl`` places the spare
clusters as before. The flow's own layout is unchanged. On the working build
the step reported port nets of 1.3 to 2.1 um (from 12.4 to 114.1 um) and no
routing violation, and ``make views-check`` passed, with the largest
difference behind the BUFx4 now 1.7 ps (``dn_rx_valid`` setup, slow model).

Clean checkout
--------------

``make signoff RUN=022`` ran on a clean clone of commit 4c24e6e, with an empty
build folder and an empty HOME, and exited 0. The flow rebuilt the same final
DEF as run 021, byte for byte, and the final ECO the same DEF as the working
build.

==================================================  ==============  =======
Step                                                Time (UTC)      Minutes
==================================================  ==============  =======
Flow, synthesis to GDS, eight threads               04:46 to 04:59  14
Final ECO: scan input buffers, spare cells          04:59 to 05:00  1
Whole sign-off, with checks, reports and views      05:00 to 05:56  56
Spare and hold reports, integration figures         05:56 to 06:10  14

==================================================  ==============  =======

Memory was not sampled in this run. Sign-off::

   PASS  frozen       8 of 8 items passed, 468 s
   PASS  electrical   19 of 19 items passed, 647 s
   PASS  slack        54 of 54 items passed, 662 s
   PASS  ir           2 of 2 items passed, 1255 s
   PASS  clocks       27 of 27 items passed, 3308 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=18064 ... power_mw=162.6 period_ns=0.64 setup_slack_ns=0.003474 hold_slack_ns=0.00892
   SIGNOFF PASS lar_router_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 2,257 cells added (the 2,241 spare and tie cells and
the 16 scan input buffers), none removed, resized or moved, and 529 nets
rerouted. Setup (+3.5 ps), hold (+8.9 ps), power (162.6 mW), IR (1.39% on VDD
and 1.37% on VSS, at ``clock_macro_21``), the clock trees (core_clk 45.7 ps
slow and 42.1 ps fast, shift spread 47.1 ps, insertion 321.5 ps) and the port
registers (within 14.9 ps of their mean) are run 021's. Mutants 29 of 30 and
17 of 20 by the design's own bench, coverage 99.8% and 99.4%, merge rate 400
Gb/s. In capture, sign-off's own timing gives ``scan_en`` +43.3 ps of hold at
the fast corner and +85.2 ps at the slow one (at the SE pin of
``u_tx_reset_sync.reset_first_stage``), and +3.15 ns and +2.35 ns of setup;
run 021's README gave +46.5 ps of hold from a timer session of its own, while
sign-off's timing of run 021 had the same +43.3 ps as this run.

Every project report passed: equivalence with scan held off, the 16-chain
scan shift, the reset check, the cell report (SLVT 7.6%), the clock report,
the hold report (11,465 buffers, 907.39 um2, 5.02%), the TT hold check
(+14.1, +15.3 and +15.3 ps), the spare report and the views' check::

   PASS driven-slow: 170 arcs with the constraints' driving cell, largest difference -1.7 ps (dn_rx_valid setup), tolerance 8.0 ps
   PASS driven-typical: 170 arcs with the constraints' driving cell, largest difference -1.8 ps (dn_rx_valid setup), tolerance 8.0 ps
   PASS driven-fast: 170 arcs with the constraints' driving cell, largest difference +1.2 ps (dn_rx_valid hold), tolerance 8.0 ps
   views-check: PASS

The scan input buffers add hold delay on the scan inputs' paths, so the hold
report counts 11 fewer scan hold buffers as needed at the fast corner (3,647
against 3,658); none was removed. The known-miss table of CI lists no miss
any more.

CI and the testbench
--------------------

``bash .ci/run`` on a clean clone of commit 6946599 (this run's documents),
with an empty HOME, passed all 24 steps in 27 minutes, the views' check with
an empty known-miss table among them. A check of the ``registers`` run was
then added (commit 7c7c801): a quarantine that starts while TIMEOUT is 0 must
last 15 ticks. It fails on the tag pool from before the timeout repairs::

   BENCH FAIL tag 0 of timed-out request 6 went to request 27 23 core cycles before TIMEOUT 2 was written, though its quarantine started while TIMEOUT was 0 (15 ticks of 16 expected)

and passes on the current RTL. A CI trial of 7c7c801 with an empty HOME
passed all 24 steps in 25 minutes, with the bench (18 of 18 items), coverage
(99.8% and 99.4%) and mutants (29 of 30, 17 of 20 by the design's own bench)
as before. The layout does not depend on the testbench, and CI ran sign-off's
bench, coverage and mutant checks with the new check, so the whole sign-off
was not run again for it.

Not run
-------

- ``signoff run signoff/lar_router_spares.toml --release`` and a tag: this
  layout is not a release.
- A hold buffer recovery for this layout (see the README's open items).
- A change to ``flow/scan.tcl`` that would buffer the scan inputs in the flow
  itself: it would lay the whole block out again.
