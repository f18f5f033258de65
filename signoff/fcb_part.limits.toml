kind = "block"
kit = "asap7"

# twice the planned 28,000 cells, since synthesis settings alone move the count by half
cells = 56000

[limits]
# the drops of both levels add, so the 3% of a rail is shared as 0.8% here and 2.2% at the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# every SRAM counted active
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x64 = 1.5

# core clock, 1.008 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.992
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on the core clock port
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# register ring, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# sample rates
[[goal]]
figure = "bench_l1_cycles_per_sample"
min = 56
max = 56

[[goal]]
figure = "bench_l2_cycles_per_sample"
min = 72
max = 72

# die outline at RTL freeze, from 53% partition utilization
[[goal]]
figure = "die_area_um2"
max = 28313
