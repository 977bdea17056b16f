// ============================================================================
// ctp_counter_table.sv  Saturating region counters with aging sweep
// ============================================================================

module ctp_counter_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_age_interval,
  input  logic        sample_valid,
  input  logic [10:0] sample_index,
  input  logic [30:0] sample_region,
  output logic        update_valid,
  output logic [30:0] update_region,
  output logic [7:0]  update_count,
  output logic        age_pass,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_zero,
  output logic        bist_ones
);

  // ==========================================================================
  // Clear and sweep position
  // ==========================================================================

  logic       clearing;
  logic [7:0] sweep_row;

  // ==========================================================================
  // Pending update
  // ==========================================================================

  logic        update_pending;
  logic [7:0]  pending_row;
  logic [2:0]  pending_byte;
  logic [30:0] pending_region;
  logic        issue_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (sample_valid && !clearing) begin
      update_pending <= 1'b1;
    end else if (issue_update) begin
      update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      pending_row    <= sample_index[10:3];
      pending_byte   <= sample_index[2:0];
      pending_region <= sample_region;
    end
  end

  // ==========================================================================
  // Aging timer
  // ==========================================================================

  logic [15:0] age_timer;
  logic [15:0] age_timer_next;
  logic        age_expired;
  logic        age_stopped;
  logic        sweep_pending;
  logic        issue_sweep;

  assign age_timer_next = age_timer + 16'd1;
  assign age_expired    = age_timer_next >= cfg_age_interval;
  assign age_stopped    = (cfg_age_interval == 16'd0) || clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_timer     <= 16'd0;
      sweep_pending <= 1'b0;
    end else if (age_stopped) begin
      age_timer     <= 16'd0;
      sweep_pending <= 1'b0;
    end else if (age_expired) begin
      age_timer     <= 16'd0;
      sweep_pending <= 1'b1;
    end else begin
      age_timer     <= age_timer_next;
      sweep_pending <= sweep_pending && !issue_sweep;
    end
  end

  // ==========================================================================
  // Port schedule
  // ==========================================================================

  // Each operation reads its row, computes for one cycle and writes two cycles
  // after the read. A new read can start in any cycle without a write, so at
  // most two operations are in flight. Updates go first and wait at most two
  // cycles, which is less than their spacing of four.
  logic        write_valid;
  logic        write_sweep;
  logic        write_last;
  logic [7:0]  write_row;
  logic [63:0] write_word;
  logic [7:0]  write_count;
  logic [30:0] write_region;

  assign issue_update = update_pending && !write_valid && !clearing;
  assign issue_sweep  = sweep_pending && !update_pending && !write_valid && !clearing;

  // The table is written with zeros in the 256 cycles after reset, because
  // the SRAM keeps whatever it held. Samples in that time are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      sweep_row <= 8'd0;
    end else if (clearing) begin
      clearing  <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end else if (issue_sweep) begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // ==========================================================================
  // Counter SRAM
  // ==========================================================================

  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_rdata;

  assign memory_ce = write_valid || clearing || issue_update || issue_sweep;
  assign memory_we = write_valid || clearing;

  always_comb begin
    if (write_valid) begin
      memory_addr = write_row;
    end else if (clearing || issue_sweep) begin
      memory_addr = sweep_row;
    end else begin
      memory_addr = pending_row;
    end
  end

  ctp_mem_256x64 u_memory (
    .clk        (clk),
    .ce         (memory_ce),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (write_word),
    .rdata      (memory_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero),
    .bist_ones  (bist_ones)
  );

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic        read_valid;
  logic        read_sweep;
  logic [7:0]  read_row;
  logic [2:0]  read_byte;
  logic [30:0] read_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_sweep <= 1'b0;
    end else begin
      read_valid <= issue_update || issue_sweep;
      read_sweep <= issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_update || issue_sweep) begin
      read_row    <= memory_addr;
      read_byte   <= pending_byte;
      read_region <= pending_region;
    end
  end

  // ==========================================================================
  // Increment and halve
  // ==========================================================================

  // A write of the same row in the cycle after this read has not reached the
  // SRAM yet, so its word replaces the read data. That is the only write that
  // can be in flight.
  logic        bypass;
  logic [63:0] row_word;
  logic [63:0] new_word;
  logic [7:0]  bumped [8];
  logic [7:0]  new_count;

  assign bypass   = write_valid && (write_row == read_row);
  assign row_word = bypass ? write_word : memory_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_byte
    logic [7:0] old_byte;

    assign old_byte  = row_word[8*b +: 8];
    assign bumped[b] = (old_byte == 8'hff) ? old_byte : old_byte + 8'd1;

    always_comb begin
      if (read_sweep) begin
        new_word[8*b +: 8] = {1'b0, old_byte[7:1]};
      end else if (read_byte == 3'(b)) begin
        new_word[8*b +: 8] = bumped[b];
      end else begin
        new_word[8*b +: 8] = old_byte;
      end
    end
  end

  assign new_count = bumped[read_byte];

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_sweep <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= read_valid;
      write_sweep <= read_sweep;
      write_last  <= read_valid && read_sweep && (read_row == 8'd255);
    end
  end

  // The word keeps its reset value of zero until the first operation, and
  // the clear pass writes it to every row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 64'd0;
    end else if (read_valid) begin
      write_word <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_row    <= read_row;
      write_count  <= new_count;
      write_region <= read_region;
    end
  end

  // ==========================================================================
  // Ranker outputs
  // ==========================================================================

  assign update_valid  = write_valid && !write_sweep;
  assign update_region = write_region;
  assign update_count  = write_count;
  assign age_pass      = write_last;

endmodule
