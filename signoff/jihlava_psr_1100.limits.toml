kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000

# SPEED GRADE 1100: the 1.0 GHz block's limits with clk_core at 1.1 GHz
# (0.909 ns), its setup uncertainty at 3% of that period, and each macro's
# power at one access a cycle scaled with the clock (same energy per access).

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times peak; static drop is linear in current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER AT ONE ACCESS A CYCLE, AT 1.1 GHZ
[power]
workload = "test=peak"
macro_mw.fakeram_256x128 = 4.4
macro_mw.fakeram7_64x256 = 3.3
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeram7_256x32 = 1.65

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.010, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS, THE SAME IN NANOSECONDS AS AT 1.0 GHZ
[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "edit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# THROUGHPUT
[[goal]]
figure = "bench_message_interval_cycles"
max = 400

# THE SAME OUTLINE AS THE 1.0 GHZ BLOCK
# Core 230.472 x 153.630 um with a 1.08 um margin on each side: 232.632 x 155.790 um.
[[goal]]
figure = "die_area_um2"
min = 36230
max = 36250

