// ============================================================================
// ctp_control_tb.sv  Unit testbench of the bridge, registers, TAP and BIST
// ============================================================================

`timescale 1ns / 1ps

module ctp_control_tb;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------
  localparam realtime CLK_HALF  = 0.588;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime TCK_HALF  = 20.0;
  localparam realtime RESET_MIN = 64.0;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        jtag_trst_n = 1'b1;
  logic        scan_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) apb_pclk = ~apb_pclk;

  // ---------------------------------------------------------------------------
  // Units under test, wired as in the top
  // ---------------------------------------------------------------------------
  logic             slice_rst_n;
  logic             walker_rst_n;
  logic             core_rst_n;
  logic             bridge_rst_n;
  logic             start_rst_n;
  logic             apb_rst_n;
  logic             tck_rst_n;
  logic             functional_clear;
  logic             reg_valid;
  logic             reg_write;
  logic [9:0]       reg_index;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic [3:0]       evt_lookup = '0;
  logic [3:0]       evt_hit = '0;
  logic [3:0]       evt_install = '0;
  logic [3:0]       evt_prefetch = '0;
  logic [3:0]       slice_idle = 4'hF;
  logic             walker_idle = 1'b1;
  logic [3:0]       slice_done;
  logic [3:0][8:0]  slice_fail;
  logic             walker_done;
  logic [1:0]       walker_fail;
  logic             bist_start;
  logic             bist_quiesce;
  logic             bist_done;
  logic             bist_running;
  logic             bist_any_fail;
  logic [37:0]      bist_fail;
  logic             start_request;
  logic             start_acknowledge;
  logic [3:0]       cfg_prefetch_en;
  logic             cfg_hold;
  logic [7:0]       cfg_hot_threshold;
  logic [15:0]      cfg_age_interval;
  logic [5:0]       cfg_demand_reserve;

  ctp_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .apb_pclk         (apb_pclk),
    .rst_n            (rst_n),
    .apb_presetn      (apb_presetn),
    .jtag_trst_n      (jtag_trst_n),
    .scan_mode        (scan_mode),
    .functional_clear (functional_clear),
    .slice_rst_n      (slice_rst_n),
    .walker_rst_n     (walker_rst_n),
    .core_rst_n       (core_rst_n),
    .bridge_rst_n     (bridge_rst_n),
    .start_rst_n      (start_rst_n),
    .apb_rst_n        (apb_rst_n),
    .tck_rst_n        (tck_rst_n),
    .ports_open       ()
  );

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
    .walker_free        (6'd32),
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

  ctp_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_rst_n       (start_rst_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .slice_idle        (slice_idle),
    .walker_idle       (walker_idle),
    .slice_done        (slice_done),
    .slice_fail        (slice_fail),
    .walker_done       (walker_done),
    .walker_fail       (walker_fail),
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

  // ---------------------------------------------------------------------------
  // Engine models
  // ---------------------------------------------------------------------------
  // Each partition and the walker finish March C- a fixed time after the
  // start pulse. A functional clear resets them, as it does in the design.
  localparam int ENGINE_CYCLES = 4000;

  logic [3:0][8:0] slice_fail_pattern = '0;
  logic [1:0]      walker_fail_pattern = '0;
  int              slice_timer;
  int              walker_timer;

  always @(posedge clk) begin
    if (!slice_rst_n) begin
      slice_done  <= '0;
      slice_fail  <= '0;
      slice_timer <= 0;
    end else if (bist_start) begin
      slice_done  <= '0;
      slice_timer <= 1;
    end else if (slice_timer == ENGINE_CYCLES) begin
      slice_done  <= 4'hF;
      slice_fail  <= slice_fail_pattern;
      slice_timer <= 0;
    end else if (slice_timer != 0) begin
      slice_timer <= slice_timer + 1;
    end
  end

  always @(posedge clk) begin
    if (!walker_rst_n) begin
      walker_done  <= 1'b0;
      walker_fail  <= '0;
      walker_timer <= 0;
    end else if (bist_start) begin
      walker_done  <= 1'b0;
      walker_timer <= 1;
    end else if (walker_timer == ENGINE_CYCLES + 7) begin
      walker_done  <= 1'b1;
      walker_fail  <= walker_fail_pattern;
      walker_timer <= 0;
    end else if (walker_timer != 0) begin
      walker_timer <= walker_timer + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;
  int start_count = 0;
  int write_count = 0;
  int access_count = 0;
  int clear_cycles = 0;
  int clear_runs = 0;
  int walker_clear_cycles = 0;
  logic apb_ok_q = 1'b0;
  logic slice_rst_q = 1'b0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  // Synchronous resets act from the first clock edge on
  logic monitor_on = 1'b0;

  initial begin
    #20;
    monitor_on = 1'b1;
  end

  always @(posedge clk) begin
    if (bist_start && monitor_on) begin
      start_count++;
      check(cfg_hold && !cfg_prefetch_en, "bist_start without hold and prefetch stopped");
    end
    if (reg_valid && core_rst_n) begin
      access_count++;
      if (reg_write) begin
        write_count++;
      end
    end
    if (!slice_rst_n && core_rst_n) begin
      clear_cycles++;
    end
    if (!walker_rst_n && core_rst_n && u_reset_ctrl.core_stage_q) begin
      walker_clear_cycles++;
    end
    if (slice_rst_q && !slice_rst_n && core_rst_n) begin
      clear_runs++;
    end
    slice_rst_q <= slice_rst_n;
  end

  // pready may be high only if both resets were off and the core was out of
  // reset at the previous apb_pclk edge
  always @(posedge apb_pclk) begin
    if (apb_pready && monitor_on) begin
      check(apb_ok_q, "apb_pready high while a reset was asserted");
    end
    apb_ok_q <= apb_presetn && rst_n && core_rst_n;
  end

  // A clear that falls inside the setup window of a clk edge can be taken
  // at that edge by one flop and missed by its neighbour, which takes its
  // data input instead. While split_order is set, start_rst_n falling that
  // late is taken by the last stage of u_start_sync alone (order 1) or by
  // seen_q alone (order 2).
  localparam realtime SETUP_WINDOW = 0.08;

  int      split_order = 0;
  int      split_edges = 0;
  realtime start_clear_fell = -1.0;

  always @(negedge start_rst_n) begin
    start_clear_fell = $realtime;
  end

  always @(posedge clk) begin
    if (split_order != 0 && start_clear_fell >= 0.0 && $realtime - start_clear_fell < SETUP_WINDOW) begin
      split_edges++;
      if (split_order == 1) begin
        if (u_bist_ctrl.start_sync) begin
          force u_bist_ctrl.seen_q = 1'b1;
        end else begin
          force u_bist_ctrl.seen_q = 1'b0;
        end
        @(negedge clk);
        release u_bist_ctrl.seen_q;
      end else begin
        if (u_bist_ctrl.u_start_sync.stage1_q[0]) begin
          force u_bist_ctrl.u_start_sync.stage2_q = 1'b1;
        end else begin
          force u_bist_ctrl.u_start_sync.stage2_q = 1'b0;
        end
        @(negedge clk);
        release u_bist_ctrl.u_start_sync.stage2_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch enable model
  // ---------------------------------------------------------------------------
  // CONTROL is stored at the edge that takes the write (edge W). The enable
  // of slice n is CONTROL[0], that bit one cycle late without the BIST
  // quiesce, and not CONTROL[4+n]. The model starts at the first edge out of
  // reset, and every later edge is compared with it.
  logic [7:0] control_model = 8'h01;
  logic       enable_late_model = 1'b0;
  logic       enable_model_on = 1'b0;
  logic [3:0] enable_expected;
  logic [3:0] enable_sample_q = '0;
  int         clk_edge = 0;
  int         control_write_edge = 0;
  int         enable_edges_checked = 0;
  int         enable_mismatches = 0;
  int         enable_cycles [4] = '{default: 0};
  int         enable_rise_edge [4] = '{default: -1};
  int         enable_fall_edge [4] = '{default: -1};

  assign enable_expected = {4{enable_late_model & control_model[0]}} & ~control_model[7:4];

  always @(posedge clk) begin
    clk_edge++;
    if (enable_model_on) begin
      enable_edges_checked++;
      if (cfg_prefetch_en !== enable_expected) begin
        enable_mismatches++;
        if (enable_mismatches <= 10) begin
          check(1'b0, $sformatf("cfg_prefetch_en 0x%0h after edge %0d, expected 0x%0h (CONTROL 0x%02h)",
                                cfg_prefetch_en, clk_edge - 1, enable_expected, control_model));
        end
      end
    end

    // Edges after which each slice's enable rose or fell
    for (int slice = 0; slice < 4; slice++) begin
      if (cfg_prefetch_en[slice] === 1'b1) begin
        enable_cycles[slice]++;
      end
      if (cfg_prefetch_en[slice] === 1'b1 && !enable_sample_q[slice]) begin
        enable_rise_edge[slice] = clk_edge - 1;
      end
      if (cfg_prefetch_en[slice] === 1'b0 && enable_sample_q[slice]) begin
        enable_fall_edge[slice] = clk_edge - 1;
      end
    end
    enable_sample_q <= cfg_prefetch_en;

    if (core_rst_n) begin
      if (reg_valid && reg_write && reg_index == 10'd1) begin
        control_model      <= reg_wdata[7:0] & 8'hF3;
        control_write_edge  = clk_edge;
      end
      enable_late_model <= control_model[0] & ~bist_quiesce;
      enable_model_on   <= 1'b1;
    end else begin
      control_model     <= 8'h01;
      enable_late_model <= 1'b0;
      enable_model_on   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // The master drops its transfer when apb_presetn is asserted, as an APB
  // master reset by the same signal does. rst_n alone leaves it waiting.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit abandoned);
    abandoned = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      if (!apb_presetn) begin
        abandoned = 1'b1;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    apb_transfer(1'b1, address, wdata, rdata, error, abandoned);
    check(!error, $sformatf("write 0x%03h gave pslverr", address));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    apb_transfer(1'b0, address, '0, rdata, error, abandoned);
    check(rdata == expected && error == expected_error,
          $sformatf("read 0x%03h: 0x%08h err %0d, expected 0x%08h err %0d", address, rdata, error, expected, expected_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit abandoned;
    apb_transfer(1'b0, address, '0, rdata, error, abandoned);
  endtask

  // ---------------------------------------------------------------------------
  // JTAG master
  // ---------------------------------------------------------------------------
  // TDO is sampled just before the rising edge. Between tasks TCK is stopped.
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_reset();
    bit tdo;
    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, tdo);
    end
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_idle(input int cycles);
    bit tdo;
    for (int i = 0; i < cycles; i++) begin
      tck_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    bit tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_start();
    logic [3:0]  ir_captured;
    logic [63:0] dr_captured;
    tap_ir(4'b0100, ir_captured);
    tap_dr(1, 64'd1, dr_captured);
  endtask

  // ---------------------------------------------------------------------------
  // Reset helpers
  // ---------------------------------------------------------------------------
  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input realtime length);
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  task automatic pulse_trst(input realtime length);
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_bist_done();
    int limit;
    limit = 0;
    while (!bist_done && limit < 8000) begin
      @(posedge clk);
      limit++;
    end
    check(bist_done == 1'b1, "BIST did not finish");
  endtask

  // Core out of reset and the APB side released
  task automatic settle();
    wait_clk(60);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  logic [31:0] rdata;
  logic [63:0] captured;
  logic [3:0]  ir_captured;
  bit          error;
  bit          abandoned;
  int          writes_before;
  int          starts_before;
  int          accesses_before;
  int          enabled_before [4];
  logic [7:0]  control_before;
  logic [7:0]  control_after;
  realtime     pclk_edge;
  realtime     split_leads [4] = '{0.02, 0.05, 0.3, 0.9};
  realtime     trst_skews [3] = '{0.35, 0.7, 1.1};

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // ---- Power-on ----
    // Resets fall after time 0 so that the asynchronous clears see an edge
    #0.1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    // From a random start a derived asynchronous clear can sit at 0 without
    // ever falling, which the simulator does not act on. TCK is clocked
    // during the first reset so that the TCK flops take their clear.
    for (int i = 0; i < 3; i++) begin
      #5;
      jtag_tck = 1'b1;
      #5;
      jtag_tck = 1'b0;
    end
    #(RESET_MIN);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    settle();
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, jtag_tdo, slice_rst_n, walker_rst_n, bist_start,
                       functional_clear, cfg_prefetch_en, cfg_hold, cfg_hot_threshold, cfg_age_interval,
                       cfg_demand_reserve, start_request, start_acknowledge}),
          "control outputs unknown after reset");

    // ---- Register map ----
    apb_read_check(12'h000, 32'h4354_5002, 1'b0);
    apb_read_check(12'h004, 32'h0000_0001, 1'b0);
    apb_read_check(12'h008, 32'h0000_0010, 1'b0);
    apb_read_check(12'h00C, 32'h0000_0040, 1'b0);
    apb_read_check(12'h010, 32'h0000_0008, 1'b0);
    apb_read_check(12'h014, 32'h0000_0000, 1'b0);
    apb_read_check(12'h030, 32'h0000_0020, 1'b0);
    check(cfg_prefetch_en == 4'hF && !cfg_hold, "configuration outputs after reset");
    apb_write(12'h004, 32'hFFFF_FFFE);
    apb_read_check(12'h004, 32'h0000_00F2, 1'b0);
    wait_clk(2);
    check(!cfg_prefetch_en && cfg_hold, "CONTROL drives cfg outputs");
    apb_write(12'h008, 32'h0000_00A5);
    apb_write(12'h00C, 32'h0001_1234);
    apb_write(12'h011, 32'h0000_003F);
    apb_read_check(12'h008, 32'h0000_00A5, 1'b0);
    apb_read_check(12'h00C, 32'h0000_1234, 1'b0);
    apb_read_check(12'h010, 32'h0000_003F, 1'b0);
    check(cfg_hot_threshold == 8'hA5 && cfg_age_interval == 16'h1234 && cfg_demand_reserve == 6'h3F, "cfg values");
    apb_write(12'h000, 32'h0);
    apb_read_check(12'h000, 32'h4354_5002, 1'b0);
    apb_read_check(12'h034, 32'h0, 1'b1);
    apb_read_check(12'hFFC, 32'h0, 1'b1);
    apb_transfer(1'b1, 12'h040, 32'h1, rdata, error, abandoned);
    check(error, "write to an unmapped address gives pslverr");

    // ---- Per-slice prefetch disables ----
    // Every combination of the four disables, so each alone and in pairs
    apb_write(12'h004, 32'h0000_0001);
    wait_clk(4);
    check(cfg_prefetch_en == 4'hF && !cfg_hold, "CONTROL 0x1 enables every slice");
    for (int disables = 0; disables < 16; disables++) begin
      apb_write(12'h004, {24'd0, 4'(disables), 4'h1});
      apb_read_check(12'h004, {24'd0, 4'(disables), 4'h1}, 1'b0);
      check(cfg_prefetch_en == ~4'(disables),
            $sformatf("disables 0x%0h: cfg_prefetch_en 0x%0h", disables, cfg_prefetch_en));
    end
    apb_write(12'h004, 32'hFFFF_FF0D);
    apb_read_check(12'h004, 32'h0000_0001, 1'b0);
    check(cfg_prefetch_en == 4'hF, "reserved CONTROL bits act on no slice");
    apb_write(12'h004, 32'h0000_00F3);
    apb_read_check(12'h004, 32'h0000_00F3, 1'b0);
    check(cfg_prefetch_en == 4'h0 && cfg_hold, "CONTROL 0xF3 stops every slice and holds the ports");

    // Edges of each change against the write edge W
    apb_write(12'h004, 32'h0000_0021);
    wait_clk(4);
    apb_write(12'h004, 32'h0000_0001);
    wait_clk(4);
    check(enable_rise_edge[1] == control_write_edge,
          $sformatf("disable cleared under bit 0: slice 1 rose %0d edges after W", enable_rise_edge[1] - control_write_edge));
    apb_write(12'h004, 32'h0000_0041);
    wait_clk(4);
    check(enable_fall_edge[2] == control_write_edge,
          $sformatf("disable set: slice 2 fell %0d edges after W", enable_fall_edge[2] - control_write_edge));
    apb_write(12'h004, 32'h0000_0040);
    wait_clk(4);
    for (int slice = 0; slice < 4; slice++) begin
      if (slice != 2) begin
        check(enable_fall_edge[slice] == control_write_edge,
              $sformatf("bit 0 cleared: slice %0d fell %0d edges after W", slice, enable_fall_edge[slice] - control_write_edge));
      end
    end
    apb_write(12'h004, 32'h0000_0001);
    wait_clk(4);
    for (int slice = 0; slice < 4; slice++) begin
      check(enable_rise_edge[slice] == control_write_edge + 1,
            $sformatf("bit 0 set: slice %0d rose %0d edges after W", slice, enable_rise_edge[slice] - control_write_edge));
    end

    // One write that clears bit 0 and a disable bit together must leave that
    // slice off in every cycle, although bit 0 one cycle late is still 1.
    for (int pair = 0; pair < 4; pair++) begin
      control_before = (pair < 2) ? 8'h21 : 8'hE1;
      control_after  = (pair % 2 == 0) ? 8'h00 : 8'hD0;
      apb_write(12'h004, {24'd0, control_before});
      wait_clk(4);
      check(cfg_prefetch_en == ~control_before[7:4],
            $sformatf("CONTROL 0x%02h: cfg_prefetch_en 0x%0h", control_before, cfg_prefetch_en));
      for (int slice = 0; slice < 4; slice++) begin
        enabled_before[slice] = enable_cycles[slice];
      end
      apb_write(12'h004, {24'd0, control_after});
      wait_clk(20);
      for (int slice = 0; slice < 4; slice++) begin
        if (control_before[4 + slice]) begin
          check(enable_cycles[slice] == enabled_before[slice],
                $sformatf("slice %0d enabled for %0d cycles by 0x%02h over 0x%02h", slice,
                          enable_cycles[slice] - enabled_before[slice], control_after, control_before));
        end
      end
      check(cfg_prefetch_en == 4'h0,
            $sformatf("0x%02h over 0x%02h: cfg_prefetch_en 0x%0h", control_after, control_before, cfg_prefetch_en));
    end
    apb_write(12'h004, 32'h0000_0001);

    // ---- Event counters ----
    @(posedge clk);
    #0.1;
    evt_lookup   = 4'b1111;
    evt_hit      = 4'b0101;
    evt_install  = 4'b1000;
    evt_prefetch = 4'b0011;
    wait_clk(10);
    #0.1;
    evt_lookup   = '0;
    evt_hit      = '0;
    evt_install  = '0;
    evt_prefetch = '0;
    wait_clk(5);
    apb_read_check(12'h020, 32'd40, 1'b0);
    apb_read_check(12'h024, 32'd20, 1'b0);
    apb_read_check(12'h028, 32'd10, 1'b0);
    apb_read_check(12'h02C, 32'd20, 1'b0);
    apb_write(12'h020, 32'h0);
    apb_read_check(12'h020, 32'd0, 1'b0);
    apb_read_check(12'h024, 32'd20, 1'b0);

    // Carry into the upper half
    apb_write(12'h028, 32'h0);
    @(posedge clk);
    #0.1;
    evt_install = 4'b1111;
    wait_clk(16400);
    #0.1;
    evt_install = '0;
    wait_clk(5);
    apb_read_check(12'h028, 32'd65600, 1'b0);

    // ---- Access during a core reset ----
    rst_n = 1'b0;
    fork
      apb_transfer(1'b1, 12'h008, 32'h0000_0077, rdata, error, abandoned);
      begin
        #(RESET_MIN);
        rst_n = 1'b1;
      end
    join
    check(!abandoned && !error, "write during core reset completes");
    apb_read_check(12'h008, 32'h0000_0077, 1'b0);
    apb_read_check(12'h004, 32'h0000_0001, 1'b0);

    // ---- Release edge of the core reset ----
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(40);
    @(negedge clk);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge clk);
      #0.1;
      check(slice_rst_n == (edge_count >= 3), $sformatf("partition rst_n at edge %0d after release", edge_count));
      check(core_rst_n == (edge_count >= 4) && walker_rst_n == (edge_count >= 4),
            $sformatf("top and walker reset at edge %0d after release", edge_count));
    end

    // ---- Access in the first cycle after each reset ----
    pulse_rst_n(RESET_MIN);
    apb_read_check(12'h000, 32'h4354_5002, 1'b0);
    pulse_presetn(RESET_MIN);
    apb_read_check(12'h008, 32'h0000_0010, 1'b0);
    pulse_trst(RESET_MIN);
    apb_read_check(12'h000, 32'h4354_5002, 1'b0);

    // ---- rst_n alone in each clk cycle of a write ----
    for (int offset = 0; offset < 80; offset++) begin
      settle();
      if (offset % 2 == 1) begin
        apb_read(12'h000, rdata);
      end
      writes_before = write_count;
      fork
        apb_transfer(1'b1, 12'h004, 32'h0000_0002, rdata, error, abandoned);
        begin
          @(posedge apb_pclk);
          #2;
          repeat (offset) @(posedge clk);
          #0.3;
          pulse_rst_n(RESET_MIN);
          wait (core_rst_n);
          writes_before = write_count;
        end
      join
      settle();
      apb_read(12'h004, rdata);
      // Either the write finished before the reset, which then undid it, or
      // it was carried out exactly once after the core left reset.
      check(!abandoned, $sformatf("rst_n offset %0d: transfer dropped", offset));
      check(rdata == 32'h2 || rdata == 32'h1, $sformatf("rst_n offset %0d: CONTROL 0x%0h", offset, rdata));
      check(write_count - writes_before <= 1, $sformatf("rst_n offset %0d: %0d writes after reset", offset, write_count - writes_before));
      if (rdata == 32'h2) begin
        check(write_count - writes_before == 1, $sformatf("rst_n offset %0d: write not counted once", offset));
      end
      apb_write(12'h004, 32'h0000_0001);
    end

    // ---- rst_n alone in each clk cycle of a read ----
    for (int offset = 0; offset < 80; offset += 3) begin
      settle();
      apb_write(12'h008, 32'h0000_0033);
      if (offset % 2 == 1) begin
        apb_read(12'h000, rdata);
      end
      fork
        apb_transfer(1'b0, 12'h008, '0, rdata, error, abandoned);
        begin
          @(posedge apb_pclk);
          #2;
          repeat (offset) @(posedge clk);
          #0.3;
          pulse_rst_n(RESET_MIN);
        end
      join
      check(rdata == 32'h33 || rdata == 32'h10, $sformatf("read under rst_n offset %0d: 0x%0h", offset, rdata));
    end

    // ---- apb_presetn alone in each clk cycle of a write ----
    for (int offset = 0; offset < 80; offset++) begin
      settle();
      apb_write(12'h008, 32'h0000_0010);
      // Alternate the toggle level that the reset meets
      if (offset % 2 == 1) begin
        apb_read(12'h000, rdata);
      end
      writes_before = write_count;
      accesses_before = access_count;
      fork
        apb_transfer(1'b1, 12'h008, 32'h0000_0055, rdata, error, abandoned);
        begin
          @(posedge apb_pclk);
          #2;
          repeat (offset) @(posedge clk);
          #0.3;
          pulse_presetn(RESET_MIN);
        end
      join
      settle();
      wait_clk(200);
      check(access_count - accesses_before <= 1, $sformatf("presetn offset %0d: access invented", offset));
      check(write_count - writes_before <= 1, $sformatf("presetn offset %0d: write replayed", offset));
      apb_read(12'h008, rdata);
      if (abandoned) begin
        check(rdata == 32'h55 || rdata == 32'h10, $sformatf("presetn offset %0d: 0x%0h", offset, rdata));
      end else begin
        check(rdata == 32'h55, $sformatf("presetn offset %0d: completed write lost", offset));
      end
      apb_read_check(12'h000, 32'h4354_5002, 1'b0);
    end

    // ---- All resets together in mid-transfer ----
    for (int offset = 0; offset < 60; offset += 7) begin
      settle();
      fork
        apb_transfer(1'b1, 12'h008, 32'h0000_0066, rdata, error, abandoned);
        begin
          @(posedge apb_pclk);
          #2;
          repeat (offset) @(posedge clk);
          #0.3;
          rst_n       = 1'b0;
          apb_presetn = 1'b0;
          jtag_trst_n = 1'b0;
          #(RESET_MIN);
          rst_n       = 1'b1;
          apb_presetn = 1'b1;
          jtag_trst_n = 1'b1;
        end
      join
      settle();
      accesses_before = access_count;
      wait_clk(200);
      check(access_count == accesses_before, $sformatf("all resets offset %0d: access invented", offset));
      apb_read_check(12'h008, 32'h0000_0010, 1'b0);
    end

    // ---- TAP ----
    tap_reset();
    tap_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1C7D_5A4B, $sformatf("IDCODE after TMS reset 0x%08h", captured[31:0]));
    tap_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, "Capture-IR value");
    tap_dr(8, 64'hA5, captured);
    check(captured[7:0] == 8'h4A, $sformatf("BYPASS gave 0x%02h", captured[7:0]));
    tap_ir(4'b0110, ir_captured);
    tap_dr(3, 64'h5, captured);
    check(captured[2:0] == 3'b010, "unused code selects BYPASS");
    tap_ir(4'b0101, ir_captured);
    tap_dr(40, 64'h0, captured);
    check(captured[39:0] == '0, "BIST_STATUS before any run");
    pulse_trst(RESET_MIN);
    tap_reset();
    tap_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1C7D_5A4B, "IDCODE after jtag_trst_n");
    tap_ir(4'b1111, ir_captured);
    pulse_rst_n(RESET_MIN);
    settle();
    tap_reset();
    tap_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1C7D_5A4B, "IDCODE after rst_n");

    // ---- BIST run ----
    slice_fail_pattern  = '0;
    slice_fail_pattern[2][5] = 1'b1;
    slice_fail_pattern[0][0] = 1'b1;
    walker_fail_pattern = 2'b10;
    apb_write(12'h004, 32'h0000_0001);
    slice_idle[2] = 1'b0;
    starts_before = start_count;
    clear_cycles = 0;
    walker_clear_cycles = 0;
    clear_runs = 0;
    tap_start();
    wait_clk(100);
    check(bist_running && cfg_hold && !cfg_prefetch_en, "BIST quiesces the partitions");
    check(start_count == starts_before, "BIST started before the partitions were idle");
    slice_idle[2] = 1'b1;
    wait_clk(12);
    check(start_count == starts_before, "BIST started before 16 idle cycles");
    wait_clk(10);
    check(start_count == starts_before + 1, "BIST did not start after 16 idle cycles");
    tap_start();
    wait_bist_done();
    wait_clk(4);
    check(start_count == starts_before + 1, $sformatf("%0d BIST starts for one run", start_count - starts_before));
    check(clear_runs == 1 && clear_cycles == 4, $sformatf("functional clear of %0d cycles in %0d runs", clear_cycles, clear_runs));
    check(walker_clear_cycles == 4, "walker clear length");
    check(!cfg_hold && cfg_prefetch_en == 4'hF, "ports reopen after BIST");
    apb_read_check(12'h014, 32'h0000_0005, 1'b0);
    apb_read_check(12'h018, 32'h0080_0001, 1'b0);
    apb_read_check(12'h01C, 32'h0000_0020, 1'b0);
    apb_read_check(12'h004, 32'h0000_0001, 1'b0);
    tap_ir(4'b0101, ir_captured);
    tap_dr(40, 64'h0, captured);
    check(captured[39:0] == {38'h20_0080_0001, 1'b1, 1'b1}, $sformatf("BIST_STATUS over TAP 0x%010h", captured[39:0]));

    // ---- TCK stopped around resets ----
    // The TCK half is left holding request 1. A core reset or a TAP reset
    // alone must not turn it into a start.
    if (!u_tap.request_q) begin
      tap_start();
      wait_bist_done();
    end
    check(u_tap.request_q && start_acknowledge, "TCK half left at 1");
    starts_before = start_count;
    pulse_rst_n(RESET_MIN);
    settle();
    wait_clk(200);
    check(start_count == starts_before, "core reset with TCK stopped started BIST");
    apb_read_check(12'h014, 32'h0, 1'b0);
    tap_reset();
    tap_start();
    wait_bist_done();
    check(start_count == starts_before + 1, "start after core reset");
    check(u_tap.request_q && start_acknowledge, "TCK half left at 1");
    starts_before = start_count;
    pulse_trst(RESET_MIN);
    wait_clk(200);
    check(start_count == starts_before, "TAP reset with TCK stopped started BIST");
    tap_reset();
    tap_start();
    wait_bist_done();
    check(start_count == starts_before + 1, "start after TAP reset");

    // ---- Each reset alone in each clk cycle of the start handshake ----
    // Offsets run in clk cycles through the clk half, then in 10 ns steps
    // while TCK keeps running and the acknowledge crosses back.
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 2; which++) begin
        tap_reset();
        wait_clk(700);
        starts_before = start_count;
        fork
          begin
            tap_start();
            tap_idle(4);
          end
          begin
            wait (u_tap.state_q == u_tap.UPDATE_DR);
            @(posedge jtag_tck);
            #1;
            if (offset < 12) begin
              repeat (offset) @(posedge clk);
            end else begin
              #((offset - 11) * 10.0);
            end
            #0.3;
            if (which == 0) begin
              pulse_trst(RESET_MIN);
            end else begin
              pulse_rst_n(RESET_MIN);
            end
          end
        join
        settle();
        wait_clk(300);
        check(start_count - starts_before <= 1, $sformatf("reset %0d offset %0d: %0d starts", which, offset, start_count - starts_before));
        starts_before = start_count;
        wait_clk(300);
        check(start_count == starts_before, $sformatf("reset %0d offset %0d: start invented later", which, offset));
        if (bist_running) begin
          wait_bist_done();
        end
        tap_reset();
        tap_start();
        wait_clk(20);
        check(start_count == starts_before + 1, $sformatf("reset %0d offset %0d: next start lost", which, offset));
        wait_bist_done();
      end
    end

    // ---- Clear split across the clk half of the start handshake ----
    // jtag_trst_n falls shortly before a clk edge while the TCK half holds a
    // toggle of 1. In neither order may the clear start a run.
    for (int order = 1; order <= 2; order++) begin
      foreach (split_leads[lead]) begin
        if (!u_tap.request_q) begin
          tap_reset();
          tap_start();
          wait_bist_done();
        end
        check(u_tap.request_q && start_acknowledge, "TCK half left at 1");
        starts_before = start_count;
        split_edges = 0;
        split_order = order;
        @(posedge clk);
        #(2 * CLK_HALF - split_leads[lead]);
        pulse_trst(RESET_MIN);
        wait_clk(300);
        split_order = 0;
        $display("jtag_trst_n %0.2f ns before a clk edge, order %0d: clear split at %0d edges, %0d starts",
                 split_leads[lead], order, split_edges, start_count - starts_before);
        check(start_count == starts_before,
              $sformatf("jtag_trst_n %0.2f ns before a clk edge, clear split in order %0d: %0d starts",
                        split_leads[lead], order, start_count - starts_before));
        if (bist_running) begin
          wait_bist_done();
        end
        starts_before = start_count;
        tap_reset();
        tap_start();
        wait_clk(20);
        check(start_count == starts_before + 1,
              $sformatf("split clear %0.2f ns, order %0d: next start lost", split_leads[lead], order));
        wait_bist_done();
      end
    end

    // ---- jtag_trst_n reaching its synchronizer up to a cycle late ----
    // The reset may reach the synchronizer up to one core cycle after the
    // TAP. The TAP clears just before a clk edge and the synchronizer after
    // it, so the toggle that the TAP's clear leaves runs one edge ahead of
    // the clear of the clk half.
    foreach (trst_skews[skew]) begin
      if (!u_tap.request_q) begin
        tap_reset();
        tap_start();
        wait_bist_done();
      end
      check(u_tap.request_q && start_acknowledge, "TCK half left at 1");
      starts_before = start_count;
      @(posedge clk);
      #(2 * CLK_HALF - 0.3);
      force u_reset_ctrl.u_trst_sync.stage1_q = 1'b1;
      force u_reset_ctrl.u_trst_sync.stage2_q = 1'b1;
      jtag_trst_n = 1'b0;
      #(trst_skews[skew]);
      force u_reset_ctrl.u_trst_sync.stage1_q = 1'b0;
      force u_reset_ctrl.u_trst_sync.stage2_q = 1'b0;
      #(RESET_MIN);
      release u_reset_ctrl.u_trst_sync.stage1_q;
      release u_reset_ctrl.u_trst_sync.stage2_q;
      jtag_trst_n = 1'b1;
      wait_clk(300);
      check(start_count == starts_before,
            $sformatf("jtag_trst_n %0.2f ns late at its synchronizer: %0d starts", trst_skews[skew],
                      start_count - starts_before));
      if (bist_running) begin
        wait_bist_done();
      end
      starts_before = start_count;
      tap_reset();
      tap_start();
      wait_clk(20);
      check(start_count == starts_before + 1,
            $sformatf("jtag_trst_n %0.2f ns late at its synchronizer: next start lost", trst_skews[skew]));
      wait_bist_done();
    end

    // ---- apb_presetn reaching its synchronizer up to a cycle late ----
    // As above for the bridge. The APB side clears its request toggle of 1
    // on an apb_pclk edge inside a clk cycle, and the reset reaches its
    // synchronizer just after the clk edge that ends that cycle.
    for (int trial = 0; trial < 2; trial++) begin
      settle();
      apb_write(12'h008, 32'h0000_0055);
      if (!u_apb_bridge.request_q) begin
        apb_write(12'h008, 32'h0000_0055);
      end
      wait_clk(10);
      accesses_before = access_count;
      @(posedge apb_pclk);
      pclk_edge = $realtime + 2 * PCLK_HALF;
      forever begin
        @(posedge clk);
        if (pclk_edge - $realtime > 0.1 && pclk_edge - $realtime < 2 * CLK_HALF) begin
          break;
        end
      end
      #0.05;
      force u_reset_ctrl.u_presetn_sync.stage1_q = 1'b1;
      force u_reset_ctrl.u_presetn_sync.stage2_q = 1'b1;
      apb_presetn = 1'b0;
      @(posedge clk);
      #(0.01 + 0.02 * trial);
      force u_reset_ctrl.u_presetn_sync.stage1_q = 1'b0;
      force u_reset_ctrl.u_presetn_sync.stage2_q = 1'b0;
      #(RESET_MIN);
      release u_reset_ctrl.u_presetn_sync.stage1_q;
      release u_reset_ctrl.u_presetn_sync.stage2_q;
      apb_presetn = 1'b1;
      settle();
      wait_clk(200);
      check(access_count == accesses_before,
            $sformatf("apb_presetn late at its synchronizer, trial %0d: %0d accesses invented", trial,
                      access_count - accesses_before));
      apb_read_check(12'h008, 32'h0000_0055, 1'b0);
    end

    // ---- Start while running ----
    tap_reset();
    starts_before = start_count;
    tap_start();
    wait_clk(100);
    apb_read_check(12'h014, 32'h0000_0002, 1'b0);
    apb_read_check(12'h018, 32'h0000_0000, 1'b0);
    apb_read_check(12'h01C, 32'h0000_0000, 1'b0);
    tap_ir(4'b0101, ir_captured);
    tap_dr(40, 64'h0, captured);
    check(captured[39:0] == '0, "earlier results hidden over TAP while running");
    apb_write(12'h004, 32'h0000_0051);
    apb_read_check(12'h004, 32'h0000_0051, 1'b0);
    check(bist_running && cfg_prefetch_en == 4'h0,
          $sformatf("CONTROL 0x51 written while BIST runs: cfg_prefetch_en 0x%0h", cfg_prefetch_en));
    tap_start();
    tap_start();
    wait_bist_done();
    wait_clk(4);
    check(cfg_prefetch_en == 4'b1010, $sformatf("after BIST with CONTROL 0x51: cfg_prefetch_en 0x%0h", cfg_prefetch_en));
    wait_clk(296);
    check(start_count == starts_before + 1, "start while running not ignored");
    check(enable_mismatches == 0 && enable_edges_checked > 0,
          $sformatf("cfg_prefetch_en off the model at %0d of %0d edges", enable_mismatches, enable_edges_checked));

    $display("control: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "control testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL");
    $fatal(1, "control testbench timed out");
  end

endmodule
