// ============================================================================
// ctp_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module ctp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assertion is asynchronous, release follows the second rising edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan mode the tester drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
