# Partition of the compression-tag prefetcher, 950 MHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power of the specification scaled by 950/850
[power]
macro_mw.fakeram_256x64 = 2.24
macro_mw.fakeram7_64x28 = 0.56

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline of the 850 MHz design: partition core at 53% utilization, 145.584 x 105.840 um
[[goal]]
figure = "die_area_um2"
max = 15409
