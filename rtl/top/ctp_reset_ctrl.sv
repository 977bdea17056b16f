// ============================================================================
// ctp_reset_ctrl.sv  Reset synchronizers and core reset pipeline
// ============================================================================

module ctp_reset_ctrl (
  input  logic clk,
  input  logic apb_pclk,
  input  logic rst_n,
  input  logic apb_presetn,
  input  logic jtag_trst_n,
  input  logic scan_mode,
  input  logic functional_clear,
  output logic slice_rst_n,
  output logic walker_rst_n,
  output logic core_rst_n,
  output logic bridge_rst_n,
  output logic start_rst_n,
  output logic apb_rst_n,
  output logic tck_rst_n,
  output logic ports_open
);

  logic core_sync_n;
  logic presetn_sync_n;
  logic trst_sync_n;
  logic apb_source_n;
  logic core_stage_q;
  logic core_rst_q;
  logic presetn_stage_q;
  logic presetn_rst_q;
  logic trst_stage_q;
  logic trst_rst_q;
  logic slice_rst_q;
  logic walker_rst_q;

  // ---------------------------------------------------------------------------
  // Core reset pipeline
  // ---------------------------------------------------------------------------
  ctp_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // The partitions register their rst_n port once more, so the top's own
  // logic and the walker take their reset from a second stage. Every clk
  // register then leaves reset on the same edge.
  always_ff @(posedge clk) begin
    core_stage_q <= core_sync_n;
    core_rst_q   <= core_stage_q;
  end

  // BIST functional clear, kept out of the register file's reset
  always_ff @(posedge clk) begin
    slice_rst_q  <= core_sync_n & ~functional_clear;
    walker_rst_q <= slice_rst_q;
  end

  assign slice_rst_n  = slice_rst_q;
  assign walker_rst_n = walker_rst_q;
  assign core_rst_n   = core_rst_q;

  // The synchronizer clears at once, so the L2 ports close on the assertion
  // of rst_n rather than two edges later, when the partitions see it.
  assign ports_open = core_sync_n;

  // ---------------------------------------------------------------------------
  // Other resets into clk
  // ---------------------------------------------------------------------------
  ctp_reset_sync u_presetn_sync (
    .clk       (clk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (presetn_sync_n)
  );

  ctp_reset_sync u_trst_sync (
    .clk       (clk),
    .rst_in_n  (jtag_trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (trst_sync_n)
  );

  // Both resets pass two more clk stages, as the core reset does, so that
  // every flop of a handshake's clk half takes its clear on the same edge.
  always_ff @(posedge clk) begin
    presetn_stage_q <= presetn_sync_n;
    presetn_rst_q   <= presetn_stage_q;
    trst_stage_q    <= trst_sync_n;
    trst_rst_q      <= trst_stage_q;
  end

  // Handshake halves in clk, cleared by either side's reset
  assign bridge_rst_n = core_rst_q & presetn_rst_q;
  assign start_rst_n  = core_rst_q & trst_rst_q;

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------
  // Release comes two apb_pclk edges after both resets rise. That is later
  // than the core's release (4 clk cycles), so apb_pready stays low until the
  // core has left reset.
  assign apb_source_n = apb_presetn & rst_n;

  ctp_reset_sync u_apb_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_source_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // TCK domain
  // ---------------------------------------------------------------------------
  // Either reset clears the TAP at once and releases it without a TCK edge,
  // so the first TCK cycle after the reset is already a TAP cycle. Release is
  // safe while TMS is high or TCK is stopped, because every TCK flop's next
  // state then equals its reset value.
  assign tck_rst_n = jtag_trst_n & rst_n;

endmodule
