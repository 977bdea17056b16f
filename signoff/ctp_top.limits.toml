# Top of the compression-tag prefetcher: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.5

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

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["l2_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3500

# Outline at RTL freeze: 6:1 from the partition row, 829.440 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 114662
