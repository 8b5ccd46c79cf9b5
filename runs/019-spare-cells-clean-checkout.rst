Run 019: spare cells from a clean checkout, and releases 1.0 and 1.1 judged again
================================================================================

``make signoff RUN=019`` ran once on a clean clone of commit e2edbf3, with an
empty build folder and an empty HOME. It rebuilt release 1.0 to GDS, applied
both ECOs, judged the first layout of release 1.2 whole, and then judged
releases 1.0 and 1.1 whole again, because their sign-off configurations now
include ``signoff/lar_router.common.toml`` and so differ from those that
signed them off. All three ended SIGNOFF PASS, and every project report
passed.

==================================================  ==============  =======
Step                                                Time (UTC)      Minutes
==================================================  ==============  =======
Frozen flow, synthesis to GDS, eight threads        06:58 to 07:16  18
Recovery ECO and spare-cell ECO                     07:16 to 07:18  2
Release 1.2: whole sign-off, checks, reports, views 07:18 to 08:20  62
Hold report, its failing case, integration figures  08:20 to 08:35  15
Release 1.1 judged whole again                      08:35 to 09:25  50
Release 1.0 judged whole again                      09:25 to 10:25  60
==================================================  ==============  =======

The run took 3 h 27 min and exited 0. Three configurations were judged
whole, one after another, since the older two had changed. For its first 25
minutes a sign-off of the same layout ran beside it in the working build,
until the kernel stopped that one for memory, and the release 1.2 step took
about 8 minutes longer than alone. The machine's memory in use, sampled every
10 s, peaked at 48.2 GB during that overlap and at 37.5 GB once the run was
alone (08:50, release 1.1's sign-off with its project checks beside it). A
later ``make signoff`` judges only release 1.2 whole, about 1 h 40 min.

The spare-cell ECO printed::

   Spares: 2187 cells in 81 clusters created
   Spares: placed, farthest cell 6.47 um from its cluster's centre
   Spares: 324 tie nets

Sign-off of release 1.2's first layout::

   PASS  frozen       8 of 8 items passed, 545 s
   PASS  slack        54 of 54 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1819 s
   PASS  clocks       27 of 27 items passed, 3713 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lar_router_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 2,187 cells added and none removed, resized or moved,
with 466 nets rerouted: the 324 tie nets and 142 neighbours that the router
moved. Its notes say that ``frozen.except`` allowed 162 logic changes (the
spare flip-flops) and 243 clock-tree changes (the flip-flops and the 81 clock
gates). Setup +6.8 ps, hold +6.9 ps, 160.71 mW, 17,489.1 um2.

IR drop
-------

The IR check passed its 3% limit, but on VSS it missed release 1.2's own
target of 2.64%:

=====  ===========  =====================  ====================
Rail   Release 1.1  Release 1.2, run 019   Worst point
=====  ===========  =====================  ====================
VDD    2.7144%      2.7146%                ``clock_macro_23``
VSS    2.6339%      2.7003%                ``clock_macro_25``
=====  ===========  =====================  ====================

The spares draw 0.28 uW in all at the typical corner (sign-off's own power
table), and the clock buffers' power is unchanged, so the rise does not come
from current. Cluster c73 stood at the west end of the rows right of the local
store, on the rows of ``clock_macro_16`` to ``clock_macro_25``. In sign-off's
VSS solution the rail current of the row at y = 128.52 um, which in release
1.1 left M1 for M2 through the vias under the filler cells, now ran along M1
past the spares, and ``clock_macro_22`` rose from 15.75 to 18.45 mV. Two
trials of that cluster alone, each with sign-off's IR check only:

==================================  ==========  ==========
c73's centre                        VDD         VSS
==================================  ==========  ==========
191.5, 127.5 (this run)             2.7146%     2.7003%
199.5, 127.5 (same rows, east)      2.7254%     2.6431%
196.5, 121.5 (off those rows)       2.7143%     2.6337%
==================================  ==========  ==========

The plan now keeps every centre 6 um in x and 4 um in y from each SRAM clock
buffer. That moved this cluster and one beside ``clock_macro_6`` and
``clock_macro_8``, and run 020 judges the new layout.

Releases 1.0 and 1.1
--------------------

Both were judged whole on their new configurations, with the same results as
in run 018::

   SIGNOFF PASS lar_router_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left their rows of ``runs/signoff.csv`` unchanged. Their whole
runs wrote ``signoff/released/lar_router.sha256`` and
``signoff/released/lar_router_recovery.sha256`` (``scripts/release_manifest.py
write``): every input that each sign-off read, with the GDS hashed without its
dates. From now on ``make signoff`` and CI judge them again only when one of
those inputs changes.

Not run
-------

- ``--release`` was not run on this layout, since it was replaced.
- The hold report's failing case ran on this run's tables and failed as it
  should (``'-.' is not a number; no document written``).
