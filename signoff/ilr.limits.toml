# Inter-layer reference resampler: limits of the specification

kind = "block"
kit = "asap7"

# ceiling: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4 mW per bank at full rate is an estimate
[power]
macro_mw = { fakeram7_256x256 = 4.0 }

[timing]
max_delay_ns = 0.84175

# core clock, 1.188 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.010, 0.025]

# fabric clock, 297 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.367
uncertainty_ns = [0.010, 0.025]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# base-layer stream and credits, distant neighbor
[[timing.port]]
name = ["bl_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# enhancement-layer requests and streams
[[timing.port]]
name = ["el0_*", "el1_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# core clock, core reset and scan ports in functional mode
[[timing.port]]
name = ["core_*", "scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# latency from request accept to first output sample
[[goal]]
figure = "bench_latency_cycles"
max = 24

# 16x16 luma block time at four lanes
[[goal]]
figure = "bench_block_cycles"
max = 96

# outline at RTL freeze: 286.794 x 220.320 um, from 54% utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 63187
