kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_up_clk"
modes = ["func"]
period_ns = 0.6497
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_dn_clk"
modes = ["func"]
period_ns = 0.6497
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.6497
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["up_rx_*", "dn_rx_*"]
modes = ["func"]
input_ns = [0.030, 0.260]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["up_tx_*", "dn_tx_*"]
modes = ["func"]
input_ns = [0.030, 0.260]
output_ns = [-0.020, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "se_*"
modes = ["func"]
input_ns = [0.040, 0.350]
output_ns = [0.040, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.060, 0.640]
output_ns = [0.060, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[goal]]
figure = "bench_merge_gbps"
min = 394.0

# Outline fixed at RTL freeze: a 2:1 die of 300.294 x 151.200 um from 62% utilization.
[[goal]]
figure = "die_area_um2"
min = 45400.0
max = 45410.0
