# ============================================================================
# ctp_top.toml  Sign-off configuration of the top
# ============================================================================

include = ["signoff/ctp_top.limits.toml", "signoff/ctp_top.power.toml"]
design  = "designs/ctp_top.json"

[files]
synth = "build/flow/ctp_top/synth/ctp_top.v"
def   = "build/flow/ctp_top/final.def"
gds   = "build/flow/ctp_top/final.gds"

# The bump feed points are written by the power grid step, and the
# committed copy must equal them.
[[rebuilt]]
committed = "signoff/ctp_top.power.toml"
built     = "build/flow/ctp_top/power_sources.toml"

# The workload's window is its steady state, after the warm-up and before
# the drain.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ----------------------------------------------------------------------------
# Bench runs added after release 1.0
# ----------------------------------------------------------------------------

# The design description keeps the twelve runs of release 1.0, the most that
# it may hold, so later runs stand here.
[[extra_bench]]
top      = "ctp_tb"
files    = ["tb/ctp_ref_model.sv", "tb/ctp_tb.sv"]
plusargs = ["+test=slice_disable", "+test=control_fields", "+test=disable_during_send", "+test=dr16",
            "+test=prefetch_hit_stream", "+test=hit_latency_after_fill",
            "+test=prefetch_reserve", "+test=bist_drain",
            "+test=filter_epoch", "+test=fill_starvation",
            "+test=parked_invalidate", "+test=parked_load",
            "+test=merge_states", "+test=wanted_once",
            "+test=parked_entries", "+test=wanted_room",
            "+test=wanted_again", "+test=wanted_again_demand", "+test=wanted_before_prefetch",
            "+test=prefetch_beside_closed"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctp_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ctp_top/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctp_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR each write into the old word, and two of them have no
# usable model, so our own stand in at both levels
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The hardened partition, placed four times, with its run at this grade,
# named so that the grade's partition run beside it is not taken instead
[[macro]]
name = "ctp_slice"
lef  = "build/flow/ctp_slice/ctp_slice.lef"
gds  = "build/flow/ctp_slice/final.gds"
lib  = { slow = "build/flow/ctp_slice/ctp_slice_slow.lib", typical = "build/flow/ctp_slice/ctp_slice_typical.lib", fast = "build/flow/ctp_slice/ctp_slice_fast.lib" }
report = "build/signoff/ctp_slice/report.json"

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
reason = "negative-level lockup latches join top chains where they pass between clock branches"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the bridge takes each transfer from its setup phase, so PENABLE carries nothing it needs; registers are word addressed and none has a writable bit above bit 15"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The synchronized core reset asserts at once through the synchronizer's
# clear, so its assertion reaches the first register of the reset pipeline
# without a clock edge.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reset_ctrl.slice_rst_q"]
modes  = ["func", "bist"]
reason = "the partitions' reset register samples the synchronizer's output, which falls at once with rst_n and rises only on a clk edge; a sample taken while it falls only decides whether the partitions enter reset one edge earlier or later, the L2 ports are already closed by then, and the release is synchronous"

# scan_en is low outside shift, so no partition's first scan flop takes
# anything from scan_in there.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func", "capture", "bist"]
reason = "outside shift scan_en holds every partition's scan flops on their functional input, so scan_in reaches no register; in shift scan_in is timed against clk"

# A synchronizer in the clk half of a handshake clears on a clk edge with
# the rest of that half. Its clear comes from the core reset pipeline and
# from the other side's reset after two more clk stages, so only those
# registers gate it.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request_q*"]
gated_by = ["u_reset_ctrl.core_rst_q*", "u_reset_ctrl.presetn_rst_q*"]
reason   = "APB request toggle into a two-flop synchronizer in clk, cleared by the synchronous reset of the bridge's clk half"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.request_q*"]
gated_by = ["u_reset_ctrl.core_rst_q*", "u_reset_ctrl.trst_rst_q*"]
reason   = "BIST start toggle into a two-flop synchronizer in clk, cleared by the synchronous reset of the start handshake's clk half"

# The APB side's synchronizer clears with the APB side from its own reset
# synchronizer. The TCK side's synchronizers have an asynchronous clear from
# jtag_trst_n and rst_n, as every TCK flop has.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.acknowledge_q*"]
gated_by = ["u_reset_ctrl.u_apb_sync.stage2_q*"]
reason   = "APB acknowledge toggle into a two-flop synchronizer in apb_pclk, cleared by the APB side's reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bist_ctrl.seen_q*", "u_bist_ctrl.done_q*"]
reason   = "BIST start acknowledge toggle and the done level, each into a two-flop synchronizer in jtag_tck"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.write_q*", "u_apb_bridge.index_q*", "u_apb_bridge.wdata_q*"]
reason = "APB command held from launch until the acknowledge returns, used in clk only while the synchronized request marks an access"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.rdata_hold_q*", "u_apb_bridge.error_hold_q*"]
reason = "read data held in clk until the next request, taken on the APB side only once the synchronized acknowledge matches"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_ctrl.fail_q*", "u_bist_ctrl.any_fail_q*"]
reason = "BIST results static while done is high, captured by the TAP only while the synchronized done selects them"

# IEEE 1149.1 clears the TAP from TRST without a TCK edge
[[crossing]]
scheme = "other"
from   = ["rst_n", "jtag_trst_n"]
to     = ["u_tap.*"]
reason = "either reset clears every TCK flop at once and releases it while TMS is high or TCK is stopped, when each flop's next state equals its reset value"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes  = ["func", "bist"]
reason = "each reset asserts through the clears of its synchronizers and is released by them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the resets in step with its clock"
