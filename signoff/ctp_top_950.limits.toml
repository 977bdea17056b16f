# Top of the compression-tag prefetcher, 950 MHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power of the specification scaled by 950/850
[power]
macro_mw.fakeram7_256x32 = 1.35
macro_mw.fakeregfile_128x64 = 1.68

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
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_*"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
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

# Outline of the 850 MHz design: 6:1 from the partition row, 829.440 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 114662
