Run 003: long paths fixed in the RTL
====================================

Run 002 missed core_clk by 97 ps at placement, with 760 failing endpoints,
all from logic depth. We reworked the RTL at each cause and placed again with
the same floorplan scripts.

- classifier: one copy of each slot's database ID register per group of 8
  entries (fan-out 16 in place of 160), bounds compared as two registered
  12-bit halves, the lowest hit of each group registered, then a 10-way
  priority select. CLASSIFY_STAGES went from 3 to 4; admission follows it.
- range table read-back: the index is registered as one-hot selects in the
  core domain. ahb_regs decodes a read in the address phase and selects in the
  data phase, still with no wait state.
- tag pool: the lone-forward bank choice is registered, ages load one cycle
  after allocation, and the expiry and quarantine searches run in two
  registered stages (16 groups of 16, then a one-hot group select).
- admission: every resource comparison is a registered threshold flag.
- engine_if: ``se_req_ready`` only steers two load enables of a skid
  register, so the 350 ps input delay meets a flop.
- counters add by bytes with carry enables.

=========  ================  ================
Clock      Run 002 WNS (ps)  Run 003 WNS (ps)
=========  ================  ================
core_clk   -97.1 (760)       -13.5 (4)
hclk       -46.1 (6)         -9.3 (1)
rx_up_clk  +85.7             +6.3
rx_dn_clk  +45.9             +24.7
tx_clk     +17.5             +4.6
=========  ================  ================

Failing endpoints in parentheses. core_clk now meets the target of -32 ps (5%
of the period) and every other clock is within 5% of its period. Synthesis
grew from 76,774 to 86,035 cells (24,974 registers), mostly the classifier's
half-compare registers and ID copies and the tag pool's search stages.
RANGE_ENTRIES stays at 80, the value set at the first synthesis.

The remaining misses are the tag pool's bank choice (-13.5 ps) and the range
read-back into hclk (-9.3 ps). The margin moved by up to 40 ps between
placements with small RTL edits, so it is thin.
