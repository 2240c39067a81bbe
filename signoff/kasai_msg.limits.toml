kind = "block"
kit = "asap7"

# twice the planned 50,000 cells of the flat block
cells = 100000

[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# each SRAM taken at 3 mW (estimate)
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# descriptor interface from the stream scheduler, both directions
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# output stream to the port's MAC, both directions
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# AHB-Lite and the interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port in scan shift: 40% of the 10 ns period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of the neighbouring blocks, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload, secured frame data at the output, nominal core clock
[[goal]]
figure = "bench_throughput_gbps"
min = 25.0

# first output beat after a descriptor accepted by an idle block, worst over the runs
[[goal]]
figure = "bench_max_first_beat_cycles"
max = 40

# outline fixed at RTL freeze: die of 73.71 x 351.27 um around the core that 54% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 25893
