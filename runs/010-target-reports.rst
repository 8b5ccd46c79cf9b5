Run 010: target reports on run 007's layout
===========================================

The project's own reports (``make targets``) ran on run 007's routed layout,
one OpenROAD session per mode and corner, with sign-off's extracted
parasitics. They measure what sign-off does not.

Clock trees, latest late arrival as insertion and skew taken midway between
early and late arrival (ps):

======  ===========================  ===========================================  ===================  =======
Corner  Insertion, worst tree        Skew per tree                                Spread over 5 trees  Verdict
======  ===========================  ===========================================  ===================  =======
slow    352.5 (core_clk)             core_clk 68.0, hclk 11.8, rx_up 39.4,        75.8                 FAIL
                                     rx_dn 34.3, tx 41.0
fast    212.4 (rx_dn_clk)            core_clk 39.2, hclk 8.6, rx_up 23.4,         45.9                 PASS
                                     rx_dn 31.8, tx 25.1
======  ===========================  ===========================================  ===================  =======

core_clk misses the 60 ps skew limit at the slow corner. The table counts the
macro clock pins, which the flow clocks early on purpose, so part of the 68 ps
is that offset; the report does not yet separate them. The spread over the five
trees (75.8 ps) also misses the 60 ps budget in shift and capture.

Hold buffers by cause and repair pass (count):

=========  ========  =====  =======  ============  =====================
Cause      cts func  shift  capture  global route  All
=========  ========  =====  =======  ============  =====================
crossing   0         46     0        0             46 (3.67 um2)
macro      0         0      0        0             0
scan       3,876     39     0        1,890         5,805 (460.25 um2)
io         347       1,682  0        0             2,029 (169.30 um2)
register   550       11     0        619           1,180 (92.99 um2)
no cause                                           31 (2.93 um2)
=========  ========  =====  =======  ============  =====================

The 9,091 hold buffers take 729.15 um2, 4.13% of standard-cell area, under the
7% budget. The attribution check fails: 31 buffers added after the last
recorded pass carry no cause, and the flow records buffers whose paths end at
macro pins as "register". The flow repairs the slow and fast corners together,
so a buffer has no corner of its own; the per-corner view is the worst hold
slack through the buffers of each cause (fast corner in shift: crossing +11.4,
scan +7.1, io -3.1, register +16.7 ps).

Other figures: SLVT 9,470 of 107,746 logic cells (8.8%, limit 25%, PASS);
utilization 66.9% of the core (cells, taps and macros). The typical-corner
hold check passes in func (+16.8 ps) and misses by 4.3 ps in shift and capture
at three port registers (``se_rsp_seq[6..8]``), the same endpoints that
sign-off lists.

Not checked: the reports have not run on run 009's layout yet, and they are
too slow for CI (about 35 minutes in one lane), so they run under
``make signoff``.
