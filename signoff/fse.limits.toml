kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.4094
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = "aclk_sync"
modes = ["func"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_codeword"
max = 42.5

[[goal]]
figure = "bench_outcome_latency_cycles"
max = 116

# Outline fixed at RTL freeze: 46% starting utilization at 1.6:1, die 204.768 x 128.790 um
[[goal]]
figure = "die_area_um2"
min = 26372.0
max = 26372.2

# Power at the typical corner on the workload, with the memory clocks gated
[[goal]]
figure = "power_mw"
max = 60.0
