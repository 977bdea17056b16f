// ============================================================================
// ctp_prefetch_issue.sv  Line prefetches of one hot region
// ============================================================================

module ctp_prefetch_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_prefetch_en,
  input  logic        hot_valid,
  input  logic [30:0] hot_region,
  output logic        hot_ready,
  output logic        pf_valid,
  output logic [33:0] pf_line,
  input  logic        pf_ready
);

  logic        sending;
  logic [30:0] region;
  logic [2:0]  line;
  logic        line_taken;

  assign hot_ready  = !sending && cfg_prefetch_en;
  assign line_taken = sending && pf_ready;

  // Clearing the enable drops the rest of the region
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      region  <= 31'd0;
      line    <= 3'd0;
    end else if (!cfg_prefetch_en) begin
      sending <= 1'b0;
    end else if (hot_valid && hot_ready) begin
      sending <= 1'b1;
      region  <= hot_region;
      line    <= 3'd0;
    end else if (line_taken) begin
      sending <= line != 3'd7;
      line    <= line + 3'd1;
    end
  end

  assign pf_valid = sending;
  assign pf_line  = {region, line};

endmodule
