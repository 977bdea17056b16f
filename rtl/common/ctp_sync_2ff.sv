// ============================================================================
// ctp_sync_2ff.sv  Two-flop synchronizer for single-bit or toggle signals
// ============================================================================

module ctp_sync_2ff #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // The first stage feeds nothing but the second. Each bit is synchronized on
  // its own, so a bus must be Gray-coded or qualified by another signal.
  if (ASYNC_CLEAR) begin : gen_async_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1_q <= '0;
        stage2_q <= '0;
      end else begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  end else begin : gen_sync_clear
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        stage1_q <= '0;
        stage2_q <= '0;
      end else begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  end

  assign q = stage2_q;

endmodule
