# Void labeling and morphology engine: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in function mode
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Clocks in scan shift mode
[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# Voxel input link, west edge
[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# Opened mask, east edge
[[timing.port]]
name = "mask_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# Void records to the DMA, north edge
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Register bus and interrupt, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

# Throughput: one slice every 32768/L + 256 cycles
[[goal]]
figure = "slice_interval_excess_cycles"
value = "bench_slice_cycles - (32768 / bench_lanes + 256)"
max = 0

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# Outline: under 7 mm2, macros included
[[goal]]
figure = "die_area_um2"
max = 7000000
