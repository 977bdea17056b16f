# Partition of the compression-tag prefetcher: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: partition core at 53% utilization, 145.584 x 105.840 um
[[goal]]
figure = "die_area_um2"
max = 15409
