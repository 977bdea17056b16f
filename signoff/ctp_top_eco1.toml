# ============================================================================
# ctp_top_eco1.toml  Sign-off configuration of the top in release 1.2
# ============================================================================

# Same limits as the top. The design description is the patched copy that
# make eco1-src writes.
include = ["signoff/ctp_top.limits.toml", "signoff/ctp_top.power.toml"]
name    = "ctp_top_eco1"
design  = "build/eco1/src/designs/ctp_top.json"

# The workload's window is its steady state, after the warm-up and before
# the drain.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# ----------------------------------------------------------------------------
# Bench runs of release 1.2
# ----------------------------------------------------------------------------

# The design description keeps the twelve runs of release 1.0, the most that
# it may hold, so the runs of the per-slice disables stand here.
[[extra_bench]]
top      = "ctp_tb"
files    = ["build/eco1/src/tb/ctp_ref_model.sv", "build/eco1/src/tb/ctp_tb.sv"]
plusargs = ["+test=slice_disable", "+test=control_fields", "+test=disable_during_send", "+test=dr16"]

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

# The hardened partition, placed four times and unchanged by the ECO
[[macro]]
name = "ctp_slice"
lef  = "build/flow/ctp_slice/ctp_slice.lef"
gds  = "build/flow/ctp_slice/final.gds"
lib  = { slow = "build/flow/ctp_slice/ctp_slice_slow.lib", typical = "build/flow/ctp_slice/ctp_slice_typical.lib", fast = "build/flow/ctp_slice/ctp_slice_fast.lib" }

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

# Synchronizers that take a reset from the other side clear through their
# first stage, so the synchronized resets of both domains may gate them.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request_q*", "u_apb_bridge.acknowledge_q*"]
gated_by = ["u_reset_ctrl.core_rst_q*", "u_reset_ctrl.u_presetn_sync.stage2_q*", "u_reset_ctrl.u_apb_sync.stage2_q*"]
reason   = "APB request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_tap.request_q*", "u_bist_ctrl.seen_q*", "u_bist_ctrl.done_q*"]
gated_by = ["u_reset_ctrl.core_rst_q*", "u_reset_ctrl.u_trst_sync.stage2_q*"]
reason   = "BIST start request and acknowledge toggles and the done level, each into a two-flop synchronizer"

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

# ----------------------------------------------------------------------------
# Layout of release 1.2
# ----------------------------------------------------------------------------

# The ECO's routed top, and the synthesis of the patched RTL as the
# reference of equivalence
[files]
synth = "build/eco1/synth/ctp_top.v"
def   = "build/eco1/ctp_top_eco1.def"
gds   = "build/eco1/ctp_top_eco1.gds"

# The bump feed points of release 1.1's grid, which the ECO keeps
[[rebuilt]]
committed = "signoff/ctp_top.power.toml"
built     = "build/flow/ctp_top/power_sources.toml"

# A metal-only change on release 1.1's routed top. The M8 and M9 power mesh
# and the vias to it stay as they were.
[frozen]
start  = "build/flow/ctp_top/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
# The spare flops that hold prefetch_disable_q[3:0] leave their tie cells
# for the leaf clock nets of the register file.
except = ["spare_regfile0_dffhqn_0", "spare_regfile0_dffhqn_1",
          "spare_regfile1_dffhqn_0", "spare_regfile1_dffhqn_1"]
reason = "the four spare flops that ECO 1 makes prefetch_disable_q[3:0] (CONTROL bits 7:4) join the clock tree as new sinks on existing leaf nets of the register file, clkbuf_leaf_7 and clkbuf_leaf_9; no tree cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The ECO changes the pins of 73 nets: 36 new nets, 25 nets of release 1.1
# and 12 tie nets of the islands it draws on. The router may move some
# neighbours to make way, and the bound leaves room for 27 of them.
[[goal]]
figure = "nets_rerouted"
max    = 100
