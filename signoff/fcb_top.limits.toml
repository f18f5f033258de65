kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic, since synthesis settings alone move the count by half
cells = 28000

[limits]
# the drops of both levels add, so the 3% of a rail is shared as 2.2% here and 0.8% in a partition
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# scenario updates from the north edge
[[timing.port]]
name = "scen_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# samples to the DAC serializers on the south edge
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.450]

# register ring on the west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

# epoch on the west edge
[[timing.port]]
name = "epoch"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

# sample rates
[[goal]]
figure = "bench_l1_cycles_per_sample"
min = 56
max = 56

[[goal]]
figure = "bench_l2_cycles_per_sample"
min = 72
max = 72

# memory bist duration
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# die outline at RTL freeze: eight partitions in one row, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 318800
