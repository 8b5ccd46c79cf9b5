Run 023: quarantine TIMEOUT and port reset repairs, laid out again
==================================================================

Two RTL faults were mended together and the block was laid out once more by
the flow, with the final ECO (scan input buffers, then spare cells) on its
final database. The whole sign-off of that layout passed from a clean
checkout, and every project report but one passed: the five clock trees lay
64.9 ps apart in shift and capture at the slow corner, against 60 ps. Run 024
mends that.

Repairs
-------

Each fault has a check in the testbench, which fails on the RTL before the
repair (commit a261130) and passes after it:

- A lower TIMEOUT written after a request had left cut its quarantine short
  (``tag_pool``). The quarantine took TIMEOUT as it stood when the FIFO
  barrier passed after the timeout. Each tag now keeps the highest TIMEOUT
  since its tag table write, and the quarantine counts that. ``registers``::

     BENCH FAIL tag 0 of timed-out request 1049 went to request 1303 645 core cycles after request 1049 left dn_tx, inside its quarantine of 8 ticks of 128 (TIMEOUT was 8 when it left and was written 2 165 core cycles later), so a late answer to request 1049 would be taken as the answer to request 1303

- ``se_req_valid``, ``se_rsp_ready``, ``up_tx_valid`` and ``dn_tx_valid``
  came from registers that the synchronous reset clears one edge after the
  domain enters reset, so a transfer completed at that edge (``engine_if``,
  ``tx_framer``). Each port is now also gated by the domain's synchronized
  reset. ``core_reset`` and ``tx_hclk``::

     BENCH FAIL core reset, core_clk edge E+1 (sample 3 of core_rst_n low): se_rsp_ready is 1 with se_rsp_valid high, so the engine result for sequence 13 is taken and lost; se_req_valid is 1 with se_req_ready high, so the request with sequence 123 goes to the engine and is lost
     BENCH FAIL tx reset, tx_clk edge E+1 (sample 3 of tx_rst_n low): up_tx_valid is 1 with up_tx_ready high, so the host takes a data word; dn_tx_valid is 1 with dn_tx_ready high, so the next device takes a data word

The highest-TIMEOUT registers cost 1,024 flip-flops with their compares.
Sign-off counts 91,192 cells at synthesis (85,261 in run 022), and synthesis
reports 26,005 registers (24,981 before).

First layout: port copies of the reset synchronizers
----------------------------------------------------

The first RTL (commit 54aab8f) gated each port with a copy of its
synchronizer's second stage, a register of its own that could stand by the
port. Sign-off's slack, electrical and IR checks passed on that layout
(setup +0.6 ps, hold +3.5 ps), but the crossing check refused the copies::

   fail reset/core_rst_n: core_rst_n to u_core_reset_sync.reset_first_stage: stage 1 of 2 (u_core_reset_sync.reset_first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.gen_port_copies.port_stage[0], u_core_reset_sync.gen_port_copies.port_stage[1], u_core_reset_sync.reset_second_stage, ...

The copies were taken out (commit 3f74f2f), and each port is gated by its
domain's reset net, which the flow's repairs buffered within the port
budgets.

Second layout: hold at one SRAM's inputs
----------------------------------------

Sign-off's crossing, electrical and IR checks passed, and setup had +12.3 ps,
but hold failed at the fast corner in every mode::

   fail hold/func/FF: -0.008675 ns (at least 0), u_core.u_engine_if.stored_data[196]$_DFF_P_/QN to u_core.u_local_store.gen_row[2].gen_column[3].u_bank.u_macro/wdata_in[4]; 4 of 55926 endpoints miss, by 0.02282 ns in all

All four misses were data inputs of one SRAM, whose clock pin lies 104 ps of
wire behind ``clock_macro_22`` at the fast corner, against the 55 ps hold
check of its inputs. The flow's extraction read these pins 2 to 4 ps better
than sign-off (worst -6.14 ps at ``wdata_in[55]``), but most other hold paths
worse: a hold repair to the flow's 10 ps margin over every endpoint of the
routed block inserted 2,412 buffers, where sign-off had five endpoints under
14 ps. That repair was stopped. The routed ECO now repairs hold at the SRAM
inputs alone, after its setup repair, with every other endpoint left out by
a hold false path for the session, to the same 10 ps margin (commit
1f02047). The buffers are recorded as the pass ``routed``, and the route
stage keeps its own hold buffer record so that the routed ECO can be made
again. On this layout the repair found 9 endpoints under zero and inserted
106 buffers.

Clean checkout
--------------

``make signoff RUN=023`` ran on a clean clone of commit 1f02047, with an
empty build folder and an empty HOME. The flow and the final ECO rebuilt the
working build's DEFs byte for byte.

==================================================  ==============  =======
Step                                                Time (UTC)      Minutes
==================================================  ==============  =======
Flow, synthesis to GDS, eight threads               10:30 to 10:50  20
Final ECO: scan input buffers, spare cells          10:50 to 10:51  1
Whole sign-off, with checks, reports and views      10:51 to 11:58  67
Spare and hold reports, integration figures         11:58 to 12:13  15
==================================================  ==============  =======

The memory in use on the machine peaked at 39.2 GB at 10:56, with no other
heavy job running. Sign-off::

   PASS  frozen       8 of 8 items passed, 527 s
   PASS  electrical   19 of 19 items passed, 870 s
   PASS  slack        54 of 54 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  clocks       27 of 27 items passed, 4046 s
   figures: bench_merge_gbps=400 synth_cells=91192 ... cell_area_um2=19028 ... power_mw=165.19 period_ns=0.64 setup_slack_ns=0.012317 hold_slack_ns=0.00596
   SIGNOFF PASS lar_router_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with scan held off, the 16-chain scan shift, the reset check, the
cell report (SLVT 7.9%), the hold report (12,800 buffers, 1,036.30 um2,
5.45%), the TT hold check (+14.3, +16.1 and +16.1 ps), the spare report and
the views' check (largest difference behind the BUFx4 2.6 ps) passed. The
clock report failed in shift and capture at the slow corner, so ``make
signoff`` ended with an error::

   FAIL tree-spread: 64.9 ps over the sinks of all five trees (at most 60.0)

The latest core_clk register came at 289.9 ps and the earliest tx_clk SRAM
clock pin at 225.0 ps. After routing the tx_clk and rx_up_clk trees ran about
18 ps earlier than core_clk, their SRAM clock pins are aimed 20 ps before
their own registers, and the macro clock ECO left ``clock_macro_38`` 14 ps
early: it swapped that buffer between BUFx4 and BUFx6f round after round,
sizing from an estimate, and ended on the worse size. The shift and capture
hold that this spread bears on passed sign-off at every corner.

Not run
-------

- No CI trial of commit 1f02047; CI ran on the commits of run 024.
- No release or tag.
