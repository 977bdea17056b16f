// ============================================================================
// ctp_xcheck_tb.sv  Known control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module ctp_xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset lengths
  // --------------------------------------------------------------------------
  localparam real CLK_PERIOD  = 1.176;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD  = 40.0;

  // Each reset is held for its minimum length, which at these periods is
  // 64 ns for all three.
  localparam real CORE_RESET_NS = (64.0 > 40 * CLK_PERIOD) ? 64.0 : 40 * CLK_PERIOD;
  localparam real APB_RESET_NS  = (64.0 > 4 * PCLK_PERIOD) ? 64.0 : 4 * PCLK_PERIOD;
  localparam real TAP_RESET_NS  = 64.0;

  localparam int CHECK_CYCLES = 1000;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic jtag_tck = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         rst_n;
  logic         apb_presetn;
  logic         jtag_trst_n;

  logic [3:0]   l2_req_valid;
  logic [3:0]   l2_req_ready;
  logic [255:0] l2_req_data;
  logic [3:0]   l2_rsp_valid;
  logic [31:0]  l2_rsp_id;
  logic [255:0] l2_rsp_data;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [33:0]  fab_req_addr;
  logic [4:0]   fab_req_id;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [63:0]  fab_rsp_data;
  logic [4:0]   fab_rsp_id;
  logic         fab_rsp_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  ctp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_id    (fab_req_id),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_last  (fab_rsp_last),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  initial begin
    l2_req_valid  = '0;
    l2_req_data   = '0;
    fab_req_ready = 1'b1;
    fab_rsp_valid = 1'b0;
    fab_rsp_data  = '0;
    fab_rsp_id    = '0;
    fab_rsp_last  = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    jtag_tms      = 1'b1;
    jtag_tdi      = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  end

  initial begin
    apb_presetn = 1'b0;
    #(APB_RESET_NS);
    apb_presetn = 1'b1;
  end

  initial begin
    jtag_trst_n = 1'b0;
    #(TAP_RESET_NS);
    jtag_trst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{
    "l2_req_ready", "l2_rsp_valid", "fab_req_valid", "fab_rsp_ready",
    "apb_pready", "apb_pslverr", "jtag_tdo", "scan_out"
  };

  logic [OUTPUTS-1:0] unknown;
  int                 first_cycle [OUTPUTS];
  int                 unknown_cycles [OUTPUTS];

  // Sampled on the falling edge of clk, away from every launching edge
  task automatic sample(input int cycle);
    unknown[0] = $isunknown(l2_req_ready);
    unknown[1] = $isunknown(l2_rsp_valid);
    unknown[2] = $isunknown(fab_req_valid);
    unknown[3] = $isunknown(fab_rsp_ready);
    unknown[4] = $isunknown(apb_pready);
    unknown[5] = $isunknown(apb_pslverr);
    unknown[6] = $isunknown(jtag_tdo);
    unknown[7] = $isunknown(scan_out);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (unknown_cycles[index] == 0) begin
          first_cycle[index] = cycle;
        end
        unknown_cycles[index]++;
      end
    end
  endtask

  initial begin
    int passed;
    int failed;
    real release_ns;

    for (int index = 0; index < OUTPUTS; index++) begin
      first_cycle[index]    = -1;
      unknown_cycles[index] = 0;
    end

    release_ns = CORE_RESET_NS;
    if (APB_RESET_NS > release_ns) begin
      release_ns = APB_RESET_NS;
    end
    if (TAP_RESET_NS > release_ns) begin
      release_ns = TAP_RESET_NS;
    end
    #(release_ns);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d cycles, first %0d cycles after reset",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_cycle[index]);
      end
    end

    $display("checked %0d clk cycles after reset, %0.1f ns to %0.1f ns", CHECK_CYCLES, release_ns, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
