# Speed grade of 1.2 GHz on clk_core: the requirements' targets with the core
# clock at 833.3 ps. Everything that the requirements fix in picoseconds at the
# block's edges (port budgets, insertion, hold uncertainty) stays as it is;
# what they fix as a share of the period follows the period.
kind = "block"
kit = "asap7"
cells = 96000                       # twice the 48,000-cell estimate

[timing]
max_delay_ns = 0.8333               # crossings and asynchronous inputs, one clk_core period

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]     # setup 3% of the period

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
name = "hit_ready"                  # the coincidence sorter is across the module: the wire keeps its 450 ps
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
macro_mw.fakeregfile_128x64 = 1.8   # 1.5 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeregfile_64x64 = 1.8

# THROUGHPUT
[[goal]]
figure = "event_interval_lane_cycles"   # one event per 40 core cycles at 8 MAC lanes, with the bench at 833.3 ps
value = "bench_event_interval_cycles * bench_mac_lanes"
max = 320

# OUTLINE
[[goal]]
figure = "die_area_um2"                 # the 160.326 x 128.250 um outline of release 1.1, so that the grade drops into its place
max = 20562
