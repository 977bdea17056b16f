// ============================================================================
// ctp_counter_table_tb.sv  Unit testbench of the counter table
// ============================================================================

module ctp_counter_table_tb;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Counter table
  // ==========================================================================

  logic [15:0] age_interval = 16'd0;
  logic        sample_valid = 1'b0;
  logic [10:0] sample_index = 11'd0;
  logic [30:0] sample_region = 31'd0;
  logic        update_valid;
  logic [30:0] update_region;
  logic [7:0]  update_count;
  logic        age_pass;
  logic        bist_zero;
  logic        bist_ones;
  logic        bist_unused;

  assign bist_unused = bist_zero ^ bist_ones;

  ctp_counter_table u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_age_interval (age_interval),
    .sample_valid     (sample_valid),
    .sample_index     (sample_index),
    .sample_region    (sample_region),
    .update_valid     (update_valid),
    .update_region    (update_region),
    .update_count     (update_count),
    .age_pass         (age_pass),
    .bist_sel         (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_value       (1'b0),
    .bist_zero        (bist_zero),
    .bist_ones        (bist_ones)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Every operation is applied whole, in the order the table starts it.
  // An update or halving lost to an overlapping write shows up as a wrong
  // count on the update output or a wrong word at the end.
  logic [7:0]  counters [2048];
  logic [7:0]  expected_count [$];
  logic [30:0] expected_region [$];
  longint      expected_cycle [$];
  longint      cycle = 0;
  int          errors = 0;
  int          samples_sent = 0;
  int          updates_seen = 0;
  int          sweeps = 0;
  int          passes_expected = 0;
  int          passes_seen = 0;
  int          bypass_sweep_first = 0;
  int          bypass_update_first = 0;
  int          bypass_same_kind = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n && u_table.issue_update) begin
      automatic logic [10:0] index = {u_table.pending_row, u_table.pending_byte};
      if (counters[index] != 8'hff) begin
        counters[index] = counters[index] + 8'd1;
      end
      expected_count.push_back(counters[index]);
      expected_region.push_back(u_table.pending_region);
      expected_cycle.push_back(cycle + 2);
    end
    if (rst_n && u_table.issue_sweep) begin
      for (int b = 0; b < 8; b++) begin
        counters[{u_table.sweep_row, 3'(b)}] = counters[{u_table.sweep_row, 3'(b)}] >> 1;
      end
      sweeps++;
      if (u_table.sweep_row == 8'd255) begin
        passes_expected++;
      end
    end
    if (rst_n && u_table.read_valid && u_table.bypass) begin
      if (u_table.write_sweep && !u_table.read_sweep) begin
        bypass_sweep_first++;
      end else if (!u_table.write_sweep && u_table.read_sweep) begin
        bypass_update_first++;
      end else begin
        bypass_same_kind++;
      end
    end
    if (rst_n && age_pass) begin
      passes_seen++;
    end
    if (rst_n && update_valid) begin
      updates_seen++;
      if (expected_count.size() == 0) begin
        $error("update out with none expected");
        errors++;
      end else begin
        automatic logic [7:0]  count  = expected_count.pop_front();
        automatic logic [30:0] region = expected_region.pop_front();
        automatic longint      due    = expected_cycle.pop_front();
        if (update_count !== count || update_region !== region || cycle != due) begin
          $error("update of %h: count %0d, expected %0d at cycle %0d (now %0d)",
                 update_region, update_count, count, due, cycle);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_sample(input logic [10:0] index);
    @(negedge clk);
    sample_valid  = 1'b1;
    sample_index  = index;
    sample_region = {$urandom} [30:0];
    @(negedge clk);
    sample_valid  = 1'b0;
  endtask

  // Updates aim at the row being swept, its neighbours or a few fixed rows
  task automatic traffic(input int count);
    for (int i = 0; i < count; i++) begin
      automatic int          choice = $urandom_range(0, 9);
      automatic logic [7:0]  row;
      automatic logic [10:0] index;
      if (choice < 5) begin
        row = u_table.sweep_row;
      end else if (choice < 7) begin
        row = u_table.sweep_row - 8'd1;
      end else begin
        row = 8'($urandom_range(0, 3));
      end
      index = {row, 3'($urandom_range(0, 7))};
      send_sample(index);
      samples_sent++;
      repeat ($urandom_range(2, 6)) @(negedge clk);
    end
  endtask

  // Rows aged in a window of the given length at one interval, with one
  // sample every `spacing` cycles, or every 4 to 8 cycles at random for a
  // spacing of 0. The sweep restarts its interval at the window's start.
  task automatic aging_rate(input int interval, input int spacing, input int phase,
                            input int window, output int rows);
    automatic int sweeps_before;
    automatic int gap = phase;
    age_interval = 16'd0;
    repeat (8) @(negedge clk);
    age_interval  = 16'(interval);
    sweeps_before = sweeps;
    for (int c = 0; c < window; c++) begin
      sample_valid = 1'b0;
      if (gap == 0) begin
        sample_valid  = 1'b1;
        sample_index  = 11'($urandom_range(0, 2047));
        sample_region = {$urandom} [30:0];
        samples_sent++;
        gap = (spacing == 0) ? $urandom_range(4, 8) : spacing;
      end
      gap--;
      @(negedge clk);
    end
    sample_valid = 1'b0;
    rows = sweeps - sweeps_before;
  endtask

  task automatic check_memory(input string name);
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 8; b++) begin
        if (u_table.u_memory.u_macro.memory[r][8*b +: 8] !== counters[{8'(r), 3'(b)}]) begin
          $error("%s: row %0d byte %0d holds %0d, expected %0d", name, r, b,
                 u_table.u_memory.u_macro.memory[r][8*b +: 8], counters[{8'(r), 3'(b)}]);
          errors++;
        end
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 2048; i++) begin
      counters[i] = 8'd0;
    end

    // Rows hold old contents before reset
    for (int r = 0; r < 256; r++) begin
      u_table.u_memory.u_macro.memory[r] = {$urandom, $urandom};
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Samples while the table is cleared are dropped
    repeat (20) @(negedge clk);
    send_sample(11'd5);
    repeat (300) @(negedge clk);
    check_memory("after clear");

    // Saturation without aging
    for (int i = 0; i < 300; i++) begin
      send_sample(11'd1027);
      samples_sent++;
      repeat (2) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (counters[1027] != 8'hff) begin
      $error("counter 1027 not saturated");
      errors++;
    end

    // Aging at several intervals, the port filled at interval 1
    age_interval = 16'd1;
    traffic(2000);
    age_interval = 16'd2;
    traffic(2000);
    age_interval = 16'd3;
    traffic(2000);
    age_interval = 16'd7;
    traffic(2000);

    // Aging stopped
    age_interval = 16'd0;
    repeat (8) @(negedge clk);
    begin
      automatic int sweeps_before = sweeps;
      traffic(200);
      if (sweeps != sweeps_before) begin
        $error("sweep with the interval at 0");
        errors++;
      end
    end

    // Interval of 64 keeps one row per 64 cycles
    age_interval = 16'd64;
    begin
      automatic int sweeps_before = sweeps;
      repeat (64 * 100) @(negedge clk);
      if (sweeps - sweeps_before < 99 || sweeps - sweeps_before > 101) begin
        $error("%0d rows aged in 6,400 cycles at interval 64", sweeps - sweeps_before);
        errors++;
      end
    end
    // Aging rate against the port (specification, section 2.4). The
    // sampler gives at most one sample every 4 cycles. From AGE_INTERVAL 4
    // up the sweep must age one row every interval at every spacing of 4 to
    // 8 cycles and every phase. At 3 the port is short: the sweep must age
    // 0.75 rows an interval with a sample every 4 cycles, and between 0.75
    // and 1 at the other spacings; the fewest and most over the phases are
    // printed.
    for (int interval = 3; interval <= 8; interval++) begin
      for (int spacing = 0; spacing <= 8; spacing = (spacing == 0) ? 4 : spacing + 1) begin
        automatic int window = (spacing == 0) ? 24000 : 2400;
        automatic int fewest = window;
        automatic int most = 0;
        automatic int low;
        automatic int high;
        if (interval >= 4) begin
          low  = window / interval - 1;
          high = window / interval + 1;
        end else if (spacing == 4) begin
          low  = window / 4 - 1;
          high = window / 4 + 1;
        end else begin
          low  = window / 4 - 1;
          high = window / 3 + 1;
        end
        for (int phase = 0; phase < ((spacing == 0) ? 1 : spacing); phase++) begin
          automatic int rows;
          aging_rate(interval, spacing, phase, window, rows);
          fewest = (rows < fewest) ? rows : fewest;
          most   = (rows > most) ? rows : most;
          if (rows < low || rows > high) begin
            $error("aging rate: %0d rows aged in %0d cycles at interval %0d, sample spacing %0d, phase %0d, expected %0d to %0d",
                   rows, window, interval, spacing, phase, low, high);
            errors++;
          end
        end
        $display("FIGURE aging_rows_per_interval interval %0d spacing %s: %0.3f to %0.3f", interval,
                 (spacing == 0) ? "4-8" : $sformatf("%0d", spacing),
                 real'(fewest) * interval / window, real'(most) * interval / window);
      end
    end
    age_interval = 16'd0;

    repeat (10) @(negedge clk);
    check_memory("at end");
    if (updates_seen != samples_sent) begin
      $error("%0d samples sent, %0d updates out", samples_sent, updates_seen);
      errors++;
    end
    if (passes_seen != passes_expected || passes_seen == 0) begin
      $error("%0d aging passes signalled, %0d completed", passes_seen, passes_expected);
      errors++;
    end
    if (bypass_sweep_first < 20 || bypass_update_first < 20) begin
      $error("bypass exercised too little: %0d sweep first, %0d update first",
             bypass_sweep_first, bypass_update_first);
      errors++;
    end
    $display("samples %0d, updates %0d, rows aged %0d, passes %0d, bypass sweep-update %0d update-sweep %0d other %0d",
             samples_sent, updates_seen, sweeps, passes_seen, bypass_sweep_first, bypass_update_first,
             bypass_same_kind);
    if (errors == 0) begin
      $display("PASS ctp_counter_table_tb");
    end else begin
      $display("FAIL ctp_counter_table_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
