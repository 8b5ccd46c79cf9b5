# The part of the block's sign-off configuration that every release shares: the modes, the macro, the extra bench,
# the inserted scan, the port budgets, the capture clock, the crossings and the allowed cells. Each release's
# configuration includes this file beside the locked limits and adds its own files, build folder and goals, so that
# the releases cannot drift apart. The macro's Liberty is read from the including configuration's build folder.
design = "design.json"

# The constraint audit of the routed block at the slow corner in func ran past the one-hour time-out in run 013
# (it had finished within run 012's whole run), so every time-out is tripled.
patience = 3

# hclk is core_clk divided by two, with rising edges aligned.
related_clocks = [["core_clk", "hclk"]]

[[mode]]
name = "func"
sdc = ["constraints/lar_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lar_router_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lar_router_capture.sdc"]

# The flow writes this copy of the kit's Liberty without internal power, because the kit's clock pins draw
# 1.345 pJ a transition on top of the 2.5 mW per macro that sign-off adds.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "$build/macro/fakeregfile_128x64.lib"

# LONG RUN
# The carry of UNKNOWN_RESPONSES into its third byte needs 65,536 dropped responses, about 54 us of link time
# and 34 s of simulation, two thirds of the short runs of design.json together (51 s), which sign-off asks to
# keep under 40 s. It runs as a bench of its own, for coverage and mutants; a release counts only the short runs.
[[extra_bench]]
top = "lar_router_tb"
files = ["models/fakeregfile_128x64.sv", "tb/lar_ref_model.sv", "tb/lar_router_tb.sv"]
plusargs = ["+test=counter_carry"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# SCAN PORT BUDGETS
# In func the scan ports only need a bound; in shift and capture every port is
# timed against the 5 ns test clock. A functional input there changes no
# earlier than 30 ps after the edge, the least hold budget of the functional
# interfaces; the scan inputs may change at the edge. The first entry that
# matches a port binds, so the scan entry stands ahead of the catch-all.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.03, 1.0]
output_ns = [0.0, 1.0]

# CAPTURE CLOCK
# The capture cycle runs on the 5 ns test clock of shift.
[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_ahb_regs.request",
  "u_core.dn_xoff_request",
  "u_core.up_xoff_request",
  "u_dn_rx_fifo.read_ack",
  "u_dn_rx_fifo.read_flag",
  "u_dn_rx_fifo.read_gray",
  "u_dn_rx_fifo.write_ack",
  "u_dn_rx_fifo.write_flag",
  "u_dn_rx_fifo.write_gray",
  "u_dn_rx_framer.xoff_received",
  "u_dn_tx_fifo.read_ack",
  "u_dn_tx_fifo.read_flag",
  "u_dn_tx_fifo.read_gray",
  "u_dn_tx_fifo.write_ack",
  "u_dn_tx_fifo.write_flag",
  "u_dn_tx_fifo.write_gray",
  "u_host_tx_fifo.read_ack",
  "u_host_tx_fifo.read_flag",
  "u_host_tx_fifo.read_gray",
  "u_host_tx_fifo.write_ack",
  "u_host_tx_fifo.write_flag",
  "u_host_tx_fifo.write_gray",
  "u_rx_dn_counters.snapshot_acknowledge",
  "u_rx_up_counters.snapshot_acknowledge",
  "u_tx_counters.snapshot_acknowledge",
  "u_up_rx_fifo.read_ack",
  "u_up_rx_fifo.read_flag",
  "u_up_rx_fifo.read_gray",
  "u_up_rx_fifo.write_ack",
  "u_up_rx_fifo.write_flag",
  "u_up_rx_fifo.write_gray",
  "u_up_rx_framer.xoff_received",
]
reason = "Gray pointers, FIFO reset flags and acknowledges, xoff requests and the counter snapshot handshake, each through sync_gray or sync_bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_up_counters.snapshot_value", "u_rx_dn_counters.snapshot_value", "u_tx_counters.snapshot_value"]
reason = "counter snapshots held still by the request and acknowledge handshake, read into hclk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hrst_n", "rx_up_rst_n", "rx_dn_rst_n", "tx_rst_n"]
to = ["u_core_reset_sync.reset_first_stage", "u_hclk_reset_sync.reset_first_stage", "u_rx_up_reset_sync.reset_first_stage", "u_rx_dn_reset_sync.reset_first_stage", "u_tx_reset_sync.reset_first_stage"]
reason = "each reset pin is taken through a reset_sync of its own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rx_up_reset_sync.reset_second_stage", "u_rx_dn_reset_sync.reset_second_stage", "u_tx_reset_sync.reset_second_stage"]
reason = "a domain's synchronized reset enters the other side of its crossing FIFOs and counters only through that side's synchronizers, as the reset handshake"

[[crossing]]
scheme = "reset"
modes = ["shift", "capture"]
from = ["core_rst_n", "hrst_n", "rx_up_rst_n", "rx_dn_rst_n", "tx_rst_n"]
to = ["u_core_reset_sync.reset_first_stage", "u_hclk_reset_sync.reset_first_stage", "u_rx_up_reset_sync.reset_first_stage", "u_rx_dn_reset_sync.reset_first_stage", "u_tx_reset_sync.reset_first_stage"]
reason = "the tester holds the reset pins; they still reach only the reset synchronizers, now clocked by test_clk"

# TIED AND UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["se_req_data[128]", "se_req_data[129]", "se_req_data[130]", "se_req_data[131]", "se_req_data[132]",
  "se_req_data[133]", "se_req_data[134]", "se_req_data[135]", "se_req_data[136]", "se_req_data[137]",
  "se_req_data[138]", "se_req_data[139]", "se_req_data[140]", "se_req_data[141]", "se_req_data[142]",
  "se_req_data[143]", "se_req_data[144]", "se_req_data[145]", "se_req_data[146]", "se_req_data[147]",
  "se_req_data[148]", "se_req_data[149]", "se_req_data[150]", "se_req_data[151]", "se_req_data[152]",
  "se_req_data[153]", "se_req_data[154]", "se_req_data[155]", "se_req_data[156]", "se_req_data[157]",
  "se_req_data[158]", "se_req_data[159]", "se_req_data[160]", "se_req_data[161]", "se_req_data[162]",
  "se_req_data[163]", "se_req_data[164]", "se_req_data[165]", "se_req_data[166]", "se_req_data[167]",
  "se_req_data[168]", "se_req_data[169]", "se_req_data[170]", "se_req_data[171]", "se_req_data[172]",
  "se_req_data[173]", "se_req_data[174]", "se_req_data[175]", "se_req_data[176]", "se_req_data[177]",
  "se_req_data[178]", "se_req_data[179]", "se_req_data[180]", "se_req_data[181]", "se_req_data[182]",
  "se_req_data[183]", "se_req_data[184]", "se_req_data[185]", "se_req_data[186]", "se_req_data[187]",
  "se_req_data[188]", "se_req_data[189]", "se_req_data[190]", "se_req_data[191]", "se_req_data[192]",
  "se_req_data[193]", "se_req_data[194]", "se_req_data[195]", "se_req_data[196]", "se_req_data[197]",
  "se_req_data[198]", "se_req_data[199]", "se_req_data[200]", "se_req_data[201]", "se_req_data[202]",
  "se_req_data[203]", "se_req_data[204]", "se_req_data[205]", "se_req_data[206]", "se_req_data[207]",
  "se_req_data[208]", "se_req_data[209]", "se_req_data[210]", "se_req_data[211]", "se_req_data[212]",
  "se_req_data[213]", "se_req_data[214]", "se_req_data[215]", "se_req_data[216]", "se_req_data[217]",
  "se_req_data[218]", "se_req_data[219]", "se_req_data[220]", "se_req_data[221]", "se_req_data[222]",
  "se_req_data[223]", "se_req_data[224]", "se_req_data[225]", "se_req_data[226]", "se_req_data[227]",
  "se_req_data[228]", "se_req_data[229]", "se_req_data[230]", "se_req_data[231]", "se_req_data[232]",
  "se_req_data[233]", "se_req_data[234]", "se_req_data[235]", "se_req_data[236]", "se_req_data[237]",
  "se_req_data[238]", "se_req_data[239]", "se_req_data[240]", "se_req_data[241]", "se_req_data[242]",
  "se_req_data[243]", "se_req_data[244]", "se_req_data[245]", "se_req_data[246]", "se_req_data[247]",
  "se_req_data[248]", "se_req_data[249]", "se_req_data[250]", "se_req_data[251]", "se_req_data[252]",
  "se_req_data[253]", "se_req_data[254]", "se_req_data[255]", "se_req_seq[9]", "se_req_seq[10]",
  "se_req_seq[11]", "se_req_seq[12]", "se_req_seq[13]", "se_req_seq[14]", "se_req_seq[15]"]
reason = "the engine request format pads the slot with zeros above bit 127, and the 9-bit sequence number is zero-extended to 16 bits"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "AHB-Lite SEQ and NONSEQ are handled alike, so only HTRANS[1] matters, and no register has a bit above 23"
