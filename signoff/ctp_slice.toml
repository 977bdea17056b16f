# ============================================================================
# ctp_slice.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/ctp_slice.limits.toml"
design  = "designs/ctp_slice.json"

[files]
synth = "build/flow/ctp_slice/synth/ctp_slice.v"
def   = "build/flow/ctp_slice/final.def"
gds   = "build/flow/ctp_slice/final.gds"

# The workload's window is its steady state, after the warm-up and before
# the drain.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ctp_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctp_slice/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's 470 ps and its port buffer and wire down to the partition's edge
[[timing.port]]
name      = ["l2_*"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The top's 4.5 ns and its wire from the south edge, in shift alone
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Links registered at both ends: the top keeps 60% of the cycle
[[timing.port]]
name       = ["rst_n", "miss_*", "fill_*", "cfg_*", "evt_*", "bist_*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR each write into the old word, so our own replace it
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# The top's macros, needed by the bench that tests the partition in place
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Test logic added in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "negative-level lockup latches end every scan chain of the partition"

[[allow]]
what   = "unread_input"
names  = ["l2_req_data[0]", "l2_req_data[1]", "l2_req_data[2]", "l2_req_data[3]",
          "l2_req_data[4]", "l2_req_data[5]", "l2_req_data[6]", "l2_req_data[7]",
          "l2_req_data[8]", "l2_req_data[9]", "l2_req_data[10]", "l2_req_data[47]",
          "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]",
          "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]",
          "scan_mode"]
reason = "the request's reserved bits and the byte offset below the 2 KB tag word carry nothing the partition needs, and its resets are synchronous, so scan_mode has no synchronizer to bypass here"

# ----------------------------------------------------------------------------
# Bench runs added after release 2.1
# ----------------------------------------------------------------------------

# The design description keeps the twelve runs of release 1.0, the most that
# it may hold. A wanted mark that is never cleared, so that the partition
# sends its wanted message again and again, shows only in wanted_once, a
# wanted mark that is never set in one miss entry only in parked_entries,
# a wanted message that gives room to more than the prefetch its lookup
# waits on only in wanted_room, one that gives room to less than every
# queued prefetch of its line only in wanted_again and wanted_again_demand,
# a prefetch sent ahead of a waiting wanted message of its line only in
# wanted_before_prefetch, and a prefetch held beside a closed entry of its
# line without a wanted message only in prefetch_beside_closed. The top runs
# all seven too.
[[extra_bench]]
top      = "ctp_tb"
files    = ["rtl/common/ctp_clock_gate.sv", "rtl/common/ctp_sync_2ff.sv", "rtl/common/ctp_reset_sync.sv",
            "rtl/common/ctp_mem_256x32.sv", "rtl/common/ctp_mem_128x64.sv", "rtl/top/ctp_onehot_encode.sv",
            "rtl/top/ctp_round_robin.sv", "rtl/top/ctp_miss_queue.sv", "rtl/top/ctp_prefetch_queue.sv",
            "rtl/top/ctp_miss_receiver.sv",
            "rtl/top/ctp_miss_arbiter.sv", "rtl/top/ctp_miss_entries.sv", "rtl/top/ctp_prefetch_filter.sv",
            "rtl/top/ctp_fabric_port.sv", "rtl/top/ctp_fill_buffer.sv", "rtl/top/ctp_fill_bus.sv",
            "rtl/top/ctp_walker.sv", "rtl/top/ctp_apb_bridge.sv", "rtl/top/ctp_regfile.sv",
            "rtl/top/ctp_bist_ctrl.sv", "rtl/top/ctp_tap.sv", "rtl/top/ctp_reset_ctrl.sv",
            "rtl/top/ctp_top.sv", "tb/ctp_ref_model.sv", "tb/ctp_tb.sv"]
plusargs = ["+test=wanted_once", "+test=parked_entries", "+test=wanted_room", "+test=wanted_again",
            "+test=wanted_again_demand", "+test=wanted_before_prefetch",
            "+test=prefetch_beside_closed"]
