Run 009: macro pin access
=========================

Run 007 stopped in detailed routing with 5,940 markers and 3 open nets. This run finds why the markers
gather at the SRAM pin edges, keeps M5 off the pin columns, and takes the block from synthesis to GDS again
with the 5.02 um channels of run 008.

Markers
-------

Of run 007's 5,940 markers, 5,875 lie within 0.3 um of a macro pin edge, and most of them 0.038 to 0.066 um
inside it, where the abstract's M4 supply stripes begin (0.048 um) and run on to its M4 obstruction (0.1 um).
A typical pair from ``5_route_drc.rpt``::

   violation type: Corner Spacing
     srcs: net:_025938_ net:VDD
     bbox = (145.0840, 75.4080) - (145.0930, 75.4080) on Layer M4
   violation type: Short
     srcs: net:_025527_ net:VDD
     bbox = (30.9360, 27.3600) - (30.9720, 27.3840) on Layer M4

The wire of ``_025527_`` (``rdata_out[40]`` of ``u_host_tx_fifo.u_memory0``, pin at x 30.888 to 30.912 um)
shows how every such pin was entered::

   NEW M4 ( 30924 27372 ) RECT ( 11 -12 48 12 )
   NEW M5 ( 30924 26576 ) ( * 27372 )
   NEW M4 ( 30900 27372 ) ( 30924 * )
   NEW M4 ( 30924 27372 ) VIA45

Diagnosis
---------

M5 is free over the macros, so the router comes down onto a pin from the nearest M5 track. The macros sit on
the 0.054 um site grid and M5 has a 0.048 um pitch, so that track falls anywhere from 0.012 um outside the
macro edge to 0.036 um inside it, here at 0.036 um, beyond the pin. The via's M4 landing is 0.046 um
long against a 0.024 um pin, and M4's minimum area (0.002 um2, 83 nm of a 24 nm wire) asks for still more
metal, which the router adds on the same side. That metal reaches the stripe ends and the obstruction, and
each pin entered this way breaks spacing, end-of-line, keep-out or corner rules against a stripe, or shorts to
it. The channel width plays no part, which is why run 007's wider channels gained nothing.

Fix
---

``flow/pre_global_route.tcl`` draws an M5 obstruction over each macro's pin column, from the inner edge of the
pins (0.024 um) to the M4 obstruction (0.1 um), for the full height of the macro. The nearest M5 track left
open is then at least 0.012 um outside the macro, so a via can only land on the pin from the channel, and its
landing and the minimum-area metal go out there. The pins we looked at now end a plain M4 wire from the
channel at the pin centre (``NEW M4 ( 48933 22044 ) ( 52662 * )``). The 42 strips are 0.076 um wide and
take one or two M5 tracks at each pin edge. No supply strap of the floorplan lies within 0.1 um of a strip.

We tried the idea at small scale first, routing part or all of run 007's global route again. The trials ran
without timing, and the whole block's count without strips is run 007's own:

=======================================  ============  ============
Nets routed                              No strips     With strips
=======================================  ============  ============
two facing macros (401 nets)             124           0
all 42 macros (3,144 nets)               2,628         0
whole block                              5,940         0
=======================================  ============  ============

The whole block took 19 s and left no wiring fault. Sign-off's checker (``drt::check_drc``) on a box of 29 by
36 um around two facing FIFO macros found 115 markers in run 007's layout and none after the reroute. The
via-in-pin layer settings of the router (M4 alone, and M4 to M5) left the two-macro case at the same 124
markers, and were dropped.

Nothing in the abstract forces a marker. Its pins at 0.336 and 0.480 um (every 1.152 um) stand 0.034 and
0.024 um corner to corner from a stripe, under M4's corner spacing of 0.04 um. Neither checker judges two
shapes of the macro against each other, and the access wire ends at the pin centre, so it brings no edge
nearer.

Results
-------

==============================  =================================  =================================
                                Run 007 (9.99 um channels)         Run 009 (5.02 um channels, strips)
==============================  =================================  =================================
Overflow at global route        4,435 tracks on 4,185 edges        466 tracks on 450 edges
Tightest gcell                  113%                               112%
Setup at global route           -63.5 ps (3 ends), TNS -162.2      -53.0 ps (3 ends), TNS -114.5
Hold at global route            +10.7 ps                           +10.0 ps (2,365 buffers)
Detailed route                  150 s, 10 rounds                   34 s
Markers                         5,940                              0
Open nets                       3                                  0
Routed setup, flow extraction   not known (extraction refused)     -35.5 ps (2 ends), TNS -69.6
Routed hold, flow extraction    not known                          +8.9 ps
==============================  =================================  =================================

Slack is func at the slow corner, hold the worst of both corners in func. Most of the drop in overflow comes
from the narrower channels, not from the strips. For a fair count, we routed run 009's own global route again
with the strips taken out: 4,216 markers, 4,078 of them at the pin edges. The worst setup path is still
se_req_ready into the request and spare clock gate enables. The flow ran from synthesis to GDS in 16 min 42 s,
at 2.8 GB at most. The final report extracted the layout for the first time (111,329 nets).

Unchecked
---------

- No sign-off run on this layout, so its routing, LVS, DRC and timing checks are still to come.
- Sign-off's checker (``drt::check_drc``) on this layout's DEF reports Min Width on a few 13 nm M5 patches
  under a VIA56, all with the patch at y 96.500 um, six of them in a box of 40 by 5 um over the local result
  store. The patch overlaps the via's landing, the checker finds nothing when the box is cut close around one
  of them, and the router, reading the same DEF back, counts nothing on the whole die. Thirteen end-of-line
  and spacing markers of three nets on M5 and M6, from a first box of 50 by 75 um, went away in small boxes
  around them. We have not found
  the cause. A whole sign-off routing check will tell how many remain.
- Hold in shift and capture was not timed on the routed layout.
- The small-scale trials and the two control routes ran without timing.
- The flow's grid analysis reads 4.7% drop on VDD and finds 16 macro VSS pins with unjoined metal. We have
  not compared this with sign-off's IR check.
- We left the macros on the site grid, because the strips make the M5 phase of the pins irrelevant. We also
  kept the 2,688 wmask tie cells and the global-route layer settings as they were.
