// ============================================================================
// ctp_march_tb.sv  Unit testbench of the March engine and wrappers
// ============================================================================

module ctp_march_tb;

  localparam int          NUM    = 4;
  localparam logic [35:0] DEPTHS = {9'd128, 9'd256, 9'd64, 9'd256};

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Engine and macros
  // ==========================================================================

  logic           start = 1'b0;
  logic           busy;
  logic           done;
  logic [NUM-1:0] fail;
  logic           bist_sel;
  logic [NUM-1:0] bist_ce;
  logic           bist_we;
  logic [7:0]     bist_addr;
  logic           bist_value;
  logic [NUM-1:0] bist_zero;
  logic [NUM-1:0] bist_ones;

  ctp_march #(
    .NUM       (NUM),
    .ADDR_BITS (8),
    .DEPTHS    (DEPTHS)
  ) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .fail       (fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero),
    .bist_ones  (bist_ones)
  );

  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = 8'd0;
  logic [63:0] wdata = 64'd0;
  logic [63:0] rdata0;
  logic [27:0] rdata1;
  logic [31:0] rdata2;
  logic [63:0] rdata3;

  ctp_mem_256x64 u_mem0 (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata0),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero[0]),
    .bist_ones  (bist_ones[0])
  );

  ctp_mem_64x28 u_mem1 (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr[5:0]),
    .wdata      (wdata[27:0]),
    .rdata      (rdata1),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_value (bist_value),
    .bist_zero  (bist_zero[1]),
    .bist_ones  (bist_ones[1])
  );

  ctp_mem_256x32 u_mem2 (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[31:0]),
    .rdata      (rdata2),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero[2]),
    .bist_ones  (bist_ones[2])
  );

  ctp_mem_128x64 u_mem3 (
    .clk        (clk),
    .wen        (ce && we),
    .waddr      (addr[6:0]),
    .wdata      (wdata),
    .ren        (ce && !we),
    .raddr      (addr[6:0]),
    .rdata      (rdata3),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_value (bist_value),
    .bist_zero  (bist_zero[3]),
    .bist_ones  (bist_ones[3])
  );

  // ==========================================================================
  // Access counts per macro
  // ==========================================================================

  int   accesses [NUM];
  int   errors = 0;
  logic access_clear = 1'b0;

  always @(posedge clk) begin
    for (int m = 0; m < NUM; m++) begin
      if (access_clear) begin
        accesses[m] <= 0;
      end else if (bist_sel && bist_ce[m]) begin
        accesses[m] <= accesses[m] + 1;
      end
    end
  end

  // ==========================================================================
  // Fault
  // ==========================================================================

  // The cell is set again after each edge, which a read sees as stuck at 1
  logic stuck_cell = 1'b0;

  always @(negedge clk) begin
    if (stuck_cell) begin
      u_mem1.u_macro.memory[17][5] = 1'b1;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic run_bist(input logic [NUM-1:0] expected, input string name);
    int cycles;
    @(negedge clk);
    access_clear = 1'b1;
    @(negedge clk);
    access_clear = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    if (!busy || done) begin
      $error("%s: engine not running after start", name);
      errors++;
    end
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles += 101;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    $display("%s: done after %0d cycles, fail %b, accesses %0d %0d %0d %0d",
             name, cycles, fail, accesses[0], accesses[1], accesses[2], accesses[3]);
    if (!done || cycles > 10 * 256 + 8) begin
      $error("%s: run took %0d cycles", name, cycles);
      errors++;
    end
    if (fail !== expected) begin
      $error("%s: fail %b, expected %b", name, fail, expected);
      errors++;
    end
    if (bist_sel || busy) begin
      $error("%s: bist_sel still high with done", name);
      errors++;
    end
    for (int m = 0; m < NUM; m++) begin
      if (accesses[m] != 10 * int'(DEPTHS[9*m +: 9])) begin
        $error("%s: macro %0d accessed %0d times", name, m, accesses[m]);
        errors++;
      end
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce    = 1'b1;
    we    = write;
    addr  = address;
    wdata = data;
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
  endtask

  task automatic check_word(input logic [7:0] address, input logic [63:0] data);
    access(1'b0, address, 64'd0);
    if (rdata0 !== data || rdata1 !== data[27:0] || rdata2 !== data[31:0] || rdata3 !== data) begin
      $error("functional read of %0d: %h %h %h %h, expected %h", address, rdata0, rdata1, rdata2, rdata3, data);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Functional access before the run
    access(1'b1, 8'd9, 64'h0123_4567_89ab_cdef);
    check_word(8'd9, 64'h0123_4567_89ab_cdef);
    access(1'b1, 8'd9, 64'h0000_0000_0000_0001);
    check_word(8'd9, 64'h0000_0000_0000_0001);

    run_bist(4'b0000, "clean run");
    check_word(8'd9, 64'd0);
    check_word(8'd63, 64'd0);

    // Stuck-at-1 cell in word 17 of the tag array model
    stuck_cell = 1'b1;
    run_bist(4'b0010, "stuck cell");
    stuck_cell = 1'b0;
    access(1'b1, 8'd17, 64'd0);

    // Stuck-at-0 read data bit of the register file model
    force u_mem3.u_macro.rdata_out[63] = 1'b0;
    run_bist(4'b1000, "stuck output");
    release u_mem3.u_macro.rdata_out[63];

    run_bist(4'b0000, "rerun");

    // Reset during a run
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || bist_sel || fail !== '0 || bist_ce !== '0) begin
      $error("reset during a run left the engine active");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ctp_march_tb");
    end else begin
      $display("FAIL ctp_march_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
