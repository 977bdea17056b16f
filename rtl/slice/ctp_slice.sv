// ============================================================================
// ctp_slice.sv  Partition top of the prefetcher
// ============================================================================

module ctp_slice #(
  parameter int RANKER_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l2_req_valid,
  output logic        l2_req_ready,
  input  logic [63:0] l2_req_data,
  output logic        l2_rsp_valid,
  output logic [7:0]  l2_rsp_id,
  output logic [63:0] l2_rsp_data,

  output logic        miss_valid,
  output logic [1:0]  miss_kind,
  output logic [33:0] miss_addr,
  input  logic [2:0]  miss_credit,

  input  logic        fill_valid,
  input  logic        fill_kind,
  input  logic [33:0] fill_addr,
  input  logic [1:0]  fill_beat,
  input  logic [63:0] fill_data,
  output logic        fill_credit,

  input  logic        cfg_prefetch_en,
  input  logic        cfg_hold,
  input  logic [7:0]  cfg_hot_threshold,
  input  logic [15:0] cfg_age_interval,

  output logic        evt_lookup,
  output logic        evt_hit,
  output logic        evt_install,
  output logic        evt_prefetch,
  output logic        evt_idle,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [8:0]  bist_fail,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // --------------------------------------------------------------------------
  // Reset and configuration registers
  // --------------------------------------------------------------------------

  logic        reset_n;
  logic        prefetch_enable;
  logic        hold;
  logic [7:0]  hot_threshold;
  logic [15:0] age_interval;
  logic        bist_go;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_enable <= 1'b0;
      hold            <= 1'b1;
      hot_threshold   <= 8'd0;
      age_interval    <= 16'd0;
      bist_go         <= 1'b0;
    end else begin
      prefetch_enable <= cfg_prefetch_en;
      hold            <= cfg_hold;
      hot_threshold   <= cfg_hot_threshold;
      age_interval    <= cfg_age_interval;
      bist_go         <= bist_start;
    end
  end

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Lookup path
  // --------------------------------------------------------------------------

  logic         acc_valid;
  logic [30:0]  acc_region;
  logic         entry_room;
  logic [4:0]   free_entries;
  logic [5:0]   free_waiters;
  logic [3:0]   free_invalidates;

  logic         slot_valid;
  logic         slot_probe;
  logic         slot_tagwrite;
  logic [33:0]  slot_line;
  logic [1:0]   slot_way;
  logic         slot_buffer;
  logic [3:0]   slot_entry;

  logic         l0_lookup;
  logic         l0_invalidate;
  logic         l0_probe;
  logic         l0_tagwrite;
  logic [33:0]  l0_line;
  logic [1:0]   l0_word;
  logic [7:0]   l0_id;
  logic [1:0]   l0_way;
  logic         l0_buffer;
  logic [3:0]   l0_entry;

  logic         l1_lookup;
  logic         l1_invalidate;
  logic         l2_lookup;
  logic         l2_invalidate;
  logic         l2_probe;
  logic [33:0]  l2_line;
  logic [1:0]   l2_word;
  logic [7:0]   l2_id;
  logic         l2_hit;
  logic [1:0]   l2_victim;
  logic [1:0]   fill_victim;
  logic         tagwrite_busy;
  logic         l2_buffer;
  logic         answer_more;
  logic         answer_many;

  logic [15:0]  entry_open;
  logic [255:0] install_data;

  logic         answer_valid;
  logic [7:0]   answer_id;
  logic [1:0]   answer_word;
  logic [63:0]  answer_data;
  logic         answer_taken;
  logic         answer_line_buffer;
  logic         answer_start;
  logic [3:0]   answer_entry;
  logic         answer_buffer;
  logic         answer_install;
  logic         answer_done;

  logic         claim_valid;
  logic         claim_cancel;
  logic [33:0]  claim_line;
  logic         claim_found;
  logic [3:0]   claim_entry;
  logic         claim_open;
  logic         claim_demand;
  logic         seal_valid;
  logic [3:0]   seal_entry;

  logic         pf_valid;
  logic [33:0]  pf_line;
  logic         pf_ready;

  logic         port_busy;
  logic         cache_busy;
  logic         table_busy;
  logic         fill_busy;
  logic         cache_evt_hit;
  logic         cache_evt_install;
  logic         table_evt_prefetch;

  logic         bist_sel;
  logic [8:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_value;
  logic [8:0]   bist_zero;
  logic [8:0]   bist_ones;
  logic         engine_done;
  logic [8:0]   engine_fail;
  logic         tag_bist_sel;
  logic [7:0]   tag_bist_ce;
  logic [7:0]   tag_bist_zero;
  logic [7:0]   tag_bist_ones;

  ctp_req_port u_req_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data),
    .l2_req_ready    (l2_req_ready),
    .hold            (hold),
    .free_entries    (free_entries),
    .free_waiters    (free_waiters),
    .free_invalidates (free_invalidates),
    .l1_lookup       (l1_lookup),
    .l1_invalidate   (l1_invalidate),
    .l2_lookup       (l2_lookup),
    .l2_invalidate   (l2_invalidate),
    .entry_room      (entry_room),
    .slot_valid      (slot_valid),
    .slot_probe      (slot_probe),
    .slot_tagwrite   (slot_tagwrite),
    .slot_line       (slot_line),
    .slot_way        (slot_way),
    .slot_buffer     (slot_buffer),
    .slot_entry      (slot_entry),
    .answer_waiting  (answer_valid & ~answer_taken),
    .answer_more     (answer_more),
    .answer_many     (answer_many),
    .l2_hit          (l2_hit),
    .l0_lookup       (l0_lookup),
    .l0_invalidate   (l0_invalidate),
    .l0_probe        (l0_probe),
    .l0_tagwrite     (l0_tagwrite),
    .l0_line         (l0_line),
    .l0_word         (l0_word),
    .l0_id           (l0_id),
    .l0_way          (l0_way),
    .l0_buffer       (l0_buffer),
    .l0_entry        (l0_entry),
    .acc_valid       (acc_valid),
    .acc_region      (acc_region),
    .busy            (port_busy)
  );

  ctp_tag_cache u_tag_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .l0_lookup     (l0_lookup),
    .l0_invalidate (l0_invalidate),
    .l0_probe      (l0_probe),
    .l0_tagwrite   (l0_tagwrite),
    .l0_line       (l0_line),
    .l0_word       (l0_word),
    .l0_id         (l0_id),
    .l0_way        (l0_way),
    .l0_buffer     (l0_buffer),
    .l0_entry      (l0_entry),
    .l1_lookup     (l1_lookup),
    .l1_invalidate (l1_invalidate),
    .l2_lookup     (l2_lookup),
    .l2_invalidate (l2_invalidate),
    .l2_probe      (l2_probe),
    .l2_line       (l2_line),
    .l2_word       (l2_word),
    .l2_id         (l2_id),
    .l2_hit        (l2_hit),
    .l2_victim     (l2_victim),
    .l2_buffer     (l2_buffer),
    .fill_set      (slot_line[5:0]),
    .fill_victim   (fill_victim),
    .tagwrite_busy (tagwrite_busy),
    .entry_open    (entry_open),
    .install_data  (install_data),
    .answer_valid  (answer_valid),
    .answer_id     (answer_id),
    .answer_data   (answer_data),
    .answer_taken  (answer_taken),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data),
    .evt_hit       (cache_evt_hit),
    .evt_install   (cache_evt_install),
    .busy          (cache_busy),
    .bist_sel      (tag_bist_sel),
    .bist_ce       (tag_bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_zero     (tag_bist_zero),
    .bist_ones     (tag_bist_ones)
  );

  ctp_miss_table u_miss_table (
    .clk                (clk),
    .rst_n              (reset_n),
    .l2_lookup          (l2_lookup),
    .l2_invalidate      (l2_invalidate),
    .l2_hit             (l2_hit),
    .l2_line            (l2_line),
    .l2_word            (l2_word),
    .l2_id              (l2_id),
    .free_entries       (free_entries),
    .free_waiters       (free_waiters),
    .free_invalidates   (free_invalidates),
    .entry_room         (entry_room),
    .entry_open         (entry_open),
    .pf_valid           (pf_valid),
    .pf_line            (pf_line),
    .pf_ready           (pf_ready),
    .claim_valid        (claim_valid),
    .claim_cancel       (claim_cancel),
    .claim_line         (claim_line),
    .claim_found        (claim_found),
    .claim_entry        (claim_entry),
    .claim_open         (claim_open),
    .claim_demand       (claim_demand),
    .seal_valid         (seal_valid),
    .seal_entry         (seal_entry),
    .answer_start       (answer_start),
    .answer_entry       (answer_entry),
    .answer_buffer      (answer_buffer),
    .answer_install     (answer_install),
    .answer_done        (answer_done),
    .answer_valid       (answer_valid),
    .answer_id          (answer_id),
    .answer_word        (answer_word),
    .answer_line_buffer (answer_line_buffer),
    .answer_taken       (answer_taken),
    .answer_more        (answer_more),
    .answer_many        (answer_many),
    .miss_valid         (miss_valid),
    .miss_kind          (miss_kind),
    .miss_addr          (miss_addr),
    .miss_credit        (miss_credit),
    .evt_prefetch       (table_evt_prefetch),
    .busy               (table_busy)
  );

  ctp_fill_port u_fill_port (
    .clk                (clk),
    .rst_n              (reset_n),
    .fill_valid         (fill_valid),
    .fill_kind          (fill_kind),
    .fill_addr          (fill_addr),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_credit        (fill_credit),
    .l2_probe           (l2_probe),
    .l2_hit             (l2_hit),
    .l2_victim          (l2_victim),
    .l2_buffer          (l2_buffer),
    .fill_victim        (fill_victim),
    .tagwrite_busy      (tagwrite_busy),
    .slot_valid         (slot_valid),
    .slot_probe         (slot_probe),
    .slot_tagwrite      (slot_tagwrite),
    .slot_line          (slot_line),
    .slot_way           (slot_way),
    .slot_buffer        (slot_buffer),
    .slot_entry         (slot_entry),
    .claim_valid        (claim_valid),
    .claim_cancel       (claim_cancel),
    .claim_line         (claim_line),
    .claim_found        (claim_found),
    .claim_entry        (claim_entry),
    .claim_open         (claim_open),
    .claim_demand       (claim_demand),
    .seal_valid         (seal_valid),
    .seal_entry         (seal_entry),
    .answer_start       (answer_start),
    .answer_entry       (answer_entry),
    .answer_buffer      (answer_buffer),
    .answer_install     (answer_install),
    .answer_done        (answer_done),
    .answer_line_buffer (answer_line_buffer),
    .answer_word        (answer_word),
    .answer_data        (answer_data),
    .install_data       (install_data),
    .busy               (fill_busy)
  );

  // --------------------------------------------------------------------------
  // Counting path
  // --------------------------------------------------------------------------

  logic        sample_valid;
  logic [10:0] sample_index;
  logic [30:0] sample_region;
  logic        update_valid;
  logic [30:0] update_region;
  logic [7:0]  update_count;
  logic        age_pass;
  logic        hot_valid;
  logic [30:0] hot_region;
  logic        hot_ready;

  logic        counter_bist_ce;
  logic        counter_bist_zero;
  logic        counter_bist_ones;

  ctp_sampler u_sampler (
    .clk           (clk),
    .rst_n         (reset_n),
    .acc_valid     (acc_valid),
    .acc_region    (acc_region),
    .sample_valid  (sample_valid),
    .sample_index  (sample_index),
    .sample_region (sample_region)
  );

  ctp_counter_table u_counter_table (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_age_interval (age_interval),
    .sample_valid     (sample_valid),
    .sample_index     (sample_index),
    .sample_region    (sample_region),
    .update_valid     (update_valid),
    .update_region    (update_region),
    .update_count     (update_count),
    .age_pass         (age_pass),
    .bist_sel         (bist_sel),
    .bist_ce          (counter_bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_zero        (counter_bist_zero),
    .bist_ones        (counter_bist_ones)
  );

  ctp_ranker #(
    .ENTRIES (RANKER_ENTRIES)
  ) u_ranker (
    .clk               (clk),
    .rst_n             (reset_n),
    .update_valid      (update_valid),
    .update_region     (update_region),
    .update_count      (update_count),
    .age_pass          (age_pass),
    .cfg_hot_threshold (hot_threshold),
    .hot_valid         (hot_valid),
    .hot_region        (hot_region),
    .hot_ready         (hot_ready)
  );

  ctp_prefetch_issue u_prefetch_issue (
    .clk             (clk),
    .rst_n           (reset_n),
    .cfg_prefetch_en (prefetch_enable),
    .hot_valid       (hot_valid),
    .hot_region      (hot_region),
    .hot_ready       (hot_ready),
    .pf_valid        (pf_valid),
    .pf_line         (pf_line),
    .pf_ready        (pf_ready)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  assign counter_bist_ce = bist_ce[0];
  assign tag_bist_sel    = bist_sel;
  assign tag_bist_ce     = bist_ce[8:1];
  assign bist_zero       = {tag_bist_zero, counter_bist_zero};
  assign bist_ones       = {tag_bist_ones, counter_bist_ones};

  ctp_slice_bist u_bist (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (bist_go),
    .done       (engine_done),
    .fail       (engine_fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero),
    .bist_ones  (bist_ones)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_lookup   <= 1'b0;
      evt_idle     <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 9'd0;
    end else begin
      evt_lookup   <= acc_valid;
      evt_idle     <= ~(port_busy | cache_busy | table_busy | fill_busy);
      bist_done    <= engine_done;
      bist_fail    <= engine_fail;
    end
  end

  assign evt_hit      = cache_evt_hit;
  assign evt_install  = cache_evt_install;
  assign evt_prefetch = table_evt_prefetch;

endmodule
