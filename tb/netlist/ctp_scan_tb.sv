// ============================================================================
// ctp_scan_tb.sv  Scan shift bench for the final netlists
// ============================================================================

`timescale 1ns/1ps

module ctp_scan_tb;

  // Chain table written from the chain reports
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  REPORTED_MISMATCHES = 4;
  localparam int  GATED_CYCLES = 16;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  scan_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

`ifdef SCAN_LEVEL_TOP
  // In shift one tester clock drives clk and apb_pclk. The TAP stays in reset
  // with TCK stopped.
  ctp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .l2_req_valid  (4'h0),
    .l2_req_ready  (),
    .l2_req_data   (256'h0),
    .l2_rsp_valid  (),
    .l2_rsp_id     (),
    .l2_rsp_data   (),
    .fab_req_valid (),
    .fab_req_ready (1'b0),
    .fab_req_addr  (),
    .fab_req_id    (),
    .fab_rsp_valid (1'b0),
    .fab_rsp_ready (),
    .fab_rsp_data  (64'h0),
    .fab_rsp_id    (5'h0),
    .fab_rsp_last  (1'b0),
    .apb_pclk      (clk),
    .apb_presetn   (rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .jtag_tck      (1'b0),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (),
    .jtag_trst_n   (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );
`else
  ctp_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .l2_req_valid      (1'b0),
    .l2_req_ready      (),
    .l2_req_data       (64'h0),
    .l2_rsp_valid      (),
    .l2_rsp_id         (),
    .l2_rsp_data       (),
    .miss_valid        (),
    .miss_kind         (),
    .miss_addr         (),
    .miss_credit       (3'h0),
    .fill_valid        (1'b0),
    .fill_kind         (1'b0),
    .fill_addr         (34'h0),
    .fill_beat         (2'h0),
    .fill_data         (64'h0),
    .fill_credit       (),
    .cfg_prefetch_en   (1'b0),
    .cfg_hold          (1'b1),
    .cfg_hot_threshold (8'h10),
    .cfg_age_interval  (16'h0040),
    .evt_lookup        (),
    .evt_hit           (),
    .evt_install       (),
    .evt_prefetch      (),
    .evt_idle          (),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         (),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Ends of the phases, set from the longest chain
  int flush_end;
  int walk_one_end;
  int walk_zero_end;
  int fill_end;

  // Each chain sees the pattern at its own offset, so that two chains that
  // were swapped or joined differ at scan_out.
  function automatic bit stream(int chain, int t);
    if (t < 0)
      return 1'b0;
    if (t < flush_end)
      return ((t + chain) >> 1) & 1;
    if (t < walk_one_end)
      return t == flush_end + 8 + chain;
    if (t < walk_zero_end)
      return t != walk_one_end + 8 + chain;
    return 1'b1 ^ CHAIN_INVERTS[chain];
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int errors;
  int mismatches [SCAN_PORTS];
  int seen_length [SCAN_PORTS];
  int seen_inverts [SCAN_PORTS];

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  // The first three gating faults of a chain are reported.
  int gate_failures [SCAN_PORTS];

  function automatic void check_gated(string when);
    for (int c = 0; c < SCAN_PORTS; c++)
      if (scan_out[c] !== 1'b0 && gate_failures[c] < 3) begin
        gate_failures[c]++;
        fail($sformatf("chain %0d: scan_out %b with scan_en low %s", c, scan_out[c], when));
      end
  endfunction

  initial begin
    clk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    int  cycles;
    int  shortest;
    int  inverting;
    bit  expected;
    logic [SCAN_PORTS-1:0] sample;
    logic [SCAN_PORTS-1:0] history [];

    errors = 0;
    flush_end = LONGEST_CHAIN + 16;
    walk_one_end = flush_end + LONGEST_CHAIN + SCAN_PORTS + 32;
    walk_zero_end = walk_one_end + LONGEST_CHAIN + SCAN_PORTS + 32;
    fill_end = walk_zero_end + LONGEST_CHAIN + 8;
    shortest = LONGEST_CHAIN;
    for (int c = 0; c < SCAN_PORTS; c++) begin
      mismatches[c] = 0;
      seen_length[c] = -1;
      seen_inverts[c] = -1;
      if (CHAIN_LENGTH[c] < shortest)
        shortest = CHAIN_LENGTH[c];
    end

    history = new [fill_end + 1];
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Gated output from the start, before any state is known
    #1.0;
    check_gated("at time 0");

    // Shift: scan_out is sampled 1 ns before the rising edge, while the
    // lockup latch at the end of each chain is transparent.
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int t = 0; t < fill_end; t++) begin
      for (int c = 0; c < SCAN_PORTS; c++)
        scan_in[c] = stream(c, t);
      @(posedge clk);
      @(negedge clk);
      #(PERIOD_NS / 2.0 - 1.0);
      sample = scan_out;
      for (int c = 0; c < SCAN_PORTS; c++) begin
        // The cycle's own sample sees the bit shifted in LENGTH edges before.
        if (t + 1 < CHAIN_LENGTH[c])
          continue;
        expected = stream(c, t + 1 - CHAIN_LENGTH[c]) ^ CHAIN_INVERTS[c];
        if (sample[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= REPORTED_MISMATCHES)
            fail($sformatf("chain %0d cycle %0d: scan_out %b, expected %b", c, t + 1, sample[c], expected));
        end
      end
      history[t + 1] = sample;
    end
    cycles = fill_end;

    // Every chain now shows 1, so the gate alone must hold scan_out at 0.
    for (int c = 0; c < SCAN_PORTS; c++)
      if (scan_out[c] !== 1'b1)
        fail($sformatf("chain %0d: scan_out %b after the fill, expected 1", c, scan_out[c]));
    scan_en = 1'b0;
    #0.5;
    check_gated("0.5 ns after scan_en fell");
    for (int mode = 1; mode >= 0; mode--) begin
      scan_mode = 1'(mode);
      repeat (GATED_CYCLES) begin
        @(posedge clk);
        @(negedge clk);
        #(PERIOD_NS / 2.0 - 1.0);
        check_gated($sformatf("in cycle %0d with scan_mode %0d", cycles, mode));
        cycles++;
      end
    end

    // Walking one: the level of the chain's output after it has passed, and
    // the one cycle that differs from it with 8 equal cycles on each side
    for (int c = 0; c < SCAN_PORTS; c++) begin
      logic level;
      int   one_in;
      one_in = flush_end + 8 + c;
      level = history[walk_one_end - 1][c];
      seen_inverts[c] = (level === 1'b1) ? 1 : (level === 1'b0) ? 0 : -1;
      for (int p = one_in + 9; p < walk_one_end - 9 && seen_inverts[c] >= 0; p++) begin
        bit alone;
        alone = history[p][c] === ~level;
        for (int k = 1; k <= 8; k++)
          alone &= history[p - k][c] === level && history[p + k][c] === level;
        if (alone && seen_length[c] < 0)
          seen_length[c] = p - one_in;
        else if (alone)
          seen_length[c] = -2;
      end
    end

    for (int c = 0; c < SCAN_PORTS; c++) begin
      $display("chain %0d: length %0d (report %0d), %s (expected %s), %0d mismatches", c,
               seen_length[c], CHAIN_LENGTH[c],
               seen_inverts[c] == 1 ? "inverting" : seen_inverts[c] == 0 ? "not inverting" : "unknown",
               CHAIN_INVERTS[c] ? "inverting" : "not inverting", mismatches[c]);
      if (seen_length[c] != CHAIN_LENGTH[c])
        fail($sformatf("chain %0d: walking one came out after %0d edges, report says %0d", c,
                       seen_length[c], CHAIN_LENGTH[c]));
      if (seen_inverts[c] != int'(CHAIN_INVERTS[c]))
        fail($sformatf("chain %0d: polarity seen %0d, expected %0d", c, seen_inverts[c], CHAIN_INVERTS[c]));
    end
    inverting = 0;
    for (int c = 0; c < SCAN_PORTS; c++)
      inverting += seen_inverts[c] == 1;
    $display("SCAN %s chains %0d lengths %0d to %0d inverting %0d cycles %0d errors %0d",
             errors == 0 ? "PASS" : "FAIL", SCAN_PORTS, shortest, LONGEST_CHAIN, inverting, cycles, errors);
    if (errors != 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
