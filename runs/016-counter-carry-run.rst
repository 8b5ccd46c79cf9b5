Run 016: the counter carry run and the mended ECO guard
=======================================================

Two changes after release 1.0 (commit b0968ca), neither of which changes the layout.

Counter carry run
-----------------

The control draw of the mutants check left the carry into the third byte of UNKNOWN_RESPONSES uncaught
(``rtl/core_counters.sv``, ``carry[1]`` stuck at 0 in ``carry[1] & (&value[1])`` of counter 4). The ports show
it, but only after 65,536 dropped responses. The new run ``counter_carry`` sends 65,535 responses to tags that
are not in use, reads the counter at 0x0000FFFF, sends two more and reads 0x00010001: 84,056 core cycles,
33.8 s of simulation on one core. With a hand-made copy of that mutant in the RTL, the run fails with
``counter UNKNOWN_RESPONSES is 1, expected 65537 to 65537``.

Sign-off asks that the short runs together stay under 40 s, and they take 51 to 53 s already, so the run
stands as an extra bench (``[[extra_bench]]`` in ``signoff/lar_router.toml``), which coverage and mutants count
and a release does not. The function checks as CI runs them (``signoff run signoff/lar_router.toml --only
lock,design,bench,coverage,mutants -j 12``), on the working tree that became commit 18058be (its sign-off
configuration then differed only in a comment), from 15:22 to 15:36 UTC::

   PASS  bench        17 of 17 items passed, 190 s
         note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 832 s
         note: all: 96.7% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

   106,control,caught,lar_router_tb.test=counter_carry,"rtl/core_counters.sv:66: ... gen_counter[4].carry[1] stuck at 0"

Mutants 29 of 30 and 18 of 20 (17 of 20 by the short runs alone); line and branch coverage 99.8% and 99.4%,
as before. The three survivors left are listed with their reasons in ``tb/README.rst``.

ECO guard
---------

Commit 9e93667 mends the routed ECO's guard against a second delay buffer ahead of an SRAM clock buffer (see
run 015). Run again on run 015's routed database in the working build folder (``make eco final``, 76 s at
eight threads), the ECO wrote ``5_4_eco.odb`` and ``eco.def`` with the same SHA-256 as the release build's, so
the final stage was not redone: the mended flow builds the layout of release 1.0.

Clean-checkout CI trial
-----------------------

``bash .ci/run`` on a clean clone of commit d5a6730, with an empty build folder and an empty HOME, from 15:39
to 17:04 UTC (85 min): 18 steps passed, none failed. Its function step (with the extra bench) took 868 s and
the flow to GDS 29 minutes. The final DEF, the final netlist and the ECO's DEF that it built have the same
SHA-256 as release 1.0's, so the mended ECO guard, run from the synthesized netlist onward, rebuilds that
layout too.
