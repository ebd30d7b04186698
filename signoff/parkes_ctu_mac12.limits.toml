# Derivative with 12 MAC lanes, parkes_ctu_mac12: the requirements' targets at
# 1.0 GHz, with the event interval scaled inversely to the lane count. The
# outline goal is added once the derivative's netlist is frozen.
kind = "block"
kit = "asap7"
cells = 104000                      # twice the 52,000-cell estimate at 12 lanes

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs, one clk_core period

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# FUNCTIONAL PORTS
[[timing.port]]
name = "adc_*"                      # the deserializers abut the block and send clk_adc with the data
modes = ["func"]
input_ns = [0.2, 1.6]
against = "pin"

[[timing.port]]
name = "hit_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "hit_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "h*"                         # AHB-Lite
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ALL PORTS
[[timing.port]]
name = "*"                          # scan shift budgets, and scan ports in the functional mode
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# THROUGHPUT
[[goal]]
figure = "event_interval_lane_cycles"   # 320 / 12: at most 26.67 core cycles an event at 12 MAC lanes
value = "bench_event_interval_cycles * bench_mac_lanes"
max = 320
