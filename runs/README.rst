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
=====  ====================  =================  ===========  ============  =========  ===========  ============  =============================

Run 014's whole sign-off passed every check of the design and failed only its record, which that run did not
write (``--record``). Run 015's whole sign-off, from a clean checkout, ended SIGNOFF PASS and wrote its record; it is
release 1.0.
Run 016 added the counter carry run (mutants 29 of 30 and 18 of 20) and ran the mended routed ECO again on run
015's routed database, which wrote the same database.
Run 017 took 8,359 hold buffers that no mode or corner needs out of release 1.0's final layout by an ECO (hold
buffers 5.55% to 1.94% of cell area); its whole sign-off, of the ECO's own configuration, is release 1.1.
Run 018 ran ``make signoff`` from a clean checkout of the ``v1.1`` commit: it rebuilt both releases' layouts byte
for byte and ended SIGNOFF PASS on each configuration, with every project report passing.

Runs 004 to 006 used the netlist of run 001, before the RTL path fixes, to
learn the flow's problems early. Run 008 repeats run 003's placement after run
007's wider macro channels were taken back out.
