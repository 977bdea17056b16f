// ============================================================================
// ctp_bist_tb.sv  Memory BIST from the TAP on the top netlist
// ============================================================================

`timescale 1ns/1ps

module ctp_bist_tb;

  localparam real CLK_NS       = 1.176;
  localparam real RESET_NS     = 64.0;
  localparam int  RESET_CYCLES = 40;
  localparam int  RUN_LIMIT    = 10000;
  localparam int  DONE_TIMEOUT = 16000;
  localparam int  WATCHDOG     = 40000;

  localparam logic [11:0] REG_BIST_STATUS  = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h01C;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C7D_5A4B;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  wire  [3:0]  l2_req_ready;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic [11:0] apb_paddr;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  wire         jtag_tdo;
  logic        jtag_trst_n;

  // No lookups and no fabric traffic: the drain has nothing to wait for.
  ctp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (4'h0),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (256'h0),
    .l2_rsp_valid  (),
    .l2_rsp_id     (),
    .l2_rsp_data   (),
    .fab_req_valid (),
    .fab_req_ready (1'b1),
    .fab_req_addr  (),
    .fab_req_id    (),
    .fab_rsp_valid (1'b0),
    .fab_rsp_ready (),
    .fab_rsp_data  (64'h0),
    .fab_rsp_id    (5'h0),
    .fab_rsp_last  (1'b0),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .scan_in       (40'h0),
    .scan_out      (),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // ==========================================================================
  // Clocks and run control
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #0.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  initial begin
    jtag_tck = 1'b0;
    #1.9;
    forever #20.0 jtag_tck = ~jtag_tck;
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors;
  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  always @(posedge clk)
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      $display("BIST FAIL watchdog");
      $error("BIST run did not finish");
      $finish;
    end

  // ==========================================================================
  // Ports closed and reopened around the run
  // ==========================================================================

  longint start_cycle;
  longint closed_cycle;
  longint reopen_cycle;
  bit     started;

  initial begin
    started = 0;
    closed_cycle = -1;
    reopen_cycle = -1;
  end

  always @(posedge clk)
    if (started) begin
      if (closed_cycle < 0 && l2_req_ready === 4'h0)
        closed_cycle = cycle;
      if (closed_cycle >= 0 && reopen_cycle < 0 && l2_req_ready === 4'hF)
        reopen_cycle = cycle;
    end

  // ==========================================================================
  // APB reads
  // ==========================================================================

  // Inputs change on the falling edge and pready is sampled 1 ns before the
  // rising edge.
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = addr;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    data = 'x;
    for (waited = 0; waited < 200; waited++) begin
      #4.0;
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        break;
      end
      @(negedge apb_pclk);
    end
    if (waited == 200)
      fail($sformatf("APB read of %h not completed", addr));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic tck_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    tck_step(1, 0, tdo);
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b", captured));
  endtask

  // The cycle of the step into Update-DR is kept, as the start of a run.
  longint update_cycle;

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_step(1, 0, tdo);
    update_cycle = cycle;
    tck_step(0, 0, tdo);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [37:0] expected;
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [63:0] value;
    int          fail_bit;
    longint      done_cycle;

    expected = '0;
    if ($value$plusargs("expect_fail_bit=%d", fail_bit)) begin
      if (fail_bit < 0 || fail_bit > 37)
        fail($sformatf("no macro has fail bit %0d", fail_bit));
      else
        expected[fail_bit] = 1'b1;
    end
    $display("expected fail bits %h", expected);

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    // All resets together, at least 40 clk cycles
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #((RESET_CYCLES * CLK_NS > RESET_NS) ? RESET_CYCLES * CLK_NS : RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (l2_req_ready !== 4'hF)
      fail($sformatf("l2_req_ready %b 40 cycles after reset", l2_req_ready));

    // The TAP answers before the run
    tap_reset();
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", value[31:0]));
    apb_read(REG_BIST_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("BIST_STATUS %h before the run", status));

    // Start
    tap_ir(IR_BIST_START);
    started = 1;
    tap_dr(1, 64'h1, value);
    start_cycle = update_cycle;
    repeat (300) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("BIST_STATUS %h during the run, expected running", status));
    apb_read(REG_BIST_FAIL_LO, fail_low);
    apb_read(REG_BIST_FAIL_HI, fail_high);
    if ({fail_high, fail_low} !== 64'h0)
      fail($sformatf("BIST_FAIL %h_%h during the run, expected 0", fail_high, fail_low));

    // Done over APB
    done_cycle = -1;
    while (cycle - start_cycle < DONE_TIMEOUT) begin
      apb_read(REG_BIST_STATUS, status);
      if (status[0] === 1'b1) begin
        done_cycle = cycle;
        break;
      end
    end
    if (done_cycle < 0)
      fail($sformatf("BIST not done %0d cycles after the start", cycle - start_cycle));
    if (closed_cycle < 0 || reopen_cycle < 0)
      fail("l2_req_ready did not close and reopen around the run");
    else if (reopen_cycle - start_cycle > RUN_LIMIT)
      fail($sformatf("ports reopened %0d cycles after the start", reopen_cycle - start_cycle));

    // Results over APB
    if (status[2:0] !== {expected != 0, 1'b0, 1'b1})
      fail($sformatf("BIST_STATUS %h, expected done%s", status, expected != 0 ? " with a fail" : ", all pass"));
    apb_read(REG_BIST_FAIL_LO, fail_low);
    apb_read(REG_BIST_FAIL_HI, fail_high);
    if ({fail_high, fail_low} !== {26'h0, expected})
      fail($sformatf("BIST_FAIL over APB %h_%h, expected %h", fail_high, fail_low, expected));

    // Results over the TAP
    tap_ir(IR_BIST_STATUS);
    tap_dr(40, 64'h0, value);
    if (value[39:0] !== {expected, expected != 0, 1'b1})
      fail($sformatf("BIST_STATUS over the TAP %h, expected %h", value[39:0], {expected, expected != 0, 1'b1}));
    tap_ir(IR_IDCODE);

    $display("BIST closed at +%0d, reopened at +%0d, done over APB at +%0d cycles", closed_cycle - start_cycle,
             reopen_cycle - start_cycle, done_cycle - start_cycle);
    $display("BIST fail bits over APB %h, over the TAP %h", {fail_high[5:0], fail_low}, value[39:2]);
    $display("BIST %s macros 38 fail bits %h cycles %0d errors %0d", errors == 0 ? "PASS" : "FAIL",
             value[39:2], reopen_cycle - start_cycle, errors);
    if (errors != 0)
      $error("BIST run failed");
    $finish;
  end

endmodule
