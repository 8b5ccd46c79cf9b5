Run 020: spare plan clear of the SRAM clock buffers
===================================================

The spare plan of commit 370e66a keeps every cluster centre 6 um in x and 4 um
in y from each SRAM clock buffer, after run 019's cluster beside
``clock_macro_16`` to ``clock_macro_25`` raised the static IR drop on VSS. Two
clusters moved (one 6 um south of the local store's east edge, one 10 um north
of ``clock_macro_6`` and ``clock_macro_8``) and two shifted by 1 to 2 um. The
ECO was applied to release 1.1's final database in the working build, whose
release 1.0 and 1.1 inputs equal the manifests of run 019, and release 1.2
was judged whole with its project checks, 10:22 to 11:36.

Sign-off::

   PASS  frozen       8 of 8 items passed, 509 s
   PASS  slack        54 of 54 items passed, 766 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  clocks       27 of 27 items passed, 3529 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS lar_router_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==================  =====================  =====================
Figure                             Release 1.1 (017)   Release 1.2 (019)      Release 1.2 (020)
=================================  ==================  =====================  =====================
Setup / hold                       +6.8 / +6.9 ps      +6.8 / +6.9 ps         +6.8 / +6.9 ps
Power                              160.71 mW           160.71 mW              160.71 mW
Standard-cell area                 17,226.9 um2        17,489.1 um2           17,489.1 um2
Static IR drop, VDD                2.7144%             2.7146%                2.7144%
Static IR drop, VSS                2.6339%             2.7003%                2.6337%
Hold buffers                       1.94%               1.91%                  1.91%
TT hold, func / shift / capture    +9.6 / +8.4 / +8.4  +8.9 / +8.4 / +8.4     +8.9 / +8.6 / +8.6 ps
Spares, share, farthest site       none                262.2 um2, 1.52%,      262.2 um2, 1.52%,
                                                       26.5 um                26.5 um
Frozen: added, moved, rerouted     (removal ECO)       2,187, 0, 466 nets     2,187, 0, 461 nets
=================================  ==================  =====================  =====================

The spares' leakage by the library is at most 0.36 uW at the typical corner
and 5.8 uW at the slow corner (each cell in its leakiest state), and sign-off's
own power table gives them 0.28 uW, so the power goal of 160.80 mW holds.
``--record`` wrote release 1.2's 14 figures to ``runs/signoff.csv``.

Beside the sign-off these passed on the layout: equivalence with the RTL, the
shift through all 16 chains with the 162 spare flip-flops outside them and
tied, the reset check, the cell, clock, hold and TT hold reports (SLVT 7.3%,
skew core_clk 44.9 ps slow and 33.0 ps fast, shift spread 47.2 and 45.5 ps,
insertion 304.5 ps), the spare report, the views with the spare list and
their check, the generated documents, and the hold report's failing case. The
machine's memory in use peaked at 39.2 GB, at 10:25, while run 019's last
sign-off was still ending beside it.

Not run: a clean checkout's ``make signoff`` of this layout and ``signoff run
signoff/lar_router_spares.toml --release``. Release 1.2 is therefore not
tagged.
