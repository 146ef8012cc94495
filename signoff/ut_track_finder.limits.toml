# ut_track_finder: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000                 # a ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeregfile_128x64 = 3.0 }

# Clocks: functional mode at 1.122 GHz, scan shift at 250 MHz

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.891265
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "track*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Drivers and loads, every mode

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one worst-case region every 1,536 core cycles

[[goal]]
figure = "bench_region_cycles"
max = 1536

# Outline: the 2:1 rectangle that the starting utilization of 54% gave at RTL freeze, 198.72 x 99.36 um

[[goal]]
figure = "die_area_um2"
min = 19744
max = 19745
