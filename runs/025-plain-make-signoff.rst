Run 025: ``make signoff`` without a run number
==============================================

``make signoff`` passed ``RUN`` on to the hold report and the integration
tables, which stopped when it was not given, so a plain ``make signoff``
from a clean checkout failed at its documents, and the hold report's failing
case then found no tables. Commit 1c9f2ac makes ``RUN`` optional: where it
is given the documents name the run as before, and without it they say the
layout is of an unnumbered run. This run checks the plain command from a
clean checkout. The RTL, the flow and its settings are run 024's.

Clean checkout
--------------

``make signoff``, with no ``RUN``, ran on a clean clone of commit 1c9f2ac,
with an empty build folder and an empty HOME. It exited 0 after 1 h 31 min.

==================================================  ==============  =======
Step                                                Time (UTC)      Minutes
==================================================  ==============  =======
Flow, synthesis to GDS, eight threads               11:53 to 12:10  17
Final ECO: scan input buffers, spare cells          12:10 to 12:11  1
Whole sign-off, with checks, reports and views      12:11 to 13:08  57
Spare and hold reports, integration figures         13:08 to 13:25  17
==================================================  ==============  =======

Sign-off::

   PASS  frozen       8 of 8 items passed, 409 s
   PASS  electrical   19 of 19 items passed, 811 s
   PASS  slack        54 of 54 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  clocks       27 of 27 items passed, 3389 s
   figures: bench_merge_gbps=400 synth_cells=91192 ... cell_area_um2=19049 ... power_mw=165.25 period_ns=0.64 setup_slack_ns=0.012307 hold_slack_ns=0.005963
   SIGNOFF PASS lar_router_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The end of ``make signoff``::

   hold_doc: doc/hold_report.rst from 9 tables of an unnumbered run
   integration_figures: doc/clock_insertion.rst and doc/scan_chains.rst from an unnumbered run
   PASS: the hold report generator fails on an unparsable table and writes no document

Every project report passed: equivalence, the scan shift, the reset check,
the target reports, the spare report and the views' check. The sign-off
record, ``signoff.csv``, came out unchanged from run 024's. The three
generated documents differed from run 024's in their stamp lines alone,
which named an unnumbered run and commit 1c9f2ac. They were not committed:
the documents in ``doc/`` stay those of run 024, which are the same figures.
Run 024's figures therefore stand for this layout.

The floorplan rule's utilization miss (64.1% at the floorplan against
62% +/- 1 point) is unchanged. ``make signoff`` does not run the floorplan
rules; CI does, through the known-miss filter.

CI
--

``bash .ci/run`` on a clean clone of commit 1c9f2ac, with an empty HOME and
after the sign-off had ended, passed 24 of 24 steps in 33 minutes, among
them ``xcheck_fails_on_bad_input`` with its mended planted fault and the
floorplan rules through the known-miss filter::

   ci: 24 passed, 0 failed, 1988 s

Not run
-------

- ``signoff run signoff/lar_router_spares.toml --release`` and a tag: this
  layout is not a release.
