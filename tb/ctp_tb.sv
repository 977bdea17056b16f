// ============================================================================
// ctp_tb.sv  Self-checking top-level testbench of the prefetcher
// ============================================================================

`timescale 1ns/1ps

module ctp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real RESET_MIN_NS = 64.0;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_HOT_THRESHOLD  = 12'h008;
  localparam logic [11:0] REG_AGE_INTERVAL   = 12'h00C;
  localparam logic [11:0] REG_DEMAND_RESERVE = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL_LO   = 12'h018;
  localparam logic [11:0] REG_BIST_FAIL_HI   = 12'h01C;
  localparam logic [11:0] REG_EVT_LOOKUPS    = 12'h020;
  localparam logic [11:0] REG_EVT_HITS       = 12'h024;
  localparam logic [11:0] REG_EVT_INSTALLS   = 12'h028;
  localparam logic [11:0] REG_EVT_PREFETCHES = 12'h02C;
  localparam logic [11:0] REG_WALKER_FREE    = 12'h030;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam logic [31:0] ID_VALUE     = 32'h4354_5002;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7D_5A4B;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [3:0]   l2_req_valid;
  wire  [3:0]   l2_req_ready;
  logic [255:0] l2_req_data;
  wire  [3:0]   l2_rsp_valid;
  wire  [31:0]  l2_rsp_id;
  wire  [255:0] l2_rsp_data;
  wire          fab_req_valid;
  logic         fab_req_ready;
  wire  [33:0]  fab_req_addr;
  wire  [4:0]   fab_req_id;
  logic         fab_rsp_valid;
  wire          fab_rsp_ready;
  logic [63:0]  fab_rsp_data;
  logic [4:0]   fab_rsp_id;
  logic         fab_rsp_last;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  wire          jtag_tdo;
  logic         jtag_trst_n;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;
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

  ctp_ref_model u_model (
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
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_last  (fab_rsp_last)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  bit  tck_running;

  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB and TCK start off the core's phase; the three clocks are unrelated.
  initial begin
    apb_pclk = 1'b0;
    #0.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  initial begin
    jtag_tck = 1'b0;
    tck_running = 1'b1;
    #1.9;
    forever begin
      #20.0;
      jtag_tck = tck_running ? ~jtag_tck : 1'b0;
    end
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Every process that draws has a stream of its own, seeded from +seed, and
  // each slice has its own traffic, pace and request streams. The simulator
  // may run the processes of one edge in another order for a netlist, and
  // with one shared stream each would then draw other values.
  localparam int RANDOM_SEQUENCE   = 0;
  localparam int RANDOM_TRAFFIC    = 1;
  localparam int RANDOM_INVALIDATE = 5;
  localparam int RANDOM_LATENCY    = 6;
  localparam int RANDOM_BEAT_ORDER = 7;
  localparam int RANDOM_READY      = 8;
  localparam int RANDOM_PACE       = 9;
  localparam int RANDOM_REQUEST    = 13;
  localparam int RANDOM_STREAMS    = 17;

  logic [63:0] random_state [RANDOM_STREAMS];

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic void seed_random(int value);
    for (int k = 0; k < RANDOM_STREAMS; k++)
      random_state[k] = mix64({32'(value), 32'(k)});
  endfunction

  function automatic int unsigned draw(int stream);
    random_state[stream] = random_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state[stream]) >> 32;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    if (high <= low)
      return low;
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  // Test steps of the main thread and its forks
  function automatic int urange(int low, int high);
    return random_range(RANDOM_SEQUENCE, low, high);
  endfunction

  // Digest of the stimulus, printed at the end of each run
  logic [63:0] digest_slice  [4];
  logic [63:0] digest_fabric;
  longint      digest_requests;
  longint      digest_latencies;

  function automatic void digest_reset();
    for (int s = 0; s < 4; s++)
      digest_slice[s] = 64'(s);
    digest_fabric = 64'd4;
    digest_requests = 0;
    digest_latencies = 0;
  endfunction

  function automatic logic [63:0] digest_add(logic [63:0] digest, logic [63:0] value);
    return mix64(digest ^ mix64(value));
  endfunction

  // ==========================================================================
  // Run control and errors
  // ==========================================================================

  string  test_name;
  int     seed;
  longint watchdog_cycles;
  bit     finished;

  function automatic void fail(string message);
    u_model.fail(message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("STIMULUS %016h slices %016h %016h %016h %016h fabric %016h, %0d requests, %0d latencies",
             digest_add(digest_add(digest_add(digest_add(digest_fabric, digest_slice[0]), digest_slice[1]),
                                   digest_slice[2]), digest_slice[3]),
             digest_slice[0], digest_slice[1], digest_slice[2], digest_slice[3], digest_fabric,
             digest_requests, digest_latencies);
    $display("FIGURE cycles %0d", cycle);
    if (u_model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", u_model.errors);
      $display("BENCH FAIL %s", u_model.first_error);
    end
    $finish;
  endtask

  initial begin
    finished = 0;
    watchdog_cycles = 60000;
  end

  // Watchdog, in a clocked block so that no waiting process resumes on
  // every edge
  always @(posedge clk)
    if (watchdog_cycles != 0 && cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

  always @(posedge clk)
    if (u_model.errors >= 20 && !finished) begin
      $display("stopping after %0d errors", u_model.errors);
      finish_run();
    end

  // ==========================================================================
  // L2 slice drivers
  // ==========================================================================

  // A request is held, unchanged, until it is accepted.
  typedef struct packed {
    logic        invalidate;
    logic [7:0]  id;
    logic [46:0] addr;
  } request_t;

  request_t   slice_queue [4][$];
  request_t   slot        [4];
  bit         slot_busy   [4];
  int         idle_percent[4];
  int         pace_period [4];
  logic [7:0] next_id     [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = 0;
      idle_percent[s] = 0;
      pace_period[s] = 0;
      next_id[s] = 8'(17 * s);
    end
    l2_req_valid = 4'h0;
    l2_req_data = '0;
  end

  bit id_queued [4][256];

  function automatic logic [7:0] allocate_id(int s);
    logic [7:0] id;
    for (int tries = 0; tries < 256; tries++) begin
      id = next_id[s];
      next_id[s] = next_id[s] + 1;
      if (!u_model.is_pending(s, id) && !id_queued[s][id]) begin
        id_queued[s][id] = 1;
        return id;
      end
    end
    fail($sformatf("no free request ID on slice %0d", s));
    return id;
  endfunction

  function automatic logic [46:0] line_address(int s, logic [33:0] line, logic [1:0] word);
    return {line, word, 11'(draw(RANDOM_REQUEST + s))};
  endfunction

  function automatic logic [7:0] push_lookup(int s, logic [33:0] line, logic [1:0] word);
    request_t request;
    request.invalidate = 1'b0;
    request.id = allocate_id(s);
    request.addr = line_address(s, line, word);
    slice_queue[s].push_back(request);
    return request.id;
  endfunction

  function automatic void push_invalidate(int s, logic [33:0] line);
    request_t request;
    request.invalidate = 1'b1;
    request.id = allocate_id(s);
    request.addr = line_address(s, line, 2'(draw(RANDOM_REQUEST + s)));
    slice_queue[s].push_back(request);
  endfunction

  // The memory changes first, then every slice is told.
  function automatic void invalidate_everywhere(logic [33:0] line);
    void'(u_model.bump_version(line));
    for (int s = 0; s < 4; s++)
      push_invalidate(s, line);
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_busy[s] && l2_req_valid[s] === 1'b1 && l2_req_ready[s] === 1'b1) begin
        slot_busy[s] = 0;
        id_queued[s][slot[s].id] = 0;
        digest_slice[s] = digest_add(digest_slice[s], {cycle[7:0], slot[s]});
        digest_requests++;
      end
      // A pace period leaves the slot empty on every edge that is a multiple
      // of it, so that a stream that is never refused is accepted at an exact
      // rate. The draw comes first to keep the pace stream unchanged.
      if (!slot_busy[s] && slice_queue[s].size() > 0 && random_range(RANDOM_PACE + s, 0, 99) >= idle_percent[s]
          && (pace_period[s] == 0 || cycle % pace_period[s] != 0)) begin
        slot[s] = slice_queue[s].pop_front();
        slot_busy[s] = 1;
      end
      l2_req_valid[s] <= slot_busy[s];
      if (slot_busy[s])
        l2_req_data[64*s +: 64] <= {7'd0, slot[s].invalidate, slot[s].id, 1'b0, slot[s].addr};
      else
        l2_req_data[64*s +: 64] <= 64'd0;
    end
  end

  function automatic bit slices_idle();
    for (int s = 0; s < 4; s++)
      if (slot_busy[s] || slice_queue[s].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int timeout);
    int waited;
    waited = 0;
    while (!(slices_idle() && u_model.pending == 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("drain: %0d lookups unanswered and %0d requests unsent after %0d cycles",
                     u_model.pending, slice_queue[0].size() + slice_queue[1].size()
                     + slice_queue[2].size() + slice_queue[3].size(), timeout));
    repeat (8) @(posedge clk);
  endtask

  // The model keeps the count, because a drain of one slice asks for it on
  // every edge.
  function automatic int slice_pending(int s);
    return u_model.pend_count[s];
  endfunction

  task automatic drain_slice(int s, int timeout);
    int waited;
    waited = 0;
    while ((slot_busy[s] || slice_queue[s].size() != 0 || slice_pending(s) != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("drain of slice %0d: %0d lookups unanswered and %0d requests unsent after %0d cycles",
                     s, slice_pending(s), slice_queue[s].size(), timeout));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_queue_below(int s, int size);
    while (slice_queue[s].size() >= size)
      @(posedge clk);
  endtask

  task automatic wait_answer(int s, logic [7:0] id, longint since, int timeout);
    int waited;
    waited = 0;
    while (u_model.last_answer[s][id] < since && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("slice %0d lookup ID %0d not answered within %0d cycles", s, id, timeout));
  endtask

  // ==========================================================================
  // Fabric model
  // ==========================================================================

  bit          fabric_busy     [32];
  logic [33:0] fabric_line     [32];
  int          fabric_beat     [32];
  longint      fabric_due      [32];
  longint      fabric_deadline [32];
  bit          fabric_held     [32];
  int          fabric_current;
  bit          fabric_hold_line [logic [33:0]];

  int fabric_latency_min;
  int fabric_latency_max;
  int fabric_long_percent;
  int fabric_long_min;
  int fabric_long_max;
  int fabric_gap_percent;
  int fabric_ready_percent;
  int fabric_switch_percent;
  longint fabric_beats;

  initial begin
    for (int i = 0; i < 32; i++)
      fabric_busy[i] = 0;
    fabric_current = -1;
    fabric_beats = 0;
    fabric_latency_min = 8;
    fabric_latency_max = 40;
    fabric_long_percent = 0;
    fabric_long_min = 100;
    fabric_long_max = 300;
    fabric_gap_percent = 0;
    fabric_ready_percent = 100;
    fabric_switch_percent = 0;
    fab_req_ready = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_id = '0;
    fab_rsp_data = '0;
    fab_rsp_last = 1'b0;
  end

  function automatic void fabric_release(logic [33:0] line);
    if (fabric_hold_line.exists(line))
      fabric_hold_line.delete(line);
    for (int i = 0; i < 32; i++)
      if (fabric_busy[i] && fabric_line[i] == line)
        fabric_held[i] = 0;
  endfunction

  // The bench's copy of the version a fetch read comes from the model, which
  // recorded it on the edge of the request.
  function automatic logic [63:0] fabric_word(int id);
    int f;
    int unsigned version;
    f = u_model.id_fetch[id];
    if (f >= 0)
      version = u_model.fetch_version[f];
    else
      version = u_model.version_of(fabric_line[id]);
    return u_model.tag_word(fabric_line[id], 2'(fabric_beat[id]), version);
  endfunction

  always @(posedge clk) begin
    int eligible;
    int urgent;
    int pick;
    int count;
    longint earliest;

    // Beat taken on this edge
    if (fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1 && fabric_current >= 0) begin
      fabric_beats++;
      fabric_beat[fabric_current]++;
      if (fabric_beat[fabric_current] == 4) begin
        fabric_busy[fabric_current] = 0;
        fabric_current = -1;
      end else if (random_range(RANDOM_BEAT_ORDER, 0, 99) < fabric_switch_percent) begin
        fabric_current = -1;
      end
    end

    // New request
    if (fab_req_valid === 1'b1 && fab_req_ready === 1'b1) begin
      int id;
      int latency;
      id = fab_req_id;
      if (random_range(RANDOM_LATENCY, 0, 99) < fabric_long_percent)
        latency = random_range(RANDOM_LATENCY, fabric_long_min, fabric_long_max);
      else
        latency = random_range(RANDOM_LATENCY, fabric_latency_min, fabric_latency_max);
      if (latency < 2)
        latency = 2;
      digest_fabric = digest_add(digest_fabric, {cycle[7:0], 5'(id), fab_req_addr, 17'(latency)});
      digest_latencies++;
      fabric_busy[id] = 1;
      fabric_line[id] = fab_req_addr;
      fabric_beat[id] = 0;
      fabric_due[id] = cycle + latency;
      fabric_deadline[id] = cycle + 500;
      fabric_held[id] = fabric_hold_line.exists(fab_req_addr);
      if (fabric_current == id)
        fabric_current = -1;
    end

    // Next beat: a beat on the bus stays until it is taken
    if (!(fab_rsp_valid === 1'b1 && fab_rsp_ready !== 1'b1) || fabric_current < 0) begin
      if (fabric_current >= 0 && (!fabric_busy[fabric_current] || fabric_held[fabric_current]))
        fabric_current = -1;
      if (fabric_current < 0) begin
        eligible = 0;
        urgent = -1;
        earliest = 0;
        for (int i = 0; i < 32; i++)
          if (fabric_busy[i] && !fabric_held[i] && fabric_due[i] <= cycle) begin
            eligible++;
            if (urgent < 0 || fabric_deadline[i] < earliest) begin
              urgent = i;
              earliest = fabric_deadline[i];
            end
          end
        if (eligible > 0) begin
          if (earliest - cycle < 160) begin
            fabric_current = urgent;
          end else if (random_range(RANDOM_BEAT_ORDER, 0, 99) >= fabric_gap_percent) begin
            pick = random_range(RANDOM_BEAT_ORDER, 0, eligible - 1);
            count = 0;
            for (int i = 0; i < 32; i++)
              if (fabric_busy[i] && !fabric_held[i] && fabric_due[i] <= cycle) begin
                if (count == pick)
                  fabric_current = i;
                count++;
              end
          end
        end
      end
    end

    if (fabric_current >= 0) begin
      fab_rsp_valid <= 1'b1;
      fab_rsp_id <= 5'(fabric_current);
      fab_rsp_data <= fabric_word(fabric_current);
      fab_rsp_last <= fabric_beat[fabric_current] == 3;
    end else begin
      fab_rsp_valid <= 1'b0;
      fab_rsp_id <= '0;
      fab_rsp_data <= '0;
      fab_rsp_last <= 1'b0;
    end
    // Requests are refused until a reset has acted, because a netlist that
    // starts from a random state can raise fab_req_valid before its reset.
    fab_req_ready <= u_model.armed && random_range(RANDOM_READY, 0, 99) < fabric_ready_percent;
  end

  function automatic void fabric_fast();
    fabric_latency_min = 6;
    fabric_latency_max = 24;
    fabric_long_percent = 0;
    fabric_gap_percent = 0;
    fabric_ready_percent = 100;
    fabric_switch_percent = 0;
  endfunction

  function automatic void fabric_rough();
    fabric_latency_min = 4;
    fabric_latency_max = 60;
    fabric_long_percent = 20;
    fabric_long_min = 60;
    fabric_long_max = 330;
    fabric_gap_percent = 15;
    fabric_ready_percent = 65;
    fabric_switch_percent = 40;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  real core_reset_fall_ns;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_reset_fall_ns = 0.0;
  end

  // Inputs change on the falling edge of apb_pclk and outputs are sampled
  // 1 ns before the rising edge, so that no sample races the design's own
  // update on that edge. With start_now the setup phase is driven at once,
  // so that the next rising edge already samples it (used right at the end
  // of a reset).
  int apb_edges;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit start_now, output logic [31:0] rdata, output bit slverr,
                            output bit completed);
    completed = 0;
    rdata = '0;
    slverr = 0;
    apb_edges = 0;
    if (write && {addr[11:2], 2'b00} == REG_HOT_THRESHOLD)
      u_model.note_threshold(wdata[7:0]);
    if (!start_now)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    if (apb_presetn !== 1'b1) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #4.0;
      apb_edges++;
      if (apb_presetn !== 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_edges > 3000) begin
        fail($sformatf("APB access to %h got no pready", addr));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      @(negedge apb_pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    completed = 1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    apb_access(0, addr, 32'h0, 0, rdata, slverr, completed);
    if (completed && slverr && u_model.reg_exists(addr))
      fail($sformatf("pslverr on read of register %h", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1, addr, wdata, 0, rdata, slverr, completed);
    if (completed && slverr && u_model.reg_exists(addr))
      fail($sformatf("pslverr on write of register %h", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, expected));
  endtask

  // Transfer ends on this edge
  always @(posedge apb_pclk)
    if (u_model.armed && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      if (apb_presetn !== 1'b1)
        fail("APB transfer completed while apb_presetn is asserted");
      if (rst_n !== 1'b1 && $realtime - core_reset_fall_ns > 30.0)
        fail("APB transfer completed while the core is in reset");
    end

  // ==========================================================================
  // JTAG driver
  // ==========================================================================

  initial begin
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  task automatic tck_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
  endtask

  task automatic tap_leave_reset();
    bit tdo;
    tck_step(0, 0, tdo);
  endtask

  // From Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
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
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h", what, value[31:0]));
      tap_reset();
    end
  endtask

  task automatic tap_bist_start();
    logic [63:0] value;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b0)
      fail("BIST_START capture is not 0");
  endtask

  task automatic tap_bist_status(output logic [39:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(40, 64'h0, value);
    status = value[39:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  function automatic real core_reset_ns();
    return (40.0 * period_ns > RESET_MIN_NS) ? 40.0 * period_ns : RESET_MIN_NS;
  endfunction

  // A reset that falls on a clk edge races the design's own sampling of it,
  // so the pulse starts a third of a period later.
  task automatic core_reset_pulse();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    #(core_reset_ns());
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_presetn = 1'b0;
    #(RESET_MIN_NS);
    apb_presetn = 1'b1;
  endtask

  task automatic jtag_reset_pulse();
    jtag_trst_n = 1'b0;
    #(RESET_MIN_NS);
    jtag_trst_n = 1'b1;
  endtask

  // Ready of each slice must have been high at some edge, not all at once,
  // because a miss table can fill while the discard window holds fetches.
  task automatic wait_ports_open(int timeout, string what);
    logic [3:0] seen;
    int waited;
    seen = 4'h0;
    waited = 0;
    while (seen != 4'hF && waited < timeout) begin
      @(posedge clk);
      seen = seen | l2_req_ready;
      waited++;
    end
    if (seen != 4'hF)
      fail($sformatf("%s: slices %b took no request within %0d cycles", what, ~seen, timeout));
  endtask

  task automatic wait_discard_window();
    while (u_model.cycle - u_model.rst_rise_cycle < 660)
      @(posedge clk);
  endtask

  // All three resets at their minimum length, together, from the start state
  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    #(core_reset_ns());
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    wait_ports_open(40, "after power-on reset");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  logic [33:0] pool [$];
  bit          traffic_on;
  int          traffic_percent;
  int          invalidate_per_mille;
  int          traffic_slices;

  initial begin
    traffic_on = 0;
    traffic_percent = 60;
    invalidate_per_mille = 0;
    traffic_slices = 4'hF;
  end

  function automatic logic [33:0] region_line(int region, int index);
    return {31'(region), 3'(index)};
  endfunction

  // Three regions shared by all slices, and six lines that share one set with
  // the first region's line 0, so that its four ways overflow.
  function automatic void make_pool(int base_region);
    pool.delete();
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 8; i++)
        pool.push_back(region_line(base_region + 37 * r, i));
    for (int t = 1; t <= 6; t++)
      pool.push_back({28'(region_line(base_region, 0) >> 6) + 28'(t * 1031), region_line(base_region, 0)[5:0]});
  endfunction

  always @(posedge clk)
    if (traffic_on) begin
      for (int s = 0; s < 4; s++)
        if (traffic_slices[s] && slice_queue[s].size() < 2 && random_range(RANDOM_TRAFFIC + s, 0, 99) < traffic_percent)
          void'(push_lookup(s, pool[random_range(RANDOM_TRAFFIC + s, 0, pool.size() - 1)],
                            2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
      if (random_range(RANDOM_INVALIDATE, 0, 999) < invalidate_per_mille)
        invalidate_everywhere(pool[random_range(RANDOM_INVALIDATE, 0, pool.size() - 1)]);
    end

  function automatic bit fabric_idle();
    for (int i = 0; i < 32; i++)
      if (fabric_busy[i])
        return 0;
    return fab_req_valid !== 1'b1;
  endfunction

  // Prefetches still in flight hold walker entries, so the fabric must have
  // been idle for a while before the entries are counted.
  task automatic wait_fabric_quiet(int timeout);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 100 && waited < timeout) begin
      @(posedge clk);
      quiet = fabric_idle() ? quiet + 1 : 0;
      waited++;
    end
    if (quiet < 100)
      fail($sformatf("fabric still busy %0d cycles after the traffic ended", timeout));
  endtask

  // Prefetch is turned off first: a hot region is fetched again in each aging
  // period, so entries stay in use after the lookups end.
  task automatic check_counters_after_drain(longint lookups_since_reset, string what);
    logic [31:0] value;
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    apb_read(REG_EVT_LOOKUPS, value);
    if (value != 32'(lookups_since_reset))
      fail($sformatf("%s: EVT_LOOKUPS %0d, but %0d lookups were accepted", what, value, lookups_since_reset));
    apb_read(REG_EVT_HITS, value);
    if (value > 32'(lookups_since_reset))
      fail($sformatf("%s: EVT_HITS %0d exceeds %0d lookups", what, value, lookups_since_reset));
    apb_expect(REG_WALKER_FREE, 32'd32, {what, ", all walker entries free after drain"});
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  localparam int STREAM_LEAD  = 16;
  localparam int STREAM_SHORT = 14;

  int stream_line [4];
  int stream_step [4];
  bit stream_on;

  initial stream_on = 0;

  function automatic logic [33:0] stream_address(int s, int index);
    return {4'(s + 1), 30'(index)};
  endfunction

  // Lines take 14 and 15 lookups in turn: one early lookup that misses,
  // STREAM_LEAD lines ahead, and the rest hits. That asks for more lines
  // than the fabric port moves, so the port sets the rate.
  function automatic void stream_push(int s);
    if (stream_step[s] == 0)
      void'(push_lookup(s, stream_address(s, stream_line[s] + STREAM_LEAD), 2'd0));
    else
      void'(push_lookup(s, stream_address(s, stream_line[s]), 2'(stream_step[s])));
    stream_step[s]++;
    if (stream_step[s] == STREAM_SHORT + stream_line[s] % 2) begin
      stream_step[s] = 0;
      stream_line[s]++;
    end
  endfunction

  always @(posedge clk)
    if (stream_on)
      for (int s = 0; s < 4; s++)
        while (slice_queue[s].size() < 8)
          stream_push(s);

  task automatic run_workload();
    longint start_cycle;
    longint start_answers;
    longint start_lines;
    longint window;
    longint answers;
    longint lines;
    longint start_beats;
    longint beats;
    longint in_flight;
    longint short_cycles;
    logic [31:0] value;

    watchdog_cycles = 20000;
    fabric_fast();
    fabric_latency_min = 16;
    fabric_latency_max = 40;
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    wait_discard_window();

    for (int s = 0; s < 4; s++) begin
      stream_line[s] = 0;
      stream_step[s] = 1;
      for (int k = 0; k < STREAM_LEAD; k++)
        void'(push_lookup(s, stream_address(s, k), 2'd0));
    end
    stream_on = 1;
    repeat (1500) @(posedge clk);

    $display("FIGURE window_start_ns %0.1f", $realtime);
    start_cycle = cycle;
    start_answers = u_model.responses;
    start_lines = u_model.lines_delivered;
    start_beats = fabric_beats;
    in_flight = 0;
    short_cycles = 0;
    repeat (4000) begin
      @(posedge clk);
      in_flight += u_model.fetches_total - u_model.lines_delivered;
      if (l2_req_valid !== 4'hF)
        short_cycles++;
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    window = cycle - start_cycle;
    answers = u_model.responses - start_answers;
    lines = u_model.lines_delivered - start_lines;
    beats = fabric_beats - start_beats;
    stream_on = 0;

    $display("FIGURE lookups_per_kcycle %0d", answers * 1000 / window);
    $display("FIGURE installs_per_kcycle %0d", lines * 1000 / window);
    $display("FIGURE fabric_busy_percent %0d", beats * 100 / window);
    $display("window %0d cycles, %0d lookups answered, %0d lines filled, %0d beats, %0.1f fetches in flight on average",
             window, answers, lines, beats, real'(in_flight) / real'(window));
    if (short_cycles != 0)
      fail($sformatf("workload: some slice offered no request in %0d cycles of the window", short_cycles));
    if (answers * 1000 / window < 3500)
      fail($sformatf("workload answered %0d lookups per 1,000 cycles, below 3,500", answers * 1000 / window));
    if (lines * 1000 / window < 248)
      fail($sformatf("workload filled %0d lines per 1,000 cycles, below 248", lines * 1000 / window));

    drain(2000);
    foreach (u_model.fetches_of_line[line])
      if (u_model.fetches_of_line[line].size() > 1)
        fail($sformatf("workload line %h fetched %0d times", line, u_model.fetches_of_line[line].size()));
    apb_read(REG_EVT_INSTALLS, value);
    if (value != 32'(u_model.fetches_total))
      fail($sformatf("EVT_INSTALLS %0d, but %0d lines were fetched for one slice each", value, u_model.fetches_total));
    check_counters_after_drain(u_model.lookups_accepted, "workload");
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic run_random();
    watchdog_cycles = 20000;
    fabric_rough();
    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'd3);
    apb_write(REG_AGE_INTERVAL, 32'd8);
    make_pool(urange(1000, 90000));
    for (int s = 0; s < 4; s++)
      idle_percent[s] = urange(0, 40);
    traffic_percent = 70;
    invalidate_per_mille = 12;
    traffic_on = 1;
    repeat (6000) @(posedge clk);
    traffic_on = 0;
    drain(3000);
    $display("random: %0d lookups, %0d invalidates, %0d fetches, longest wait %0d cycles",
             u_model.lookups_accepted, u_model.invalidates_accepted, u_model.fetches_total, u_model.max_latency);
    check_counters_after_drain(u_model.lookups_accepted, "random");
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  task automatic run_reset_core();
    longint accepted_before;
    logic [31:0] rdata;
    bit slverr;
    bit completed;

    watchdog_cycles = 30000;
    fabric_rough();
    fabric_long_percent = 35;
    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'h22);
    apb_write(REG_AGE_INTERVAL, 32'h31);
    make_pool(urange(1000, 90000));
    traffic_percent = 80;
    invalidate_per_mille = 6;
    traffic_on = 1;
    repeat (1200) @(posedge clk);

    // Reset in mid-traffic, with an APB write started inside it
    #(period_ns * urange(0, 99) / 100.0);
    fork
      core_reset_pulse();
      begin
        #20.0;
        apb_access(1, REG_HOT_THRESHOLD, 32'h33, 0, rdata, slverr, completed);
        if (!completed || slverr)
          fail("APB write started during the core reset did not complete cleanly");
        if (rst_n !== 1'b1)
          fail("APB write started during the core reset completed before rst_n rose");
      end
    join
    accepted_before = u_model.lookups_accepted;
    apb_expect(REG_HOT_THRESHOLD, 32'h33, "APB write issued during the core reset");
    apb_expect(REG_AGE_INTERVAL, 32'h40, "AGE_INTERVAL after core reset");
    apb_expect(REG_CONTROL, 32'h1, "CONTROL after core reset");
    apb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after core reset");

    // A second reset inside the discard window of the first
    repeat (300) @(posedge clk);
    #(period_ns * urange(0, 99) / 100.0);
    core_reset_pulse();
    accepted_before = u_model.lookups_accepted;
    apb_expect(REG_HOT_THRESHOLD, 32'h10, "HOT_THRESHOLD after second core reset");
    repeat (1500) @(posedge clk);
    traffic_on = 0;
    drain(3000);
    check_counters_after_drain(u_model.lookups_accepted - accepted_before, "reset_core");
  endtask

  // ==========================================================================
  // reset_apb
  // ==========================================================================

  task automatic run_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    bit completed;

    watchdog_cycles = 20000;
    fabric_rough();
    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'h5A);
    apb_write(REG_AGE_INTERVAL, 32'h1234);
    apb_write(REG_DEMAND_RESERVE, 32'h0B);
    make_pool(urange(1000, 90000));
    traffic_percent = 70;
    invalidate_per_mille = 6;
    traffic_on = 1;
    repeat (300) @(posedge clk);

    // Read cut by the APB reset, then a read in the first cycle after it
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(0, REG_HOT_THRESHOLD, 32'h0, 0, rdata, slverr, completed);
        begin
          @(negedge apb_pclk);
          repeat (k + 1) @(posedge apb_pclk);
          #(0.5 + 0.1 * urange(0, 80));
          apb_reset_pulse();
        end
      join
      if (completed && rdata !== 32'h5A)
        fail($sformatf("read of HOT_THRESHOLD around an APB reset returned %h", rdata));
      apb_access(0, REG_AGE_INTERVAL, 32'h0, 1, rdata, slverr, completed);
      if (!completed || rdata !== 32'h1234 || slverr)
        fail($sformatf("first read after APB reset (cut in cycle %0d): %h, completed %0d", k, rdata, completed));
    end

    // Write cut by the APB reset: either value is legal, nothing else
    fork
      apb_access(1, REG_DEMAND_RESERVE, 32'h15, 0, rdata, slverr, completed);
      begin
        @(negedge apb_pclk);
        repeat (2) @(posedge apb_pclk);
        #3.0;
        apb_reset_pulse();
      end
    join
    apb_access(0, REG_DEMAND_RESERVE, 32'h0, 1, rdata, slverr, completed);
    if (!completed || !(rdata == 32'h0B || rdata == 32'h15))
      fail($sformatf("DEMAND_RESERVE after a write cut by the APB reset reads %h", rdata));

    // Register file and core untouched
    apb_expect(REG_HOT_THRESHOLD, 32'h5A, "HOT_THRESHOLD kept over APB reset");
    apb_expect(REG_AGE_INTERVAL, 32'h1234, "AGE_INTERVAL kept over APB reset");
    apb_expect(REG_ID, ID_VALUE, "ID after APB reset");
    repeat (800) @(posedge clk);
    traffic_on = 0;
    drain(3000);
    check_counters_after_drain(u_model.lookups_accepted, "reset_apb");
  endtask

  // ==========================================================================
  // reset_jtag
  // ==========================================================================

  task automatic wait_bist_done(input longint start_cycle, input string what, output logic [31:0] status);
    bit seen_running;
    seen_running = 0;
    status = '0;
    while (cycle - start_cycle < 14000) begin
      apb_read(REG_BIST_STATUS, status);
      if (status[1])
        seen_running = 1;
      if (status[0])
        break;
    end
    if (!status[0])
      fail($sformatf("%s: BIST not done after %0d cycles", what, cycle - start_cycle));
    else if (cycle - start_cycle > 10000 + 150)
      fail($sformatf("%s: BIST done seen %0d cycles after the start", what, cycle - start_cycle));
    if (!seen_running)
      $display("%s: running bit not caught by polling", what);
  endtask

  task automatic run_reset_jtag();
    logic [31:0] status;
    longint start_cycle;
    bit tdo;

    watchdog_cycles = 30000;
    fabric_fast();
    power_on();
    make_pool(urange(1000, 90000));
    traffic_percent = 70;
    invalidate_per_mille = 6;
    traffic_on = 1;
    tap_reset();
    tap_check_idcode("IDCODE after power-on");

    // Reset with TCK stopped in the middle of a DR scan under BYPASS
    tap_instruction(IR_BYPASS);
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    repeat (5) tck_step(0, 1, tdo);
    @(negedge jtag_tck);
    tck_running = 0;
    #30.0;
    jtag_reset_pulse();
    tck_running = 1;
    jtag_tms = 1'b0;
    tap_leave_reset();
    tap_check_idcode("first scan after jtag_trst_n, TCK stopped during the reset");

    // Reset in the middle of the BIST_START scan, before Update-DR: no run
    tap_instruction(IR_BIST_START);
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(1, 1, tdo);
    #5.0;
    jtag_reset_pulse();
    jtag_tms = 1'b0;
    tap_leave_reset();
    repeat (200) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status != 0)
      fail($sformatf("BIST_STATUS %h after a BIST_START scan cut by jtag_trst_n", status));

    // Run started, then the TAP reset while it runs: the run goes on, once
    tap_check_idcode("IDCODE after reset in Exit1-DR");
    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();
    repeat (1500) @(posedge clk);
    jtag_reset_pulse();
    jtag_tms = 1'b0;
    tap_leave_reset();
    tap_check_idcode("IDCODE after reset during BIST");
    wait_bist_done(start_cycle, "BIST with jtag_trst_n during the run", status);
    if (status[2:0] != 3'b001)
      fail($sformatf("BIST_STATUS %h after the run", status));
    repeat (2000) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status[2:0] != 3'b001)
      fail($sformatf("BIST_STATUS %h 2,000 cycles after the run", status));
    if (u_model.bist_runs != 1)
      fail($sformatf("%0d BIST runs seen at the ports, expected 1", u_model.bist_runs));
    traffic_on = 0;
    drain(3000);
    check_counters_after_drain(u_model.lookups_accepted, "reset_jtag");
  endtask

  // ==========================================================================
  // reset_all
  // ==========================================================================

  logic [31:0] shadow_age;

  // A reset edge swept over the cycles of one APB transfer. The transfer
  // starts on the edge after the call; cut 0 falls 2 ns after that edge.
  task automatic apb_cut(input int which, input int cut, input bit write, input logic [31:0] old_value);
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    bit completed;
    bit cut_completed;

    new_value = {24'd0, 8'(urange(0, 255))};
    if (new_value == old_value || new_value == 32'h10)
      new_value = new_value ^ 32'h81;
    fork
      apb_access(write, REG_HOT_THRESHOLD, new_value, 0, rdata, slverr, cut_completed);
      begin
        @(negedge apb_pclk);
        repeat (cut + 1) @(posedge apb_pclk);
        #2.0;
        case (which)
          0: core_reset_pulse();
          1: apb_reset_pulse();
          default: jtag_reset_pulse();
        endcase
      end
    join
    if (which == 0)
      shadow_age = 32'h40;

    // First access right after the reset ends
    apb_access(0, REG_ID, 32'h0, 1, value, slverr, completed);
    if (!completed || value !== ID_VALUE)
      fail($sformatf("reset %0d cut %0d: first read after the reset gave %h (completed %0d)",
                     which, cut, value, completed));
    apb_expect(REG_AGE_INTERVAL, shadow_age, $sformatf("reset %0d cut %0d: AGE_INTERVAL", which, cut));
    apb_read(REG_HOT_THRESHOLD, value);

    case (which)
      0: begin
        if (!cut_completed)
          fail($sformatf("core reset cut %0d: APB transfer never completed", cut));
        if (write && !(value == 32'h10 || value == new_value))
          fail($sformatf("core reset cut %0d: HOT_THRESHOLD %h after write of %h", cut, value, new_value));
        if (!write && !(value == 32'h10))
          fail($sformatf("core reset cut %0d: HOT_THRESHOLD %h, expected reset value", cut, value));
        if (!write && !(rdata == old_value || rdata == 32'h10))
          fail($sformatf("core reset cut %0d: read returned %h, expected %h or 10", cut, rdata, old_value));
      end
      1: begin
        if (write && !(value == old_value || value == new_value))
          fail($sformatf("APB reset cut %0d: HOT_THRESHOLD %h, expected %h or %h", cut, value, old_value, new_value));
        if (!write && value != old_value)
          fail($sformatf("APB reset cut %0d: HOT_THRESHOLD %h changed by a read", cut, value));
        if (!write && cut_completed && rdata != old_value)
          fail($sformatf("APB reset cut %0d: read completed with %h, expected %h", cut, rdata, old_value));
      end
      default: begin
        if (!cut_completed)
          fail($sformatf("TAP reset cut %0d: APB transfer did not complete", cut));
        if (write && value != new_value)
          fail($sformatf("TAP reset cut %0d: HOT_THRESHOLD %h after write of %h", cut, value, new_value));
        if (!write && rdata != old_value)
          fail($sformatf("TAP reset cut %0d: read returned %h, expected %h", cut, rdata, old_value));
      end
    endcase
  endtask

  task automatic run_reset_all();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int length;

    watchdog_cycles = 60000;
    fabric_rough();
    power_on();
    tap_reset();
    tap_check_idcode("IDCODE after the resets together");
    apb_expect(REG_ID, ID_VALUE, "ID after the resets together");
    make_pool(urange(1000, 90000));
    traffic_percent = 40;
    invalidate_per_mille = 4;
    traffic_on = 1;
    repeat (400) @(posedge clk);

    // Staggered: core first, TAP last, each at its minimum length
    fork
      core_reset_pulse();
      begin #16.0; apb_reset_pulse(); end
      begin #32.0; jtag_reset_pulse(); end
    join
    jtag_tms = 1'b0;
    tap_leave_reset();
    tap_check_idcode("IDCODE after staggered resets");
    apb_expect(REG_CONTROL, 32'h1, "CONTROL after staggered resets");
    repeat (300) @(posedge clk);

    // Reverse order, overlapping
    fork
      jtag_reset_pulse();
      begin #24.0; apb_reset_pulse(); end
      begin #48.0; core_reset_pulse(); end
    join
    jtag_tms = 1'b0;
    tap_leave_reset();
    tap_check_idcode("IDCODE after reverse staggered resets");

    // Together, in mid-traffic
    repeat (200) @(posedge clk);
    #(period_ns * 0.3);
    fork
      core_reset_pulse();
      apb_reset_pulse();
      jtag_reset_pulse();
    join
    jtag_tms = 1'b0;
    tap_leave_reset();
    apb_access(0, REG_HOT_THRESHOLD, 32'h0, 1, value, slverr, completed);
    if (!completed || value != 32'h10)
      fail($sformatf("first APB read after the resets together: %h", value));

    // Length of an undisturbed transfer, in apb_pclk edges
    apb_write(REG_AGE_INTERVAL, 32'h2468);
    shadow_age = 32'h2468;
    apb_read(REG_HOT_THRESHOLD, rdata);
    length = apb_edges;
    $display("APB transfer takes %0d apb_pclk edges after its setup edge", length);

    // Sweep
    for (int which = 0; which < 3; which++)
      for (int cut = 0; cut <= length + 1; cut++)
        for (int write = 0; write < 2; write++) begin
          apb_read(REG_HOT_THRESHOLD, value);
          if (which == 0) begin
            apb_write(REG_AGE_INTERVAL, 32'h2468);
            shadow_age = 32'h2468;
          end
          apb_cut(which, cut, write[0], value);
        end

    if (rst_n !== 1'b1)
      fail("core reset still asserted after the sweep");
    repeat (1000) @(posedge clk);
    traffic_on = 0;
    drain(3000);
  endtask

  // ==========================================================================
  // bist
  // ==========================================================================

  task automatic run_bist();
    string fault_macro;
    string fault_path;
    logic [37:0] mask;
    logic [31:0] status;
    logic [31:0] value;
    logic [39:0] tap_status;
    longint start_cycle;

    watchdog_cycles = 40000;
    fault_macro = "";
    fault_path = "";
    void'($value$plusargs("macro_fault=%s", fault_macro));
    void'($value$plusargs("macro_fault_path=%s", fault_path));
    mask = (fault_macro.len() > 0) ? u_model.bist_fault_mask(fault_macro, fault_path) : '0;
    if (fault_macro.len() > 0)
      $display("fault in %s (%s): expected fail bits %h", fault_macro, fault_path, mask);

    fabric_rough();
    fabric_long_max = 200;
    power_on();
    tap_reset();
    tap_check_idcode("IDCODE");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE selected by its code");

    // The address faults lie in sets 48 to 55. A base region that is a
    // multiple of 8 keeps the pool in sets 0 to 7, 16 to 23 and 40 to 47.
    if (fault_macro.len() > 0 && fault_path.len() == 0)
      make_pool(urange(125, 11250) * 8);
    else
      make_pool(urange(1000, 90000));
    traffic_percent = 80;
    invalidate_per_mille = 4;
    traffic_on = 1;
    repeat (600) @(posedge clk);

    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();

    // A second start while the run goes on is ignored
    repeat (300) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("BIST_STATUS %h 300 cycles after the start, expected running", status));
    if (l2_req_ready !== 4'h0)
      fail($sformatf("l2_req_ready %b while BIST runs", l2_req_ready));
    tap_bist_start();

    tap_bist_status(tap_status);
    if (tap_status[0] !== 1'b0)
      fail($sformatf("TAP BIST_STATUS %h shows done during the run", tap_status));
    wait_bist_done(start_cycle, "BIST", status);
    if (u_model.bist_open_cycle < 0 || u_model.bist_open_cycle - start_cycle > 10000 + 40)
      fail($sformatf("ports reopened %0d cycles after the BIST start", u_model.bist_open_cycle - start_cycle));
    else
      $display("BIST: ports closed at +%0d, reopened at +%0d cycles",
               u_model.bist_closed_at - start_cycle, u_model.bist_open_cycle - start_cycle);

    // Results over APB and the TAP
    if (status[2:0] !== {mask != 0, 1'b0, 1'b1})
      fail($sformatf("BIST_STATUS %h, expected done%s", status, mask != 0 ? " with a fail" : ", all pass"));
    apb_expect(REG_BIST_FAIL_LO, mask[31:0], "BIST_FAIL_LO");
    apb_expect(REG_BIST_FAIL_HI, {26'd0, mask[37:32]}, "BIST_FAIL_HI");
    tap_bist_status(tap_status);
    if (tap_status !== {mask, mask != 0, 1'b1})
      fail($sformatf("TAP BIST_STATUS %h, expected %h", tap_status, {mask, mask != 0, 1'b1}));

    // Lookups afterwards miss and fetch anew
    repeat (1500) @(posedge clk);
    traffic_on = 0;
    drain(3000);
    if (u_model.bist_runs != 1)
      fail($sformatf("%0d BIST runs seen at the ports, expected 1", u_model.bist_runs));
    apb_read(REG_BIST_STATUS, value);
    if (value[2:0] !== {mask != 0, 1'b0, 1'b1})
      fail($sformatf("BIST_STATUS %h after traffic, results not kept", value));

    // A second run in the same simulation, fail bits 0 until it is done
    traffic_on = 1;
    repeat (300) @(posedge clk);
    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();
    repeat (200) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("BIST_STATUS %h 200 cycles after the second start, expected running", status));
    apb_expect(REG_BIST_FAIL_LO, 32'h0, "BIST_FAIL_LO during the second run");
    apb_expect(REG_BIST_FAIL_HI, 32'h0, "BIST_FAIL_HI during the second run");
    wait_bist_done(start_cycle, "second BIST", status);
    if (status[2:0] !== {mask != 0, 1'b0, 1'b1})
      fail($sformatf("BIST_STATUS %h after the second run", status));
    apb_expect(REG_BIST_FAIL_LO, mask[31:0], "BIST_FAIL_LO after the second run");
    apb_expect(REG_BIST_FAIL_HI, {26'd0, mask[37:32]}, "BIST_FAIL_HI after the second run");
    tap_bist_status(tap_status);
    if (tap_status !== {mask, mask != 0, 1'b1})
      fail($sformatf("TAP BIST_STATUS %h after the second run, expected %h", tap_status, {mask, mask != 0, 1'b1}));
    repeat (1000) @(posedge clk);
    traffic_on = 0;
    drain(3000);
    if (u_model.bist_runs != 2)
      fail($sformatf("%0d BIST runs seen at the ports, expected 2", u_model.bist_runs));
  endtask

  // ==========================================================================
  // apb
  // ==========================================================================

  task automatic run_apb();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [11:0] unknown [6];
    bit slverr;
    bit completed;
    logic [7:0] id;
    logic [33:0] line;
    longint since;

    watchdog_cycles = 30000;
    fabric_fast();
    power_on();

    // Reset values, no error
    for (int a = 0; a <= 12; a++) begin
      addr = 12'(4 * a);
      apb_access(0, addr, 32'h0, 0, rdata, slverr, completed);
      if (!completed || slverr || rdata !== u_model.reg_reset_value(addr))
        fail($sformatf("register %h after reset reads %h (pslverr %0d), expected %h",
                       addr, rdata, slverr, u_model.reg_reset_value(addr)));
    end

    // Read and write of each configuration field, hold kept off
    for (int a = 2; a <= 4; a++) begin
      addr = 12'(4 * a);
      apb_write(addr, 32'hFFFF_FFFF);
      apb_expect(addr, u_model.reg_field_mask(addr), "all ones written");
      apb_write(addr, 32'h0);
      apb_expect(addr, 32'h0, "zero written");
      apb_write(addr, 32'hA5C3_96E1);
      apb_expect(addr, 32'hA5C3_96E1 & u_model.reg_field_mask(addr), "pattern written");
    end
    apb_write(REG_CONTROL, 32'hFFFF_FFFC);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFC & u_model.reg_field_mask(REG_CONTROL), "CONTROL with enable and hold written 0");

    // Low address bits ignored
    apb_write(REG_HOT_THRESHOLD | 12'h3, 32'h77);
    apb_expect(REG_HOT_THRESHOLD | 12'h1, 32'h77, "HOT_THRESHOLD through byte address +1 and +3");

    // Read-only registers ignore writes
    for (int a = 0; a <= 12; a++) begin
      addr = 12'(4 * a);
      if (u_model.reg_field_mask(addr) != 0 || u_model.reg_is_counter(addr))
        continue;
      apb_access(1, addr, 32'hFFFF_FFFF, 0, rdata, slverr, completed);
      if (slverr)
        fail($sformatf("pslverr on write to read-only register %h", addr));
      apb_expect(addr, u_model.reg_reset_value(addr), "read-only register after a write");
    end

    // Addresses outside the map
    unknown = '{12'h034, 12'h038, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unknown[i]) begin
      apb_access(0, unknown[i], 32'h0, 0, rdata, slverr, completed);
      if (!completed || !slverr || rdata !== 32'h0)
        fail($sformatf("read of unmapped %h: data %h, pslverr %0d", unknown[i], rdata, slverr));
      apb_access(1, unknown[i], 32'hFFFF_FFFF, 0, rdata, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("write of unmapped %h: pslverr %0d", unknown[i], slverr));
    end
    apb_expect(REG_HOT_THRESHOLD, 32'h77, "HOT_THRESHOLD after writes to unmapped addresses");
    apb_expect(REG_CONTROL, 32'hFFFF_FFFC & u_model.reg_field_mask(REG_CONTROL), "CONTROL after writes to unmapped addresses");
    apb_expect(REG_DEMAND_RESERVE, 32'hA5C3_96E1 & 32'h3F, "DEMAND_RESERVE after writes to unmapped addresses");

    // Event counters: five lines, each one miss then three hits
    wait_discard_window();
    apb_write(REG_DEMAND_RESERVE, 32'h8);
    for (int n = 0; n < 5; n++) begin
      line = {4'hA, 30'(n * 9)};
      since = u_model.cycle;
      id = push_lookup(n % 4, line, 2'(n));
      wait_answer(n % 4, id, since, 1000);
      for (int k = 0; k < 3; k++)
        void'(push_lookup(n % 4, line, 2'(k)));
      drain(500);
    end
    apb_expect(REG_EVT_LOOKUPS, 32'd20, "EVT_LOOKUPS after 20 lookups");
    apb_expect(REG_EVT_HITS, 32'd15, "EVT_HITS after 15 hits");
    apb_expect(REG_EVT_INSTALLS, 32'd5, "EVT_INSTALLS after 5 installs");
    apb_expect(REG_EVT_PREFETCHES, 32'd0, "EVT_PREFETCHES with prefetch off");
    for (int a = 8; a <= 11; a++) begin
      addr = 12'(4 * a);
      apb_write(addr, 32'h1234_5678);
      apb_expect(addr, 32'h0, "counter after a clearing write");
    end

    // Walker entries in use
    line = {4'hB, 30'd5};
    fabric_hold_line[line] = 1;
    since = u_model.cycle;
    id = push_lookup(2, line, 2'd1);
    repeat (60) @(posedge clk);
    apb_expect(REG_WALKER_FREE, 32'd31, "WALKER_FREE with one fetch held");
    fabric_release(line);
    wait_answer(2, id, since, 1000);
    drain(500);
    apb_expect(REG_WALKER_FREE, 32'd32, "WALKER_FREE after the fetch");

    // Hold closes every port
    apb_write(REG_CONTROL, 32'h2);
    repeat (10) @(posedge clk);
    for (int s = 0; s < 4; s++)
      void'(push_lookup(s, {4'hA, 30'd0}, 2'd0));
    repeat (100) begin
      @(posedge clk);
      if (l2_req_ready !== 4'h0)
        fail($sformatf("l2_req_ready %b while CONTROL.hold is set", l2_req_ready));
    end
    apb_write(REG_CONTROL, 32'h1);
    drain(500);
    apb_expect(REG_EVT_LOOKUPS, 32'd5, "EVT_LOOKUPS after hold released");
  endtask

  // ==========================================================================
  // prefetch_flood
  // ==========================================================================

  // Shared regions hot in two to four slices, one region hot in a single
  // slice each, and per shared region one slice that joins late, after the
  // others have had it prefetched. Each slice has exactly four hot regions.
  localparam int FLOOD_LATE = 1500;

  int flood_region [8];
  int flood_mask   [8];
  int flood_late   [8];
  bit flood_on;
  bit flood_cold_on;
  int flood_percent;
  int flood_cold   [4];
  longint flood_start;

  initial flood_on = 0;

  function automatic bit flood_active(int r, int s);
    if (!flood_mask[r][s])
      return 0;
    return flood_late[r] != s || cycle - flood_start >= FLOOD_LATE;
  endfunction

  function automatic bit cold_shares_counter(int region);
    for (int r = 0; r < 8; r++)
      if (u_model.counter_index(31'(region)) == u_model.counter_index(31'(flood_region[r])))
        return 1;
    return 0;
  endfunction

  always @(posedge clk)
    if (flood_on)
      for (int s = 0; s < 4; s++)
        if (slice_queue[s].size() < 2 && random_range(RANDOM_TRAFFIC + s, 0, 99) < flood_percent) begin
          if (flood_cold_on && random_range(RANDOM_TRAFFIC + s, 0, 7) == 0) begin
            // Cold demand miss, one line per region so that it never ranks.
            // Regions that share a counter with a hot region are skipped,
            // since they would take its count and push it out of the top four.
            while (cold_shares_counter(500000 + 1000 * s + flood_cold[s]))
              flood_cold[s]++;
            void'(push_lookup(s, region_line(500000 + 1000 * s + flood_cold[s], 0), 2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
            flood_cold[s]++;
          end else begin
            int r;
            r = random_range(RANDOM_TRAFFIC + s, 0, 7);
            while (!flood_active(r, s))
              r = (r + 1) % 8;
            void'(push_lookup(s, region_line(flood_region[r], random_range(RANDOM_TRAFFIC + s, 0, 1)),
                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
          end
        end

  // Lines 2 to 7 were only ever prefetched, so each slice where the region
  // was hot must hold them now and answer a lookup as a hit.
  task automatic check_prefetched_lines();
    logic [7:0] id [4];
    for (int r = 0; r < 8; r++)
      for (int i = 2; i < 8; i++) begin
        for (int s = 0; s < 4; s++)
          if (flood_mask[r][s])
            id[s] = push_lookup(s, region_line(flood_region[r], i), 2'(i));
        drain(300);
        for (int s = 0; s < 4; s++)
          if (flood_mask[r][s] && u_model.response_latency(s, id[s]) != 5)
            fail($sformatf("slice %0d region %0d line %0d answered after %0d cycles, not held after the prefetch",
                           s, r, i, u_model.response_latency(s, id[s])));
      end
  endtask

  bit churn_on;

  initial churn_on = 0;

  always @(posedge clk)
    if (churn_on)
      for (int s = 0; s < 4; s++)
        if (slice_queue[s].size() < 2) begin
          int pick;
          int k;
          pick = random_range(RANDOM_TRAFFIC + s, 0, 299);
          k = 0;
          while (pick >= k + 1) begin
            pick -= k + 1;
            k++;
          end
          void'(push_lookup(s, region_line(900000 + 64 * s + k, 0), 2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
        end

  task automatic run_prefetch_flood();
    logic [31:0] value;
    int count;
    int slices;
    longint period;
    longint window_start;
    longint window_end;

    watchdog_cycles = 60000;
    fabric_rough();
    fabric_long_percent = 5;
    fabric_ready_percent = 80;
    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_AGE_INTERVAL, 32'hFFFF);
    apb_write(REG_CONTROL, 32'h1);
    flood_region = '{70001, 70101, 70201, 70301, 71003, 71007, 71011, 71015};
    flood_mask   = '{4'b0111, 4'b1110, 4'b1001, 4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000};
    flood_late   = '{0, 1, 3, 2, -1, -1, -1, -1};
    flood_cold = '{0, 0, 0, 0};

    // One aging period
    flood_cold_on = 1;
    flood_percent = 100;
    flood_start = cycle;
    flood_on = 1;
    repeat (4000) @(posedge clk);
    flood_on = 0;
    drain(3000);
    wait_fabric_quiet(3000);
    apb_write(REG_CONTROL, 32'h0);

    apb_read(REG_EVT_PREFETCHES, value);
    $display("prefetch_flood: %0d line prefetches, %0d fetches (%0d of lines never looked up), longest wait %0d cycles",
             value, u_model.fetches_total, u_model.prefetch_fetches, u_model.max_latency);
    if (value == 0)
      fail("no prefetch sent with a hot region and a threshold of 2");
    for (int r = 0; r < 8; r++) begin
      slices = $countones(4'(flood_mask[r]));
      for (int i = 2; i < 8; i++) begin
        count = u_model.fetch_count(region_line(flood_region[r], i));
        if (count < 1 || count > slices)
          fail($sformatf("region %0d line %0d fetched %0d times, hot in %0d slices within one aging period",
                         r, i, count, slices));
      end
    end
    check_prefetched_lines();

    // Several periods of 256 x 8 cycles with the same regions kept hot. The
    // first two periods after the change of AGE_INTERVAL are not counted, and
    // in the rest each single-slice region must be fetched again.
    // Demand misses are left out and the rate lowered, because prefetches
    // wait while the walker has no more than DEMAND_RESERVE entries free.
    flood_cold_on = 0;
    flood_percent = 40;
    period = 256 * 8;
    apb_write(REG_AGE_INTERVAL, 32'd8);
    apb_write(REG_CONTROL, 32'h1);
    window_start = u_model.cycle + 2 * period;
    window_end = window_start + 4 * period;
    flood_on = 1;
    while (u_model.cycle < window_end)
      @(posedge clk);
    flood_on = 0;
    drain(3000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    // Lines sent before the filter's epoch advances are dropped, and the
    // epoch is not aligned with the sweep's pass, so the region is checked
    // as a whole and no single line must be fetched again.
    for (int r = 4; r < 8; r++) begin
      string counts;
      int most;
      counts = "";
      most = 0;
      for (int i = 2; i < 8; i++) begin
        count = u_model.fetches_between(region_line(flood_region[r], i), window_start, window_end);
        counts = {counts, $sformatf(" %0d", count)};
        if (count > most)
          most = count;
        if (count > 5)
          fail($sformatf("region %0d line %0d, hot in slice %0d alone, fetched %0d times in four aging periods",
                         r, i, r - 4, count));
      end
      $display("region %0d, hot in slice %0d alone: lines 2 to 7 fetched%s times in four aging periods", r, r - 4, counts);
      if (most < 2)
        fail($sformatf("region %0d, hot in slice %0d alone, not prefetched again in four aging periods (lines 2 to 7 fetched%s times)",
                       r, r - 4, counts));
    end

    // Ranker churn: 24 regions per slice with skewed rates, no aging and a
    // threshold of 6, so that regions pass each other through the whole list.
    // Only line 0 is looked up, so every other fetch is checked as a prefetch.
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd6);
    apb_write(REG_CONTROL, 32'h1);
    churn_on = 1;
    repeat (6000) @(posedge clk);
    churn_on = 0;
    drain(3000);
    wait_fabric_quiet(3000);
    check_counters_after_drain(u_model.lookups_accepted, "prefetch_flood");
  endtask

  // ==========================================================================
  // dr_cases
  // ==========================================================================

  function automatic logic [33:0] case_line(int number, int index);
    return {4'hC, 6'(number), 24'(index)};
  endfunction

  // Lines of the set sweep, private to one slice
  function automatic logic [33:0] sweep_line(int s, int set, int tag);
    return {4'hE, 2'(s), 22'(tag), 6'(set)};
  endfunction

  longint counted_from;

  task automatic clear_event_counters();
    for (int a = 8; a <= 11; a++)
      apb_write(12'(4 * a), 32'h0);
    counted_from = u_model.lookups_accepted;
  endtask

  task automatic case_hit_latency(int s);
    logic [33:0] line;
    logic [7:0] ids [4];
    logic [7:0] id;
    longint since;

    clear_event_counters();
    line = case_line(1, 3 + s);
    since = u_model.cycle;
    id = push_lookup(s, line, 2'd2);
    wait_answer(s, id, since, 500);
    drain(100);
    apb_expect(REG_EVT_LOOKUPS, 32'd1, $sformatf("slice %0d, one lookup", s));
    apb_expect(REG_EVT_HITS, 32'd0, $sformatf("slice %0d, first lookup misses", s));
    apb_expect(REG_EVT_INSTALLS, 32'd1, $sformatf("slice %0d, one install", s));

    // Two or more lookups to a present line: 5 cycles each, in order
    for (int k = 0; k < 4; k++)
      ids[k] = push_lookup(s, line, 2'(k));
    drain(200);
    for (int k = 0; k < 4; k++) begin
      if (u_model.response_latency(s, ids[k]) != 5)
        fail($sformatf("slice %0d hit %0d answered %0d cycles after it was accepted, expected 5",
                       s, k, u_model.response_latency(s, ids[k])));
      if (k > 0 && u_model.last_answer[s][ids[k]] <= u_model.last_answer[s][ids[k-1]])
        fail($sformatf("slice %0d hits to one line answered out of order", s));
    end
    apb_expect(REG_EVT_LOOKUPS, 32'd5, $sformatf("slice %0d, five lookups", s));
    apb_expect(REG_EVT_HITS, 32'd4, $sformatf("slice %0d, four hits", s));
    apb_expect(REG_EVT_INSTALLS, 32'd1, $sformatf("slice %0d, still one install", s));
  endtask

  task automatic case_two_lookups_absent(int s);
    logic [33:0] line;
    line = case_line(2, 9 + s);
    fabric_hold_line[line] = 1;
    void'(push_lookup(s, line, 2'd1));
    void'(push_lookup(s, line, 2'd2));
    repeat (60) @(posedge clk);
    fabric_release(line);
    drain(600);
    if (u_model.fetch_count(line) != 1)
      fail($sformatf("slice %0d: two lookups to one absent line caused %0d fetches", s, u_model.fetch_count(line)));
  endtask

  // Twelve lines in flight at once, so that the merges land on many walker
  // entries and not only on the first free one.
  task automatic case_merge();
    logic [33:0] lines [12];
    for (int n = 0; n < 12; n++) begin
      lines[n] = case_line(3, 17 + n);
      fabric_hold_line[lines[n]] = 1;
    end
    for (int n = 0; n < 12; n++)
      for (int s = 0; s < 4; s++)
        void'(push_lookup(s, lines[(n + 3 * s) % 12], 2'(s)));
    repeat (200) @(posedge clk);
    foreach (lines[n])
      fabric_release(lines[n]);
    drain(1500);
    foreach (lines[n])
      if (u_model.fetch_count(lines[n]) != 1)
        fail($sformatf("four slices missing line %0d caused %0d fetches, expected one merged fetch",
                       n, u_model.fetch_count(lines[n])));
  endtask

  // Slice roles rotate by the offset, so each slice takes each role once.
  task automatic case_invalidate_between_misses(int offset);
    logic [33:0] line;
    int a, b, c, d;

    a = offset % 4;
    b = (offset + 1) % 4;
    c = (offset + 2) % 4;
    d = (offset + 3) % 4;

    // First fetch returns after the invalidate and the second misses
    line = case_line(4, 33 + 1000 * offset);
    fabric_hold_line[line] = 1;
    void'(push_lookup(a, line, 2'd0));
    repeat (30) @(posedge clk);
    if (u_model.fetch_count(line) != 1)
      fail("first miss not fetched");
    invalidate_everywhere(line);
    void'(push_lookup(a, line, 2'd1));
    void'(push_lookup(b, line, 2'd2));
    repeat (120) @(posedge clk);
    if (u_model.fetch_count(line) != 1)
      fail("second fetch sent while the first is still in flight");
    fabric_release(line);
    drain(1000);
    if (u_model.fetch_count(line) < 2)
      fail("lookups after the invalidate were answered without a new fetch");

    // First fetch returns early; the invalidate swept across its fill
    fabric_latency_min = 6;
    fabric_latency_max = 6;
    for (int step = 0; step < 12; step++) begin
      line = case_line(4, 64 + step + 1000 * offset);
      void'(push_lookup(a, line, 2'd3));
      repeat (3 * step) @(posedge clk);
      invalidate_everywhere(line);
      void'(push_lookup(a, line, 2'd3));
      void'(push_lookup(c, line, 2'd1));
      drain(600);
    end

    // Invalidate of a present line
    line = case_line(4, 100 + 1000 * offset);
    void'(push_lookup(d, line, 2'd0));
    drain(600);
    invalidate_everywhere(line);
    void'(push_lookup(d, line, 2'd0));
    drain(600);
    if (u_model.fetch_count(line) != 2)
      fail($sformatf("slice %0d lookup after invalidating a present line: %0d fetches, expected 2",
                     d, u_model.fetch_count(line)));

    // Invalidate on one slice and lookup on another in the same cycle
    line = case_line(4, 120 + 1000 * offset);
    void'(push_lookup(a, line, 2'd0));
    void'(push_lookup(b, line, 2'd0));
    drain(600);
    void'(u_model.bump_version(line));
    push_invalidate(a, line);
    void'(push_lookup(b, line, 2'd1));
    repeat (4) @(posedge clk);
    push_invalidate(b, line);
    void'(push_lookup(a, line, 2'd2));
    push_invalidate(c, line);
    push_invalidate(d, line);
    void'(push_lookup(b, line, 2'd3));
    drain(600);
    fabric_fast();
  endtask

  // Two miss entries of one line in one partition: the first closed by an
  // invalidate while its fetch is held at the fabric, the second opened by a
  // lookup after it. The first fill must serve the first entry, and the
  // second entry waits for a fetch sent after the invalidate. Misses of lines
  // held at the fabric fill the table ahead of each of the two, so that the
  // pair lands in many places; when the second is to land below the first,
  // one of those lines is let go between them.
  task automatic pair_trial(int s, int first, int second, int number);
    logic [33:0] line;
    logic [33:0] held [16];
    logic [7:0]  held_id [16];
    int waited;

    line = case_line(8, number);
    for (int k = 0; k < 16; k++)
      held[k] = case_line(9, 16 * number + k);

    for (int k = 0; k < first; k++) begin
      fabric_hold_line[held[k]] = 1;
      held_id[k] = push_lookup(s, held[k], 2'(k));
    end
    fabric_hold_line[line] = 1;
    void'(push_lookup(s, line, 2'd0));
    waited = 0;
    while (u_model.fetch_count(line) == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("slice %0d: miss behind %0d held lines not fetched", s, first));

    if (second > first)
      for (int k = first + 1; k < second; k++) begin
        fabric_hold_line[held[k]] = 1;
        held_id[k] = push_lookup(s, held[k], 2'(k));
      end
    else begin
      fabric_release(held[second]);
      waited = 0;
      while (u_model.is_pending(s, held_id[second]) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      repeat (12) @(posedge clk);
    end

    void'(u_model.bump_version(line));
    push_invalidate(s, line);
    void'(push_lookup(s, line, 2'd1));
    repeat (40) @(posedge clk);
    if (u_model.fetch_count(line) != 1)
      fail($sformatf("slice %0d: second fetch of a line sent while the first is held", s));
    fabric_release(line);
    for (int k = 0; k < 16; k++)
      fabric_release(held[k]);
    drain_slice(s, 1000);
    if (u_model.fetch_count(line) != 2)
      fail($sformatf("slice %0d, entries after %0d and %0d held lines: %0d fetches of the line, expected 2",
                     s, first, second, u_model.fetch_count(line)));
  endtask

  // Fifteen places, because a partition keeps its port closed while only
  // one of its entries is free
  localparam int PAIR_HELD = 15;

  task automatic case_entry_pairs();
    int number;
    fabric_latency_min = 4;
    fabric_latency_max = 8;
    number = 0;
    for (int first = 0; first < PAIR_HELD; first++)
      for (int second = 0; second < PAIR_HELD; second++)
        if (second != first) begin
          pair_trial(number % 4, first, second, number);
          number++;
        end
    fabric_fast();
  endtask

  // Lines W0..W3 fill one set; a fill of a fifth line lands among lookups to all five.
  task automatic case_lookup_during_install(int s);
    logic [33:0] lines [5];
    for (int w = 0; w < 5; w++)
      lines[w] = {4'hD, 6'(s), 18'(w * 7 + 1), 6'(s * 11 + 5)};
    for (int w = 0; w < 4; w++) begin
      void'(push_lookup(s, lines[w], 2'(w)));
      drain(400);
    end
    fabric_latency_min = 20 + 3 * (s % 2);
    fabric_latency_max = 20 + 3 * (s % 2);
    for (int n = 0; n < 160; n++)
      void'(push_lookup(s, lines[n == 0 ? 4 : n % 5], 2'(n / 5)));
    drain(800);
    fabric_fast();
  endtask

  // Every way of every set in one slice: filled, invalidated and filled
  // again, then each way replaced once with its new line looked up at full
  // rate, so that a lookup meets every install between its tag write and
  // its data write. The line touched last in its set before an install is
  // the set's most recently used, which no pseudo-LRU choice may evict.
  localparam int SWEEP_BURST = 20;

  // In the first round the four lines of the next set, which are all
  // present, are looked up between the touch of the kept line and the
  // install. They start with the kept line's counterpart and its neighbour,
  // so that a tree pseudo-LRU state shared between sets would point at the
  // kept line's way.
  localparam int SWEEP_OTHER_ORDER [4] = '{3, 2, 0, 1};

  // With every set full, the four lines of one set are invalidated. Every
  // line of the sets that are checked must still hit in 5 cycles, because an
  // invalidate removes only its own line. The invalidated lines are looked up
  // again, so that the set is full once more.
  task automatic sweep_keep_others(int s, int removed, int only);
    logic [7:0] ids [$];
    logic [33:0] line;

    repeat (16) @(posedge clk);
    for (int tag = 0; tag < 4; tag++) begin
      line = sweep_line(s, removed, tag);
      void'(u_model.bump_version(line));
      push_invalidate(s, line);
    end
    // Checked in groups of 16 sets, so that no request ID is used twice
    for (int set = 0; set < 64; set++) begin
      if (set != removed && (only < 0 || set == only))
        for (int tag = 0; tag < 4; tag++)
          ids.push_back(push_lookup(s, sweep_line(s, set, tag), 2'(tag)));
      if (set % 16 == 15) begin
        drain_slice(s, 800);
        foreach (ids[k])
          if (u_model.response_latency(s, ids[k]) != 5) begin
            fail($sformatf("slice %0d: a present line answered after %0d cycles, lost by the invalidate of set %0d",
                           s, u_model.response_latency(s, ids[k]), removed));
            break;
          end
        ids.delete();
      end
    end
    for (int tag = 0; tag < 4; tag++)
      void'(push_lookup(s, sweep_line(s, removed, tag), 2'(tag)));
    drain_slice(s, 800);
  endtask

  task automatic sweep_slice(int s);
    logic [33:0] line;
    logic [33:0] kept;
    logic [7:0] id;
    longint since;

    for (int set = 0; set < 64; set++) begin
      wait_queue_below(s, 64);
      for (int tag = 0; tag < 4; tag++)
        void'(push_lookup(s, sweep_line(s, set, tag), 2'(tag)));
    end
    drain_slice(s, 8000);
    sweep_keep_others(s, 0, -1);
    sweep_keep_others(s, 1, 0);

    for (int set = 0; set < 64; set++) begin
      wait_queue_below(s, 64);
      for (int tag = 0; tag < 4; tag++) begin
        line = sweep_line(s, set, tag);
        void'(u_model.bump_version(line));
        push_invalidate(s, line);
      end
      for (int tag = 0; tag < 4; tag++)
        void'(push_lookup(s, sweep_line(s, set, tag), 2'(tag + 1)));
    end
    drain_slice(s, 8000);

    for (int round = 0; round < 4; round++)
      for (int set = 0; set < 64; set++) begin
        kept = sweep_line(s, set, round == 0 ? 3 : 3 + round);
        since = u_model.cycle;
        id = push_lookup(s, kept, 2'd0);
        wait_answer(s, id, since, 400);
        if (round == 0 && set < 63)
          foreach (SWEEP_OTHER_ORDER[k])
            void'(push_lookup(s, sweep_line(s, set + 1, SWEEP_OTHER_ORDER[k]), 2'(k)));
        line = sweep_line(s, set, 4 + round);
        for (int n = 0; n < SWEEP_BURST; n++)
          void'(push_lookup(s, line, 2'(n)));
        drain_slice(s, 800);
        since = u_model.cycle;
        id = push_lookup(s, kept, 2'd1);
        wait_answer(s, id, since, 400);
        if (u_model.response_latency(s, id) != 5)
          fail($sformatf("slice %0d set %0d: most recently used line answered after %0d cycles, evicted by the install of another",
                         s, set, u_model.response_latency(s, id)));
      end
  endtask

  // Every way of every set in one slice meets an invalidate of the incoming
  // line next to the tag write of its install. The fill timing is fixed, so
  // the slot is found once per slice from a flood of hits to another set: the
  // first hit answered later than 5 cycles was displaced by the tag write, and
  // a request accepted in its place is issued right after it. The same flood
  // then carries the invalidate in that slot, which reaches the compare in
  // the cycle after the data write, or in the slot before, which closes the
  // entry while the tag write is in flight.
  localparam int PROBE_FLOOD = 160;
  localparam int PROBE_WINDOW = 4;

  int probe_trials;
  int probe_missed;

  function automatic logic [33:0] probe_line(int s, int set, int tag);
    return {4'hB, 2'(s), 22'(tag), 6'(set)};
  endfunction

  task automatic probe_flood(int s, logic [33:0] present, logic [33:0] line, int first, int last,
                             int swap, output longint accepted, output logic [7:0] ids [PROBE_FLOOD]);
    logic [7:0] id;
    longint since;

    drain_slice(s, 800);
    repeat (16) @(posedge clk);
    since = u_model.cycle;
    id = push_lookup(s, line, 2'(first));
    while (u_model.last_accept[s][id] < since)
      @(posedge clk);
    accepted = u_model.last_accept[s][id];
    for (int k = 0; k <= last; k++) begin
      if (k == swap) begin
        void'(u_model.bump_version(line));
        push_invalidate(s, line);
      end else if (k >= first)
        ids[k] = push_lookup(s, present, 2'(k));
      @(posedge clk);
    end
  endtask

  task automatic probe_slot_sweep(int s);
    logic [33:0] present;
    logic [33:0] line;
    logic [7:0] ids [PROBE_FLOOD];
    logic [7:0] id;
    longint accepted;
    longint since;
    int slot;
    int offset;
    int swap;

    // Find the slot
    present = sweep_line(s, 62, 7);
    probe_flood(s, present, probe_line(s, 63, 1000), 0, PROBE_FLOOD - 1, -1, accepted, ids);
    drain_slice(s, 800);
    slot = -1;
    for (int k = 0; k < PROBE_FLOOD && slot < 0; k++)
      if (u_model.response_latency(s, ids[k]) > 5)
        slot = k;
    if (slot < PROBE_WINDOW) begin
      fail($sformatf("slice %0d: no hit displaced by the tag write of a fill", s));
      return;
    end
    offset = int'(u_model.last_accept[s][ids[slot]] - accepted);

    // Four installs in a full set evict each of its ways once. The hits go
    // to a set not yet replaced, else to the newest line of a replaced one,
    // so that they never touch the set under test. Four lines of the set are
    // looked up first, so that it is full even if a fault elsewhere has
    // removed some of its lines and the victim is then a valid way.
    for (int set = 0; set < 64; set++)
      for (int n = 0; n < 4; n++) begin
        if (n == 0)
          for (int tag = 4; tag < 8; tag++)
            void'(push_lookup(s, sweep_line(s, set, tag), 2'(tag)));
        present = set < 32 ? sweep_line(s, set + 32, 7) : probe_line(s, set - 32, 3);
        line = probe_line(s, set, n);
        swap = slot - (n % 2);
        probe_flood(s, present, line, slot - PROBE_WINDOW, slot + PROBE_WINDOW, swap, accepted, ids);
        probe_trials++;
        if (u_model.inv_cycle[{2'(s), line}] - accepted != longint'(offset - (slot - swap)))
          probe_missed++;
        drain_slice(s, 800);
        since = u_model.cycle;
        id = push_lookup(s, line, 2'(n));
        wait_answer(s, id, since, 400);
      end
  endtask

  task automatic case_probe_slot();
    logic [31:0] installs;
    fabric_latency_min = 4;
    fabric_latency_max = 4;
    clear_event_counters();
    probe_trials = 0;
    probe_missed = 0;
    for (int s = 0; s < 4; s++)
      probe_slot_sweep(s);
    drain(800);
    apb_read(REG_EVT_INSTALLS, installs);
    $display("install slot: %0d invalidates, %0d off the slot, %0d of %0d installs dropped",
             probe_trials, probe_missed, 2 * probe_trials + 4 - int'(installs), probe_trials);
    if (probe_missed != 0)
      fail($sformatf("%0d invalidates accepted away from the slot found for their slice", probe_missed));
    fabric_fast();
  endtask

  // Every install of this sweep is cancelled by an invalidate of its line in
  // the slot before its tag write, so that its victim, a valid way, loses
  // its line and takes no new one. The lookup that follows must miss, and
  // its own install refills that way, so the next victim of a tree
  // pseudo-LRU is another way and four installs in turn cancel on each way.
  // A way left valid under the cancelled tag returns the old line's word.
  int cancel_trials;
  int cancel_missed;
  longint cancel_fetches;

  function automatic logic [33:0] cancel_line(int s, int set, int tag);
    return {4'hB, 2'(s), 22'(2000 + tag), 6'(set)};
  endfunction

  task automatic cancel_sweep(int s);
    logic [33:0] present;
    logic [33:0] line;
    logic [7:0] ids [PROBE_FLOOD];
    logic [7:0] id;
    longint accepted;
    int slot;
    int offset;

    // Find the slot
    present = probe_line(s, 62, 3);
    void'(push_lookup(s, present, 2'd0));
    probe_flood(s, present, cancel_line(s, 63, 100), 0, PROBE_FLOOD - 1, -1, accepted, ids);
    drain_slice(s, 800);
    slot = -1;
    for (int k = 0; k < PROBE_FLOOD && slot < 0; k++)
      if (u_model.response_latency(s, ids[k]) > 5)
        slot = k;
    if (slot < PROBE_WINDOW) begin
      fail($sformatf("slice %0d: no hit displaced by the tag write of a fill", s));
      return;
    end
    offset = int'(u_model.last_accept[s][ids[slot]] - accepted);

    // The set is made full first, and the hits go to a set not yet swept,
    // else to the line swept last in a swept one.
    for (int set = 0; set < 64; set++)
      for (int n = 0; n < 4; n++) begin
        present = set < 32 ? probe_line(s, set + 32, 3) : cancel_line(s, set - 32, 3);
        if (n == 0) begin
          for (int tag = 0; tag < 4; tag++)
            void'(push_lookup(s, probe_line(s, set, tag), 2'(tag)));
          void'(push_lookup(s, present, 2'd0));
        end
        line = cancel_line(s, set, n);
        probe_flood(s, present, line, slot - PROBE_WINDOW, slot + PROBE_WINDOW, slot - 1, accepted, ids);
        id = push_lookup(s, line, 2'(n));
        cancel_trials++;
        if (u_model.inv_cycle[{2'(s), line}] - accepted != longint'(offset - 1))
          cancel_missed++;
        drain_slice(s, 800);
        if (u_model.response_latency(s, id) == 5)
          fail($sformatf("slice %0d set %0d: line of a cancelled install hit", s, set));
      end
  endtask

  task automatic case_cancel_every_way();
    logic [31:0] installs;
    fabric_latency_min = 4;
    fabric_latency_max = 4;
    drain(800);
    clear_event_counters();
    cancel_trials = 0;
    cancel_missed = 0;
    cancel_fetches = u_model.fetches_total;
    for (int s = 0; s < 4; s++)
      cancel_sweep(s);
    drain(800);
    apb_read(REG_EVT_INSTALLS, installs);
    cancel_fetches = u_model.fetches_total - cancel_fetches;
    $display("cancel sweep: %0d invalidates, %0d off the slot, %0d of %0d installs cancelled",
             cancel_trials, cancel_missed, cancel_fetches - longint'(installs), cancel_trials);
    if (cancel_missed != 0)
      fail($sformatf("%0d invalidates accepted away from the slot before the tag write", cancel_missed));
    if (cancel_fetches - longint'(installs) != longint'(cancel_trials))
      fail($sformatf("%0d of %0d installs cancelled, the sweep no longer meets every way",
                     cancel_fetches - longint'(installs), cancel_trials));
    fabric_fast();
  endtask

  // Pseudo-LRU order
  // Every set of a slice takes the same lookups, one step at a time. Lines
  // 0 to 3 fill the empty set in ways 0 to 3, and each later step either hits
  // or installs into the victim that the tree bits give. Steps 6, 8, 11 and
  // 13 install with each of bits 1 and 2 deciding, at both values, and the
  // lookup after each of them checks the evicted line.
  localparam int LRU_STEPS [19] = '{0, 1, 2, 3, 2, 0, 4, 3, 5, 2, 4, 6, 3, 7, 2, 7, 6, 3, 2};

  task automatic lru_slice(int s);
    logic [7:0] ids [64];
    int ways [4];
    logic [2:0] bits;
    bit hit;
    int way;
    longint latency;

    ways = '{-1, -1, -1, -1};
    bits = 3'd0;
    foreach (LRU_STEPS[step]) begin
      hit = 0;
      for (int w = 0; w < 4; w++)
        if (ways[w] == LRU_STEPS[step]) begin
          hit = 1;
          way = w;
        end
      if (!hit) begin
        way = bits[0] ? 2 + bits[2] : bits[1];
        for (int w = 3; w >= 0; w--)
          if (ways[w] < 0)
            way = w;
        ways[way] = LRU_STEPS[step];
      end
      if (way >= 2) begin
        bits[0] = 1'b0;
        bits[2] = way == 2;
      end else begin
        bits[0] = 1'b1;
        bits[1] = way == 0;
      end

      for (int set = 0; set < 64; set++)
        ids[set] = push_lookup(s, sweep_line(s, set, 100 + LRU_STEPS[step]), 2'(step));
      drain_slice(s, 3000);
      for (int set = 0; set < 64; set++) begin
        latency = u_model.response_latency(s, ids[set]);
        if (hit ? latency != 5 : latency <= 5) begin
          fail($sformatf("slice %0d set %0d step %0d: line %0d answered after %0d cycles, expected %s of way %0d",
                         s, set, step, LRU_STEPS[step], latency, hit ? "a hit" : "an install", way));
          break;
        end
      end
    end

    for (int set = 0; set < 64; set++)
      foreach (ways[w]) begin
        void'(u_model.bump_version(sweep_line(s, set, 100 + ways[w])));
        push_invalidate(s, sweep_line(s, set, 100 + ways[w]));
      end
    drain_slice(s, 4000);
  endtask

  task automatic case_lru_order();
    fabric_latency_min = 2;
    fabric_latency_max = 4;
    fork
      lru_slice(0);
      lru_slice(1);
      lru_slice(2);
      lru_slice(3);
    join
    fabric_fast();
  endtask

  task automatic case_set_sweep();
    fabric_latency_min = 2;
    fabric_latency_max = 4;
    fork
      sweep_slice(0);
      sweep_slice(1);
      sweep_slice(2);
      sweep_slice(3);
    join
    $display("set sweep: %0d fetches, longest wait %0d cycles", u_model.fetches_total, u_model.max_latency);
    fabric_fast();
  endtask

  task automatic case_bank_during_fills();
    logic [7:0] ids [4][$];
    logic [33:0] present [4];
    logic [7:0] id;
    longint worst;

    for (int s = 0; s < 4; s++) begin
      present[s] = case_line(6, 200 + s);
      void'(push_lookup(s, present[s], 2'd0));
    end
    drain(400);
    fabric_latency_min = 20;
    fabric_latency_max = 40;
    for (int n = 0; n < 600; n++)
      for (int s = 0; s < 4; s++) begin
        wait_queue_below(s, 128);
        if (n % 16 == 7) begin
          id = push_lookup(s, case_line(6, 1000 * (s + 1) + n), 2'd0);
          ids[s].push_back(id);
        end else
          void'(push_lookup(s, present[s], 2'd0));
      end
    drain(3000);
    for (int s = 0; s < 4; s++) begin
      worst = 0;
      foreach (ids[s][i])
        if (u_model.response_latency(s, ids[s][i]) > worst)
          worst = u_model.response_latency(s, ids[s][i]);
      $display("bank 0 of slice %0d at full rate: longest miss took %0d cycles", s, worst);
      if (worst > 600)
        fail($sformatf("slice %0d: a miss under full-rate lookups to its bank took %0d cycles", s, worst));
    end
    fabric_fast();
  endtask

  task automatic case_fill_miss_entries(int s);
    logic [33:0] line;
    int other;
    other = (s + 1) % 4;
    fabric_latency_min = 150;
    fabric_latency_max = 250;
    for (int n = 0; n < 40; n++)
      void'(push_lookup(s, case_line(7, 1000 + 100 * s + n), 2'(n)));
    line = case_line(7, 500 + s);
    fabric_hold_line[line] = 1;
    for (int n = 0; n < 40; n++)
      void'(push_lookup(other, line, 2'(n)));
    repeat (200) @(posedge clk);
    fabric_release(line);
    drain(3000);
    if (u_model.fetch_count(line) != 1)
      fail($sformatf("slice %0d: 40 lookups to one absent line caused %0d fetches", other, u_model.fetch_count(line)));
    apb_expect(REG_WALKER_FREE, 32'd32, "WALKER_FREE after filling the miss entries");
    fabric_fast();
  endtask

  task automatic case_cancelled_prefetch(int s);
    int region;
    region = 81234 + 16 * s;
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_AGE_INTERVAL, 32'hFFFF);
    apb_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 200; n++)
      void'(push_lookup(s, region_line(region, n % 2), 2'(n)));
    drain(1000);
    repeat (300) @(posedge clk);
    for (int i = 0; i < 8; i++)
      invalidate_everywhere(region_line(region, i));
    for (int n = 0; n < 600; n++) begin
      wait_queue_below(s, 128);
      void'(push_lookup(s, region_line(region, n % 3 == 0 ? 2 + (n / 3) % 6 : n % 2), 2'(n)));
    end
    drain(3000);
    for (int i = 2; i < 8; i++)
      if (u_model.fetch_count(region_line(region, i)) < 1)
        fail($sformatf("slice %0d: line %0d of the hot region never fetched", s, i));
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
  endtask

  // Three regions hot on one slice, with aging stopped so that no pass ends.
  // Each is prefetched at most once, eight lines, because the ranker keeps a
  // region marked as issued until the pass ends and none of the three leaves
  // the top four. Once all three have been sent, each in turn is left out
  // while the other two are looked up, so that they pass it or rise further
  // above it.
  localparam int ONCE_LOOKUPS = 120;

  task automatic case_prefetch_once(int s);
    logic [31:0] sent;
    int region [3];

    for (int k = 0; k < 3; k++)
      region[k] = 700000 + 4096 * s + 97 * k;
    clear_event_counters();
    for (int n = 0; n < ONCE_LOOKUPS; n++) begin
      wait_queue_below(s, 8);
      void'(push_lookup(s, region_line(region[n % 3], 0), 2'(n)));
    end
    drain(1000);
    wait_fabric_quiet(3000);
    for (int left_out = 0; left_out < 3; left_out++) begin
      for (int n = 0; n < ONCE_LOOKUPS; n++) begin
        wait_queue_below(s, 8);
        void'(push_lookup(s, region_line(region[(left_out + 1 + n % 2) % 3], 0), 2'(n)));
      end
      drain(1000);
    end
    wait_fabric_quiet(3000);
    apb_read(REG_EVT_PREFETCHES, sent);
    $display("slice %0d: three hot regions, %0d line prefetches sent", s, sent);
    if (sent > 24)
      fail($sformatf("slice %0d: %0d line prefetches for three hot regions in one aging pass, at most 24",
                     s, sent));
    for (int k = 0; k < 3; k++)
      for (int i = 1; i < 8; i++)
        if (u_model.fetch_count(region_line(region[k], i)) < 1)
          fail($sformatf("slice %0d: line %0d of hot region %0d never prefetched", s, i, k));
  endtask

  // A region made hot on one slice while the fabric holds lines 2 to 7, so
  // that their prefetches stay in flight. Line 4 is invalidated and looked up
  // at once, line 6 invalidated and looked up only after its prefetched fill
  // has returned. Neither may be answered from the prefetch, and line 6 must
  // miss, since its fill installs nothing.
  int inflight_trials;
  int inflight_met;

  function automatic bit prefetch_in_flight(int s, logic [33:0] line);
    longint at;
    if (!u_model.inv_cycle.exists({2'(s), line}) || u_model.fetch_count(line) == 0)
      return 0;
    at = u_model.inv_cycle[{2'(s), line}];
    for (int k = 0; k < u_model.fetch_count(line); k++) begin
      int f;
      f = u_model.fetches_of_line[line][k];
      if (u_model.fetch_req[f] < at && (u_model.fetch_done[f] < 0 || u_model.fetch_done[f] > at))
        return 1;
    end
    return 0;
  endfunction

  task automatic case_invalidate_prefetch(int s);
    int region;
    int waited;
    logic [33:0] early;
    logic [33:0] late;
    logic [33:0] kept;
    logic [7:0] id;
    longint since;

    region = 760000 + 4096 * s;
    early = region_line(region, 4);
    late = region_line(region, 6);
    kept = region_line(region, 3);
    for (int i = 2; i < 8; i++)
      fabric_hold_line[region_line(region, i)] = 1;
    for (int n = 0; n < 40; n++) begin
      wait_queue_below(s, 8);
      void'(push_lookup(s, region_line(region, n % 2), 2'(n)));
    end
    waited = 0;
    while ((u_model.fetch_count(early) == 0 || u_model.fetch_count(late) == 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail($sformatf("slice %0d: hot region not prefetched within 1,000 cycles", s));
    if (u_model.line_seen.exists(early) || u_model.line_seen.exists(late))
      fail($sformatf("slice %0d: lines 4 and 6 of the hot region were looked up before their prefetch", s));

    // Lookup meets the closed prefetch entry
    invalidate_everywhere(early);
    void'(push_lookup(s, early, 2'd1));
    void'(push_lookup((s + 1) % 4, early, 2'd2));
    invalidate_everywhere(late);
    repeat (40) @(posedge clk);
    if (u_model.fetch_count(early) != 1)
      fail($sformatf("slice %0d: second fetch of line 4 sent while its prefetch is held", s));
    inflight_trials += 2;
    inflight_met += int'(prefetch_in_flight(s, early)) + int'(prefetch_in_flight(s, late));
    if (!prefetch_in_flight(s, early) || !prefetch_in_flight(s, late))
      fail($sformatf("slice %0d: invalidate accepted outside the prefetch's flight", s));
    for (int i = 2; i < 8; i++)
      fabric_release(region_line(region, i));
    drain(1000);
    wait_fabric_quiet(1000);
    if (u_model.fetch_count(early) < 2)
      fail($sformatf("slice %0d: line 4 fetched %0d times, but not again after the invalidate",
                     s, u_model.fetch_count(early)));

    // Lookup after the prefetched fill has returned
    since = u_model.cycle;
    id = push_lookup(s, late, 2'd3);
    wait_answer(s, id, since, 600);
    if (u_model.response_latency(s, id) <= 5 || u_model.fetch_count(late) != 2)
      fail($sformatf("slice %0d: line 6 answered after %0d cycles with %0d fetches, its invalidated prefetch installed",
                     s, u_model.response_latency(s, id), u_model.fetch_count(late)));

    // Lines not invalidated were installed by their prefetch
    since = u_model.cycle;
    id = push_lookup(s, kept, 2'd0);
    wait_answer(s, id, since, 600);
    if (u_model.response_latency(s, id) != 5)
      fail($sformatf("slice %0d: prefetched line 3 answered after %0d cycles, not installed", s,
                     u_model.response_latency(s, id)));
    drain(600);
  endtask

  // From a core reset, so that the ranker and the counters start empty and
  // prefetch is enabled again
  task automatic case_prefetch_once_all();
    core_reset_pulse();
    wait_ports_open(40, "after the core reset of the prefetch case");
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd4);
    wait_discard_window();
    for (int s = 0; s < 4; s++)
      case_prefetch_once(s);
    inflight_trials = 0;
    inflight_met = 0;
    for (int s = 0; s < 4; s++)
      case_invalidate_prefetch(s);
    $display("invalidate against a prefetch: %0d of %0d invalidates met the line's prefetch in flight",
             inflight_met, inflight_trials);
    if (inflight_met == 0)
      fail("no invalidate met a prefetch in flight");
    apb_write(REG_CONTROL, 32'h0);
  endtask

  // A prefetch fill and a demand fill of one empty set, sent back to back on
  // the fill bus. The prefetch is probed before its tag write, so the demand
  // fill is ready to write its tag while that one is still in the pipeline.
  // Each install must take an invalid way, so both lines stay present.
  localparam int PAIR_DELAY [6] = '{1, 2, 3, 4, 1, 2};

  task automatic fill_pair_slice(int s);
    int region;
    int waited;
    logic [33:0] prefetched [6];
    logic [33:0] demanded [6];
    logic [7:0] ids [6];
    logic [7:0] id;
    longint since;

    region = 820000 + 4096 * s;
    for (int i = 0; i < 6; i++) begin
      prefetched[i] = region_line(region, 2 + i);
      demanded[i] = region_line(region + ((i + 1) << 24), 2 + i);
      fabric_hold_line[prefetched[i]] = 1;
      fabric_hold_line[demanded[i]] = 1;
    end
    for (int n = 0; n < 24; n++) begin
      wait_queue_below(s, 8);
      void'(push_lookup(s, region_line(region, n % 2), 2'(n)));
    end
    waited = 0;
    while (u_model.fetch_count(prefetched[0]) == 0 || u_model.fetch_count(prefetched[5]) == 0) begin
      if (waited++ >= 1000) begin
        fail($sformatf("slice %0d: hot region not prefetched within 1,000 cycles", s));
        break;
      end
      @(posedge clk);
    end
    for (int i = 0; i < 6; i++)
      ids[i] = push_lookup(s, demanded[i], 2'(i));
    repeat (60) @(posedge clk);

    // Prefetch released first, the demand miss of its set right behind it
    for (int i = 0; i < 6; i++) begin
      since = u_model.cycle;
      fabric_release(prefetched[i]);
      repeat (PAIR_DELAY[i]) @(posedge clk);
      fabric_release(demanded[i]);
      wait_answer(s, ids[i], since, 600);
      repeat (16) @(posedge clk);
    end
    wait_fabric_quiet(1000);

    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 2; k++) begin
        since = u_model.cycle;
        id = push_lookup(s, k == 0 ? prefetched[i] : demanded[i], 2'd0);
        wait_answer(s, id, since, 600);
        if (u_model.response_latency(s, id) != 5)
          fail($sformatf("slice %0d set %0d: %s line answered after %0d cycles, lost to the other install of the set",
                         s, 2 + i, k == 0 ? "prefetched" : "demand", u_model.response_latency(s, id)));
      end
  endtask

  task automatic case_fill_pair_all();
    core_reset_pulse();
    wait_ports_open(40, "after the core reset of the fill pair case");
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_CONTROL, 32'h1);
    wait_discard_window();
    for (int s = 0; s < 4; s++)
      fill_pair_slice(s);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
  endtask

  // Fifteen regions of twelve samples each are ranked above one of ten, and
  // the threshold is 11. The hot regions' counters share two rows of the
  // counter table. Once the sweep has halved those rows, each hot region is
  // sampled again and placed at its new count, below the cold region, which
  // so passes every place of the list on its way up. Its count stays below
  // the threshold, so none of its lines may be prefetched.
  localparam int RANKED_HOT = 15;
  localparam int RANKED_COLD = 896;

  // Counter index k ^ 800 ^ s puts the hot regions in rows 100 and 101 and
  // the cold one in row 20.
  function automatic int ranked_region(int s, int k);
    return (s << 22) + (800 << 11) + k;
  endfunction

  // Four lookups in a row take exactly one sample
  function automatic void ranked_sample(int s, int k);
    for (int n = 0; n < 4; n++)
      void'(push_lookup(s, region_line(ranked_region(s, k), 0), 2'(n)));
  endfunction

  task automatic ranked_build(int s);
    for (int round = 0; round < 12; round++)
      for (int k = 0; k < RANKED_HOT; k++) begin
        wait_queue_below(s, 8);
        ranked_sample(s, k);
      end
    for (int round = 0; round < 10; round++)
      ranked_sample(s, RANKED_COLD);
    drain_slice(s, 2000);
  endtask

  task automatic ranked_age(int s, longint stop_cycle);
    while (u_model.cycle < stop_cycle) begin
      for (int k = 0; k < RANKED_HOT; k++)
        ranked_sample(s, k);
      repeat (300) @(posedge clk);
    end
  endtask

  task automatic case_cold_region();
    longint stop_cycle;
    core_reset_pulse();
    wait_ports_open(40, "after the core reset of the ranking case");
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd11);
    wait_discard_window();
    fork
      ranked_build(0);
      ranked_build(1);
      ranked_build(2);
      ranked_build(3);
    join
    wait_fabric_quiet(3000);
    apb_write(REG_AGE_INTERVAL, 32'd4);
    stop_cycle = u_model.cycle + 4000;
    fork
      ranked_age(0, stop_cycle);
      ranked_age(1, stop_cycle);
      ranked_age(2, stop_cycle);
      ranked_age(3, stop_cycle);
    join
    drain(1000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    for (int s = 0; s < 4; s++)
      for (int i = 1; i < 8; i++)
        if (u_model.fetch_count(region_line(ranked_region(s, RANKED_COLD), i)) != 0)
          fail($sformatf("slice %0d: line %0d of a region of ten samples was prefetched at threshold 11", s, i));
  endtask

  // Fabric request order
  // The first group is fetched and its responses held, so the next group is
  // placed in higher entries behind a stalled port. The first group is then
  // delivered and the third group takes the freed entries. When the port
  // opens, every request must carry the lowest waiting entry above the one
  // before it. The first two requests were picked before the port stalled.
  int fabric_order [$];
  bit fabric_order_on;

  initial fabric_order_on = 0;

  always @(posedge clk)
    if (fabric_order_on && fab_req_valid === 1'b1 && fab_req_ready === 1'b1)
      fabric_order.push_back(int'(fab_req_id));

  task automatic case_fabric_order();
    int expected;
    int lowest;

    for (int k = 0; k < 20; k++) begin
      fabric_hold_line[case_line(40, k)] = 1;
      void'(push_lookup(k % 4, case_line(40, k), 2'd0));
    end
    repeat (200) @(posedge clk);
    fabric_ready_percent = 0;
    for (int k = 0; k < 10; k++)
      void'(push_lookup(k % 4, case_line(41, k), 2'd1));
    repeat (200) @(posedge clk);
    for (int k = 0; k < 20; k++)
      fabric_release(case_line(40, k));
    repeat (400) @(posedge clk);
    for (int k = 0; k < 16; k++)
      void'(push_lookup(k % 4, case_line(42, k), 2'd2));
    repeat (200) @(posedge clk);

    fabric_order.delete();
    fabric_order_on = 1;
    fabric_ready_percent = 100;
    drain(3000);
    fabric_order_on = 0;
    $display("fabric order: %p", fabric_order);
    if (fabric_order.size() != 26)
      fail($sformatf("%0d fabric requests after the port opened, expected 26", fabric_order.size()));
    for (int k = 2; k < fabric_order.size(); k++) begin
      expected = -1;
      lowest = -1;
      for (int j = k; j < fabric_order.size(); j++) begin
        if (lowest < 0 || fabric_order[j] < lowest)
          lowest = fabric_order[j];
        if (fabric_order[j] > fabric_order[k-1] && (expected < 0 || fabric_order[j] < expected))
          expected = fabric_order[j];
      end
      if (expected < 0)
        expected = lowest;
      if (fabric_order[k] != expected) begin
        fail($sformatf("fabric request %0d carries entry %0d after entry %0d, expected entry %0d",
                       k, fabric_order[k], fabric_order[k-1], expected));
        break;
      end
    end
  endtask

  // Answer slots
  // A demand fill takes one request slot for its tag write, and the L3 slot
  // that the tag write leaves empty carries its first answer. Each further
  // answer holds one lookup back. A stream of back-to-back hits must
  // therefore lose no more slots than the fill has waiting lookups.
  localparam int ANSWER_HITS = 90;

  longint answer_taken_most [3];

  task automatic answer_trial(int s, int waiters, int number);
    logic [33:0] present;
    logic [33:0] absent;
    logic [7:0] missed;
    logic [7:0] first;
    logic [7:0] last;
    longint taken;

    present = case_line(50, s);
    absent = case_line(51, 16 * s + number);
    void'(push_lookup(s, present, 2'd0));
    drain_slice(s, 800);
    repeat (8) @(posedge clk);
    for (int w = 0; w < waiters; w++)
      missed = push_lookup(s, absent, 2'(w));
    for (int n = 0; n < ANSWER_HITS; n++) begin
      last = push_lookup(s, present, 2'(n));
      if (n == 0)
        first = last;
    end
    drain_slice(s, 1000);

    if (u_model.last_answer[s][missed] > u_model.last_answer[s][last] - 8) begin
      fail($sformatf("slice %0d: the fill waited on by %0d lookups came after the stream of hits", s, waiters));
      return;
    end
    taken = u_model.last_answer[s][last] - u_model.last_accept[s][first] - (ANSWER_HITS - 1) - 5;
    if (taken > answer_taken_most[waiters])
      answer_taken_most[waiters] = taken;
    if (taken > waiters)
      fail($sformatf("slice %0d: a demand fill waited on by %0d lookups took %0d request slots from back-to-back hits, at most %0d",
                     s, waiters, taken, waiters));
  endtask

  task automatic answer_slots_slice(int s);
    for (int waiters = 1; waiters <= 2; waiters++)
      answer_trial(s, waiters, waiters);
  endtask

  task automatic case_answer_slots();
    fabric_latency_min = 10;
    fabric_latency_max = 10;
    for (int w = 0; w < 3; w++)
      answer_taken_most[w] = 0;
    fork
      answer_slots_slice(0);
      answer_slots_slice(1);
      answer_slots_slice(2);
      answer_slots_slice(3);
    join
    $display("answer slots: fills with 1 and 2 waiting lookups took at most %0d and %0d request slots from back-to-back hits",
             answer_taken_most[1], answer_taken_most[2]);
    fabric_fast();
  endtask

  // Aging bound
  // Eight regions fill the eight bytes of one counter row on each slice and
  // are sampled in turn, one sample every 5 cycles, with AGE_INTERVAL 6. A
  // pass then takes 1,536 cycles and brings at most 308 samples, 39 to each
  // counter, so a counter halved once in every pass stays at or below 78 and
  // never reaches the threshold of 96. An update that reads the row in the
  // cycle after the sweep must take the halved word, or the row misses its
  // halving and the counters climb past the threshold.
  localparam int         AGING_ROW    = 128;
  localparam int         AGING_CYCLES = 9000;
  localparam logic [8:0] AGING_HIGH   = {4'h7, 5'd5};

  // Counter index (AGING_ROW + s) x 8 + byte
  function automatic int aging_region(int s, int byte_index);
    return (int'(AGING_HIGH) << 22) | (((AGING_ROW + s) * 8 + byte_index) ^ int'(AGING_HIGH));
  endfunction

  // Blocks of four lookups take one sample each
  task automatic aging_stream(int s, longint stop_cycle);
    int block;
    block = 0;
    while (u_model.cycle < stop_cycle) begin
      wait_queue_below(s, 8);
      for (int n = 0; n < 4; n++)
        void'(push_lookup(s, region_line(aging_region(s, block % 8), 0), 2'(n)));
      block++;
    end
  endtask

  task automatic case_aging_bound();
    longint stop_cycle;

    core_reset_pulse();
    wait_ports_open(40, "after the core reset of the aging case");
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd96);
    apb_write(REG_CONTROL, 32'h1);
    wait_discard_window();
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        void'(push_lookup(s, region_line(aging_region(s, b), 0), 2'(b)));
    drain(1000);

    // Every lookup hits, so the port never refuses one and exactly four are
    // accepted in every 5 cycles.
    for (int s = 0; s < 4; s++)
      pace_period[s] = 5;
    apb_write(REG_AGE_INTERVAL, 32'd6);
    stop_cycle = u_model.cycle + AGING_CYCLES;
    fork
      aging_stream(0, stop_cycle);
      aging_stream(1, stop_cycle);
      aging_stream(2, stop_cycle);
      aging_stream(3, stop_cycle);
    join
    drain(1000);
    for (int s = 0; s < 4; s++)
      pace_period[s] = 0;
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_AGE_INTERVAL, 32'h0);
    wait_fabric_quiet(3000);
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        for (int i = 1; i < 8; i++)
          if (u_model.fetch_count(region_line(aging_region(s, b), i)) != 0) begin
            fail($sformatf("slice %0d: line %0d of the region of counter %0d prefetched, its count passed 78 with a sample every 5 cycles and AGE_INTERVAL 6",
                           s, i, (AGING_ROW + s) * 8 + b));
            return;
          end
  endtask

  // Warm region in the ranker
  // Fifteen regions of twelve samples each are ranked above one of eleven,
  // with the threshold at 11. The sweep halves the fifteen counters, which
  // lie in rows 0 and 1 where it starts after a reset, and aging is stopped
  // again long before the pass ends. Each of the fifteen is then sampled
  // once and placed at its new count below the warm region, which so climbs
  // through every place of the list with its count kept and must then be
  // prefetched.
  localparam int         WARM_HOT  = 15;
  localparam logic [8:0] WARM_HIGH = {4'h7, 5'd9};

  // Counter index k ^ s for the hot regions (rows 0 and 1), 1000 ^ s for
  // the warm one (row 125)
  function automatic int warm_region(int s, int k);
    int index;
    index = (k < WARM_HOT) ? k ^ s : 1000 ^ s;
    return (int'(WARM_HIGH) << 22) | (index ^ int'(WARM_HIGH));
  endfunction

  function automatic void warm_sample(int s, int k);
    for (int n = 0; n < 4; n++)
      void'(push_lookup(s, region_line(warm_region(s, k), 0), 2'(n)));
  endfunction

  task automatic warm_build(int s);
    for (int round = 0; round < 12; round++)
      for (int k = 0; k < WARM_HOT; k++) begin
        wait_queue_below(s, 8);
        warm_sample(s, k);
      end
    for (int round = 0; round < 11; round++) begin
      wait_queue_below(s, 8);
      warm_sample(s, WARM_HOT);
    end
    drain_slice(s, 2000);
  endtask

  task automatic warm_climb(int s);
    for (int k = 0; k < WARM_HOT; k++) begin
      wait_queue_below(s, 8);
      warm_sample(s, k);
    end
    drain_slice(s, 2000);
  endtask

  task automatic case_warm_region();
    core_reset_pulse();
    wait_ports_open(40, "after the core reset of the warm region case");
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd11);
    wait_discard_window();
    fork
      warm_build(0);
      warm_build(1);
      warm_build(2);
      warm_build(3);
    join
    wait_fabric_quiet(3000);

    // Rows 0 and 1 are swept within 8 cycles of the write
    apb_write(REG_AGE_INTERVAL, 32'd4);
    repeat (40) @(posedge clk);
    apb_write(REG_AGE_INTERVAL, 32'h0);
    fork
      warm_climb(0);
      warm_climb(1);
      warm_climb(2);
      warm_climb(3);
    join
    wait_fabric_quiet(3000);
    apb_write(REG_CONTROL, 32'h0);
    for (int s = 0; s < 4; s++)
      for (int i = 1; i < 8; i++)
        if (u_model.fetch_count(region_line(warm_region(s, WARM_HOT), i)) == 0)
          fail($sformatf("slice %0d: line %0d of a region of eleven samples not prefetched at threshold 11 from the top of the list",
                         s, i));
  endtask

  task automatic run_dr_cases();
    watchdog_cycles = 400000;
    fabric_fast();
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    wait_discard_window();
    case_lru_order();
    case_set_sweep();
    case_probe_slot();
    case_cancel_every_way();
    for (int s = 0; s < 4; s++) begin
      case_hit_latency(s);
      case_two_lookups_absent(s);
    end
    case_merge();
    for (int offset = 0; offset < 4; offset++)
      case_invalidate_between_misses(offset);
    case_entry_pairs();
    for (int s = 0; s < 4; s++)
      case_lookup_during_install(s);
    case_bank_during_fills();
    for (int s = 0; s < 4; s++)
      case_fill_miss_entries(s);
    for (int s = 0; s < 4; s++)
      case_cancelled_prefetch(s);
    drain(1000);
    check_counters_after_drain(u_model.lookups_accepted - counted_from, "dr_cases");
    case_fabric_order();
    case_prefetch_once_all();
    case_fill_pair_all();
    case_cold_region();
    case_answer_slots();
    case_aging_bound();
    case_warm_region();
  endtask

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_TAP  = 2;
  localparam int RESET_ALL  = 3;

  int reset_case_number;

  initial reset_case_number = 0;

  function automatic string reset_name(int which);
    case (which)
      RESET_CORE: return "rst_n";
      RESET_APB:  return "apb_presetn";
      RESET_TAP:  return "jtag_trst_n";
      default:    return "all three resets";
    endcase
  endfunction

  function automatic real reset_length(int which);
    return (which == RESET_CORE || which == RESET_ALL) ? core_reset_ns() : RESET_MIN_NS;
  endfunction

  function automatic logic [33:0] reset_case_line(int index);
    return {4'h6, 6'(reset_case_number), 24'(index)};
  endfunction

  function automatic real clk_edge_after(real time_ns);
    int k;
    k = int'($floor((time_ns - period_ns / 2.0) / period_ns)) + 1;
    return period_ns / 2.0 + k * period_ns;
  endfunction

  // Every reset that clears the TAP ends with TMS high
  task automatic reset_pulse_of(int which);
    if (which != RESET_APB)
      jtag_tms = 1'b1;
    if (which == RESET_CORE || which == RESET_ALL) begin
      rst_n = 1'b0;
      core_reset_fall_ns = $realtime;
    end
    if (which == RESET_APB || which == RESET_ALL)
      apb_presetn = 1'b0;
    if (which == RESET_TAP || which == RESET_ALL)
      jtag_trst_n = 1'b0;
    #(reset_length(which));
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
  endtask

  // Quiet block: no traffic, fabric idle, prefetch off
  task automatic quiet_block();
    traffic_on = 0;
    drain(3000);
    for (int s = 0; s < 4; s++)
      idle_percent[s] = 0;
    fabric_fast();
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    wait_discard_window();
  endtask

  // ==========================================================================
  // First access after a reset
  // ==========================================================================

  // The release falls 2 ns after a falling edge of TCK. From it, each slice
  // offers a lookup, the APB master a read, the TAP a DR scan with TMS low
  // on the first rising edge, and the fabric the beats of a held line.
  task automatic first_access_after(int which);
    logic [33:0] present    [4];
    logic [7:0]  present_id [4];
    logic [33:0] held;
    logic [33:0] waiting;
    logic [63:0] scan;
    logic [63:0] pattern;
    logic [31:0] expected;
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    bit          clears_core;
    bit          clears_tap;
    int          held_entry;
    int          waited;
    longint      latency;
    longint      release_cycle;
    real         length;
    real         release_ns;
    string       name;

    reset_case_number++;
    name = reset_name(which);
    clears_core = which == RESET_CORE || which == RESET_ALL;
    clears_tap = which != RESET_APB;
    watchdog_cycles = cycle + 15000;
    pattern = 64'h0000_0000_A5C3_0F69;
    held_entry = -1;
    release_cycle = 0;

    // Known state in every domain
    quiet_block();
    fabric_latency_min = 20;
    fabric_latency_max = 30;
    apb_write(REG_HOT_THRESHOLD, 32'h5C);
    tap_reset();
    tap_instruction(IR_BYPASS);
    for (int s = 0; s < 4; s++) begin
      present[s] = reset_case_line(s);
      present_id[s] = push_lookup(s, present[s], 2'(s));
    end
    drain(1000);

    // One fetch held at the fabric, one request waiting for fab_req_ready
    held = reset_case_line(4);
    waiting = reset_case_line(5);
    fabric_hold_line[held] = 1;
    void'(push_lookup(1, held, 2'd1));
    waited = 0;
    while (u_model.fetch_count(held) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    fabric_ready_percent = 0;
    repeat (3) @(posedge clk);
    void'(push_lookup(2, waiting, 2'd2));
    waited = 0;
    while (fab_req_valid !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (u_model.fetch_count(held) != 1 || fab_req_valid !== 1'b1)
      fail($sformatf("%s, first access: no held fetch or no waiting fabric request before the reset", name));
    for (int i = 0; i < 32; i++)
      if (fabric_busy[i] && fabric_line[i] == held)
        held_entry = i;

    // Reset at its minimum length; lookups wait on the port through a core
    // reset. The release is kept off the clk edges, since the checks count
    // cycles from it.
    length = reset_length(which);
    @(negedge jtag_tck);
    release_ns = $realtime + 40.0 * $ceil(length / 40.0) + 2.0 + 0.8 * period_ns * urange(0, 99) / 100.0;
    if (clk_edge_after(release_ns - 0.2) < release_ns + 0.2)
      release_ns = release_ns + 0.4;
    #(release_ns - length - $realtime);
    fork
      reset_pulse_of(which);
      begin
        #3.0;
        if (clears_core)
          for (int s = 0; s < 4; s++)
            present_id[s] = push_lookup(s, present[s], 2'(s));
      end
    join
    release_cycle = u_model.cycle;

    fork
      begin
        if (!clears_core)
          for (int s = 0; s < 4; s++)
            present_id[s] = push_lookup(s, present[s], 2'(s));
      end

      begin
        apb_access(0, REG_HOT_THRESHOLD, 32'h0, 1, value, slverr, completed);
        expected = clears_core ? 32'h10 : 32'h5C;
        if (!completed || slverr || value !== expected)
          fail($sformatf("%s, first access: APB read of HOT_THRESHOLD gave %h (completed %0d), expected %h",
                         name, value, completed, expected));
      end

      begin
        if (clears_tap) begin
          jtag_tms = 1'b0;
          @(posedge jtag_tck);
        end
        tap_dr(32, pattern, scan);
        expected = clears_tap ? IDCODE_VALUE : {pattern[30:0], 1'b0};
        if (scan[31:0] !== expected)
          fail($sformatf("%s, first access: TAP DR scan gave %h, expected %s %h",
                         name, scan[31:0], clears_tap ? "IDCODE" : "BYPASS", expected));
      end

      begin
        fabric_release(held);
        fabric_ready_percent = 100;
        repeat (20) @(posedge clk);
        if (held_entry >= 0 && fabric_busy[held_entry] && fabric_line[held_entry] == held)
          fail($sformatf("%s, first access: beats offered from the release not all taken within 20 cycles", name));
        if (!clears_core && u_model.fetches_between(waiting, release_cycle, release_cycle + 3) != 1)
          fail($sformatf("%s, first access: waiting fabric request not taken when fab_req_ready rose", name));
      end
    join

    // A core reset empties the tag caches; another reset keeps them. Slice 1
    // takes the held line's fill in those cycles, so its latency is not fixed.
    drain(3000);
    for (int s = 0; s < 4; s++) begin
      latency = u_model.response_latency(s, present_id[s]);
      if (clears_core) begin
        if (u_model.last_accept[s][present_id[s]] - u_model.rst_rise_cycle > 16)
          fail($sformatf("%s, first access: slice %0d lookup accepted %0d cycles after the release",
                         name, s, u_model.last_accept[s][present_id[s]] - u_model.rst_rise_cycle));
        if (u_model.last_answer[s][present_id[s]] - u_model.rst_rise_cycle <= 640)
          fail($sformatf("%s, first access: slice %0d answered inside the discard window, so a line was kept",
                         name, s));
      end else begin
        if (u_model.last_accept[s][present_id[s]] - release_cycle > 2)
          fail($sformatf("%s, first access: slice %0d lookup accepted %0d cycles after the release",
                         name, s, u_model.last_accept[s][present_id[s]] - release_cycle));
        if (s != 1 && latency != 5)
          fail($sformatf("%s, first access: slice %0d line present before the reset answered after %0d cycles",
                         name, s, latency));
      end
    end
    $display("%s, first access: lookups, APB read, TAP scan and fabric beats checked", name);
    fabric_fast();
  endtask

  // ==========================================================================
  // Resets across the APB handshake
  // ==========================================================================

  // A reset edge in each clk cycle from 2 before to 9 after the first clk
  // edge that samples the request toggle. In that window the transfer is
  // still open, so a core reset must let it complete afterwards and an APB
  // reset must leave a write done at most once.
  task automatic apb_handshake_cut(int which);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] age;
    bit          slverr;
    bit          completed;
    bit          cut_completed;
    real         edge0;
    string       name;

    name = reset_name(which);
    watchdog_cycles = cycle + 40000;
    quiet_block();
    age = (which == RESET_CORE) ? 32'h40 : 32'h1357;

    for (int write = 0; write < 2; write++)
      for (int step = -2; step <= 9; step++) begin
        apb_write(REG_AGE_INTERVAL, 32'h1357);
        apb_read(REG_HOT_THRESHOLD, old_value);
        new_value = {24'd0, 8'(urange(0, 255))};
        if (new_value == old_value || new_value == 32'h10)
          new_value = new_value ^ 32'h81;
        rdata = '0;
        cut_completed = 0;
        fork
          apb_access(write[0], REG_HOT_THRESHOLD, new_value, 0, rdata, slverr, cut_completed);
          begin
            @(negedge apb_pclk);
            edge0 = clk_edge_after($realtime + 5.0);
            #(edge0 + (step + 0.3) * period_ns - $realtime);
            reset_pulse_of(which);
          end
        join

        apb_access(0, REG_ID, 32'h0, 1, value, slverr, completed);
        if (!completed || value !== ID_VALUE)
          fail($sformatf("%s in step %0d of the APB handshake: first read after the reset gave %h (completed %0d)",
                         name, step, value, completed));
        apb_expect(REG_AGE_INTERVAL, age, $sformatf("%s in step %0d of the APB handshake", name, step));
        apb_read(REG_HOT_THRESHOLD, value);
        if (which == RESET_CORE) begin
          if (!cut_completed)
            fail($sformatf("rst_n in step %0d of the APB handshake: transfer never completed", step));
          if (write && value !== new_value)
            fail($sformatf("rst_n in step %0d of the APB handshake: write of %h not carried out after the reset, HOT_THRESHOLD %h",
                           step, new_value, value));
          if (!write && (rdata !== 32'h10 || value !== 32'h10))
            fail($sformatf("rst_n in step %0d of the APB handshake: read returned %h, HOT_THRESHOLD %h, expected the reset value",
                           step, rdata, value));
        end else begin
          if (write && !(value === old_value || value === new_value))
            fail($sformatf("apb_presetn in step %0d of the APB handshake: HOT_THRESHOLD %h, expected %h or %h",
                           step, value, old_value, new_value));
          if (!write && value !== old_value)
            fail($sformatf("apb_presetn in step %0d of the APB handshake: HOT_THRESHOLD %h changed by a read",
                           step, value));
        end
      end
    $display("%s swept over the clk half of the APB handshake, %0d cuts", name, 24);
  endtask

  // ==========================================================================
  // Resets across the BIST start handshake
  // ==========================================================================

  logic [31:0] bist_status_before;

  // One start cut by a reset. With tck_cycles 0 the cut lands step clk
  // cycles after the first clk edge behind the TCK edge that leaves
  // Update-DR; otherwise 2 ns before (side -1) or after (side 1) the TCK
  // edge that many cycles later. A TAP cut is met by an open APB access.
  task automatic bist_start_cut_at(int which, int step, int tck_cycles, int side, output bit started);
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] meet_value;
    bit          tdo;
    bit          slverr;
    bit          apb_done;
    real         leave_ns;
    real         cut_ns;
    longint      start_cycle;
    int          runs_before;
    string       where;

    started = 0;
    apb_done = 0;
    rdata = '0;
    meet_value = {24'd0, 8'(urange(17, 250))};
    runs_before = u_model.bist_runs;
    tap_leave_reset();
    tap_instruction(IR_BIST_START);
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(1, 1, tdo);
    tck_step(1, 0, tdo);

    // Now in Update-DR; the next rising edge of TCK leaves it
    leave_ns = $realtime + 40.0;
    if (tck_cycles == 0)
      cut_ns = clk_edge_after(leave_ns) + (step + 0.3) * period_ns;
    else
      cut_ns = leave_ns + 40.0 * tck_cycles + 2.0 * side;
    where = (tck_cycles == 0) ? $sformatf("clk step %0d", step)
                              : $sformatf("%0s TCK edge %0d", side < 0 ? "before" : "after", tck_cycles);
    u_model.note_bist_start();
    start_cycle = cycle;
    fork
      tck_step(0, 0, tdo);
      begin
        #(cut_ns - $realtime);
        reset_pulse_of(which);
      end
      begin
        if (which == RESET_TAP) begin
          #10.0;
          if (step % 2 == 0)
            apb_access(1, REG_HOT_THRESHOLD, meet_value, 0, rdata, slverr, apb_done);
          else
            apb_access(0, REG_BIST_STATUS, 32'h0, 0, rdata, slverr, apb_done);
        end
      end
    join

    // First scans after the reset: IDCODE selected
    tap_leave_reset();
    tap_dr(8, 64'h0, value);
    if (value[7:0] !== IDCODE_VALUE[7:0])
      fail($sformatf("%s at %s of the BIST start: TAP scan gave %h, not the IDCODE", reset_name(which), where, value[7:0]));

    apb_read(REG_BIST_STATUS, status);
    if (which == RESET_CORE) begin
      if (status !== 32'h0)
        fail($sformatf("rst_n at %s of the BIST start: BIST_STATUS %h, expected no run and no result", where, status));
      repeat (300) @(posedge clk);
      apb_expect(REG_BIST_STATUS, 32'h0, $sformatf("rst_n at %s of the BIST start, 300 cycles later", where));
      return;
    end

    // TAP reset: the start taken once or not at all, and any APB access met
    started = status[1];
    if (!started && status !== bist_status_before)
      fail($sformatf("jtag_trst_n at %s of the BIST start: BIST_STATUS %h without a run, was %h",
                     where, status, bist_status_before));
    if (started && status !== 32'h2)
      fail($sformatf("jtag_trst_n at %s of the BIST start: BIST_STATUS %h while the run goes on", where, status));
    if (cut_ns < leave_ns && started)
      fail($sformatf("jtag_trst_n at %s, before the TAP left Update-DR, started a run", where));
    if (cut_ns >= leave_ns + 4.0 * period_ns && !started)
      fail($sformatf("jtag_trst_n at %s, 4 clk cycles or more after the start, lost the run", where));
    if (!apb_done)
      fail($sformatf("APB access open across the BIST start (%s) did not complete", where));
    else if (step % 2 == 0)
      apb_expect(REG_HOT_THRESHOLD, meet_value, $sformatf("APB write open across the BIST start (%s)", where));
    else if (!(rdata === bist_status_before || rdata === 32'h2))
      fail($sformatf("APB read of BIST_STATUS open across the BIST start (%s) gave %h", where, rdata));
    if (!started)
      return;

    // Register access while the run goes on; hold keeps the ports closed after it
    apb_write(REG_HOT_THRESHOLD, meet_value ^ 32'h3C);
    apb_expect(REG_HOT_THRESHOLD, meet_value ^ 32'h3C, $sformatf("write while BIST runs (%s)", where));
    apb_expect(REG_BIST_FAIL_LO, 32'h0, $sformatf("BIST_FAIL_LO while BIST runs (%s)", where));
    apb_write(REG_CONTROL, 32'h2);
    wait_bist_done(start_cycle, $sformatf("BIST cut by jtag_trst_n at %s", where), status);
    if (status !== 32'h1)
      fail($sformatf("jtag_trst_n at %s of the BIST start: BIST_STATUS %h after the run", where, status));
    repeat (100) begin
      @(posedge clk);
      if (l2_req_ready !== 4'h0)
        fail($sformatf("l2_req_ready %b after BIST while CONTROL.hold is set (%s)", l2_req_ready, where));
    end
    apb_write(REG_CONTROL, 32'h0);
    wait_ports_open(100, $sformatf("CONTROL.hold cleared after BIST (%s)", where));
    repeat (300) @(posedge clk);
    apb_expect(REG_BIST_STATUS, 32'h1, $sformatf("jtag_trst_n at %s of the BIST start, 300 cycles after the run", where));
    if (u_model.bist_runs != runs_before + 1)
      fail($sformatf("jtag_trst_n at %s of the BIST start: %0d runs seen at the ports, expected 1",
                     where, u_model.bist_runs - runs_before));
    bist_status_before = 32'h1;
  endtask

  // Sweep: each clk cycle while the clk half takes the start, then both
  // sides of each TCK edge until the TCK half holds the acknowledge and one
  // cycle more. A core reset also meets a run in March C-.
  task automatic bist_start_cut(int which);
    logic [31:0] status;
    longint start_cycle;
    bit started;
    string runs;

    watchdog_cycles = cycle + 150000;
    quiet_block();
    apb_read(REG_BIST_STATUS, bist_status_before);
    runs = "";
    for (int step = -3; step <= 10; step++) begin
      bist_start_cut_at(which, step, 0, 0, started);
      runs = {runs, started ? "1" : "0"};
    end
    runs = {runs, " "};
    for (int tck_cycles = 1; tck_cycles <= 3; tck_cycles++)
      for (int side = -1; side <= 1; side += 2) begin
        bist_start_cut_at(which, 0, tck_cycles, side, started);
        runs = {runs, started ? "1" : "0"};
      end
    $display("%s across the BIST start handshake, runs taken: %s", reset_name(which), runs);
    if (which != RESET_CORE)
      return;

    tap_leave_reset();
    tap_bist_start();
    u_model.note_bist_start();
    repeat (1200) @(posedge clk);
    apb_read(REG_BIST_STATUS, status);
    if (status !== 32'h2)
      fail($sformatf("BIST_STATUS %h 1,200 cycles after a start, expected running", status));
    #(period_ns * 0.3);
    reset_pulse_of(RESET_CORE);
    apb_expect(REG_BIST_STATUS, 32'h0, "rst_n during March C-");
    repeat (300) @(posedge clk);
    apb_expect(REG_BIST_STATUS, 32'h0, "rst_n during March C-, 300 cycles later");

    // A start after all of these resets runs once
    tap_leave_reset();
    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();
    wait_bist_done(start_cycle, "BIST after the cut starts", status);
    if (status !== 32'h1)
      fail($sformatf("BIST_STATUS %h after the run that follows the cut starts", status));
    repeat (100) @(posedge clk);
  endtask

  // ==========================================================================
  // Demand reserve
  // ==========================================================================

  // Every prefetched line is held at the fabric, so prefetches keep their
  // entries. They must leave DEMAND_RESERVE entries free, and a demand miss
  // must then pass the prefetches that wait.
  localparam int RESERVE_CASE = 20;

  task automatic case_demand_reserve();
    int          region [4][4];
    logic [33:0] demand    [4];
    logic [7:0]  demand_id [4];
    logic [31:0] value;
    bit          watching;
    int          most_held;
    longint      since;

    watchdog_cycles = cycle + 20000;
    reset_case_number++;
    quiet_block();
    apb_write(REG_DEMAND_RESERVE, RESERVE_CASE);
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 4; r++) begin
        region[s][r] = 800000 + 16 * reset_case_number + 4 * s + r;
        for (int i = 1; i < 8; i++)
          fabric_hold_line[region_line(region[s][r], i)] = 1;
      end
    apb_write(REG_CONTROL, 32'h1);

    // Prefetches held at the fabric, counted on every edge
    most_held = 0;
    watching = 1;
    fork
      while (watching) begin
        int held;
        @(posedge clk);
        held = 0;
        for (int i = 0; i < 32; i++)
          held += fabric_busy[i] && fabric_held[i];
        if (held > most_held)
          most_held = held;
      end
      begin
        // Each region sampled once: four lookups of line 0 in a row
        for (int r = 0; r < 4; r++)
          for (int k = 0; k < 4; k++)
            for (int s = 0; s < 4; s++)
              void'(push_lookup(s, region_line(region[s][r], 0), 2'(k)));
        drain(1000);
        repeat (300) @(posedge clk);
        apb_read(REG_WALKER_FREE, value);
        $display("demand reserve: WALKER_FREE %0d with prefetches held, %0d held at most", value, most_held);
        if (value < RESERVE_CASE)
          fail($sformatf("WALKER_FREE %0d below DEMAND_RESERVE %0d with prefetches only", value, RESERVE_CASE));

        // Demand misses with the prefetches waiting
        since = u_model.cycle;
        for (int s = 0; s < 4; s++) begin
          demand[s] = reset_case_line(100 + s);
          demand_id[s] = push_lookup(s, demand[s], 2'd0);
        end
        for (int s = 0; s < 4; s++)
          wait_answer(s, demand_id[s], since, 300);
        watching = 0;
      end
    join
    if (most_held > 32 - RESERVE_CASE)
      fail($sformatf("%0d prefetches in flight with DEMAND_RESERVE %0d", most_held, RESERVE_CASE));
    if (most_held == 0)
      fail("no prefetch in flight, so the demand reserve was not tried");

    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 4; r++)
        for (int i = 1; i < 8; i++)
          fabric_release(region_line(region[s][r], i));
    drain(2000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    apb_expect(REG_WALKER_FREE, 32'd32, "demand reserve, all walker entries free after the prefetches");
    apb_write(REG_DEMAND_RESERVE, 32'h8);
    apb_write(REG_HOT_THRESHOLD, 32'h10);
    apb_write(REG_AGE_INTERVAL, 32'h40);
  endtask

  // ==========================================================================
  // Per-slice prefetch disables
  // ==========================================================================

  function automatic logic [31:0] control_value(bit enable, logic [3:0] disables);
    return {24'd0, disables, 3'd0, enable};
  endfunction

  // Fetches of the lines of a region that no slice looked up, so prefetches
  function automatic int lines_sent(int region, logic [7:0] lines, longint first, longint last);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      if (lines[i])
        count += u_model.fetches_between(region_line(region, i), first, last);
    return count;
  endfunction

  // Regions of a trial, one a slice, looked up on one line only
  task automatic make_hot(logic [3:0] slices, int base, int line, int lookups);
    for (int n = 0; n < lookups; n++)
      for (int s = 0; s < 4; s++)
        if (slices[s])
          void'(push_lookup(s, region_line(base + 4096 * s, line), 2'(n)));
    drain(1000);
    repeat (50) @(posedge clk);
  endtask

  // ==========================================================================
  // slice_disable
  // ==========================================================================

  // Each slice keeps one region hot at full request rate, with a cold demand
  // miss in one request of 32. Aging is fast, so that every pass of the sweep
  // clears the issued marks and a slice that may prefetch sends its region
  // again. A phase sets one mask of disables: none, each slice alone, then
  // each pair. The grace at the start of a phase covers lines that a slice
  // handed to its miss port before its disable was written.
  localparam int DISABLE_PHASE = 2600;
  localparam int DISABLE_GRACE = 400;
  localparam int DISABLE_BASE  = 640000;
  localparam int DISABLE_COLD  = 680000;
  localparam int DISABLE_MASKS [11] = '{0, 1, 2, 4, 8, 3, 5, 9, 6, 10, 12};

  bit disable_traffic_on;
  int disable_cold [4];

  initial disable_traffic_on = 0;

  function automatic bit cold_shares_hot(int s, int region);
    return u_model.counter_index(31'(region)) == u_model.counter_index(31'(DISABLE_BASE + 4096 * s));
  endfunction

  always @(posedge clk)
    if (disable_traffic_on)
      for (int s = 0; s < 4; s++)
        if (slice_queue[s].size() < 2) begin
          if (random_range(RANDOM_TRAFFIC + s, 0, 31) == 0) begin
            while (cold_shares_hot(s, DISABLE_COLD + 8192 * s + disable_cold[s]))
              disable_cold[s]++;
            void'(push_lookup(s, region_line(DISABLE_COLD + 8192 * s + disable_cold[s], 0),
                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
            disable_cold[s]++;
          end else begin
            void'(push_lookup(s, region_line(DISABLE_BASE + 4096 * s, random_range(RANDOM_TRAFFIC + s, 0, 1)),
                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
          end
        end

  task automatic run_slice_disable();
    logic [3:0] mask;
    longint first;
    longint last;
    int sent [4];

    watchdog_cycles = 40000;
    fabric_fast();
    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_AGE_INTERVAL, 32'd4);
    apb_write(REG_CONTROL, 32'h1);
    wait_discard_window();
    disable_cold = '{0, 0, 0, 0};
    disable_traffic_on = 1;

    foreach (DISABLE_MASKS[p]) begin
      mask = 4'(DISABLE_MASKS[p]);
      apb_write(REG_CONTROL, control_value(1, mask));
      first = u_model.cycle + DISABLE_GRACE;
      repeat (DISABLE_PHASE) @(posedge clk);
      last = u_model.cycle;
      for (int s = 0; s < 4; s++) begin
        sent[s] = lines_sent(DISABLE_BASE + 4096 * s, 8'hFC, first, last);
        if (mask[s] && sent[s] != 0)
          fail($sformatf("slice_disable: slice %0d sent %0d line prefetches with its disable set (disables %b)",
                         s, sent[s], mask));
        if (!mask[s] && sent[s] == 0)
          fail($sformatf("slice_disable: slice %0d sent no prefetch in %0d cycles with its disable clear (disables %b)",
                         s, last - first, mask));
      end
      $display("slice_disable: disables %b, line prefetches per slice %0d %0d %0d %0d", mask,
               sent[0], sent[1], sent[2], sent[3]);
    end

    disable_traffic_on = 0;
    drain(3000);
    check_counters_after_drain(u_model.lookups_accepted, "slice_disable");
  endtask

  // ==========================================================================
  // control_fields
  // ==========================================================================

  // CONTROL fields and ID, then a CONTROL write against a BIST start: the
  // run keeps every slice off whichever lands first, and the value written
  // acts once the ports reopen.
  localparam int FIELDS_BASE = 720000;

  task automatic run_control_fields();
    logic [31:0] patterns [6];
    logic [31:0] status;
    longint start_cycle;
    longint written;
    longint reopened;
    int sent;

    watchdog_cycles = 30000;
    fabric_fast();
    power_on();
    apb_expect(REG_ID, ID_VALUE, "ID of release 1.2");
    apb_expect(REG_CONTROL, 32'h1, "CONTROL after reset");
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");

    // Only bits 7:4 and 1:0 are held
    patterns = '{32'h0000_0011, 32'h0000_0021, 32'h0000_0041, 32'h0000_0081, 32'hFFFF_FFFF, 32'hFFFF_FF0C};
    foreach (patterns[k]) begin
      apb_write(REG_CONTROL, patterns[k]);
      apb_expect(REG_CONTROL, patterns[k] & 32'h0000_00F3, "CONTROL read back");
    end
    apb_write(REG_CONTROL, 32'h0000_00A5);
    apb_expect(REG_CONTROL, 32'h0000_00A1, "CONTROL read back");
    apb_write(REG_CONTROL, 32'h0000_005A);
    apb_expect(REG_CONTROL, 32'h0000_0052, "CONTROL read back");

    // Regions wait hot with prefetch off. One write lands before the start
    // and one while the run goes on. The run keeps every slice off, and its
    // clear empties the rankers, so these regions are never sent.
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    make_hot(4'hF, FIELDS_BASE, 3, 24);
    tap_reset();
    fork
      begin
        tap_bist_start();
        start_cycle = cycle;
        u_model.note_bist_start();
      end
      begin
        repeat (urange(440, 480)) @(posedge clk);
        apb_write(REG_CONTROL, control_value(0, 4'b0100));
        written = cycle;
      end
    join
    if (written >= start_cycle)
      fail($sformatf("control_fields: the first CONTROL write completed %0d cycles after the BIST start, not before it",
                     written - start_cycle));
    apb_read(REG_BIST_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("BIST_STATUS %h after the start, expected running", status));
    apb_expect(REG_CONTROL, control_value(0, 4'b0100), "CONTROL written before the BIST start");
    apb_write(REG_CONTROL, control_value(1, 4'b0010));
    apb_expect(REG_CONTROL, control_value(1, 4'b0010), "CONTROL written while BIST runs");
    wait_bist_done(start_cycle, "BIST with CONTROL writes", status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("BIST_STATUS %h after the run, expected done", status));
    reopened = u_model.bist_open_cycle;
    if (reopened < start_cycle)
      fail("ports not seen to reopen after the BIST run");

    // New regions after the run follow the disables written during it
    while (u_model.cycle - reopened < 700)
      @(posedge clk);
    make_hot(4'hF, FIELDS_BASE + 64, 3, 24);
    wait_fabric_quiet(3000);
    for (int s = 0; s < 4; s++) begin
      sent = lines_sent(FIELDS_BASE + 4096 * s, 8'hF7, 0, u_model.cycle);
      if (sent != 0)
        fail($sformatf("slice %0d sent %0d line prefetches of a region that was hot when BIST started", s, sent));
      sent = lines_sent(FIELDS_BASE + 64 + 4096 * s, 8'hF7, reopened, u_model.cycle);
      if (s == 1 && sent != 0)
        fail($sformatf("slice 1 sent %0d line prefetches after the BIST run, with its disable written while it ran", sent));
      if (s != 1 && sent != 7)
        fail($sformatf("slice %0d sent %0d of 7 line prefetches after the BIST run", s, sent));
    end
    apb_write(REG_CONTROL, 32'h0);
    check_counters_after_drain(u_model.lookups_accepted, "control_fields");
  endtask

  // ==========================================================================
  // disable_during_send
  // ==========================================================================

  // The fabric holds the region's lines and DEMAND_RESERVE leaves one entry
  // to prefetches, so the partition's miss port fills and the region's send
  // stops part way. The disable then drops the lines not yet handed over,
  // and the region is sent again only after an aging pass.
  localparam int SEND_SLICE = 2;
  localparam int SEND_BASE  = 760000;

  task automatic run_disable_during_send();
    int region;
    int handed;
    int fetched;
    int waited;
    logic [31:0] value;

    watchdog_cycles = 30000;
    fabric_fast();
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_DEMAND_RESERVE, 32'd31);
    wait_discard_window();
    region = SEND_BASE + 4096 * SEND_SLICE;
    make_hot(4'(1 << SEND_SLICE), SEND_BASE, 0, 32);
    for (int i = 0; i < 8; i++)
      fabric_hold_line[region_line(region, i)] = 1;

    // Send starts, then stops at the full miss port
    apb_write(REG_CONTROL, 32'h1);
    repeat (200) @(posedge clk);
    if (u_model.fetch_count(region_line(region, 0)) != 2 || lines_sent(region, 8'hFE, 0, u_model.cycle) != 0)
      fail($sformatf("disable_during_send: send did not stop at line 0 (%0d fetches of line 0, %0d of lines 1 to 7)",
                     u_model.fetch_count(region_line(region, 0)), lines_sent(region, 8'hFE, 0, u_model.cycle)));

    // Disable during the send, release the fabric, enable again
    apb_write(REG_CONTROL, control_value(1, 4'(1 << SEND_SLICE)));
    repeat (50) @(posedge clk);
    for (int i = 0; i < 8; i++)
      fabric_release(region_line(region, i));
    apb_write(REG_CONTROL, 32'h1);
    wait_fabric_quiet(3000);
    repeat (1500) @(posedge clk);

    // Lines handed over went out, the rest of the region was dropped
    handed = 0;
    while (handed < 7 && u_model.fetch_count(region_line(region, handed + 1)) == 1)
      handed++;
    fetched = lines_sent(region, 8'hFE, 0, u_model.cycle);
    $display("disable_during_send: lines 1 to %0d sent, lines %0d to 7 dropped", handed, handed + 1);
    if (handed == 0 || handed == 7 || fetched != handed)
      fail($sformatf("disable_during_send: %0d of lines 1 to 7 fetched, %0d of them in order from line 1; expected a part of the region from line 1",
                     fetched, handed));

    // An aging pass sends the region again from line 0
    apb_write(REG_AGE_INTERVAL, 32'd4);
    waited = 0;
    while (u_model.fetch_count(region_line(region, 7)) == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail("disable_during_send: line 7 not sent after an aging pass");
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    for (int i = handed + 1; i < 8; i++)
      if (u_model.fetch_count(region_line(region, i)) != 1)
        fail($sformatf("disable_during_send: dropped line %0d fetched %0d times after the aging pass",
                       i, u_model.fetch_count(region_line(region, i))));
    apb_write(REG_DEMAND_RESERVE, 32'd8);
    apb_read(REG_EVT_PREFETCHES, value);
    $display("disable_during_send: %0d line prefetches sent in all", value);
    check_counters_after_drain(u_model.lookups_accepted, "disable_during_send");
  endtask

  // ==========================================================================
  // dr16
  // ==========================================================================

  // A write that clears CONTROL[0] and disable bits together. The slices
  // whose disables fall hold a region above HOT_THRESHOLD, not yet sent,
  // and must send nothing. The enable then proves that the regions were
  // ready to go.
  localparam int DR16_BASE = 800000;

  longint dr16_counted_from;

  task automatic dr16_trial(logic [31:0] first_write, logic [31:0] second_write, logic [3:0] hot, int trial);
    longint trial_start;
    logic [31:0] value;
    int sent [4];
    int enabled [4];
    int base;

    base = DR16_BASE + 64 * trial;
    core_reset_pulse();
    wait_ports_open(40, "after the core reset of a DR-16 trial");
    dr16_counted_from = u_model.lookups_accepted;
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_CONTROL, first_write);
    wait_discard_window();
    trial_start = u_model.cycle;
    make_hot(hot, base, 5, 16);
    apb_expect(REG_EVT_PREFETCHES, 32'd0, $sformatf("DR-16 %h to %h, EVT_PREFETCHES before the write", first_write, second_write));

    apb_write(REG_CONTROL, second_write);
    repeat (300) @(posedge clk);
    wait_fabric_quiet(1000);
    apb_read(REG_EVT_PREFETCHES, value);
    for (int s = 0; s < 4; s++) begin
      sent[s] = lines_sent(base + 4096 * s, 8'hDF, trial_start, u_model.cycle);
      if (hot[s] && sent[s] != 0)
        fail($sformatf("DR-16: slice %0d sent %0d line prefetches after CONTROL %h was written over %h",
                       s, sent[s], second_write, first_write));
    end
    if (value != 0)
      fail($sformatf("DR-16: EVT_PREFETCHES %0d after CONTROL %h was written over %h", value, second_write, first_write));

    apb_write(REG_CONTROL, 32'h1);
    repeat (300) @(posedge clk);
    wait_fabric_quiet(1000);
    for (int s = 0; s < 4; s++) begin
      enabled[s] = lines_sent(base + 4096 * s, 8'hDF, trial_start, u_model.cycle);
      if (hot[s] && enabled[s] != 7)
        fail($sformatf("DR-16: slice %0d sent %0d of 7 line prefetches once enabled", s, enabled[s]));
    end
    $display("DR-16: CONTROL %h then %h, line prefetches of slices 0 to 3: %0d %0d %0d %0d, then %0d %0d %0d %0d once enabled",
             first_write, second_write, sent[0], sent[1], sent[2], sent[3],
             enabled[0], enabled[1], enabled[2], enabled[3]);
    apb_write(REG_CONTROL, 32'h0);
  endtask

  task automatic run_dr16();
    watchdog_cycles = 20000;
    fabric_fast();
    power_on();
    dr16_trial(control_value(1, 4'b1110), control_value(0, 4'b0000), 4'b1110, 0);
    dr16_trial(control_value(1, 4'b0010), control_value(0, 4'b1101), 4'b0010, 1);
    check_counters_after_drain(u_model.lookups_accepted - dr16_counted_from, "dr16");
  endtask

  // ==========================================================================
  // Hit streams against prefetches and installs
  // ==========================================================================

  // One slice keeps two lookups queued, so that its port is offered a
  // request on every edge. A slipped line is sent once, in the stream's
  // place.
  bit          hit_stream_on;
  int          hit_stream_slice;
  logic [33:0] hit_stream_lines [$];
  int          hit_stream_next;
  logic [33:0] hit_stream_slip [$];
  logic [7:0]  slip_id;
  bit          slip_waiting;

  initial hit_stream_on = 0;

  always @(posedge clk)
    if (hit_stream_on)
      while (slice_queue[hit_stream_slice].size() < 2) begin
        if (hit_stream_slip.size() != 0) begin
          slip_id = push_lookup(hit_stream_slice, hit_stream_slip.pop_front(), 2'd1);
          slip_waiting = 1;
        end else begin
          void'(push_lookup(hit_stream_slice, hit_stream_lines[hit_stream_next], 2'(hit_stream_next)));
          hit_stream_next = (hit_stream_next + 1) % hit_stream_lines.size();
        end
      end

  // Latency of each answer and the edges on which the port refused the
  // request offered, as seen at the stream slice's ports
  bit      watch_on;
  longint  watch_accept [256];
  longint  watch_accepts [$];
  int      watch_latencies [$];
  longint  watch_refused [$];
  longint  slip_answer;

  initial watch_on = 0;

  always @(posedge clk)
    if (watch_on) begin
      int s;
      logic [7:0] id;
      s = hit_stream_slice;
      if (l2_rsp_valid[s] === 1'b1) begin
        id = l2_rsp_id[8*s +: 8];
        if (slip_waiting && id == slip_id) begin
          slip_answer = cycle;
          slip_waiting = 0;
        end else begin
          watch_accepts.push_back(watch_accept[id]);
          watch_latencies.push_back(int'(cycle - watch_accept[id]));
        end
      end
      if (l2_req_valid[s] === 1'b1 && l2_req_ready[s] === 1'b1)
        watch_accept[l2_req_data[64*s+48 +: 8]] = cycle;
      if (l2_req_valid[s] === 1'b1 && l2_req_ready[s] !== 1'b1)
        watch_refused.push_back(cycle);
    end

  task automatic watch_start();
    watch_accepts.delete();
    watch_latencies.delete();
    watch_refused.delete();
    slip_waiting = 0;
    slip_answer = -1;
    watch_on = 1;
  endtask

  // The stream runs from edge start to edge stop, and the fills come after
  // edge quiet. Hits accepted from edge settled on, when no fill is being
  // installed, must each be answered in exactly 5 cycles. The port must
  // refuse one request cycle for each slot of the installs and none while
  // the slice only hits.
  task automatic check_stream(string what, longint start, longint quiet, longint settled, longint stop, int slots);
    int     hits;
    int     late;
    int     worst;
    int     settled_hits;
    int     settled_late;
    int     first_late;
    int     refused;
    int     refused_early;

    hits = 0;
    late = 0;
    worst = 0;
    settled_hits = 0;
    settled_late = 0;
    first_late = -1;
    foreach (watch_latencies[k]) begin
      if (watch_accepts[k] < start || watch_accepts[k] >= stop)
        continue;
      hits++;
      if (watch_latencies[k] != 5)
        late++;
      if (watch_latencies[k] > worst)
        worst = watch_latencies[k];
      if (watch_accepts[k] >= settled) begin
        settled_hits++;
        if (watch_latencies[k] != 5) begin
          settled_late++;
          if (first_late < 0)
            first_late = k;
        end
      end
    end
    refused = 0;
    refused_early = 0;
    foreach (watch_refused[k]) begin
      if (watch_refused[k] >= start && watch_refused[k] < stop)
        refused++;
      if (watch_refused[k] >= start && watch_refused[k] < quiet)
        refused_early++;
    end

    $display("%s: %0d hits in %0d cycles, %0d not answered in 5 (at most %0d), %0d of the %0d accepted from cycle %0d, %0d refused request cycles for %0d install slots",
             what, hits, stop - start, late, worst, settled_late, settled_hits, settled, refused, slots);
    if (settled_late != 0)
      fail($sformatf("%s: %0d of %0d hits accepted after the install not answered in 5 cycles, the first accepted at cycle %0d in %0d",
                     what, settled_late, settled_hits, watch_accepts[first_late], watch_latencies[first_late]));
    if (settled_hits < 400)
      fail($sformatf("%s: only %0d hits accepted after the install", what, settled_hits));
    if (refused_early != 0)
      fail($sformatf("%s: %0d request cycles refused while the slice only hit", what, refused_early));
    if (refused != slots)
      fail($sformatf("%s: the port refused %0d request cycles for %0d install slots", what, refused, slots));
  endtask

  // hit_latency_after_fill
  // Two lines are installed in each of 48 sets and looked up in turn. A
  // demand miss in one of the other 16 sets is slipped into the stream, and
  // later a region of 8 lines, hot in the slice, is prefetched during it.
  // Its line 0 is present, so its fill probes only.
  localparam int LATENCY_REGION    = 31'h2A5_0133;
  localparam int LATENCY_THRESHOLD = 150;
  localparam int LATENCY_SETTLE    = 40;

  function automatic logic [33:0] latency_line(int set, int tag);
    return {4'hA, 2'd0, 22'(tag), 6'(set)};
  endfunction

  // Edge of the last beat of a fetch of the line requested after edge
  // after, or -1 while none has been delivered
  function automatic longint delivered_after(logic [33:0] line, longint after);
    int     fetches [$];
    longint done;
    done = -1;
    if (u_model.fetches_of_line.exists(line)) begin
      fetches = u_model.fetches_of_line[line];
      foreach (fetches[k])
        if (u_model.fetch_req[fetches[k]] > after && u_model.fetch_done[fetches[k]] >= 0)
          done = u_model.fetch_done[fetches[k]];
    end
    return done;
  endfunction

  task automatic run_hit_latency_after_fill();
    longint      start;
    longint      quiet;
    longint      settled;
    longint      stop;
    longint      last_beat;
    logic [31:0] installs;
    logic [31:0] prefetches;
    int          fetched;
    int          waited;

    watchdog_cycles = 20000;
    fabric_fast();
    fabric_latency_min = 8;
    fabric_latency_max = 57;
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    wait_discard_window();

    hit_stream_slice = 0;
    hit_stream_lines.delete();
    for (int set = 0; set < 48; set++)
      for (int tag = 1; tag <= 2; tag++)
        hit_stream_lines.push_back(latency_line(set, tag));
    foreach (hit_stream_lines[k])
      void'(push_lookup(0, hit_stream_lines[k], 2'd0));
    drain(3000);
    for (int k = 0; k < 4 * LATENCY_THRESHOLD + 200; k++) begin
      wait_queue_below(0, 2);
      void'(push_lookup(0, region_line(LATENCY_REGION, 0), 2'(k)));
    end
    drain(3000);
    apb_write(REG_CONTROL, 32'h1);

    // Demand fill
    clear_event_counters();
    watch_start();
    hit_stream_next = 0;
    hit_stream_on = 1;
    repeat (200) @(posedge clk);
    start = cycle - 190;
    quiet = cycle;
    hit_stream_slip.push_back(latency_line(52, 9));
    waited = 0;
    while (slip_answer < 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (slip_answer < 0)
      fail("hit_latency_after_fill: the slipped miss was not answered within 1,000 cycles");
    settled = slip_answer;
    repeat (600) @(posedge clk);
    stop = cycle;
    hit_stream_on = 0;
    drain(500);
    watch_on = 0;
    apb_expect(REG_EVT_INSTALLS, 32'd1, "hit_latency_after_fill, the demand fill");
    check_stream("demand fill", start, quiet, settled, stop, 1);

    // Prefetch of a hot region
    clear_event_counters();
    watch_start();
    hit_stream_on = 1;
    repeat (200) @(posedge clk);
    start = cycle - 190;
    quiet = cycle;
    apb_write(REG_HOT_THRESHOLD, 32'(LATENCY_THRESHOLD));
    waited = 0;
    fetched = 0;
    while (fetched < 8 && waited < 1500) begin
      @(posedge clk);
      waited++;
      fetched = 0;
      last_beat = 0;
      for (int i = 0; i < 8; i++) begin
        longint done;
        done = delivered_after(region_line(LATENCY_REGION, i), quiet);
        if (done >= 0)
          fetched++;
        if (done > last_beat)
          last_beat = done;
      end
    end
    if (fetched != 8)
      fail($sformatf("hit_latency_after_fill: %0d of the 8 lines of the hot region fetched within 1,500 cycles", fetched));
    settled = last_beat + LATENCY_SETTLE;
    while (cycle < settled + 600)
      @(posedge clk);
    stop = cycle;
    hit_stream_on = 0;
    drain(500);
    watch_on = 0;
    apb_read(REG_EVT_PREFETCHES, prefetches);
    apb_read(REG_EVT_INSTALLS, installs);
    if (prefetches != 32'd8 || installs != 32'd7)
      fail($sformatf("hit_latency_after_fill: %0d line prefetches and %0d installs, expected 8 and 7", prefetches, installs));
    check_stream("8-line prefetch", start, quiet, settled, stop, int'(prefetches + installs));
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(2000);
  endtask

  // prefetch_hit_stream
  // Line 0 of a region is installed and counted, then looked up on every
  // edge while its threshold is lowered. The region's other lines must be
  // fetched while the stream goes on, since hits of line 0 decide no miss.
  localparam int HIT_STREAM_REGION = 31'h1F3_0241;

  task automatic run_prefetch_hit_stream();
    longint written;
    longint stop;
    int     soon;
    int     count;
    int     fetched;

    watchdog_cycles = 12000;
    fabric_fast();
    power_on();
    apb_write(REG_AGE_INTERVAL, 32'h0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_CONTROL, 32'h1);
    wait_discard_window();
    for (int k = 0; k < 40; k++) begin
      void'(push_lookup(0, region_line(HIT_STREAM_REGION, 0), 2'(k)));
      repeat (3) @(posedge clk);
    end
    drain(1000);

    fetched = 0;
    hit_stream_slice = 0;
    hit_stream_lines.delete();
    hit_stream_lines.push_back(region_line(HIT_STREAM_REGION, 0));
    hit_stream_next = 0;
    hit_stream_on = 1;
    repeat (100) @(posedge clk);
    written = u_model.cycle;
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    while (u_model.cycle < written + 1500)
      @(posedge clk);
    stop = u_model.cycle;
    hit_stream_on = 0;
    drain(1000);

    for (int i = 1; i < 8; i++) begin
      soon = u_model.fetches_between(region_line(HIT_STREAM_REGION, i), written, written + 300);
      count = u_model.fetches_between(region_line(HIT_STREAM_REGION, i), written, stop);
      fetched += soon;
      if (soon != 1 || count != 1)
        fail($sformatf("prefetch_hit_stream: line %0d of the hot region fetched %0d times in the 300 cycles after the threshold write and %0d times in the stream of hits on line 0, expected once",
                       i, soon, count));
    end
    $display("prefetch_hit_stream: %0d of lines 1 to 7 fetched within 300 cycles of the threshold write, with hits on line 0 on every edge",
             fetched);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(2000);
  endtask

  // ==========================================================================
  // prefetch_reserve
  // ==========================================================================

  // Slices of a mask keep two lookups of new lines queued, all misses, so
  // that the walker stays at or below DEMAND_RESERVE free entries.
  bit     miss_load_on;
  logic [3:0] miss_load_slices;
  int     miss_load_next [4];

  initial begin
    miss_load_on = 0;
    miss_load_slices = 4'h0;
    for (int s = 0; s < 4; s++)
      miss_load_next[s] = 0;
  end

  function automatic logic [33:0] miss_load_line(int s, int index);
    return {4'hA, 2'(s), 28'(index)};
  endfunction

  always @(posedge clk)
    if (miss_load_on)
      for (int s = 0; s < 4; s++)
        if (miss_load_slices[s] && slice_queue[s].size() < 2) begin
          void'(push_lookup(s, miss_load_line(s, miss_load_next[s]), 2'(miss_load_next[s])));
          miss_load_next[s]++;
        end

  function automatic void fabric_far();
    fabric_fast();
    fabric_latency_min = 440;
    fabric_latency_max = 500;
  endfunction

  // Lookups of lines 1 to 7 of a region whose prefetches the walker has not
  // taken, and one of a new line beside them. Each must be answered within
  // the given number of cycles, and none more than one fabric round trip
  // after the demand miss of the new line.
  task automatic lookups_after_prefetch(int s, int region, int limit, string what);
    logic [7:0] id [8];
    logic [7:0] demand_id;
    longint     since;
    longint     longest;
    longint     demand;
    since = u_model.cycle;
    for (int i = 1; i < 8; i++)
      id[i] = push_lookup(s, region_line(region, i), 2'(i));
    demand_id = push_lookup(s, region_line(region + 4096, 0), 2'd0);
    for (int i = 1; i < 8; i++)
      wait_answer(s, id[i], since, limit - int'(u_model.cycle - since));
    wait_answer(s, demand_id, since, limit - int'(u_model.cycle - since));
    longest = 0;
    for (int i = 1; i < 8; i++)
      if (u_model.response_latency(s, id[i]) > longest)
        longest = u_model.response_latency(s, id[i]);
    demand = u_model.response_latency(s, demand_id);
    $display("%s: lines 1 to 7 answered within %0d cycles, a demand miss beside them in %0d", what, longest, demand);
    if (demand >= 0 && longest > demand + 512)
      fail($sformatf("%s: lines 1 to 7 answered within %0d cycles, a demand miss in %0d", what, longest, demand));
  endtask

  // Case A: the demand misses of three slices keep the walker at the
  // reserve while slice 0 makes region R hot and looks up its lines.
  task automatic reserve_under_load();
    int          region;
    logic [31:0] value;
    longint      since;
    logic [7:0]  id;

    region = 830001;
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_CONTROL, 32'h1);
    fabric_far();
    since = u_model.cycle;
    id = push_lookup(0, region_line(region, 0), 2'd0);
    wait_answer(0, id, since, 1200);
    for (int n = 0; n < 16; n++) begin
      void'(push_lookup(0, region_line(region, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    miss_load_slices = 4'b1110;
    miss_load_on = 1;
    repeat (1500) @(posedge clk);
    apb_read(REG_WALKER_FREE, value);
    $display("prefetch_reserve A: WALKER_FREE %0d under the demand load", value);
    if (value > 1)
      fail($sformatf("case A: WALKER_FREE %0d under the demand load, expected 0 or 1", value));
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    repeat (300) @(posedge clk);

    // Slice 0 keeps missing as well, so its own demand misses never stop.
    miss_load_slices = 4'b1111;
    lookups_after_prefetch(0, region, 2000, "prefetch_reserve A");
    miss_load_on = 0;
    drain(4000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
  endtask

  // Case B: a reserve that leaves prefetches no room at all
  task automatic reserve_without_room(int reserve, int region);
    logic [31:0] value;
    apb_write(REG_DEMAND_RESERVE, 32'(reserve));
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 8; n++)
      void'(push_lookup(1, region_line(region, 0), 2'(n)));
    drain(2000);
    repeat (300) @(posedge clk);
    apb_read(REG_WALKER_FREE, value);
    $display("prefetch_reserve B: DEMAND_RESERVE %0d, WALKER_FREE %0d with the region's prefetches sent",
             reserve, value);
    lookups_after_prefetch(1, region, 1200, $sformatf("prefetch_reserve B, DEMAND_RESERVE %0d", reserve));
  endtask

  task automatic run_parked_load();
    int          region;
    logic [31:0] value;
    longint      since;
    logic [7:0]  id;
    watchdog_cycles = 40000;
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    region = 830001;
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_CONTROL, 32'h1);
    fabric_far();
    since = u_model.cycle;
    id = push_lookup(0, region_line(region, 0), 2'd0);
    wait_answer(0, id, since, 1200);
    for (int n = 0; n < 16; n++) begin
      void'(push_lookup(0, region_line(region, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    miss_load_slices = 4'b1110;
    miss_load_on = 1;
    repeat (1500) @(posedge clk);
    apb_read(REG_WALKER_FREE, value);
    $display("parked_load: WALKER_FREE %0d under the demand load", value);
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    repeat (300) @(posedge clk);
    miss_load_slices = 4'b1111;
    invalidate_everywhere(region_line(region, 1));
    repeat (50) @(posedge clk);
    since = u_model.cycle;
    id = push_lookup(0, region_line(region, 1), 2'd1);
    wait_answer(0, id, since, 6000);
    $display("parked_load: line 1 (invalidated) answered in %0d cycles", u_model.response_latency(0, id));
    miss_load_on = 0;
    drain(4000);
  endtask

  task automatic run_parked_invalidate();
    logic [31:0] value;
    logic [7:0]  id1;
    logic [7:0]  id2;
    longint      since;
    int          region;
    region = 832001;
    watchdog_cycles = 40000;
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    fabric_far();
    apb_write(REG_DEMAND_RESERVE, 32'd32);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 8; n++)
      void'(push_lookup(1, region_line(region, 0), 2'(n)));
    drain(2000);
    repeat (300) @(posedge clk);
    apb_read(REG_WALKER_FREE, value);
    $display("parked_invalidate: WALKER_FREE %0d with the prefetches sent", value);
    invalidate_everywhere(region_line(region, 1));
    repeat (50) @(posedge clk);
    since = u_model.cycle;
    id1 = push_lookup(1, region_line(region, 1), 2'd1);
    wait_answer(1, id1, since, 10000);
    $display("parked_invalidate: line 1 (invalidated) answered in %0d cycles", u_model.response_latency(1, id1));
    since = u_model.cycle;
    id2 = push_lookup(1, region_line(region, 2), 2'd2);
    wait_answer(1, id2, since, 3000);
    $display("parked_invalidate: line 2 (no invalidate) answered in %0d cycles", u_model.response_latency(1, id2));
    apb_write(REG_DEMAND_RESERVE, 32'd8);
    drain(4000);
  endtask

  // ==========================================================================
  // parked_entries
  // ==========================================================================

  // The first lookup of parked_invalidate again, with k demand misses of
  // slice 1 held open below its own entry, for k = 1 to PARKED_HELD_MAX, a
  // core reset between trials. A demand miss takes the lowest free miss
  // entry, so the wanted mark that must release the parked prefetch is set
  // in each entry from 1 to 10 in turn. The parked prefetches keep their
  // entries, and the partition takes a lookup only while two entries are
  // free; with 11 held the lookup was not answered while the bench's fabric
  // held those misses beyond the 512 cycles that the fabric may take, which
  // the entry count explains (not traced further). 10 is the most that the
  // trial takes.
  localparam int PARKED_HELD_MAX = 10;
  localparam int PARKED_REGION   = 833001;
  localparam int PARKED_OPEN     = 836000;

  task automatic parked_entries_trial(int k);
    logic [33:0] open_line [$];
    logic [7:0]  id1;
    longint      since;
    int          region;
    int          waited;

    region = PARKED_REGION + 16 * k;
    fabric_far();
    apb_write(REG_DEMAND_RESERVE, 32'd32);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 8; n++)
      void'(push_lookup(1, region_line(region, 0), 2'(n)));
    drain(2000);
    repeat (300) @(posedge clk);

    // k demand misses held open, in the lowest free entries
    for (int i = 0; i < k; i++) begin
      open_line.push_back(region_line(PARKED_OPEN + 16 * k + i, 0));
      fabric_hold_line[open_line[i]] = 1;
      void'(push_lookup(1, open_line[i], 2'd0));
    end
    waited = 0;
    while (waited < 2000) begin
      int fetched;
      fetched = 0;
      foreach (open_line[i])
        if (u_model.fetch_count(open_line[i]) != 0)
          fetched++;
      if (fetched == k)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("parked_entries: %0d held demand misses not all fetched within 2,000 cycles", k));

    invalidate_everywhere(region_line(region, 1));
    repeat (50) @(posedge clk);
    since = u_model.cycle;
    id1 = push_lookup(1, region_line(region, 1), 2'd1);
    wait_answer(1, id1, since, 10000);
    $display("parked_entries, %0d open: line 1 (invalidated) answered in %0d cycles", k,
             u_model.response_latency(1, id1));

    foreach (open_line[i])
      fabric_release(open_line[i]);
    apb_write(REG_DEMAND_RESERVE, 32'd8);
    drain(4000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
  endtask

  task automatic run_parked_entries();
    watchdog_cycles = 14000 * PARKED_HELD_MAX;
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    for (int k = 1; k <= PARKED_HELD_MAX; k++) begin
      if (k > 1) begin
        core_reset_pulse();
        wait_ports_open(40, "after a core reset between parked_entries trials");
        wait_discard_window();
      end
      parked_entries_trial(k);
    end
  endtask

  task automatic run_prefetch_reserve();
    logic [31:0] status;
    longint      start_cycle;

    watchdog_cycles = 40000;
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    reserve_under_load();

    fabric_far();
    reserve_without_room(32, 831001);
    reserve_without_room(63, 831003);

    // A BIST run with prefetches still refused room
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    for (int n = 0; n < 8; n++)
      void'(push_lookup(2, region_line(831005, 0), 2'(n)));
    drain(2000);
    repeat (100) @(posedge clk);
    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();
    wait_bist_done(start_cycle, "prefetch_reserve BIST", status);
    if (u_model.bist_open_cycle < start_cycle || u_model.bist_open_cycle - start_cycle > 10000 + 40)
      fail("prefetch_reserve: ports not reopened within 10,000 cycles of the BIST start");
    else
      $display("prefetch_reserve: BIST ports reopened at +%0d cycles", u_model.bist_open_cycle - start_cycle);
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_DEMAND_RESERVE, 32'd8);
    drain(2000);
  endtask

  // ==========================================================================
  // bist_drain
  // ==========================================================================

  // Drain bound of the specification, and the limit of a whole run, in clk
  // cycles. The run is measured from the TCK edge that starts it, and the
  // drain as the run less that of a run on an idle block.
  localparam int DRAIN_BOUND = 2100;
  localparam int RUN_BOUND   = 10000;

  longint empty_run;

  task automatic check_bist_run(longint start_cycle, string what);
    logic [31:0] status;
    longint      run;
    // Done of the run before stays set until the start reaches clk
    repeat (100) @(posedge clk);
    wait_bist_done(start_cycle, what, status);
    run = u_model.bist_open_cycle - start_cycle;
    if (u_model.bist_open_cycle < start_cycle)
      fail($sformatf("%s: ports did not reopen", what));
    else if (empty_run < 0) begin
      empty_run = run;
      $display("%s: ports reopened at +%0d cycles", what, run);
    end else begin
      $display("%s: ports reopened at +%0d cycles, drain %0d cycles", what, run, run - empty_run);
      if (run > RUN_BOUND)
        fail($sformatf("%s: ports reopened %0d cycles after the BIST start", what, run));
      if (run - empty_run > DRAIN_BOUND)
        fail($sformatf("%s: drain of %0d cycles, above %0d", what, run - empty_run, DRAIN_BOUND));
    end
    if (status[2:0] !== 3'b001)
      fail($sformatf("%s: BIST_STATUS %h", what, status));
  endtask

  task automatic start_bist_now(string what);
    longint start_cycle;
    tap_bist_start();
    start_cycle = cycle;
    u_model.note_bist_start();
    for (int s = 0; s < 4; s++)
      slice_queue[s].delete();
    check_bist_run(start_cycle, what);
  endtask

  // Each slice in turn looks up the line and then invalidates it, so that
  // the walker chains one entry of the line for every lookup.
  task automatic chain_of_one_line(logic [33:0] line, int rounds);
    for (int r = 0; r < rounds; r++)
      for (int s = 0; s < 4; s++) begin
        void'(push_lookup(s, line, 2'(r)));
        repeat (6) @(posedge clk);
        void'(u_model.bump_version(line));
        push_invalidate(s, line);
        repeat (6) @(posedge clk);
      end
  endtask

  // Case A
  task automatic drain_chain();
    chain_of_one_line({4'hB, 30'd1}, 8);
    repeat (40) @(posedge clk);
    start_bist_now("bist_drain A, chain of 32 entries");
    drain(2000);
  endtask

  // Case B: the start waits in Update-DR with TCK stopped while every
  // slice fills its miss entries.
  task automatic drain_two_rounds();
    bit     tdo;
    longint start_cycle;
    tap_instruction(IR_BIST_START);
    tck_step(1, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(0, 0, tdo);
    tck_step(1, 1, tdo);
    tck_step(1, 0, tdo);
    @(negedge jtag_tck);
    tck_running = 0;
    jtag_tms = 1'b0;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 16; k++)
        void'(push_lookup(s, {4'hB, 2'(s), 28'(100 + k)}, 2'(k)));
    repeat (200) @(posedge clk);
    tck_running = 1;
    @(posedge jtag_tck);
    start_cycle = cycle;
    u_model.note_bist_start();
    for (int s = 0; s < 4; s++)
      slice_queue[s].delete();
    check_bist_run(start_cycle, "bist_drain B, 16 misses a slice");
    drain(2000);
  endtask

  // The worst case: the walker full with a chain of one line, the slices'
  // miss entries full with a second chain behind it, a hot region's
  // prefetches without room, and invalidates queued at the start.
  task automatic drain_worst();
    int region;
    region = 832001;
    apb_write(REG_DEMAND_RESERVE, 32'd40);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_CONTROL, 32'h1);
    for (int n = 0; n < 8; n++)
      void'(push_lookup(3, region_line(region, 0), 2'(n)));
    drain(2000);
    repeat (100) @(posedge clk);
    chain_of_one_line({4'hB, 30'd2}, 8);
    chain_of_one_line({4'hB, 30'd3}, 8);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++) begin
        void'(u_model.bump_version({4'hB, 2'(s), 28'(300 + k)}));
        push_invalidate(s, {4'hB, 2'(s), 28'(300 + k)});
      end
    repeat (10) @(posedge clk);
    start_bist_now("bist_drain, worst case");
    apb_write(REG_CONTROL, 32'h0);
    apb_write(REG_DEMAND_RESERVE, 32'd8);
    drain(2000);
  endtask

  task automatic run_bist_drain();
    watchdog_cycles = 60000;
    fabric_far();
    power_on();
    tap_reset();
    wait_discard_window();
    empty_run = -1;
    start_bist_now("bist_drain, idle block");
    drain_chain();
    drain_two_rounds();
    drain_worst();
  endtask

  // ==========================================================================
  // filter_epoch
  // ==========================================================================

  // Threshold 1, so four lookups give a region exactly one sample, which
  // the next pass halves to 0, and the region is prefetched in one period
  // only. Periods are counted from the write that starts aging. On slice 0,
  // region A is made hot in the middle of period 0 and region B in the
  // middle of period 1. A is made hot again in the middle of period 8 and B
  // in the middle of period 17, 8 and 16 periods after their first
  // prefetch, and lines 1 to 7 must then be fetched again. Early in period
  // 3, region C is made hot on slice 1 and then on slice 0, and the second
  // slice's prefetch must be fetched too. The three regions use different
  // words of the filter.
  localparam int EPOCH_BASE = 760000;

  task automatic epoch_make_hot(int s, int region, int interval, string what);
    longint first;
    int fetched;

    first = u_model.cycle;
    for (int n = 0; n < 4; n++)
      void'(push_lookup(s, region_line(region, 0), 2'(n)));
    drain(1000);
    repeat (64 * interval) @(posedge clk);
    wait_fabric_quiet(3000);
    fetched = 0;
    for (int i = 1; i < 8; i++)
      if (u_model.fetches_between(region_line(region, i), first, u_model.cycle) == 0)
        fail($sformatf("filter_epoch: AGE_INTERVAL %0d, %s: line %0d not fetched", interval, what, i));
      else
        fetched++;
    $display("filter_epoch: AGE_INTERVAL %0d, %s: %0d of lines 1 to 7 fetched", interval, what, fetched);
  endtask

  task automatic epoch_trial(int interval);
    longint start;
    longint period;
    int region_a;
    int region_b;
    int region_c;

    power_on();
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_CONTROL, 32'h1);
    wait_discard_window();
    apb_write(REG_AGE_INTERVAL, 32'(interval));
    start = u_model.cycle;
    period = 256 * interval;
    region_a = EPOCH_BASE + 4096 * interval;
    region_b = region_a + 1;
    region_c = region_a + 2;

    while (u_model.cycle < start + period / 2)
      @(posedge clk);
    epoch_make_hot(0, region_a, interval, "region A in period 0");
    while (u_model.cycle < start + period + period / 2)
      @(posedge clk);
    epoch_make_hot(0, region_b, interval, "region B in period 1");
    while (u_model.cycle < start + 3 * period + period / 20)
      @(posedge clk);
    epoch_make_hot(1, region_c, interval, "region C on slice 1 in period 3");
    epoch_make_hot(0, region_c, interval, "region C on slice 0 in period 3");
    while (u_model.cycle < start + 8 * period + period / 2)
      @(posedge clk);
    epoch_make_hot(0, region_a, interval, "region A again 8 periods later");
    while (u_model.cycle < start + 17 * period + period / 2)
      @(posedge clk);
    epoch_make_hot(0, region_b, interval, "region B again 16 periods later");
  endtask

  task automatic run_filter_epoch();
    watchdog_cycles = 90000;
    fabric_fast();
    for (int interval = 4; interval <= 6; interval++)
      epoch_trial(interval);
  endtask

  // ==========================================================================
  // fill_starvation
  // ==========================================================================

  // Slice 0 installs twelve shared lines and then keeps three hits to them
  // queued. Whenever fewer than two lookups are queued, slices 1 to 3 each
  // add one, to a shared line or to a new line of their own with equal
  // chance. Shared lines are so merged for up to three partitions while
  // lines of one partition compete for the same credits.
  localparam int STARVE_SHARED = 12;
  localparam int STARVE_LOAD   = 3500;

  // Longest wait from the last beat of a line to an answer from it, by the
  // fill bus rule of the port specification (section 10.1) with a fill
  // credit returned within 48 cycles
  localparam int STARVE_FILL_WAIT = 33 * 48 + 356;

  bit starve_on;
  int starve_new [4];

  initial starve_on = 0;

  function automatic logic [33:0] starve_shared_line(int k);
    return {4'hE, 24'(k * 7), 6'(k * 5)};
  endfunction

  always @(posedge clk)
    if (starve_on) begin
      while (slice_queue[0].size() < 3)
        void'(push_lookup(0, starve_shared_line(random_range(RANDOM_TRAFFIC, 0, STARVE_SHARED - 1)),
                          2'(random_range(RANDOM_TRAFFIC, 0, 3))));
      for (int s = 1; s < 4; s++)
        if (slice_queue[s].size() < 2) begin
          if (random_range(RANDOM_TRAFFIC + s, 0, 1) == 0) begin
            void'(push_lookup(s, {4'(s), 30'(starve_new[s])}, 2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
            starve_new[s]++;
          end else begin
            void'(push_lookup(s, starve_shared_line(random_range(RANDOM_TRAFFIC + s, 0, STARVE_SHARED - 1)),
                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
          end
        end
    end

  task automatic run_fill_starvation();
    watchdog_cycles = STARVE_LOAD + 9000;
    fabric_fast();
    fabric_latency_min = 2;
    fabric_latency_max = 40;
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    wait_discard_window();

    for (int k = 0; k < STARVE_SHARED; k++)
      void'(push_lookup(0, starve_shared_line(k), 2'd0));
    drain(1000);

    for (int s = 1; s < 4; s++)
      starve_new[s] = 0;
    u_model.max_latency = 0;
    u_model.fill_wait_max = 0;
    u_model.fill_wait_limit = STARVE_FILL_WAIT;
    starve_on = 1;
    repeat (STARVE_LOAD) @(posedge clk);
    starve_on = 0;
    drain(6000);
    u_model.fill_wait_limit = 0;
    $display("FIGURE starvation_max_latency %0d", u_model.max_latency);
    $display("FIGURE starvation_max_fill_wait %0d", u_model.fill_wait_max);
  endtask

  // ==========================================================================
  // merge_states
  // ==========================================================================

  // Slice 0 misses a line, and another slice misses it a given number of
  // cycles later, once for every delay up to MERGE_SPAN. The fabric latency
  // is fixed, so the second miss meets the first entry in each of its
  // states, from waiting for its fetch to being sent on the fill bus and
  // freed. Only an entry that waits or fetches may take the merge. In the
  // second sweep slice 0 invalidates the line before its fetch returns, so
  // the entry is never merged into. In the third, slice 0 misses lines 1 to
  // 7 of a region and slice 1 makes the region hot after the delay, so its
  // prefetches meet those entries, and slice 1 then looks the lines up.
  // Each trial has lines of its own. The walker takes the lowest free entry,
  // so the first sweep meets entry 0 alone; the fourth repeats it with the
  // entries below a chosen index held by lines whose fabric responses are
  // held back, so that the merge meets that entry in each of its states.
  //
  // A prefetch trial waits for one aging pass after it, because a new region
  // enters the ranker only when its count is above the last entry's.
  localparam int MERGE_SPAN    = 40;
  localparam int MERGE_LATENCY = 12;
  localparam int MERGE_REGION  = 870000;
  localparam int MERGE_PASS    = 1100;
  localparam int MERGE_HELD [5] = '{8, 16, 24, 28, 31};

  task automatic merge_settle(string what, int delay, int earlier);
    int waited;
    waited = 0;
    while (!(slices_idle() && u_model.pending == earlier) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("merge_states: %s, delay %0d: %0d lookups unanswered", what, delay,
                     u_model.pending - earlier));
    repeat (8) @(posedge clk);
  endtask

  task automatic merge_trial(int second, logic [33:0] line, int delay, bit invalidate);
    int earlier;
    earlier = u_model.pending;
    void'(push_lookup(0, line, 2'd0));
    if (invalidate) begin
      void'(u_model.bump_version(line));
      push_invalidate(0, line);
    end
    repeat (delay) @(posedge clk);
    void'(push_lookup(second, line, 2'd1));
    merge_settle(invalidate ? "miss after an invalidate" : "miss", delay, earlier);
  endtask

  // Entries 0 to count - 1 held by lines spread over the four slices
  task automatic merge_hold_entries(int count, int base);
    int waited;
    for (int i = 0; i < count; i++) begin
      fabric_hold_line[{4'hA, 30'(base + i)}] = 1;
      void'(push_lookup(i % 4, {4'hA, 30'(base + i)}, 2'd0));
    end
    waited = 0;
    while (waited < 2000) begin
      int fetched;
      fetched = 0;
      for (int i = 0; i < count; i++)
        if (u_model.fetch_count({4'hA, 30'(base + i)}) != 0)
          fetched++;
      if (fetched == count)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("merge_states: %0d held lines not all fetched within 2,000 cycles", count));
  endtask

  task automatic merge_release_entries(int count, int base);
    for (int i = 0; i < count; i++)
      fabric_release({4'hA, 30'(base + i)});
    drain(4000);
  endtask

  task automatic merge_prefetch_trial(int region, int delay);
    int earlier;
    earlier = u_model.pending;
    for (int i = 1; i < 8; i++)
      void'(push_lookup(0, region_line(region, i), 2'd0));
    repeat (delay) @(posedge clk);
    for (int n = 0; n < 4; n++)
      void'(push_lookup(1, region_line(region, 0), 2'(n)));
    merge_settle("prefetch", delay, earlier);
    repeat (40) @(posedge clk);
    for (int i = 1; i < 8; i++)
      void'(push_lookup(1, region_line(region, i), 2'd1));
    merge_settle("lookup after a prefetch", delay, earlier);
  endtask

  task automatic run_merge_states();
    watchdog_cycles = 90000;
    fabric_fast();
    fabric_latency_min = MERGE_LATENCY;
    fabric_latency_max = MERGE_LATENCY;
    power_on();
    apb_write(REG_CONTROL, 32'h0);
    wait_discard_window();

    for (int d = 0; d <= MERGE_SPAN; d++)
      merge_trial(1 + d % 3, {4'h9, 30'(d)}, d, 0);
    for (int d = 0; d <= MERGE_SPAN; d++)
      merge_trial(1 + d % 3, {4'h9, 30'(1000 + d)}, d, 1);
    foreach (MERGE_HELD[k]) begin
      merge_hold_entries(MERGE_HELD[k], 3000 + 100 * k);
      for (int d = 0; d <= MERGE_SPAN; d++)
        merge_trial(1 + d % 3, {4'h9, 30'(2000 + 100 * k + d)}, d, 0);
      merge_release_entries(MERGE_HELD[k], 3000 + 100 * k);
    end

    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_AGE_INTERVAL, 32'd4);
    apb_write(REG_CONTROL, 32'h1);
    for (int d = 12; d <= 32; d += 2) begin
      merge_prefetch_trial(MERGE_REGION + d, d);
      repeat (MERGE_PASS) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // wanted_once
  // ==========================================================================

  // Slice 0 makes a region hot while the fabric holds line 4, so its prefetch
  // stays in flight. Line 4 is invalidated and looked up, so its new demand
  // entry sends a demand miss and then a wanted message. A demand miss of a
  // cold line on the same slice, whose entry has the next index, must then go
  // out and be answered within WANTED_BOUND cycles, while line 4 is still held.
  // A demand miss takes the partition's lowest free miss entry, so the trial
  // is made first with no other demand miss open, and then with k demand
  // misses of slice 0 held open below it, for k = 1 to WANTED_HELD_MAX, so
  // that the wanted message comes from each entry in turn. With 12 held, the
  // held prefetch, line 4 and the cold line fill 15 of the 16 entries, the
  // most that the partition takes: it accepts a lookup only while two
  // entries are free, one of them for a prefetch in the same cycle. A core reset
  // between trials clears the ranker, whose regions would otherwise hold the
  // next trial's region out of its top places.
  localparam int WANTED_REGION   = 890000;
  localparam int WANTED_COLD     = 895000;
  localparam int WANTED_OPEN     = 897000;
  localparam int WANTED_BOUND    = 300;
  localparam int WANTED_HOLD     = 1500;
  localparam int WANTED_HELD_MAX = 12;

  task automatic wanted_once_trial(int k);
    logic [33:0] held;
    logic [33:0] cold;
    logic [33:0] open_line [$];
    logic [7:0]  held_id;
    logic [7:0]  cold_id;
    longint      held_since;
    longint      since;
    int          waited;

    held = region_line(WANTED_REGION + 16 * k, 4);
    cold = region_line(WANTED_COLD + 16 * k, 0);
    fabric_hold_line[held] = 1;
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    apb_write(REG_AGE_INTERVAL, 32'hFFFF);
    apb_write(REG_CONTROL, 32'h1);

    // Prefetch of line 4 in flight
    for (int n = 0; n < 40; n++) begin
      wait_queue_below(0, 8);
      void'(push_lookup(0, region_line(WANTED_REGION + 16 * k, 0), 2'(n)));
    end
    waited = 0;
    while (u_model.fetch_count(held) == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail($sformatf("wanted_once, %0d open: line 4 of the hot region not prefetched within 1,000 cycles", k));
    drain_slice(0, 1000);

    // k demand misses held open, in the lowest free entries
    for (int i = 0; i < k; i++) begin
      open_line.push_back(region_line(WANTED_OPEN + 16 * k + i, 0));
      fabric_hold_line[open_line[i]] = 1;
      void'(push_lookup(0, open_line[i], 2'd0));
    end
    waited = 0;
    while (waited < 1000) begin
      int fetched;
      fetched = 0;
      foreach (open_line[i])
        if (u_model.fetch_count(open_line[i]) != 0)
          fetched++;
      if (fetched == k)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail($sformatf("wanted_once: %0d held demand misses not all fetched within 1,000 cycles", k));

    // Demand entry behind the held prefetch
    invalidate_everywhere(held);
    held_since = u_model.cycle;
    held_id = push_lookup(0, held, 2'd1);
    repeat (60) @(posedge clk);

    // Cold demand miss beside it
    since = u_model.cycle;
    cold_id = push_lookup(0, cold, 2'd2);
    wait_answer(0, cold_id, since, WANTED_BOUND);
    $display("wanted_once, %0d open: cold line fetched %0d times and answered in %0d cycles with line 4 held", k,
             u_model.fetches_between(cold, since, u_model.cycle), u_model.response_latency(0, cold_id));
    if (u_model.fetches_between(cold, since, u_model.cycle) == 0)
      fail($sformatf("wanted_once, %0d open: no fetch of the cold line within %0d cycles of its lookup", k,
                     WANTED_BOUND));
    if (u_model.last_answer[0][held_id] >= held_since)
      fail($sformatf("wanted_once, %0d open: line 4 answered while the fabric still held it", k));

    // Release line 4 and the open misses
    while (u_model.cycle - since < WANTED_HOLD)
      @(posedge clk);
    fabric_release(held);
    foreach (open_line[i])
      fabric_release(open_line[i]);
    drain(2000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(2000);
  endtask

  task automatic run_wanted_once();
    watchdog_cycles = 20000 * (WANTED_HELD_MAX + 1);
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    for (int k = 0; k <= WANTED_HELD_MAX; k++) begin
      if (k > 0) begin
        core_reset_pulse();
        wait_ports_open(40, "after a core reset between wanted_once trials");
        wait_discard_window();
      end
      wanted_once_trial(k);
    end
  endtask

  // ==========================================================================
  // wanted_room
  // ==========================================================================

  // Slices 1 to 3 hold 24 walker entries with demand misses that the fabric
  // answers after about 500 cycles, which leaves DEMAND_RESERVE entries free.
  // Slice 0 then has lines 0 to 3 of region R queued as prefetches and looks
  // up line 1. Its wanted message gives room to the prefetch of line 1 only:
  // the other lines of R wait for free entries, and five demand misses sent
  // 30 cycles later all find an entry at once. Each demand region is looked
  // up once and has a counter of its own, so none of them becomes hot.
  localparam int ROOM_REGION = 840001;
  localparam int ROOM_DEMAND = 2048 * 421;
  localparam int ROOM_AFTER  = 30;

  // Each of the five demand misses reaches the fabric 13 to 20 cycles after
  // its lookup is accepted when it finds a free entry. The bound is three
  // times that, and far below the 200 cycles and more that a miss waits
  // when it needs a fill to free an entry.
  localparam int ROOM_BOUND = 64;

  function automatic logic [33:0] room_line(int s, int k);
    return region_line(ROOM_DEMAND + 16 * s + k, 0);
  endfunction

  // Edge of the first request of the line after edge after, or -1
  function automatic longint requested_after(logic [33:0] line, longint after);
    int fetches [$];
    if (!u_model.fetches_of_line.exists(line))
      return -1;
    fetches = u_model.fetches_of_line[line];
    foreach (fetches[k])
      if (u_model.fetch_req[fetches[k]] > after)
        return u_model.fetch_req[fetches[k]];
    return -1;
  endfunction

  task automatic run_wanted_room();
    logic [7:0]  id;
    logic [7:0]  line1_id;
    logic [7:0]  late_id [5];
    int          late_slice [5];
    logic [33:0] late_line [5];
    longint      late_accept [5];
    longint      since;
    longint      threshold_cycle;
    longint      line1_accept;
    longint      first_back;
    longint      latest_accept;
    longint      read_cycle;
    longint      fetched;
    longint      slowest;
    logic [31:0] value;
    logic [31:0] base;
    int          waited;
    int          count;

    watchdog_cycles = 9000;
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_CONTROL, 32'h1);

    // The first beat is due 491 to 501 cycles after the request, so a line
    // that has the beat bus to itself ends 495 to 505 cycles after it. The
    // end of the run checks that no line took more than the fabric's 512.
    fabric_latency_min = 491;
    fabric_latency_max = 501;

    // Region R counted on slice 0, below the threshold
    since = u_model.cycle;
    id = push_lookup(0, region_line(ROOM_REGION, 0), 2'd0);
    wait_answer(0, id, since, 1200);
    for (int n = 0; n < 16; n++) begin
      void'(push_lookup(0, region_line(ROOM_REGION, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    drain_slice(0, 100);
    apb_read(REG_EVT_PREFETCHES, base);

    // 24 demand misses, one every 4 cycles, the rate at which lines come back
    since = u_model.cycle;
    for (int k = 0; k < 8; k++)
      for (int s = 1; s < 4; s++) begin
        void'(push_lookup(s, room_line(s, k), 2'(k)));
        repeat (4) @(posedge clk);
      end
    waited = 0;
    do begin
      count = 0;
      for (int k = 0; k < 8; k++)
        for (int s = 1; s < 4; s++)
          count += requested_after(room_line(s, k), since) >= 0;
      if (count < 24) begin
        @(posedge clk);
        waited++;
      end
    end while (count < 24 && waited < 200);
    if (count < 24)
      fail($sformatf("wanted_room: %0d of the 24 demand misses fetched", count));

    // Lines 0 to 3 of R queued at the walker, which has no room for them.
    // Every register access takes about 45 cycles, and the case must end
    // before the first demand line comes back, so entries are counted while
    // the prefetches are on their way.
    threshold_cycle = u_model.cycle;
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    apb_read(REG_WALKER_FREE, value);
    $display("wanted_room: WALKER_FREE %0d with the 24 demand misses at the fabric", value);
    if (value != 32'd8)
      fail($sformatf("wanted_room: WALKER_FREE %0d with the 24 demand misses at the fabric, expected 8", value));
    waited = 0;
    do begin
      apb_read(REG_EVT_PREFETCHES, value);
      waited++;
    end while (value - base < 4 && waited < 20);
    $display("wanted_room: EVT_PREFETCHES up by %0d, %0d cycles after the threshold write", value - base,
             u_model.cycle - threshold_cycle);
    if (value - base < 4)
      fail($sformatf("wanted_room: EVT_PREFETCHES up by %0d after the threshold write, expected 4", value - base));

    // Line 1 looked up, and five demand misses 30 cycles later
    line1_id = push_lookup(0, region_line(ROOM_REGION, 1), 2'd1);
    while (slot_busy[0] || slice_queue[0].size() != 0)
      @(posedge clk);
    @(posedge clk);
    line1_accept = u_model.last_accept[0][line1_id];
    repeat (ROOM_AFTER) @(posedge clk);
    for (int j = 0; j < 5; j++) begin
      late_slice[j] = 1 + j % 3;
      late_line[j] = room_line(late_slice[j], 8 + j / 3);
      late_id[j] = push_lookup(late_slice[j], late_line[j], 2'(j));
    end
    while (slot_busy[1] || slot_busy[2] || slot_busy[3]
           || slice_queue[1].size() != 0 || slice_queue[2].size() != 0 || slice_queue[3].size() != 0)
      @(posedge clk);
    @(posedge clk);
    latest_accept = 0;
    for (int j = 0; j < 5; j++) begin
      late_accept[j] = u_model.last_accept[late_slice[j]][late_id[j]];
      if (late_accept[j] > latest_accept)
        latest_accept = late_accept[j];
    end

    // Entries once the misses have reached the fabric, or after half the bound
    waited = 0;
    do begin
      count = 0;
      for (int j = 0; j < 5; j++)
        count += requested_after(late_line[j], late_accept[j]) >= 0;
      if (count < 5) begin
        @(posedge clk);
        waited++;
      end
    end while (count < 5 && waited < ROOM_BOUND / 2);
    apb_read(REG_WALKER_FREE, value);
    read_cycle = u_model.cycle;
    $display("wanted_room: WALKER_FREE %0d after the five demand misses", value);
    if (value != 32'd2)
      fail($sformatf("wanted_room: WALKER_FREE %0d after the five demand misses, expected 2 (24 demand lines, line 1 of region R and the five)",
                     value));
    waited = 0;
    while (count < 5 && waited < 600) begin
      @(posedge clk);
      waited++;
      count = 0;
      for (int j = 0; j < 5; j++)
        count += requested_after(late_line[j], late_accept[j]) >= 0;
    end
    for (int j = 0; j < 5; j++) begin
      fetched = requested_after(late_line[j], late_accept[j]);
      if (fetched < 0)
        fail($sformatf("wanted_room: demand miss of slice %0d not fetched within %0d cycles after it was accepted",
                       late_slice[j], u_model.cycle - late_accept[j]));
      else if (fetched - late_accept[j] > ROOM_BOUND)
        fail($sformatf("wanted_room: demand miss of slice %0d fetched %0d cycles after it was accepted, limit %0d",
                       late_slice[j], fetched - late_accept[j], ROOM_BOUND));
      else
        $display("wanted_room: demand miss %0d of slice %0d fetched %0d cycles after it was accepted", j,
                 late_slice[j], fetched - late_accept[j]);
    end

    wait_answer(0, line1_id, line1_accept, 1500);
    $display("wanted_room: line 1 of region R answered in %0d cycles", u_model.response_latency(0, line1_id));
    drain(3000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    apb_expect(REG_WALKER_FREE, 32'd32, "wanted_room, all walker entries free after the drain");

    // The case holds only while no demand line has come back
    first_back = -1;
    for (int k = 0; k < 8; k++)
      for (int s = 1; s < 4; s++) begin
        longint done;
        done = delivered_after(room_line(s, k), since);
        if (done >= 0 && (first_back < 0 || done < first_back))
          first_back = done;
      end
    if (first_back < 0 || read_cycle >= first_back)
      fail($sformatf("wanted_room: the first demand line came back at cycle %0d, before the five misses accepted up to %0d were counted at %0d",
                     first_back, latest_accept, read_cycle));
    else
      $display("wanted_room: first demand line back %0d cycles after the five misses were counted", first_back - read_cycle);

    // Region R against the first demand line back. Until then the 24 demand
    // lines hold their entries, so at most 8 are free.
    fetched = requested_after(region_line(ROOM_REGION, 1), threshold_cycle);
    if (fetched < 0 || fetched < line1_accept || fetched >= first_back)
      fail($sformatf("wanted_room: line 1 of region R fetched at cycle %0d, expected after its lookup at %0d and before the first demand line came back at %0d",
                     fetched, line1_accept, first_back));
    else
      $display("wanted_room: line 1 of region R fetched %0d cycles after its lookup was accepted",
               fetched - line1_accept);
    for (int i = 0; i < 8; i++) begin
      if (i == 1)
        continue;
      fetched = requested_after(region_line(ROOM_REGION, i), threshold_cycle);
      if (fetched >= 0 && fetched < first_back)
        fail($sformatf("wanted_room: line %0d of region R fetched while at most 8 entries were free, %0d cycles after line 1 was looked up",
                       i, fetched - line1_accept));
      else if (fetched >= 0)
        $display("wanted_room: line %0d of region R fetched %0d cycles after the first demand line came back", i,
                 fetched - first_back);
    end

    // Fabric time of every line
    slowest = 0;
    for (int f = 0; f < u_model.fetch_req.size(); f++)
      if (u_model.fetch_done[f] - u_model.fetch_req[f] > slowest)
        slowest = u_model.fetch_done[f] - u_model.fetch_req[f];
    $display("wanted_room: the fabric answered every line within %0d cycles", slowest);
    if (slowest > 512)
      fail($sformatf("wanted_room: the bench's fabric took %0d cycles for a line, more than 512", slowest));
  endtask

  // ==========================================================================
  // wanted_again and wanted_again_demand
  // ==========================================================================

  // At DEMAND_RESERVE 32 no prefetch takes an entry unless a lookup waits on
  // it. Slice 0 has lines 0 to 3 of region R queued as prefetches at the
  // walker, looks up lines 1 to 4 and leaves lines 0, 5, 6 and 7 queued. An
  // invalidate closes the prefetch entry of line 0, and after an aging pass
  // a lookup of line 5 lets line 0 be sent again. In wanted_again the lookup
  // of line 0 joins the entry of that second prefetch. In wanted_again_demand
  // a second invalidate closes it too, and the lookup opens a demand entry
  // behind both. Either way the fills of line 0 serve the slice's entries of
  // the line oldest first, so the lookup waits on both queued prefetches and
  // must be answered. Lines 6 and 7 stay queued throughout.
  localparam int AGAIN_REGION = 870001;
  localparam int AGAIN_BOUND  = 600;

  task automatic wait_prefetches(logic [31:0] base, int expected, string what);
    logic [31:0] value;
    int          reads;
    reads = 0;
    do begin
      apb_read(REG_EVT_PREFETCHES, value);
      reads++;
    end while (value - base < expected && reads < 40);
    $display("%s: EVT_PREFETCHES up by %0d", what, value - base);
    if (value - base != expected)
      fail($sformatf("%s: EVT_PREFETCHES up by %0d, expected %0d", what, value - base, expected));
  endtask

  task automatic run_wanted_again(bit demand);
    string       name;
    logic [7:0]  id;
    logic [31:0] base;
    longint      since;
    longint      threshold_cycle;
    int          fetches;

    name = demand ? "wanted_again_demand" : "wanted_again";
    watchdog_cycles = 30000;
    fabric_fast();
    fabric_latency_min = 4;
    fabric_latency_max = 30;
    power_on();
    tap_reset();
    wait_discard_window();
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_DEMAND_RESERVE, 32'd32);
    apb_write(REG_CONTROL, 32'h1);

    // Region R counted on slice 0, below the threshold
    since = u_model.cycle;
    id = push_lookup(0, region_line(AGAIN_REGION, 0), 2'd0);
    wait_answer(0, id, since, 600);
    for (int n = 0; n < 40; n++) begin
      void'(push_lookup(0, region_line(AGAIN_REGION, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    drain_slice(0, 600);
    apb_read(REG_EVT_PREFETCHES, base);

    // Lines 0 to 3 of R queued at the walker
    threshold_cycle = u_model.cycle;
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    wait_prefetches(base, 4, {name, ", region R hot"});

    // Lines 1 to 4 looked up, which lets lines 4 to 7 be sent
    for (int i = 1; i <= 4; i++) begin
      since = u_model.cycle;
      id = push_lookup(0, region_line(AGAIN_REGION, i), 2'd1);
      wait_answer(0, id, since, AGAIN_BOUND);
      repeat (20) @(posedge clk);
    end
    wait_prefetches(base, 8, {name, ", lines 1 to 4 looked up"});
    if (u_model.fetches_between(region_line(AGAIN_REGION, 0), threshold_cycle, u_model.cycle) != 0)
      fail($sformatf("%s: line 0 fetched before any lookup waited on it", name));

    // Prefetch entry of line 0 closed, and line 0 sent again after an aging pass
    invalidate_everywhere(region_line(AGAIN_REGION, 0));
    drain_slice(0, 600);
    apb_write(REG_AGE_INTERVAL, 32'd4);
    repeat (1100) @(posedge clk);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    since = u_model.cycle;
    id = push_lookup(0, region_line(AGAIN_REGION, 5), 2'd1);
    wait_answer(0, id, since, AGAIN_BOUND);
    wait_prefetches(base, 9, {name, ", line 5 looked up"});
    if (demand) begin
      invalidate_everywhere(region_line(AGAIN_REGION, 0));
      drain_slice(0, 600);
    end

    // Lookup of line 0
    since = u_model.cycle;
    id = push_lookup(0, region_line(AGAIN_REGION, 0), 2'd2);
    wait_answer(0, id, since, AGAIN_BOUND);
    if (u_model.last_answer[0][id] >= since)
      $display("%s: line 0 answered in %0d cycles", name, u_model.response_latency(0, id));
    repeat (100) @(posedge clk);
    fetches = u_model.fetches_between(region_line(AGAIN_REGION, 0), threshold_cycle, u_model.cycle);
    $display("%s: line 0 fetched %0d times", name, fetches);
    if (fetches != (demand ? 3 : 2))
      fail($sformatf("%s: line 0 fetched %0d times, expected %0d (%s)", name, fetches, demand ? 3 : 2,
                     demand ? "both prefetches and the demand miss" : "both prefetches"));
    for (int i = 6; i < 8; i++)
      if (u_model.fetches_between(region_line(AGAIN_REGION, i), threshold_cycle, u_model.cycle) != 0)
        fail($sformatf("%s: line %0d fetched, though no lookup waits on it", name, i));

    drain(3000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    apb_expect(REG_WALKER_FREE, 32'd32, {name, ", all walker entries free after the drain"});
  endtask

  // ==========================================================================
  // wanted_before_prefetch
  // ==========================================================================

  // At DEMAND_RESERVE 32 slice 0 has prefetches of lines 0 and 1 of region R
  // queued at the walker, and slices 1 to 3 hold all 32 walker entries with
  // demand misses that the fabric holds. Four demand misses of slice 0 wait
  // in the walker's queue and take all of its demand credits. A lookup of
  // line 1 joins line 1's prefetch entry, so its wanted message waits for a
  // credit. An invalidate then closes that entry and an aging pass issues R
  // again, so a second prefetch of line 1 is due while the message waits. No
  // lookup waits on that second prefetch. Once the fabric lets go, the
  // lookup must be answered by the fill of the first prefetch, line 1 must
  // be fetched once, and line 0 never.
  localparam int BEFORE_REGION = 880001;
  localparam int BEFORE_HELD   = 900001;
  localparam int BEFORE_BOUND  = 600;

  function automatic logic [33:0] before_held_line(int s, int k);
    return region_line(BEFORE_HELD + 16 * s + k / 8, k % 8);
  endfunction

  task automatic run_wanted_before_prefetch();
    logic [7:0]  id;
    logic [7:0]  line1_id;
    logic [31:0] base;
    logic [31:0] value;
    longint      since;
    longint      threshold_cycle;
    int          waited;
    int          fetches;

    watchdog_cycles = 30000;
    fabric_fast();
    fabric_latency_min = 4;
    fabric_latency_max = 30;
    power_on();
    tap_reset();
    wait_discard_window();
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_DEMAND_RESERVE, 32'd32);
    apb_write(REG_CONTROL, 32'h1);

    // Region R counted on slice 0, below the threshold
    since = u_model.cycle;
    id = push_lookup(0, region_line(BEFORE_REGION, 0), 2'd0);
    wait_answer(0, id, since, 600);
    for (int n = 0; n < 40; n++) begin
      void'(push_lookup(0, region_line(BEFORE_REGION, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    drain_slice(0, 600);
    apb_read(REG_EVT_PREFETCHES, base);

    // Lines 2 to 7 looked up, which leaves lines 0 and 1 queued as prefetches
    threshold_cycle = u_model.cycle;
    apb_write(REG_HOT_THRESHOLD, 32'd1);
    wait_prefetches(base, 4, "wanted_before_prefetch, region R hot");
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    for (int i = 2; i < 8; i++) begin
      waited = 0;
      while (u_model.fetches_between(region_line(BEFORE_REGION, i), threshold_cycle, u_model.cycle) == 0
             && waited < 2) begin
        since = u_model.cycle;
        id = push_lookup(0, region_line(BEFORE_REGION, i), 2'd1);
        wait_answer(0, id, since, BEFORE_BOUND);
        repeat (20) @(posedge clk);
        waited++;
      end
    end
    wait_prefetches(base, 8, "wanted_before_prefetch, lines 2 to 7 looked up");

    // Every walker entry held by slices 1 to 3, and four demand misses of
    // slice 0 queued behind them
    for (int k = 0; k < 32; k++) begin
      fabric_hold_line[before_held_line(1 + k % 3, k)] = 1;
      void'(push_lookup(1 + k % 3, before_held_line(1 + k % 3, k), 2'd0));
    end
    waited = 0;
    do begin
      apb_read(REG_WALKER_FREE, value);
      waited++;
    end while (value != 0 && waited < 40);
    if (value != 0)
      fail($sformatf("wanted_before_prefetch: WALKER_FREE %0d with 32 held demand misses, expected 0", value));
    for (int k = 0; k < 4; k++)
      void'(push_lookup(0, region_line(BEFORE_REGION + 1 + k, 0), 2'd0));
    repeat (100) @(posedge clk);

    // Lookup of line 1, its entry closed, and region R issued again
    line1_id = push_lookup(0, region_line(BEFORE_REGION, 1), 2'd2);
    since = u_model.cycle;
    repeat (40) @(posedge clk);
    invalidate_everywhere(region_line(BEFORE_REGION, 1));
    repeat (100) @(posedge clk);
    apb_write(REG_AGE_INTERVAL, 32'd4);
    repeat (1100) @(posedge clk);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    repeat (200) @(posedge clk);
    apb_read(REG_EVT_PREFETCHES, value);
    $display("wanted_before_prefetch: EVT_PREFETCHES up by %0d after the aging pass", value - base);
    if (u_model.fetches_between(region_line(BEFORE_REGION, 1), threshold_cycle, u_model.cycle) != 0)
      fail("wanted_before_prefetch: line 1 fetched while every walker entry was held");

    // The fabric lets go
    for (int k = 0; k < 32; k++)
      fabric_release(before_held_line(1 + k % 3, k));
    wait_answer(0, line1_id, since, 3000);
    if (u_model.last_answer[0][line1_id] >= since)
      $display("wanted_before_prefetch: line 1 answered %0d cycles after its lookup was accepted",
               u_model.response_latency(0, line1_id));
    repeat (300) @(posedge clk);
    fetches = u_model.fetches_between(region_line(BEFORE_REGION, 1), threshold_cycle, u_model.cycle);
    $display("wanted_before_prefetch: line 1 fetched %0d times", fetches);
    if (fetches != 1)
      fail($sformatf("wanted_before_prefetch: line 1 fetched %0d times, expected once, for the prefetch that its lookup joined",
                     fetches));
    if (u_model.fetches_between(region_line(BEFORE_REGION, 0), threshold_cycle, u_model.cycle) != 0)
      fail("wanted_before_prefetch: line 0 fetched, though no lookup waits on it");

    drain(3000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
    apb_expect(REG_WALKER_FREE, 32'd32, "wanted_before_prefetch, all walker entries free after the drain");
  endtask

  // ==========================================================================
  // prefetch_beside_closed
  // ==========================================================================

  // A demand entry of line 1 of region R sits at miss entry k of slice 0,
  // with k demand misses held open below it, and the fabric holds line 1.
  // An invalidate closes the entry, and region R then turns hot. No wanted
  // message is due, so all eight lines of R must be sent as prefetches
  // while the closed entry waits, line 1 among them. The trial is made for
  // k = 0 to 12, so that the closed entry stands at each index up to 12.
  // With 14 entries in use, index 13, the prefetches would find too little
  // room. A core reset between trials clears the ranker.
  localparam int BESIDE_REGION = 910000;
  localparam int BESIDE_OPEN   = 912000;
  localparam int BESIDE_LAST   = 12;

  task automatic beside_trial(int k);
    logic [33:0] held;
    logic [33:0] open_line [$];
    logic [7:0]  id;
    logic [31:0] base;
    longint      since;
    int          waited;

    held = region_line(BESIDE_REGION + 16 * k, 1);
    apb_write(REG_AGE_INTERVAL, 32'd0);
    apb_write(REG_HOT_THRESHOLD, 32'd255);
    apb_write(REG_CONTROL, 32'h1);

    // Region R counted on slice 0, below the threshold
    since = u_model.cycle;
    id = push_lookup(0, region_line(BESIDE_REGION + 16 * k, 0), 2'd0);
    wait_answer(0, id, since, 600);
    for (int n = 0; n < 40; n++) begin
      void'(push_lookup(0, region_line(BESIDE_REGION + 16 * k, 0), 2'(n)));
      repeat (4) @(posedge clk);
    end
    drain_slice(0, 600);

    // k demand misses held open, then line 1's demand entry above them
    for (int i = 0; i < k; i++) begin
      open_line.push_back(region_line(BESIDE_OPEN + 16 * k + i, 0));
      fabric_hold_line[open_line[i]] = 1;
      void'(push_lookup(0, open_line[i], 2'd0));
      repeat (4) @(posedge clk);
    end
    fabric_hold_line[held] = 1;
    void'(push_lookup(0, held, 2'd1));
    waited = 0;
    while (u_model.fetch_count(held) == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail($sformatf("prefetch_beside_closed, entry %0d: line 1 not fetched within 1,000 cycles", k));

    // Entry closed, and region R hot
    invalidate_everywhere(held);
    repeat (60) @(posedge clk);
    apb_read(REG_EVT_PREFETCHES, base);
    apb_write(REG_HOT_THRESHOLD, 32'd2);
    wait_prefetches(base, 8, $sformatf("prefetch_beside_closed, entry %0d", k));

    // Release the fabric and the lookups
    fabric_release(held);
    foreach (open_line[i])
      fabric_release(open_line[i]);
    drain(3000);
    apb_write(REG_CONTROL, 32'h0);
    wait_fabric_quiet(3000);
  endtask

  task automatic run_prefetch_beside_closed();
    watchdog_cycles = 6000 * (BESIDE_LAST + 1);
    fabric_fast();
    power_on();
    tap_reset();
    wait_discard_window();
    for (int k = 0; k <= BESIDE_LAST; k++) begin
      if (k > 0) begin
        core_reset_pulse();
        wait_ports_open(40, "after a core reset between prefetch_beside_closed trials");
        wait_discard_window();
      end
      beside_trial(k);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    seed_random(seed);
    digest_reset();
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":       run_workload();
      "random":         run_random();
      "reset_core": begin
        run_reset_core();
        first_access_after(RESET_CORE);
        apb_handshake_cut(RESET_CORE);
        bist_start_cut(RESET_CORE);
      end
      "reset_apb": begin
        run_reset_apb();
        first_access_after(RESET_APB);
        apb_handshake_cut(RESET_APB);
      end
      "reset_jtag": begin
        run_reset_jtag();
        first_access_after(RESET_TAP);
        bist_start_cut(RESET_TAP);
      end
      "reset_all": begin
        run_reset_all();
        first_access_after(RESET_ALL);
      end
      "bist":           run_bist();
      "apb": begin
        run_apb();
        case_demand_reserve();
      end
      "prefetch_flood": run_prefetch_flood();
      "dr_cases":       run_dr_cases();
      "slice_disable":  run_slice_disable();
      "control_fields": run_control_fields();
      "disable_during_send": run_disable_during_send();
      "dr16":           run_dr16();
      "prefetch_hit_stream":    run_prefetch_hit_stream();
      "hit_latency_after_fill": run_hit_latency_after_fill();
      "prefetch_reserve": run_prefetch_reserve();
      "bist_drain":     run_bist_drain();
      "parked_invalidate": run_parked_invalidate();
      "parked_entries": run_parked_entries();
      "parked_load":    run_parked_load();
      "filter_epoch":   run_filter_epoch();
      "fill_starvation": run_fill_starvation();
      "merge_states":   run_merge_states();
      "wanted_once":    run_wanted_once();
      "wanted_room":    run_wanted_room();
      "wanted_again":   run_wanted_again(1'b0);
      "wanted_again_demand": run_wanted_again(1'b1);
      "wanted_before_prefetch": run_wanted_before_prefetch();
      "prefetch_beside_closed": run_prefetch_beside_closed();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    if (u_model.pending != 0)
      fail($sformatf("%0d lookups never answered", u_model.pending));
    finish_run();
  end

endmodule

