Run 001: first synthesis and the range table size
=================================================

The first synthesis of the full RTL, at the slow corner with LVT, RVT and
SLVT cells and every register kept, gave 71,882 cells (21,035 registers,
23,406 um2 with the macros) at the planned 64 range entries. The plan sets
RANGE_ENTRIES, within 16 to 80, to the value that comes nearest 80,000 cells.
The range table and classifier cost about 300 cells an entry, so we
synthesized again at the top of the range.

=============  =======  =========  ===========================
RANGE_ENTRIES  Cells    Registers  Area with macros (um2)
=============  =======  =========  ===========================
64             71,882   21,035     23,406
80             76,774   21,915     24,096
=============  =======  =========  ===========================

RANGE_ENTRIES is 80 from here on. The classifier and range table came out at
about half the plan's estimate of 35,000 cells, which is why even 80 entries
stay under 80,000 cells.
