Run 012: the frozen RTL routed, and a whole sign-off in every mode
==================================================================

The flow ran from synthesis to GDS on the frozen RTL (commit 8ff9ad6, 80 range entries) in 15 min 8 s at
eight threads, with the outline of doc/plan.rst (core 298.134 x 149.040 um, die 300.294 x 151.200 um,
45,404.5 um2), the scan output buffers, the scan enable tree built before timing repair, and hold repair in
shift and capture after global routing. The whole sign-off (``signoff run signoff/lar_router.toml -j 8``)
then ran on the result in 50 min 48 s: func, shift and capture, slow and fast corners.

Layout
------

Detailed routing left 0 markers and no open net; LVS, parasitics, DRC, the final-netlist simulation, power,
IR, routing, macros and grid all pass. Hold buffers added after global routing: 3,438 in func, 1,958 in
shift and 1,179 in capture (scan 4,114, register 969, macro 388, I/O 407, crossing 82).

Sign-off result
---------------

``SIGNOFF FAIL lar_router (not signed off): 21 passed; failed: gatesim, drc, lvs, parasitics, slack, clocks,
electrical, record``. The gatesim, drc, lvs and parasitics failures, and two in slack, only said that
pending rows from run 007 and the CI run had nothing left under them; those rows are gone. The real misses::

   fail slew/func/SS: 121 pins over; worst u_dn_rx_framer.count_good$_SDFF_PP0_/SE 0.3946 ns (at most 0.32)
   fail setup/func/SS: -0.029393 ns (at least 0), se_req_ready to u_core.u_engine_if.shown[7]$_SDFF_PP0_/D;
        8 of 53898 endpoints miss, by 0.09497 ns in all
   fail port_skew/func/SS/core_clk: 0.035904 ns (at most 0.032), u_core.u_engine_if.held_entry[143]$_DFF_P_/CLK
        at 0.3158, mean 0.2799; 168 of 717 port registers over
   error run: runs/signoff.csv has no row for lar_router: run once with --record, and commit it

Worst hold over every mode and corner is +7.7 ps; setup in shift and capture and at the fast corner is met.
Figures: 86,126 cells at synthesis, cell area 17,883 um2, 161.2 mW, 1.0554e6 um of wire.

Project reports (``make targets``)
----------------------------------

SLVT cells 8,826 of 110,332 (8.0%); utilization of cells, taps and macros 67.4% of the core. Insertion at
the slow corner is at most 343.7 ps (core_clk). Skew at the slow corner: core_clk 81.0 ps (registers alone
58.0 ps; the macro pins run 23 ps early), others 5.3 to 42.8 ps; the five trees in shift spread 87.2 ps slow
and 65.1 ps fast. The clock report failed on these, and make stopped there, so the hold-buffer report by cause
and the TT hold check did not run on this layout.

Diagnosis and what follows
--------------------------

- Slew: the scan enable tree was sized on placement wire estimates; the routed wires are slower. It needs a
  slew margin and a second buffering pass after global routing.
- Setup: se_req_ready reaches the eight ``shown`` select copies through the ready logic; an ECO stage on the
  routed database (timing repair of those paths) is the next step.
- Port skew and core_clk skew: the held request registers sit behind their clock gates and arrive late, and
  the macro pins are taken off early; the tree needs evening after the macro taps.
- Record: the next whole run is made with ``--record`` and its row committed.
