// ============================================================================
// ctp_tag_cache.sv  Tag lookup pipeline of the partition
// ============================================================================

module ctp_tag_cache (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l0_lookup,
  input  logic         l0_invalidate,
  input  logic         l0_probe,
  input  logic         l0_tagwrite,
  input  logic [33:0]  l0_line,
  input  logic [1:0]   l0_word,
  input  logic [7:0]   l0_id,
  input  logic [1:0]   l0_way,
  input  logic         l0_buffer,
  input  logic [3:0]   l0_entry,

  output logic         l1_lookup,
  output logic         l1_invalidate,
  output logic         l2_lookup,
  output logic         l2_invalidate,
  output logic         l2_probe,
  output logic [33:0]  l2_line,
  output logic [1:0]   l2_word,
  output logic [7:0]   l2_id,
  output logic         l2_hit,
  output logic [1:0]   l2_victim,
  output logic         l2_buffer,

  input  logic [5:0]   fill_set,
  output logic [1:0]   fill_victim,
  output logic         tagwrite_busy,

  input  logic [15:0]  entry_open,
  input  logic [255:0] install_data,

  input  logic         answer_valid,
  input  logic [7:0]   answer_id,
  input  logic [63:0]  answer_data,
  output logic         answer_taken,

  output logic         l2_rsp_valid,
  output logic [7:0]   l2_rsp_id,
  output logic [63:0]  l2_rsp_data,
  output logic         evt_hit,
  output logic         evt_install,
  output logic         busy,

  input  logic         bist_sel,
  input  logic [7:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  output logic [7:0]   bist_zero,
  output logic [7:0]   bist_ones
);

  // --------------------------------------------------------------------------
  // Tag arrays
  // --------------------------------------------------------------------------

  logic [27:0] tag_read [4];

  for (genvar w = 0; w < 4; w++) begin : g_tag
    logic tag_ce;
    logic tag_we;

    assign tag_ce = l0_lookup | l0_invalidate | l0_probe | (l0_tagwrite & (l0_way == 2'(w)));
    assign tag_we = l0_tagwrite & (l0_way == 2'(w));

    ctp_mem_64x28 u_tag (
      .clk        (clk),
      .ce         (tag_ce),
      .we         (tag_we),
      .addr       (l0_line[5:0]),
      .wdata      (l0_line[33:6]),
      .rdata      (tag_read[w]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[4+w]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr[5:0]),
      .bist_value (bist_value),
      .bist_zero  (bist_zero[4+w]),
      .bist_ones  (bist_ones[4+w])
    );
  end

  // --------------------------------------------------------------------------
  // L1 stage
  // --------------------------------------------------------------------------

  logic        l1_probe;
  logic        l1_tagwrite;
  logic [33:0] l1_line;
  logic [1:0]  l1_word;
  logic [7:0]  l1_id;
  logic [1:0]  l1_way;
  logic        l1_buffer;
  logic [3:0]  l1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_lookup     <= 1'b0;
      l1_invalidate <= 1'b0;
      l1_probe      <= 1'b0;
      l1_tagwrite   <= 1'b0;
    end else begin
      l1_lookup     <= l0_lookup;
      l1_invalidate <= l0_invalidate;
      l1_probe      <= l0_probe;
      l1_tagwrite   <= l0_tagwrite;
    end
  end

  always_ff @(posedge clk) begin
    l1_line   <= l0_line;
    l1_word   <= l0_word;
    l1_id     <= l0_id;
    l1_way    <= l0_way;
    l1_buffer <= l0_buffer;
    l1_entry  <= l0_entry;
  end

  // --------------------------------------------------------------------------
  // Valid and pseudo-LRU bits
  // --------------------------------------------------------------------------

  logic [3:0] valid [64];
  logic [2:0] lru [64];
  logic [3:0] valid_row;
  logic [2:0] lru_row;

  assign valid_row = valid[l1_line[5:0]];
  assign lru_row   = lru[l1_line[5:0]];

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------

  // A lookup right behind an invalidate of its line must miss, because the
  // valid bit is cleared only at the end of the invalidate's L2 cycle.
  logic       shadowed;
  logic [3:0] match;
  logic       hit;
  logic [1:0] hit_way;

  assign shadowed = l2_invalidate & (l2_line == l1_line);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = (tag_read[w] == l1_line[33:6]) & valid_row[w] & ~shadowed;
    end
  end

  assign hit        = |match;
  assign hit_way[0] = match[1] | match[3];
  assign hit_way[1] = match[2] | match[3];

  // --------------------------------------------------------------------------
  // L2 stage
  // --------------------------------------------------------------------------

  logic       l2_tagwrite;
  logic [1:0] l2_way;
  logic [3:0] l2_entry;
  logic [3:0] l2_valid_row;
  logic [2:0] l2_lru_row;
  logic [1:0] lru_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_lookup     <= 1'b0;
      l2_invalidate <= 1'b0;
      l2_probe      <= 1'b0;
      l2_tagwrite   <= 1'b0;
      l2_hit        <= 1'b0;
    end else begin
      l2_lookup     <= l1_lookup;
      l2_invalidate <= l1_invalidate;
      l2_probe      <= l1_probe;
      l2_tagwrite   <= l1_tagwrite;
      l2_hit        <= hit & (l1_lookup | l1_invalidate | l1_probe);
    end
  end

  always_ff @(posedge clk) begin
    l2_line      <= l1_line;
    l2_word      <= l1_word;
    l2_id        <= l1_id;
    l2_way       <= l1_tagwrite ? l1_way : hit_way;
    l2_valid_row <= valid_row;
    l2_lru_row   <= lru_row;
    l2_buffer    <= l1_buffer;
    l2_entry     <= l1_entry;
  end

  // The victim is the first invalid way, else the pseudo-LRU way, both as
  // seen by the probe's compare.
  assign lru_way = l2_lru_row[0] ? {1'b1, l2_lru_row[2]} : {1'b0, l2_lru_row[1]};

  always_comb begin
    if (!l2_valid_row[0]) begin
      l2_victim = 2'd0;
    end else if (!l2_valid_row[1]) begin
      l2_victim = 2'd1;
    end else if (!l2_valid_row[2]) begin
      l2_victim = 2'd2;
    end else if (!l2_valid_row[3]) begin
      l2_victim = 2'd3;
    end else begin
      l2_victim = lru_way;
    end
  end

  // --------------------------------------------------------------------------
  // Victim of a fill without probe
  // --------------------------------------------------------------------------

  // A demand fill writes its tag without a probe, so its victim is taken
  // from the flops of its set when the tag write enters L0. The fill port
  // waits while a tag write is in L1 or L2, so that the valid bit set by
  // that install is already seen here.
  logic [3:0] fill_valid_row;
  logic [2:0] fill_lru_row;
  logic [1:0] fill_lru_way;

  assign fill_valid_row = valid[fill_set];
  assign fill_lru_row   = lru[fill_set];
  assign fill_lru_way   = fill_lru_row[0] ? {1'b1, fill_lru_row[2]} : {1'b0, fill_lru_row[1]};
  assign tagwrite_busy  = l1_tagwrite | l2_tagwrite;

  always_comb begin
    if (!fill_valid_row[0]) begin
      fill_victim = 2'd0;
    end else if (!fill_valid_row[1]) begin
      fill_victim = 2'd1;
    end else if (!fill_valid_row[2]) begin
      fill_victim = 2'd2;
    end else if (!fill_valid_row[3]) begin
      fill_victim = 2'd3;
    end else begin
      fill_victim = fill_lru_way;
    end
  end

  // --------------------------------------------------------------------------
  // Install
  // --------------------------------------------------------------------------

  // The line is written and made valid in the L3 slot that its own tag write
  // left empty. An entry closed since the probe installs nothing.
  logic        install;
  logic        installed_q;
  logic [33:0] installed_line;
  logic [1:0]  installed_way;
  logic        late_invalidate;

  assign install         = l2_tagwrite & entry_open[l2_entry];
  assign late_invalidate = l2_invalidate & installed_q & (installed_line == l2_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installed_q <= 1'b0;
    end else begin
      installed_q <= install;
    end
  end

  always_ff @(posedge clk) begin
    installed_line <= l2_line;
    installed_way  <= l2_way;
  end

  // --------------------------------------------------------------------------
  // Valid and pseudo-LRU update
  // --------------------------------------------------------------------------

  // The victim is made invalid with its tag write, and the new line valid in
  // the data write slot. An invalidate one cycle after an install clears
  // the line that its compare could not yet see.
  logic       lru_touch;
  logic [1:0] lru_touch_way;

  assign lru_touch     = (l2_lookup & l2_hit) | install;
  assign lru_touch_way = l2_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid[s] <= 4'd0;
        lru[s]   <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (install && l2_line[5:0] == 6'(s) && l2_way == 2'(w)) begin
            valid[s][w] <= 1'b1;
          end
          if (l0_tagwrite && l0_line[5:0] == 6'(s) && l0_way == 2'(w)) begin
            valid[s][w] <= 1'b0;
          end
          if (l2_invalidate && l2_hit && l2_line[5:0] == 6'(s) && l2_way == 2'(w)) begin
            valid[s][w] <= 1'b0;
          end
          if (late_invalidate && installed_line[5:0] == 6'(s) && installed_way == 2'(w)) begin
            valid[s][w] <= 1'b0;
          end
        end
        if (lru_touch && l2_line[5:0] == 6'(s)) begin
          if (lru_touch_way[1]) begin
            lru[s][0] <= 1'b0;
            lru[s][2] <= ~lru_touch_way[0];
          end else begin
            lru[s][0] <= 1'b1;
            lru[s][1] <= ~lru_touch_way[0];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data banks
  // --------------------------------------------------------------------------

  // Bank b holds word b of every line at address {set, way}.
  logic [63:0] bank_read [4];
  logic [7:0]  bank_addr;

  assign bank_addr = {l2_line[5:0], l2_way};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_ce;

    assign bank_ce = install | (l2_lookup & l2_hit & (l2_word == 2'(b)));

    ctp_mem_256x64 u_bank (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (install),
      .addr       (bank_addr),
      .wdata      (install_data[64*b +: 64]),
      .rdata      (bank_read[b]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[b]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_value (bist_value),
      .bist_zero  (bist_zero[b]),
      .bist_ones  (bist_ones[b])
    );
  end

  // --------------------------------------------------------------------------
  // L3 stage
  // --------------------------------------------------------------------------

  logic       l3_hit;
  logic [1:0] l3_word;
  logic [7:0] l3_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_hit <= 1'b0;
    end else begin
      l3_hit <= l2_lookup & l2_hit;
    end
  end

  always_ff @(posedge clk) begin
    l3_word <= l2_word;
    l3_id   <= l2_id;
  end

  // --------------------------------------------------------------------------
  // L4 response register
  // --------------------------------------------------------------------------

  // Waiting requests take the response register in cycles where L3 carries
  // no hit.
  assign answer_taken = answer_valid & ~l3_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rsp_valid <= 1'b0;
    end else begin
      l2_rsp_valid <= l3_hit | answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_hit) begin
      l2_rsp_id   <= l3_id;
      l2_rsp_data <= bank_read[l3_word];
    end else begin
      l2_rsp_id   <= answer_id;
      l2_rsp_data <= answer_data;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_hit     <= 1'b0;
      evt_install <= 1'b0;
    end else begin
      evt_hit     <= l2_lookup & l2_hit;
      evt_install <= install;
    end
  end

  assign busy = l1_lookup | l1_invalidate | l1_probe | l1_tagwrite | l2_lookup | l2_invalidate | l2_probe | l2_tagwrite | l3_hit | l2_rsp_valid;

endmodule
