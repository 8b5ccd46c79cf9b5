Runs
====

One row per run that decided something; each has a record beside this file.
``signoff.csv`` is written by the sign-off command (``signoff run
signoff/lar_router.toml --record``), from run 013 on; it is not edited by hand.
Slack is the worst at the slow corner in func unless the row says otherwise,
hold the worst over every mode and corner that the run timed. Overflow is
global routing's count of tracks over the adjusted capacity; no run had an
edge short of real tracks.

=====  ====================  =================  ===========  ============  =========  ===========  ============  =============================
Run    Stage reached         WNS (ps)           TNS (ps)     Hold (ps)     Overflow   Router DRC   Cells         Area (um2)
=====  ====================  =================  ===========  ============  =========  ===========  ============  =============================
001    synthesis             n/a                n/a          n/a           n/a        n/a          76,774        24,096 with macros
002    placement             -97.1              -25,888      n/a           n/a        n/a          87,072        26,903 placed
003    placement             -13.5              -25          n/a           n/a        n/a          86,035 synth  25,485 with macros (synth)
004    clock tree            -79                -122         +10           n/a        n/a          76,774 synth  24,096 with macros (synth)
005    clock tree            -21.8              -46.5        +10           n/a        n/a          76,774 synth  24,096 with macros (synth)
006    route, GDS            -53.7 at global    n/a          n/a           403        4,325        76,774 synth  24,096 with macros (synth)
                             route
007    GDS, whole sign-off   -41.8              -90          -4.5 (shift,  4,435      5,940,       107,746       25,485 with macros (synth)
                                                             capture)                 3 opens      placed
008    placement             -13.5              -25          n/a           n/a        n/a          86,035 synth  same as 003
009    route, GDS            -35.5 routed,      -69.6        +8.9 (func)   466        0,           107,811       29,667 placed with macros
                             -53.0 at global                                          0 opens      placed
                             route
011    GDS, CI checks        -34.5              -66.6        -1.8 (shift,  466        0,           same as 009   29,667 placed with macros
                                                             capture)                 0 opens
012    GDS, whole sign-off   -29.4              -95.0        +7.7          n/a        0,           86,126 synth  17,883 cells,
                                                                                      0 opens                    45,404 die
013    routed ECO, GDS,      +3.9               0            +0.7          n/a        0,           86,126 synth  17,884 cells,
       whole sign-off                                                                 0 opens                    45,404 die
014    clean checkout, GDS,  +6.2               0            +8.3          n/a        0,           86,126 synth  17,886 cells,
       whole sign-off                                                                 0 opens                    45,404 die
015    clean checkout, GDS,  +6.2               0            +7.8          n/a        0,           86,126 synth  17,885 cells,
       whole sign-off,                                                                0 opens                    45,404 die
       release 1.0
016    function checks,      same as 015        same as 015  same as 015   n/a        same as 015  same as 015   same as 015
       routed ECO again
017    recovery ECO, GDS,    +6.8               0            +6.9          n/a        0,           86,126 synth  17,227 cells,
       whole sign-off,                                                                0 opens                    45,404 die
       release 1.1
018    clean checkout, both  1.0 +6.2,          0            1.0 +7.8,     n/a        0,           86,126 synth  as 015 and 017
       releases, GDS, whole  1.1 +6.8                        1.1 +6.9                 0 opens
       sign-off of each
019    clean checkout,       +6.8               0            +6.9          n/a        0,           86,126 synth  17,489 cells,
       spare ECO, GDS,                                                                0 opens                    spares 262 um2
       whole sign-off of
       1.2, again of 1.0
       and 1.1
020    spare plan clear      +6.8               0            +6.9          n/a        0,           86,126 synth  17,489 cells,
       of SRAM clock                                                                  0 opens                    spares 262 um2
       buffers, whole
       sign-off of 1.2
021    RTL repairs, macro    +3.5               0            +8.9          n/a        0,           85,303 synth  18,063 cells,
       hold allowance,                                                                0 opens                    spares 269 um2
       scan_en timed, new
       layout, clean
       checkout, whole
       sign-off
022    scan input buffers    +3.5               0            +8.9          n/a        0,           85,303 synth  18,064 cells,
       by ECO, clean                                                                  0 opens                    spares 269 um2
       checkout, whole
       sign-off
023    RTL repairs, SRAM     +12.3              0            +6.0          n/a        0,           91,192 synth  19,028 cells,
       input hold ECO, new                                                            0 opens                    spares 269 um2
       layout, clean
       checkout, whole
       sign-off (clock
       tree spread missed)
024    SRAM clock pins       +12.3              0            +6.0          n/a        0,           91,192 synth  19,049 cells,
       within the five-tree                                                           0 opens                    spares 269 um2
       spread, clean
       checkout, whole
       sign-off
025    plain make signoff    +12.3              0            +6.0          n/a        0,           91,192 synth  19,049 cells,
       (no run number),                                                               0 opens                    spares 269 um2
       clean checkout,
       whole sign-off
=====  ====================  =================  ===========  ============  =========  ===========  ============  =============================

Run 014's whole sign-off passed every check of the design and failed only its record, which that run did not
write (``--record``). Run 015's whole sign-off, from a clean checkout, ended SIGNOFF PASS and wrote its record; it is
release 1.0.
Run 016 added the counter carry run (mutants 29 of 30 and 18 of 20) and ran the mended routed ECO again on run
015's routed database, which wrote the same database.
Run 017 took 8,359 hold buffers that no mode or corner needs out of release 1.0's final layout by an ECO (hold
buffers 5.55% to 1.94% of cell area); its whole sign-off, of the ECO's own configuration, is release 1.1.
It was built in the working build folder from the files of commit be15ba3. The ECO's configuration
(``signoff/lar_router_recovery.toml``) keeps the locked limits, adds a ``[frozen]`` table against release 1.0 and
takes release 1.0's power and area as goals.
Run 018 ran ``make signoff RUN=018`` once, from a clean checkout of the ``v1.1`` commit (192a765) with an empty
build folder and an empty HOME. In 2 h 20 min it rebuilt both releases' layouts byte for byte and ended SIGNOFF
PASS on each configuration, with every project report passing, and the release bars then passed on the same build.
Run 025 ran a plain ``make signoff``, with no run number, from a clean checkout of commit 1c9f2ac. It rebuilt run
024's layout with the same sign-off record and ended SIGNOFF PASS, with every project report passing.

Runs 004 to 006 used the netlist of run 001, before the RTL path fixes, to
learn the flow's problems early. Run 008 repeats run 003's placement after run
007's wider macro channels were taken back out.

Release 1.0 targets
-------------------

Release 1.0's figures against the targets, with the run that measured each. Run 015 ran at flow commit d49fcf2,
the last commit that changed the layout. Its clean checkout was of commit 184dc61, whose flow is the same.

=============================================  ===================  ==================================================  ========
Target                                         Limit                Release 1.0                                         Run
=============================================  ===================  ==================================================  ========
Testbench on the RTL (10 runs)                 all pass             all pass                                            015
Testbench on the synthesized netlist           all pass             all pass, 4 starts each                             015
Mutants caught                                 26 of 30, 14 of 20   29 of 30, 17 of 20 (18 of 20 with the long run)     015, 016
Line and branch coverage                       90%                  99.8%, 99.4%                                        015
Merge rate (``bench_merge_gbps``)              at least 394 Gb/s    400 Gb/s                                            015
Cells                                          about 80,000         76,774 at the first synthesis (80 range entries),   001, 014
                                               (estimate)           86,168 at the frozen RTL's
Placed setup slack, core_clk, slow corner      at least -32 ps      -13.5 ps                                            008
Placed setup slack, other clocks               within 5% of period  hclk -9.3 ps, others positive                       008
Utilization at the floorplan                   62%                  62.0%, 67.4% routed                                 015
Setup, func, slow corner (routed)              at least 0           +6.2 ps                                             015
Hold, every mode and corner (routed)           at least 0           +7.8 ps                                             015
Clock skew per domain, slow corner             at most 60 ps        core_clk 44.8 (registers 25.0), others 5.7 to 47.2  015
Clock skew per domain, fast corner             at most 60 ps        core_clk 33.0, others 6.3 to 45.5                   015
Spread of the five trees in shift              at most 60 ps        47.2 ps slow, 45.5 ps fast                          015
Insertion delay                                at most 380 ps       304.5 ps (tx_clk, slow)                             015
Hold buffers                                   under 7%             5.55% (12,144, 992.30 um2), each with a cause       015
Standard-cell area                             no limit             17,884.7 um2                                        015
Power on the sustained workload                no limit             161.49 mW (estimate)                                015
SLVT cells                                     at most 25%          6.9%                                                015
Static IR drop per rail                        at most 3%           2.72% VDD, 2.64% VSS (estimate)                     015
Router markers and opens                       none                 0 and 0                                             015
TT hold, func, shift and capture               at least 0           +11.9, +14.8, +14.8 ps                              015
Hand-off views read back                       every check passes   passes                                              015
=============================================  ===================  ==================================================  ========

The long run is run 016's testbench run that takes a counter into its third byte. A release counts only the short
runs. Commit 9e93667 later mended the routed ECO's guard against a second delay buffer, and run again on run 015's
routed database it wrote the same database. Run 018's clean checkout measured every figure again and found each the
same.

Run 021 laid the block out again from four RTL repairs and two constraint changes, with the spare-cell ECO on
the flow's own layout. Its first layout failed sign-off's slew check at a BUFx2 SRAM clock buffer, its second
the static IR drop (3.46% on VDD) where four SRAM clock buffers stood together; the third, from a clean
checkout, ended SIGNOFF PASS with IR at 1.39% and 1.37%, and one arc of the views' check 8.02 ps off against
8 ps.
Run 022 traced that arc to the scan inputs' port nets, which the flow leaves running to their first cell (up to
114 um), gave each scan input a buffer beside its port in the final ECO, and ended SIGNOFF PASS from a clean
checkout with every project report passing.
