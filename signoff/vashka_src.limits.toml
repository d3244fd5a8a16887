# Vashka-SRC canceller, one flat level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.5
fakeregfile_64x64 = 1.2

# Clocks by mode. Setup uncertainty is 3% of each period, hold 10 ps.
[[timing.clock]]
name = ["clk_f"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in the functional mode, by interface.
[[timing.port]]
name = ["env_*", "sync_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["us_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cancel_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# The cancelled samples cross a routing channel to the channelizer.
[[timing.port]]
name = ["cancel_*"]
load_ff = 10.0

# Every other port and mode: scan ports, and functional ports in scan shift.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput of the sustained workload.
[[goal]]
figure = "bench_cancelled_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 245.16 x 122.58 um, a 2:1 rectangle at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 30051.0
max = 30052.0
