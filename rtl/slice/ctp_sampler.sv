// ============================================================================
// ctp_sampler.sv  Demand sampler and region hash
// ============================================================================

module ctp_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic [30:0] acc_region,
  output logic        sample_valid,
  output logic [10:0] sample_index,
  output logic [30:0] sample_region
);

  // ==========================================================================
  // One lookup in four
  // ==========================================================================

  logic [1:0] access_count;
  logic       take;

  assign take = acc_valid && (access_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_count <= 2'd0;
    end else if (acc_valid) begin
      access_count <= access_count + 2'd1;
    end
  end

  // ==========================================================================
  // Region hash
  // ==========================================================================

  logic [10:0] fold_low;
  logic [10:0] fold_middle;
  logic [10:0] fold_high;
  logic [10:0] region_index;

  assign fold_low     = acc_region[10:0];
  assign fold_middle  = acc_region[21:11];
  assign fold_high    = {2'b00, acc_region[30:22]};
  assign region_index = fold_low ^ fold_middle ^ fold_high;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample_index  <= region_index;
      sample_region <= acc_region;
    end
  end

endmodule
