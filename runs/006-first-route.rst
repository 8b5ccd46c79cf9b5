Run 006: first route
====================

The netlist and clock trees of run 005 were routed globally and in detail, to learn the flow's problems
before the RTL fixes landed. Pin-side channels between macro pairs were 5.02 um, from a count of 208
connected pins an edge and two nets a vertical track.

Findings
--------

Global routing passed with 403 tracks over the adjusted capacity on 397 gcell edges, all with free tracks
left. The tightest gcell was at (131.1, 70.7) um, at 110% of what detailed routing can fill:

==========  ============  ==========
Layer       Usage         Congested
==========  ============  ==========
M2          27.9%         53 edges
M4          50.3%         162 edges
M6          60.4%         218 edges
==========  ============  ==========

Repair after global routing added 2,391 hold buffers (scan 2,118) and left setup at -53.7 ps on
se_req_ready to the enable of u_core.u_engine_if.u_request_gate.

Detailed routing took 105 s and stopped with 4,325 violations that no longer fell::

   Violations left: 1526 Metal Spacing on M4, 735 Lef58SpacingEndOfLine on M4, 542 Lef58EolKeepOut on M4,
   451 Short on M4, 241 Corner Spacing on M4, ...
     28 at ( 130.88 76.42 ) - ( 131.00 77.74 ): an obstruction takes the tracks

Nine in ten markers lie on the pin edges of the local result store (x of 130, 146, 160 and 168 um), the
forward store (142 to 146 um) and the crossing FIFOs (46, 224 and 252 um). Each M4 pin stub and its via take
the vertical tracks above and below it, so a track cannot carry one net up and another down as the count
assumed.

Extraction in the final report refused the layout (RCX-0577, 527 shorts). The GDS streamed in 19 s from the
DEF written before extraction. The crossings check of sign-off could not read the netlist, because the macro
clock buffers and their nets had the same names (clock_macro_1).

Fix
---

- Channels between facing pin edges count one net a vertical track: 9.99 um, halos 5.02 um.
- Macro clock nets end in _net, and insertion and delay buffers get nets of their own names.
- The final stage goes on to the GDS when extraction refuses the layout, and fails if the DEF is stale.

Unchecked
---------

No sign-off timing ran on this layout.
