// ============================================================================
// ctp_ranker.sv  Sorted list of the hottest regions
// ============================================================================

module ctp_ranker #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic [30:0] update_region,
  input  logic [7:0]  update_count,
  input  logic        age_pass,
  input  logic [7:0]  cfg_hot_threshold,
  output logic        hot_valid,
  output logic [30:0] hot_region,
  input  logic        hot_ready
);

  localparam int HOT = 4;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Position 0 holds the highest count. Valid entries come first, and only the
  // top four positions keep an issued bit.
  logic [ENTRIES-1:0] entry_valid;
  logic [30:0]        entry_region [ENTRIES];
  logic [7:0]         entry_count  [ENTRIES];
  logic [HOT-1:0]     entry_issued;

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] not_below;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_compare
    assign match[j]     = entry_valid[j] && (entry_region[j] == update_region);
    assign not_below[j] = entry_valid[j] && (entry_count[j] >= update_count);
  end

  logic               move_valid;
  logic [ENTRIES-1:0] move_match;
  logic [ENTRIES-1:0] move_ge;
  logic [30:0]        move_region;
  logic [7:0]         move_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      move_match  <= match;
      move_ge     <= not_below;
      move_region <= update_region;
      move_count  <= update_count;
    end
  end

  // ==========================================================================
  // Move stage
  // ==========================================================================

  // The entries at or above the new count form a prefix of the list. An entry
  // already listed is taken out and the update is inserted after that prefix.
  // A lower count than listed moves the entries between up by one, a higher
  // count or a new region moves them down by one and drops the last entry.
  logic               decrease;
  logic               matched_issued;
  logic [ENTRIES-1:0] after_match;
  logic [ENTRIES-1:0] after_match_above;
  logic [ENTRIES-1:0] ge_above;
  logic [ENTRIES-1:0] ge_below;
  logic [ENTRIES-1:0] take_new;
  logic [ENTRIES-1:0] take_above;
  logic [ENTRIES-1:0] take_below;

  assign decrease       = |(move_match & move_ge);
  assign matched_issued = |(move_match[HOT-1:0] & entry_issued);

  for (genvar j = 0; j < ENTRIES; j++) begin : g_prefix
    assign after_match[j] = |move_match[j:0];
  end

  assign after_match_above = {after_match[ENTRIES-2:0], 1'b0};
  assign ge_above          = {move_ge[ENTRIES-2:0], 1'b1};
  assign ge_below          = {1'b0, move_ge[ENTRIES-1:1]};

  assign take_new   = decrease ? (move_ge & ~ge_below) : (~move_ge & ge_above);
  assign take_above = decrease ? '0 : (~ge_above & ~after_match_above);
  assign take_below = decrease ? (after_match & ge_below) : '0;

  // ==========================================================================
  // Aging
  // ==========================================================================

  // Halving waits for a cycle without a compare or a move, so that the
  // compare results stay true until the move uses them.
  logic age_pending;
  logic age_apply;

  assign age_apply = age_pending && !update_valid && !move_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_pending <= 1'b0;
    end else if (age_pass) begin
      age_pending <= 1'b1;
    end else if (age_apply) begin
      age_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    localparam int ABOVE = (j > 0) ? j - 1 : 0;
    localparam int BELOW = (j < ENTRIES - 1) ? j + 1 : j;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[j] <= 1'b0;
      end else if (move_valid && take_new[j]) begin
        entry_valid[j] <= 1'b1;
      end else if (move_valid && take_above[j]) begin
        entry_valid[j] <= entry_valid[ABOVE];
      end else if (move_valid && take_below[j]) begin
        entry_valid[j] <= entry_valid[BELOW];
      end
    end

    always_ff @(posedge clk) begin
      if (move_valid && take_new[j]) begin
        entry_region[j] <= move_region;
        entry_count[j]  <= move_count;
      end else if (move_valid && take_above[j]) begin
        entry_region[j] <= entry_region[ABOVE];
        entry_count[j]  <= entry_count[ABOVE];
      end else if (move_valid && take_below[j]) begin
        entry_region[j] <= entry_region[BELOW];
        entry_count[j]  <= entry_count[BELOW];
      end else if (age_apply) begin
        entry_count[j]  <= {1'b0, entry_count[j][7:1]};
      end
    end
  end

  // ==========================================================================
  // Hot selection
  // ==========================================================================

  // A region is selected only when the issue side takes it, so that no
  // issued bit is set while prefetching is off.
  logic [HOT-1:0] candidate;
  logic [HOT-1:0] select;
  logic           hot_fire;

  for (genvar k = 0; k < HOT; k++) begin : g_candidate
    assign candidate[k] = entry_valid[k] && !entry_issued[k] && (entry_count[k] >= cfg_hot_threshold);
  end

  assign select    = candidate & ~(candidate - 1'b1);
  assign hot_valid = (|candidate) && !move_valid && !age_apply;
  assign hot_fire  = hot_valid && hot_ready;

  always_comb begin
    hot_region = 31'd0;
    for (int k = 0; k < HOT; k++) begin
      hot_region = hot_region | (entry_region[k] & {31{select[k]}});
    end
  end

  // ==========================================================================
  // Issued bits
  // ==========================================================================

  for (genvar k = 0; k < HOT; k++) begin : g_issued
    localparam int ABOVE = (k > 0) ? k - 1 : 0;

    logic issued_below;

    if (k < HOT - 1) begin : g_inner
      assign issued_below = entry_issued[k + 1];
    end else begin : g_edge
      assign issued_below = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_issued[k] <= 1'b0;
      end else if (age_apply) begin
        entry_issued[k] <= 1'b0;
      end else if (move_valid && take_new[k]) begin
        entry_issued[k] <= matched_issued;
      end else if (move_valid && take_above[k]) begin
        entry_issued[k] <= entry_issued[ABOVE];
      end else if (move_valid && take_below[k]) begin
        entry_issued[k] <= issued_below;
      end else if (hot_fire && select[k]) begin
        entry_issued[k] <= 1'b1;
      end
    end
  end

endmodule
