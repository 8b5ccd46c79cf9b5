Design review findings
======================

The plan was reviewed twice against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the plan or the specification, and the test or
run that covers it. Testbench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both slots used at line rate, requests arrive at twice the rate at
       which results leave. The window and the host transmit FIFO fill in
       about 0.5 us, the upstream FIFO soon after, and a framer with no room
       check overwrites unread words.
     - high
     - xoff bit in every control word, idle words so that it always gets
       through, an xoff level derived from the round trip, and whole-burst
       drop (counted) when a start word finds fewer than 8 free entries.
     - ``workload`` (xoff honoured, no loss) and ``xoff`` (host ignores xoff:
       whole bursts dropped and counted, no corrupted result)
   * - R2
     - A 2-word commit moves the write pointer from 0 to 2, Gray 000 to 011.
       The reader can sample 010 (3), read an uncommitted entry and then see
       255 words and replay old requests.
     - high
     - The Gray pointer that crosses steps one entry per write clock toward
       the committed pointer. An assertion in ``cdc_fifo`` checks that it
       changes at most one bit per write clock.
     - ``bursts`` (every length 1 to 8 back to back, mixed with bad-CRC
       bursts); the assertion holds in every run
   * - R3
     - A response lost in a bad burst or flushed by a reset leaves its tag
       awaiting and its sequence never ready. The head stops for good.
     - high
     - Age per awaiting tag on a programmable tick, timeout result on expiry,
       and a quarantine before the tag is reused.
     - ``tags`` (lost and corrupted responses), ``rx_reset`` (rx_dn
       reset in mid-traffic) and ``registers`` (ages and quarantines across
       writes of TIMEOUT and TICK_PERIOD)
   * - R4
     - After a core reset an old response for tag 12 matches the new owner of
       tag 12, or an old engine result for sequence 25 marks a sequence that
       is now a forward.
     - high
     - engine_if takes a result only for a local sequence not yet written.
       After a core reset nothing is taken for the drain time held in
       ahb_regs, and the matcher and engine_if drop everything meanwhile.
     - ``core_reset``
   * - R5
     - The core resets while the upstream FIFO holds 45 words and rx_up does
       not; the core sees 45 words for a few cycles and replays them. In the
       mirror case the core sees 211 words.
     - high
     - Reset handshake on both sides of every crossing FIFO.
     - ``core_reset``, ``rx_reset``, ``tx_hclk``: each domain's
       reset alone in mid-traffic, with an access in the first cycle after it
       ends, and no transfer on the engine or transmit ports from the edge
       at which a core or tx reset takes effect
   * - R6
     - The kit's macro Liberty gives 8.4 mW a macro on its clock pins, and
       sign-off adds the stated 2.5 mW on top: 457 mW of macros against 105.
     - high
     - A run-time copy of the macro Liberty without internal power, outside
       the repository; power and IR figures marked as estimates.
     - sign-off power and ir checks (macro power 105 mW)
   * - R7
     - A throughput figure counted on the host link cannot show the merge's
       rate, because the link carries at most 8 results in 10 words and the
       host transmit FIFO fills in about 600 core cycles.
     - high
     - MERGE_RESULTS and MERGE_OPEN_CYCLES counters with snapshots, read over
       AHB by the workload, which prints ``FIGURE merge_gbps``.
     - ``workload``, sign-off goal ``bench_merge_gbps`` of at least 394
   * - R8
     - With one free tag in each bank, a lone forward takes bank 0, the merge
       frees a bank-1 tag, and a word with two forwards is admitted with both
       free tags in bank 1.
     - medium
     - Reservation per bank; a lone forward takes from the bank with more
       free tags.
     - ``tags`` (exhaustion with uneven banks); pipeline protocol model
   * - R9
     - Gray bits bounded at one destination period: core to tx at 649.7 ps
       exceeds the 640 ps source period, so bits of successive values can
       arrive out of order.
     - medium
     - Gray pointer bits bounded at 580 ps; one destination period only for
       single bits.
     - constraints (``set_max_delay`` on every ``gray_first_stage``) and the
       sign-off timing run
   * - R10
     - A counter read from hclk into a domain in reset or with no clock waits
       for ever and hangs the bus.
     - medium
     - ERROR response when the domain is in reset or after 64 hclk cycles
       without acknowledge.
     - ``tx_hclk`` (rx_dn counter read with rx_dn held in reset and
       with rx_dn_clk stopped)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A forwarded request held in the downstream transmit FIFO by xoff
       outlives its tag. The tag times out, serves its quarantine and is
       reused while the old request is still queued; the old request's answer
       is then taken as the new owner's.
     - high
     - A timed-out tag's quarantine starts only once its request has left
       the downstream transmit FIFO, and must exceed the next device's
       longest response time.
     - ``tags`` (downstream link blocked for more than two timeout periods
       while new forwards queue); messages protocol model
   * - S2
     - A timed-out tag returns to the pool after its quarantine while the
       merge, blocked at an earlier sequence, has not read the timeout
       result; the tag's next owner overwrites it.
     - high
     - The tag returns only when the merge has read its timeout result, its
       request has left the FIFO and the quarantine has passed.
     - ``tags``; messages protocol model (planted fault
       ``BUG_RETURN_BEFORE_READ``)
   * - S3
     - After a one-sided FIFO reset, the held pointer is cleared as the
       in-reset flag drops. Flag and pointer pass separate synchronizers and
       can resolve a cycle apart, so the other side sees old pointer bits and
       replays stale words. Zero-delay simulation cannot show it.
     - high
     - The held pointer is cleared after the acknowledge, while the other
       side still forces its copy to zero, and the flag drops at least 6
       cycles later.
     - cdc_fifo assertions that a side's crossing pointer has been zero for
       three cycles before its flag falls, checked in every run; they fail in
       ``rx_reset`` and ``core_reset`` on the planted fault
       ``tests/faults/cdc_clear_at_flag_drop.patch`` (pointer cleared as the
       flag falls)
   * - S4
     - xoff sent by the host has no action in the plan, so results keep
       flowing into a full host buffer and are lost.
     - high
     - xoff received on the upstream link pauses the host transmit framer at
       its next burst boundary; idle words continue.
     - ``xoff`` (host pauses results, none lost)
   * - S5
     - In a scan capture cycle (scan_en low, one test clock on all five
       ports) a Gray pointer flop feeding a synchronizer is hold-checked in
       neither mode, because func has false hold paths on every crossing and
       shift holds scan_en high.
     - medium
     - A capture mode: test clock on all five ports, scan_en at 0, and none of
       the functional hold exceptions, timed and repaired at every corner.
     - sign-off mode ``capture`` (constraints/lar_router_capture.sdc), timed
       at every corner, with its own hold repair pass in the flow. In run 013
       hold is met in capture at both corners, as in func and shift (worst
       over all modes +0.7 ps); run 007's three port registers that missed by
       4.5 ps no longer miss

Release 1.0 review
------------------

Release 1.0 was reviewed for hand-off, CI and the layout's margins. Release
1.1 (the hold buffer recovery ECO) takes the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The hand-off constraints are the project's SDC files, which source the
       sign-off command's helper by its installed path to find each clock's
       reference pin. Chip integration's timer has no such file, so the port
       budgets count from the clock edge (func setup -99 ps, hold -166 ps at
       the typical corner).
     - high
     - ``make views`` writes each mode's constraints with the reference pins
       of the final layout written out, found with all three corners loaded,
       and with no file sourced.
     - ``make views-check`` loads the handed-off SDCs in a plain session and
       fails one that sources a file or searches the mean arrival, or whose
       reference pins are not in the netlist; tests/views_check_fails.sh sees
       it fail on the project's own func SDC
   * - T2
     - CI runs its steps one after another, 85 minutes in the last trial,
       and the ECO of release 1.1 adds a route and a layout check.
     - medium
     - The function checks run beside the flow, and the checks of each
       routed layout beside each other, in groups that keep their own order.
     - .ci/test.sh; the trial time is in the run record of release 1.1
   * - T3
     - Static IR drop rose from 1.47% (run 013) to 2.72% VDD (run 015), with
       the worst points at the SRAM clock buffers ``clock_macro_23`` and
       ``clock_macro_25`` beside the local store, leaving 0.28% of the 3%
       budget.
     - medium
     - Not fixed: the recovery ECO keeps the clock tree. Spreading those
       buffers, or a wider strap over them, is left to a layout change.
     - README open items; sign-off's IR figure of release 1.1

Release 1.1 review
------------------

Release 1.1 was reviewed for hand-off and for the time a release takes.
Release 1.2 (the spare-cell ECO) takes the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The README opens with run 003's placement picture, and the routed
       picture of release 1.1 shows only M7 and the macro outlines.
     - low
     - The README opens with one picture of the latest release's routed
       layout in which macros, standard cells and spare clusters are drawn
       apart; the M7 picture stays further down.
     - ``make picture-release`` (flow/picture_release.tcl), which fails on a
       missing or empty DEF and names the spare count it drew
   * - U2
     - The README's status section runs to five dense paragraphs.
     - low
     - One short paragraph a release (what it is, its commit, run and
       verdict), with the detail in runs/; release 1.0's targets column moved
       to the runs table.
     - README status section
   * - U3
     - signoff/lar_router_recovery.toml repeats every mode, port budget,
       crossing, allowed cell, macro and extra bench of
       signoff/lar_router.toml, and a third release would copy them again.
     - medium
     - signoff/lar_router.common.toml holds the shared part, which every
       release's configuration includes beside the locked limits.
     - each configuration's whole sign-off on the common file (run record of
       release 1.2)
   * - U4
     - tests/hold_doc_fails.sh runs by hand only.
     - low
     - ``make signoff`` runs it on the newest release's tables right after
       the hold report.
     - the Makefile's signoff target; its output in the run record of
       release 1.2
   * - U5
     - CI took 41 minutes in run 018's trial and a third layout would add to
       it, and ``make signoff`` took 2 h 20 min for two configurations.
     - medium
     - An older release is judged whole again only when an input of its
       sign-off differs from those recorded in signoff/released/ by the run
       that signed it off; otherwise its rebuilt DEF, netlists, GDS (without
       dates) and other inputs are shown equal. CI and ``make signoff`` judge
       release 1.2 whole and compare the others.
     - scripts/release_manifest.py, tests/release_manifest_fails.sh (a
       changed constraint file and a moved GDS coordinate fail); the trial
       times and peak memory in the run record of release 1.2
   * - U6
     - Static IR drop of release 1.1 is 2.71% VDD at ``clock_macro_23`` and
       ``clock_macro_25``.
     - medium
     - Not fixed: the spare-cell ECO keeps the clock tree, as T3 states.
     - README open items; sign-off's IR figure of release 1.2

The spare-cell ECO on release 1.1 was never released. From run 021 the
current layout is the flow's own, from the repaired RTL, with the final ECO on
it (from run 022 a buffer beside each scan input, then the spare cells), and
``make signoff`` and CI judge only that layout. U1, U2 and U4
stand as written for it. U3's common file is included by every configuration
that stays in the tree. U5's manifest comparison of releases 1.0 and 1.1 runs
at commit cebc5e7, since those releases are rebuilt from their tags. For U6,
the new clock tree of run 021 moves the static IR drop (see the README's
targets table).
