# Haridwar-VPU, 2:1 derivative: the same flat block and limits in a 2:1 outline, core clock at 889 ps
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeregfile_64x64 = 1.5

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.030]

# AHB-Lite fabric clock, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# Scan shift, every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# North edge, pixel port from the frame-buffer DMA
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# South edge, coefficient and result port to the entropy coder
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# West edge, AHB-Lite: 1.1 ns of the 2.5 ns fabric period
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# West edge, interrupt to the controller, timed like the AHB outputs
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput of the sustained workload
[[goal]]
figure = "bench_sad_cycles"
max = 32

[[goal]]
figure = "transform_multiplier_cycles"
value = "bench_transform_cycles * bench_multipliers"
max = 512

[[goal]]
figure = "bench_multipliers"
min = 8
max = 16

# Outline of the derivative: 2:1, long edges north and south, the block's
# area at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35720

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
