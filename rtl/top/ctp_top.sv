// ============================================================================
// ctp_top.sv  Top of the compression-tag prefetcher
// ============================================================================

module ctp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   l2_req_valid,
  output logic [3:0]   l2_req_ready,
  input  logic [255:0] l2_req_data,
  output logic [3:0]   l2_rsp_valid,
  output logic [31:0]  l2_rsp_id,
  output logic [255:0] l2_rsp_data,
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [33:0]  fab_req_addr,
  output logic [4:0]   fab_req_id,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [63:0]  fab_rsp_data,
  input  logic [4:0]   fab_rsp_id,
  input  logic         fab_rsp_last,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  logic             slice_rst_n;
  logic [3:0]       slice_ready;
  logic             ports_open;
  logic             walker_rst_n;
  logic             core_rst_n;
  logic             bridge_rst_n;
  logic             start_rst_n;
  logic             apb_rst_n;
  logic             tck_rst_n;

  logic [3:0]       miss_valid;
  logic [3:0][1:0]  miss_kind;
  logic [3:0][33:0] miss_addr;
  logic [3:0][2:0]  miss_credit;
  logic [3:0]       fill_valid;
  logic             fill_kind;
  logic [33:0]      fill_addr;
  logic [1:0]       fill_beat;
  logic [63:0]      fill_data;
  logic [3:0]       fill_credit;

  logic [3:0]       cfg_prefetch_en;
  logic             cfg_hold;
  logic [7:0]       cfg_hot_threshold;
  logic [15:0]      cfg_age_interval;
  logic [5:0]       cfg_demand_reserve;
  logic [3:0]       evt_lookup;
  logic [3:0]       evt_hit;
  logic [3:0]       evt_install;
  logic [3:0]       evt_prefetch;
  logic [3:0]       evt_idle;
  logic [5:0]       walker_free;
  logic             walker_idle;

  logic             bist_start;
  logic [3:0]       slice_bist_done;
  logic [3:0][8:0]  slice_bist_fail;
  logic             walker_bist_done;
  logic [1:0]       walker_bist_fail;
  logic             bist_quiesce;
  logic             functional_clear;
  logic             bist_done;
  logic             bist_running;
  logic             bist_any_fail;
  logic [37:0]      bist_fail;
  logic             start_request;
  logic             start_acknowledge;

  logic             reg_valid;
  logic             reg_write;
  logic [9:0]       reg_index;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  ctp_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .l2_req_valid      (l2_req_valid[0]),
    .l2_req_ready      (slice_ready[0]),
    .l2_req_data       (l2_req_data[63:0]),
    .l2_rsp_valid      (l2_rsp_valid[0]),
    .l2_rsp_id         (l2_rsp_id[7:0]),
    .l2_rsp_data       (l2_rsp_data[63:0]),
    .miss_valid        (miss_valid[0]),
    .miss_kind         (miss_kind[0]),
    .miss_addr         (miss_addr[0]),
    .miss_credit       (miss_credit[0]),
    .fill_valid        (fill_valid[0]),
    .fill_kind         (fill_kind),
    .fill_addr         (fill_addr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[0]),
    .cfg_prefetch_en   (cfg_prefetch_en[0]),
    .cfg_hold          (cfg_hold),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_age_interval  (cfg_age_interval),
    .evt_lookup        (evt_lookup[0]),
    .evt_hit           (evt_hit[0]),
    .evt_install       (evt_install[0]),
    .evt_prefetch      (evt_prefetch[0]),
    .evt_idle          (evt_idle[0]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[0]),
    .bist_fail         (slice_bist_fail[0]),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode)
  );

  ctp_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .l2_req_valid      (l2_req_valid[1]),
    .l2_req_ready      (slice_ready[1]),
    .l2_req_data       (l2_req_data[127:64]),
    .l2_rsp_valid      (l2_rsp_valid[1]),
    .l2_rsp_id         (l2_rsp_id[15:8]),
    .l2_rsp_data       (l2_rsp_data[127:64]),
    .miss_valid        (miss_valid[1]),
    .miss_kind         (miss_kind[1]),
    .miss_addr         (miss_addr[1]),
    .miss_credit       (miss_credit[1]),
    .fill_valid        (fill_valid[1]),
    .fill_kind         (fill_kind),
    .fill_addr         (fill_addr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[1]),
    .cfg_prefetch_en   (cfg_prefetch_en[1]),
    .cfg_hold          (cfg_hold),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_age_interval  (cfg_age_interval),
    .evt_lookup        (evt_lookup[1]),
    .evt_hit           (evt_hit[1]),
    .evt_install       (evt_install[1]),
    .evt_prefetch      (evt_prefetch[1]),
    .evt_idle          (evt_idle[1]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[1]),
    .bist_fail         (slice_bist_fail[1]),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode)
  );

  ctp_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .l2_req_valid      (l2_req_valid[2]),
    .l2_req_ready      (slice_ready[2]),
    .l2_req_data       (l2_req_data[191:128]),
    .l2_rsp_valid      (l2_rsp_valid[2]),
    .l2_rsp_id         (l2_rsp_id[23:16]),
    .l2_rsp_data       (l2_rsp_data[191:128]),
    .miss_valid        (miss_valid[2]),
    .miss_kind         (miss_kind[2]),
    .miss_addr         (miss_addr[2]),
    .miss_credit       (miss_credit[2]),
    .fill_valid        (fill_valid[2]),
    .fill_kind         (fill_kind),
    .fill_addr         (fill_addr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[2]),
    .cfg_prefetch_en   (cfg_prefetch_en[2]),
    .cfg_hold          (cfg_hold),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_age_interval  (cfg_age_interval),
    .evt_lookup        (evt_lookup[2]),
    .evt_hit           (evt_hit[2]),
    .evt_install       (evt_install[2]),
    .evt_prefetch      (evt_prefetch[2]),
    .evt_idle          (evt_idle[2]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[2]),
    .bist_fail         (slice_bist_fail[2]),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode)
  );

  ctp_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .l2_req_valid      (l2_req_valid[3]),
    .l2_req_ready      (slice_ready[3]),
    .l2_req_data       (l2_req_data[255:192]),
    .l2_rsp_valid      (l2_rsp_valid[3]),
    .l2_rsp_id         (l2_rsp_id[31:24]),
    .l2_rsp_data       (l2_rsp_data[255:192]),
    .miss_valid        (miss_valid[3]),
    .miss_kind         (miss_kind[3]),
    .miss_addr         (miss_addr[3]),
    .miss_credit       (miss_credit[3]),
    .fill_valid        (fill_valid[3]),
    .fill_kind         (fill_kind),
    .fill_addr         (fill_addr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[3]),
    .cfg_prefetch_en   (cfg_prefetch_en[3]),
    .cfg_hold          (cfg_hold),
    .cfg_hot_threshold (cfg_hot_threshold),
    .cfg_age_interval  (cfg_age_interval),
    .evt_lookup        (evt_lookup[3]),
    .evt_hit           (evt_hit[3]),
    .evt_install       (evt_install[3]),
    .evt_prefetch      (evt_prefetch[3]),
    .evt_idle          (evt_idle[3]),
    .bist_start        (bist_start),
    .bist_done         (slice_bist_done[3]),
    .bist_fail         (slice_bist_fail[3]),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode)
  );

  // Top chains are stitched after placement
  assign scan_out[39:32] = '0;

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------
  ctp_walker u_walker (
    .clk                (clk),
    .rst_n              (walker_rst_n),
    .miss_valid         (miss_valid),
    .miss_kind          (miss_kind),
    .miss_addr          (miss_addr),
    .miss_credit        (miss_credit),
    .fill_valid         (fill_valid),
    .fill_kind          (fill_kind),
    .fill_addr          (fill_addr),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_credit        (fill_credit),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_addr       (fab_req_addr),
    .fab_req_id         (fab_req_id),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_ready      (fab_rsp_ready),
    .fab_rsp_data       (fab_rsp_data),
    .fab_rsp_id         (fab_rsp_id),
    .fab_rsp_last       (fab_rsp_last),
    .cfg_demand_reserve (cfg_demand_reserve),
    .cfg_age_interval   (cfg_age_interval),
    .status_free        (walker_free),
    .status_idle        (walker_idle),
    .bist_drain         (bist_quiesce),
    .bist_start         (bist_start),
    .bist_done          (walker_bist_done),
    .bist_fail          (walker_bist_fail),
    .scan_en            (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  ctp_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .apb_pclk         (apb_pclk),
    .rst_n            (rst_n),
    .apb_presetn      (apb_presetn),
    .jtag_trst_n      (jtag_trst_n),
    .scan_mode        (scan_mode),
    .functional_clear (functional_clear),
    .slice_rst_n      (slice_rst_n),
    .ports_open       (ports_open),
    .walker_rst_n     (walker_rst_n),
    .core_rst_n       (core_rst_n),
    .bridge_rst_n     (bridge_rst_n),
    .start_rst_n      (start_rst_n),
    .apb_rst_n        (apb_rst_n),
    .tck_rst_n        (tck_rst_n)
  );

  // L2 ports closed from the assertion of rst_n
  assign l2_req_ready = slice_ready & {4{ports_open}};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  ctp_apb_bridge u_apb_bridge (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .clk_rst_n   (bridge_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_index   (reg_index),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  ctp_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_index          (reg_index),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .evt_lookup         (evt_lookup),
    .evt_hit            (evt_hit),
    .evt_install        (evt_install),
    .evt_prefetch       (evt_prefetch),
    .walker_free        (walker_free),
    .bist_quiesce       (bist_quiesce),
    .bist_done          (bist_done),
    .bist_running       (bist_running),
    .bist_any_fail      (bist_any_fail),
    .bist_fail          (bist_fail),
    .cfg_prefetch_en    (cfg_prefetch_en),
    .cfg_hold           (cfg_hold),
    .cfg_hot_threshold  (cfg_hot_threshold),
    .cfg_age_interval   (cfg_age_interval),
    .cfg_demand_reserve (cfg_demand_reserve)
  );

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  ctp_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_rst_n       (start_rst_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .slice_idle        (evt_idle),
    .walker_idle       (walker_idle),
    .slice_done        (slice_bist_done),
    .slice_fail        (slice_bist_fail),
    .walker_done       (walker_bist_done),
    .walker_fail       (walker_bist_fail),
    .bist_start        (bist_start),
    .quiesce           (bist_quiesce),
    .functional_clear  (functional_clear),
    .done              (bist_done),
    .running           (bist_running),
    .any_fail          (bist_any_fail),
    .fail              (bist_fail)
  );

  ctp_tap u_tap (
    .jtag_tck          (jtag_tck),
    .tck_rst_n         (tck_rst_n),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .status_done       (bist_done),
    .status_any_fail   (bist_any_fail),
    .status_fail       (bist_fail)
  );

endmodule
