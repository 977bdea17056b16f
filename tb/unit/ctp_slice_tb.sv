// ============================================================================
// ctp_slice_tb.sv  Unit testbench of the partition lookup path
// ============================================================================

`timescale 1ns / 1ps

module ctp_slice_tb;

  // --------------------------------------------------------------------------
  // Clock and partition
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        l2_req_valid = 1'b0;
  logic        l2_req_ready;
  logic [63:0] l2_req_data = '0;
  logic        l2_rsp_valid;
  logic [7:0]  l2_rsp_id;
  logic [63:0] l2_rsp_data;
  logic        miss_valid;
  logic [1:0]  miss_kind;
  logic [33:0] miss_addr;
  logic [2:0]  miss_credit = '0;
  logic        fill_valid = 1'b0;
  logic        fill_kind = 1'b0;
  logic [33:0] fill_addr = '0;
  logic [1:0]  fill_beat = '0;
  logic [63:0] fill_data = '0;
  logic        fill_credit;
  logic        cfg_hold = 1'b0;
  logic        bist_start = 1'b0;
  logic        evt_lookup;
  logic        evt_hit;
  logic        evt_install;
  logic        evt_prefetch;
  logic        evt_idle;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic [7:0]  scan_out;

  always #0.588 clk = ~clk;

  ctp_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_data       (l2_req_data),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .miss_valid        (miss_valid),
    .miss_kind         (miss_kind),
    .miss_addr         (miss_addr),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_kind         (fill_kind),
    .fill_addr         (fill_addr),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .cfg_prefetch_en   (1'b0),
    .cfg_hold          (cfg_hold),
    .cfg_hot_threshold (8'd16),
    .cfg_age_interval  (16'd64),
    .evt_lookup        (evt_lookup),
    .evt_hit           (evt_hit),
    .evt_install       (evt_install),
    .evt_prefetch      (evt_prefetch),
    .evt_idle          (evt_idle),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .scan_mode         (1'b0)
  );

  // Prefetches are driven straight into the miss table.
  logic        tb_pf_valid = 1'b0;
  logic [33:0] tb_pf_line = '0;

  logic [33:0] prefetch_queue [$];

  initial begin
    force dut.pf_valid = tb_pf_valid;
    force dut.pf_line  = tb_pf_line;
  end

  // The forced line can lag the driving variable by a cycle in the
  // simulator, so valid is raised only once the partition sees the line.
  always @(posedge clk) begin
    if (tb_pf_valid && dut.pf_ready) begin
      void'(prefetch_queue.pop_front());
    end
    if (prefetch_queue.size() != 0) begin
      tb_pf_line  <= prefetch_queue[0];
      tb_pf_valid <= !(tb_pf_valid && dut.pf_ready) && dut.pf_line == prefetch_queue[0];
    end else begin
      tb_pf_valid <= 1'b0;
    end
  end

  int cycle = 0;
  int errors = 0;

  // Outputs are watched from the third cycle after a reset ends, when the
  // partition's own reset register has passed the release.
  int  reset_count = 0;
  bit  live;

  always @(posedge clk) begin
    reset_count <= rst_n ? reset_count + (reset_count < 3) : 0;
  end

  assign live = reset_count == 3;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Request driver
  // --------------------------------------------------------------------------

  typedef struct {
    logic        invalidate;
    logic [33:0] line;
    logic [1:0]  word;
  } request_t;

  request_t    request_queue [$];
  int          gap_percent = 0;
  logic [7:0]  free_ids [$];
  logic [33:0] id_line [256];
  logic [1:0]  id_word [256];
  int          id_accepted [256];
  int          id_invalidated [256];
  bit          id_busy [256];
  int          last_invalidate [logic [33:0]];
  int          accepted_lookups = 0;
  int          invalidate_times [$];
  int          last_accept = 0;
  int          answered = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      free_ids.push_back(8'(i));
    end
  end

  function automatic logic [63:0] pack(request_t r, logic [7:0] id);
    logic [63:0] word;
    word        = '0;
    word[46:13] = r.line;
    word[12:11] = r.word;
    word[55:48] = id;
    word[56]    = r.invalidate;
    return word;
  endfunction

  logic [7:0] pending_id;

  // An invalidate and a lookup of one line can be sent a set number of
  // cycles after the last beat of that line reaches the partition.
  bit          inject_armed = 1'b0;
  logic [33:0] inject_line;
  int          inject_delay;
  int          inject_countdown = -1;

  always @(posedge clk) begin
    if (inject_armed && fill_valid && !fill_kind && fill_beat == 2'd3 && fill_addr == inject_line) begin
      inject_armed     = 1'b0;
      inject_countdown = inject_delay;
    end
    if (inject_countdown == 0) begin
      request_t r;
      r.invalidate = 1'b0;
      r.line       = inject_line;
      r.word       = 2'd2;
      request_queue.push_front(r);
      r.invalidate = 1'b1;
      request_queue.push_front(r);
    end
    if (inject_countdown >= 0) begin
      inject_countdown--;
    end
  end

  always @(posedge clk) begin
    if (l2_req_valid && l2_req_ready) begin
      request_t r;
      r = request_queue.pop_front();
      if (r.invalidate) begin
        last_invalidate[r.line] = cycle;
      end else begin
        void'(free_ids.pop_front());
        id_busy[pending_id]        = 1'b1;
        id_line[pending_id]        = r.line;
        id_word[pending_id]        = r.word;
        id_accepted[pending_id]    = cycle;
        id_invalidated[pending_id] = last_invalidate.exists(r.line) ? last_invalidate[r.line] : -1;
        accepted_lookups++;
      end
      last_accept = cycle;
    end
    if (request_queue.size() != 0 && free_ids.size() != 0 && $urandom_range(99) >= gap_percent) begin
      pending_id    = free_ids[0];
      l2_req_valid <= 1'b1;
      l2_req_data  <= pack(request_queue[0], pending_id);
    end else begin
      l2_req_valid <= 1'b0;
    end
  end

  task automatic lookup(logic [33:0] line, logic [1:0] word);
    request_t r;
    r.invalidate = 1'b0;
    r.line       = line;
    r.word       = word;
    request_queue.push_back(r);
  endtask

  task automatic invalidate(logic [33:0] line);
    request_t r;
    r.invalidate = 1'b1;
    r.line       = line;
    r.word       = 2'd0;
    request_queue.push_back(r);
  endtask

  // --------------------------------------------------------------------------
  // Walker model
  // --------------------------------------------------------------------------

  // A beat carries {line, fetch number, word}. Fetches of one line are
  // delivered in the order their misses arrived.
  typedef struct {
    logic [33:0] line;
    int          number;
    int          due;
    bit          cancel;
    bit          led;
  } fetch_t;

  fetch_t fetches [$];
  int     fetch_sent [int];
  int     fetch_number = 0;
  int     fetch_latency = 20;
  int     fetch_jitter = 0;
  int     cancel_percent = 0;
  int     credit_hold_percent = 0;
  int     cancel_lead = -1;
  bit     credit_stop [3] = '{1'b0, 1'b0, 1'b0};
  int     credit_pending [3];
  int     fill_credits = 2;
  int     misses [4];
  bit     prefetched [logic [33:0]];
  int     beat = 0;
  fetch_t sending;
  bit     walker_stall = 1'b0;

  // No miss leaves while an invalidate that has passed the pipeline before
  // it is still queued.
  always @(posedge clk) begin
    if (live && miss_valid && miss_kind == 2'd2) begin
      void'(invalidate_times.pop_front());
    end
    if (live && miss_valid && miss_kind != 2'd2 && invalidate_times.size() != 0 && invalidate_times[0] <= cycle - 2) begin
      $error("miss for line %h sent after the invalidate decided at cycle %0d", miss_addr, invalidate_times[0]);
      errors++;
    end
    if (live && dut.u_tag_cache.l2_invalidate) begin
      invalidate_times.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    // A wanted message (kind 3) takes no credit and asks for no fetch.
    if (live && miss_valid) begin
      misses[miss_kind]++;
      if (miss_kind != 2'd3) begin
        credit_pending[miss_kind]++;
      end
      if (miss_kind == 2'd1) begin
        prefetched[miss_addr] = 1'b1;
      end
      if (miss_kind == 2'd0 || miss_kind == 2'd1) begin
        fetch_t f;
        f.line   = miss_addr;
        f.number = fetch_number;
        f.due    = cycle + fetch_latency + $urandom_range(fetch_jitter);
        f.cancel = (miss_kind == 2'd1) && ($urandom_range(99) < cancel_percent);
        f.led    = 1'b0;
        fetch_sent[fetch_number] = cycle;
        fetch_number++;
        fetches.push_back(f);
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (credit_pending[k] != 0 && $urandom_range(99) >= credit_hold_percent && !credit_stop[k]) begin
        miss_credit[k] <= 1'b1;
        credit_pending[k]--;
      end else begin
        miss_credit[k] <= 1'b0;
      end
    end
  end

  function automatic logic [63:0] beat_data(logic [33:0] line, int number, int word);
    return {line, 28'(number), 2'(word)};
  endfunction

  always @(posedge clk) begin
    if (live && fill_credit) begin
      fill_credits++;
    end
    if (beat != 0) begin
      fill_valid <= 1'b1;
      fill_kind  <= 1'b0;
      fill_addr  <= sending.line;
      fill_beat  <= 2'(beat);
      fill_data  <= beat_data(sending.line, sending.number, beat);
      beat = (beat + 1) % 4;
    end else begin
      int pick;
      pick = -1;
      if (!walker_stall && fill_credits != 0) begin
        for (int i = 0; i < fetches.size(); i++) begin
          bit older_same;
          older_same = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (fetches[j].line == fetches[i].line) begin
              older_same = 1'b1;
            end
          end
          if (pick < 0 && !older_same && fetches[i].due <= cycle) begin
            pick = i;
          end
        end
      end
      // A lookup of the line can be sent a set number of cycles ahead of a
      // cancel, to meet the cancel in the miss table.
      if (pick >= 0 && fetches[pick].cancel && cancel_lead >= 0 && !fetches[pick].led) begin
        request_t r;
        r.invalidate = 1'b0;
        r.line       = fetches[pick].line;
        r.word       = 2'd3;
        request_queue.push_front(r);
        fetches[pick].led = 1'b1;
        fetches[pick].due = cycle + cancel_lead;
        pick = -1;
      end
      if (pick >= 0) begin
        sending = fetches[pick];
        fetches.delete(pick);
        fill_credits--;
        fill_valid <= 1'b1;
        fill_kind  <= sending.cancel;
        fill_addr  <= sending.line;
        fill_beat  <= 2'd0;
        fill_data  <= beat_data(sending.line, sending.number, 0);
        beat = sending.cancel ? 0 : 1;
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response checks
  // --------------------------------------------------------------------------

  logic [255:0] installed [logic [33:0]];
  logic [63:0]  hit_expect [256];
  bit           hit_seen [256];
  int           hits = 0;
  int           installs = 0;
  bit           strict_latency = 1'b0;
  bit           settled_latency = 1'b0;
  int           last_install = -1;

  always @(posedge clk) begin
    if (live && dut.u_tag_cache.install) begin
      installed[dut.u_tag_cache.l2_line] = dut.u_tag_cache.install_data;
      installs++;
      last_install = cycle;
    end
    if (live && dut.u_tag_cache.l2_lookup && dut.u_tag_cache.l2_hit) begin
      logic [7:0] id;
      id = dut.u_tag_cache.l2_id;
      if (!installed.exists(dut.u_tag_cache.l2_line)) begin
        $error("hit on line %h that was never installed", dut.u_tag_cache.l2_line);
        errors++;
      end else begin
        hit_expect[id] = installed[dut.u_tag_cache.l2_line][64*dut.u_tag_cache.l2_word +: 64];
      end
      hit_seen[id] = 1'b1;
      hits++;
    end
  end

  always @(posedge clk) begin
    if (live && l2_rsp_valid) begin
      logic [7:0]  id;
      logic [33:0] line;
      int          number;
      id     = l2_rsp_id;
      line   = l2_rsp_data[63:30];
      number = int'(l2_rsp_data[29:2]);
      if (!id_busy[id]) begin
        $error("response with id %0d that is not outstanding", id);
        errors++;
      end else begin
        if (line != id_line[id] || l2_rsp_data[1:0] != id_word[id]) begin
          $error("id %0d: data %h is not line %h word %0d", id, l2_rsp_data, id_line[id], id_word[id]);
          errors++;
        end
        if (id_invalidated[id] >= 0 && fetch_sent[number] <= id_invalidated[id]) begin
          $error("id %0d: data of fetch %0d older than the invalidate at cycle %0d", id, number, id_invalidated[id]);
          errors++;
        end
        if (hit_seen[id]) begin
          if (l2_rsp_data != hit_expect[id]) begin
            $error("id %0d: hit returned %h, last installed word is %h", id, l2_rsp_data, hit_expect[id]);
            errors++;
          end
          if (cycle - id_accepted[id] < 5 || (strict_latency && cycle - id_accepted[id] != 5)
              || (settled_latency && id_accepted[id] > last_install && cycle - id_accepted[id] != 5)) begin
            $error("id %0d: hit answered %0d cycles after acceptance", id, cycle - id_accepted[id]);
            errors++;
          end
        end
        id_busy[id]  = 1'b0;
        hit_seen[id] = 1'b0;
        free_ids.push_back(id);
        answered++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 4 && cycle - start < limit) begin
      @(posedge clk);
      if (request_queue.size() == 0 && prefetch_queue.size() == 0 && answered == accepted_lookups && fetches.size() == 0 && beat == 0 && evt_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (cycle - start >= limit) begin
      $error("not drained after %0d cycles: %0d lookups accepted, %0d answered", limit, accepted_lookups, answered);
      errors++;
    end
  endtask

  task automatic prefetch(logic [33:0] line);
    prefetch_queue.push_back(line);
  endtask

  task automatic expect_count(string what, int got, int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  function automatic logic [33:0] line_of(int set, int tag);
    return {28'(tag), 6'(set)};
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int low_buffer = 0;
  int low_entry = 0;
  int low_waiter = 0;
  int low_message = 0;
  int low_total = 0;
  bit measure = 1'b0;
  logic [3:0] reason;

  always @(posedge clk) begin
    if (measure && request_queue.size() != 0 && !l2_req_ready) begin
      low_total++;
      if (!reason[0]) low_buffer++;
      if (!reason[1]) low_entry++;
      if (!reason[2]) low_waiter++;
      if (!reason[3]) low_message++;
    end
    reason = {dut.u_req_port.invalidate_room, dut.u_req_port.waiter_room, dut.u_req_port.entry_room, dut.u_req_port.buffer_room};
  end

  int miss_start;
  int install_start;
  int cancelled_start;
  int late_start;
  int cancelled_seen;
  int late_seen;

  // rare cases, counted in the coverage section
  int cover_convert = 0;
  int cover_closed_claim = 0;
  int cover_chain = 0;
  int cover_cancelled_install = 0;
  int cover_late_invalidate = 0;
  int cover_shadowed = 0;
  int cover_bubble = 0;
  int cover_present = 0;

  int lookups_start;
  int window;

  // Request cycles refused while the port is offered a request
  bit count_refused = 1'b0;
  int refused = 0;
  int prefetch_start;
  int refused_start;

  always @(posedge clk) begin
    if (count_refused && l2_req_valid && !l2_req_ready) begin
      refused++;
    end
  end

  initial begin
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);

    // hits at 5 cycles
    $display("test: hits");
    for (int t = 0; t < 4; t++) begin
      lookup(line_of(3, 100 + t), 2'(t));
    end
    drain(500);
    miss_start     = misses[0];
    strict_latency = 1'b1;
    for (int i = 0; i < 64; i++) begin
      lookup(line_of(3, 100 + i % 4), 2'(i));
    end
    drain(500);
    strict_latency = 1'b0;
    expect_count("demand misses while hitting", misses[0] - miss_start, 0);

    // several waiters on one miss
    $display("test: waiters");
    miss_start = misses[0];
    for (int i = 0; i < 12; i++) begin
      lookup(line_of(9, 7), 2'(i));
    end
    drain(500);
    expect_count("demand misses for one line", misses[0] - miss_start, 1);

    // conflict misses in one set with eviction
    $display("test: evictions");
    for (int i = 0; i < 40; i++) begin
      lookup(line_of(12, 200 + i % 6), 2'(i));
    end
    drain(2000);

    // invalidate against a pending entry
    $display("test: invalidate pending");
    miss_start    = misses[0];
    install_start = installs;
    fetch_latency = 60;
    lookup(line_of(20, 1), 2'd1);
    lookup(line_of(20, 1), 2'd2);
    wait_cycles(20);
    invalidate(line_of(20, 1));
    wait_cycles(10);
    lookup(line_of(20, 1), 2'd3);
    drain(1000);
    expect_count("demand misses around the invalidate", misses[0] - miss_start, 2);
    expect_count("installs around the invalidate", installs - install_start, 1);
    fetch_latency = 20;

    // Invalidates swept across the install of a demand fill, from its claim
    // to after its seal. The sweep must meet the tag write in flight (the
    // install is cancelled) and the cycle after the data write (the line is
    // cleared again).
    cancelled_seen = 0;
    late_seen      = 0;
    for (int delay = 0; delay < 8; delay++) begin
      $display("test: invalidate during install, delay %0d", delay);
      cancelled_start = cover_cancelled_install;
      late_start      = cover_late_invalidate;
      for (int i = 0; i < 4; i++) begin
        lookup(line_of(22, 50 + i), 2'd0);
      end
      drain(1000);
      miss_start    = misses[0];
      install_start = installs;
      inject_line   = line_of(22, 3 + delay);
      inject_delay  = delay;
      inject_armed  = 1'b1;
      lookup(inject_line, 2'd0);
      drain(1000);
      lookup(inject_line, 2'd1);
      drain(1000);
      expect_count("demand misses around the install", misses[0] - miss_start, 2);
      if (cover_cancelled_install != cancelled_start) begin
        cancelled_seen++;
      end
      if (cover_late_invalidate != late_start) begin
        late_seen++;
      end
      if (installs - install_start < 1 || installs - install_start > 2) begin
        $error("installs around the invalidate: %0d, expected 1 or 2", installs - install_start);
        errors++;
      end
      if (dut.u_tag_cache.evt_hit) begin
        $error("unexpected hit");
      end
    end
    if (cancelled_seen == 0 || late_seen == 0) begin
      $error("invalidate sweep: %0d cancelled installs, %0d late invalidates, both must occur", cancelled_seen, late_seen);
      errors++;
    end

    // lookups at full rate while their line is installed
    $display("test: lookups during install");
    miss_start    = misses[0];
    fetch_latency = 4;
    for (int i = 0; i < 100; i++) begin
      lookup(line_of(23, 9), 2'(i));
    end
    drain(1000);
    expect_count("demand misses for one line", misses[0] - miss_start, 1);
    fetch_latency = 20;

    // invalidate of a present line
    $display("test: invalidate present");
    miss_start = misses[0];
    invalidate(line_of(3, 100));
    lookup(line_of(3, 100), 2'd0);
    drain(500);
    expect_count("demand misses after invalidate", misses[0] - miss_start, 1);

    // prefetch, lookup waiting on it, and a cancel that turns it into a demand
    $display("test: prefetch and cancel");
    miss_start     = misses[0];
    install_start  = installs;
    cancel_percent = 100;
    fetch_latency  = 40;
    prefetch(line_of(30, 5));
    wait_cycles(4);
    lookup(line_of(30, 5), 2'd2);
    prefetch(line_of(31, 5));
    drain(1000);
    expect_count("prefetches sent", misses[1], 2);
    expect_count("demand misses after the cancel", misses[0] - miss_start, 1);
    expect_count("installs after the cancel", installs - install_start, 1);
    cancel_percent = 0;

    // a lookup that joins a prefetch entry in the cycle its cancel is taken
    $display("test: lookup meets cancel");
    cancel_percent = 100;
    for (int lead = 0; lead < 8; lead++) begin
      miss_start  = misses[0];
      cancel_lead = lead;
      prefetch(line_of(33, 40 + lead));
      drain(1000);
      expect_count("demand misses after a cancel met by a lookup", misses[0] - miss_start, 1);
    end
    cancel_lead    = -1;
    cancel_percent = 0;

    // prefetch of a present line installs nothing
    $display("test: prefetch of a present line");
    install_start = installs;
    prefetch(line_of(30, 5));
    drain(500);
    expect_count("installs of a present line", installs - install_start, 0);

    // DR-4: full-rate lookups on one bank while lines are filled
    $display("test: full-rate lookups during fills");
    fetch_latency = 10;
    for (int i = 0; i < 8; i++) begin
      lookup(line_of(40 + i, 1), 2'd1);
    end
    drain(500);
    install_start = installs;
    lookups_start = accepted_lookups;
    window        = cycle;
    window        = cycle + 1;
    measure       = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      lookup(line_of(40 + i % 8, 1), 2'd1);
      if (i % 16 == 0) begin
        lookup(line_of(48 + i / 16 % 16, 2 + i / 256), 2'd1);
      end
    end
    drain(5000);
    window = last_accept - window;
    measure = 1'b0;
    $display("ready low %0d: buffer %0d entry %0d waiter %0d invalidate %0d", low_total, low_buffer, low_entry, low_waiter, low_message);
    $display("FIGURE lookups_per_kcycle %0d", (accepted_lookups - lookups_start) * 1000 / window);
    $display("FIGURE installs_per_kcycle %0d", (installs - install_start) * 1000 / window);
    if (installs - install_start < 100) begin
      $error("only %0d lines installed during full-rate lookups", installs - install_start);
      errors++;
    end

    // DR-11: back-to-back misses that fill the miss table
    $display("test: miss table full");
    walker_stall = 1'b1;
    miss_start   = misses[0];
    for (int i = 0; i < 40; i++) begin
      lookup(line_of(i, 900 + i), 2'(i));
    end
    wait_cycles(200);
    if (dut.u_miss_table.free_entries > 5'd2 && request_queue.size() != 0) begin
      $error("ready low with %0d free entries", dut.u_miss_table.free_entries);
      errors++;
    end
    walker_stall = 1'b0;
    drain(3000);
    expect_count("demand misses for 40 lines", misses[0] - miss_start, 40);

    // the same with prefetches competing for the last entries
    $display("test: miss table full with prefetches");
    walker_stall = 1'b1;
    for (int i = 0; i < 40; i++) begin
      lookup(line_of(i, 700 + i), 2'(i));
      if (i % 3 == 0) begin
        prefetch(line_of(i, 800 + i));
      end
    end
    wait_cycles(200);
    walker_stall = 1'b0;
    drain(3000);

    // invalidates with their credits held back
    $display("test: invalidate queue full");
    credit_stop[2] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      invalidate(line_of(i, 3));
      lookup(line_of(i, 5), 2'd0);
    end
    wait_cycles(100);
    if (request_queue.size() == 0) begin
      $error("invalidates accepted beyond their queue");
      errors++;
    end
    credit_stop[2] = 1'b0;
    drain(3000);

    // random traffic on a few sets
    $display("test: random");
    fetch_jitter   = 30;
    cancel_percent = 30;
    gap_percent    = 20;
    for (int i = 0; i < 3000; i++) begin
      int kind;
      logic [33:0] line;
      kind = $urandom_range(99);
      line = line_of($urandom_range(3), $urandom_range(9));
      if (kind < 6) begin
        invalidate(line);
      end else if (kind < 9) begin
        prefetch(line);
      end else begin
        lookup(line, 2'($urandom_range(3)));
      end
      if (i % 64 == 0) begin
        drain(3000);
      end
    end
    drain(5000);

    // dense random traffic on two sets, with few drains
    $display("test: random dense");
    gap_percent    = 5;
    fetch_latency  = 8;
    fetch_jitter   = 40;
    cancel_percent = 50;
    credit_hold_percent = 93;
    for (int i = 0; i < 4000; i++) begin
      int kind;
      logic [33:0] line;
      kind = $urandom_range(99);
      line = line_of($urandom_range(1), $urandom_range(6));
      if (kind < 8) begin
        invalidate(line);
      end else if (kind < 14) begin
        prefetch(line);
      end else begin
        lookup(line, 2'($urandom_range(3)));
      end
      if (i % 1000 == 999) begin
        drain(5000);
      end
    end
    drain(5000);
    credit_hold_percent = 0;
    gap_percent    = 0;
    cancel_percent = 0;
    fetch_jitter   = 0;
    fetch_latency  = 20;

    // a prefetch of a line that a stream of hits looks up
    $display("test: prefetch during hits of its line");
    lookup(line_of(3, 100), 2'd0);
    drain(500);
    prefetch_start = misses[1];
    for (int i = 0; i < 300; i++) begin
      lookup(line_of(3, 100), 2'(i));
    end
    wait_cycles(40);
    prefetch(line_of(3, 100));
    wait_cycles(40);
    if (request_queue.size() == 0) begin
      $error("hit stream ended before the prefetch was checked");
      errors++;
    end
    expect_count("prefetches sent during hits of their line", misses[1] - prefetch_start, 1);
    drain(1000);

    // A demand fill and then a prefetch fill installed during a stream of
    // hits. Every hit accepted after the install is answered in 5 cycles,
    // and the port refuses one request cycle for each install slot.
    $display("test: hits after an install");
    for (int i = 0; i < 4; i++) begin
      lookup(line_of(5, 300 + i), 2'd0);
    end
    drain(500);
    for (int k = 0; k < 2; k++) begin
      install_start   = installs;
      refused_start   = refused;
      count_refused   = 1'b1;
      settled_latency = 1'b1;
      for (int i = 0; i < 600; i++) begin
        lookup(line_of(5, 300 + i % 4), 2'(i));
        if (i == 100 && k == 0) begin
          lookup(line_of(61, 77), 2'd1);
        end
      end
      if (k == 1) begin
        wait_cycles(100);
        prefetch(line_of(62, 78));
      end
      drain(2000);
      count_refused   = 1'b0;
      settled_latency = 1'b0;
      expect_count("installs during the hit stream", installs - install_start, 1);
      expect_count("request cycles refused for the install", refused - refused_start, k + 1);
    end

    // Misses held at the walker leave exactly as many free entries as a
    // stream of hits needs when its lookup in L2 is not counted.
    $display("test: hits with the miss table near full");
    walker_stall = 1'b1;
    for (int i = 0; i < 11; i++) begin
      lookup(line_of(40 + i, 5000 + i), 2'd0);
    end
    while (request_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    expect_count("free miss entries", dut.u_miss_table.free_entries, 5);
    refused_start = refused;
    count_refused = 1'b1;
    for (int i = 0; i < 200; i++) begin
      lookup(line_of(5, 300 + i % 4), 2'(i));
    end
    while (request_queue.size() != 0) begin
      @(posedge clk);
    end
    count_refused = 1'b0;
    expect_count("request cycles refused to hits with five free entries", refused - refused_start, 0);
    walker_stall = 1'b0;
    drain(3000);

    // BIST on the nine macros, then a reset and lookups that must all miss
    $display("test: bist");
    cfg_hold = 1'b1;
    drain(1000);
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    window = cycle;
    while (!bist_done && cycle - window < 5000) begin
      @(posedge clk);
    end
    if (!bist_done || bist_fail != 9'd0) begin
      $error("BIST done %0d, fail %b after %0d cycles", bist_done, bist_fail, cycle - window);
      errors++;
    end
    $display("BIST took %0d cycles", cycle - window);
    rst_n <= 1'b0;
    wait_cycles(4);
    rst_n    <= 1'b1;
    cfg_hold = 1'b0;
    for (int k = 0; k < 3; k++) begin
      credit_pending[k] = 0;
    end
    fill_credits = 2;
    wait_cycles(8);
    miss_start = misses[0];
    for (int i = 0; i < 8; i++) begin
      lookup(line_of(3, 100 + i % 4), 2'(i));
    end
    drain(1000);
    expect_count("demand misses after BIST", misses[0] - miss_start, 4);

    $display("lookups %0d, answered %0d, hits %0d, installs %0d, misses %0d/%0d/%0d", accepted_lookups, answered, hits, installs, misses[0], misses[1], misses[2]);
    if (errors == 0 && answered == accepted_lookups) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Coverage of rare cases
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (dut.u_miss_table.convert) cover_convert++;
    if (dut.claim_valid && dut.claim_found && !dut.claim_cancel && !dut.claim_open) cover_closed_claim++;
    if (dut.claim_valid && $countones(dut.u_miss_table.claim_candidate) > 1) cover_chain++;
    if (dut.u_tag_cache.l2_tagwrite && !dut.u_tag_cache.install) cover_cancelled_install++;
    if (dut.u_tag_cache.late_invalidate) cover_late_invalidate++;
    if (dut.u_tag_cache.shadowed && dut.u_tag_cache.l1_lookup) cover_shadowed++;
    if (dut.u_req_port.bubble && !dut.slot_valid) cover_bubble++;
    if (dut.u_tag_cache.l2_probe && dut.u_tag_cache.l2_hit) cover_present++;
  end

  final begin
    $display("cover: convert %0d, closed claim %0d, chain %0d, cancelled install %0d, late invalidate %0d, shadowed %0d, bubble %0d, present %0d",
             cover_convert, cover_closed_claim, cover_chain, cover_cancelled_install, cover_late_invalidate, cover_shadowed, cover_bubble, cover_present);
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (live && dut.u_req_port.push && !dut.u_req_port.pop && dut.u_req_port.buffer_count == dut.u_req_port.DEPTH) begin
      $error("request pushed into a full input buffer");
      errors++;
    end
    if (live && dut.u_miss_table.free_entries > 5'd16) begin
      $error("entry count out of range");
      errors++;
    end
    if (live && dut.u_miss_table.do_allocate && dut.u_miss_table.first_free == '0) begin
      $error("lookup missed with no free miss entry");
      errors++;
    end
    if (live && dut.u_miss_table.lookup_miss && dut.u_miss_table.waiter_free == '0) begin
      $error("lookup missed with no free waiter slot");
      errors++;
    end
    if (live && dut.u_tag_cache.l2_invalidate && dut.u_miss_table.free_invalidates == 4'd0) begin
      $error("invalidate with its queue full");
      errors++;
    end
    if (live && $isunknown({l2_req_ready, l2_rsp_valid, miss_valid, miss_kind, fill_credit, evt_lookup, evt_hit, evt_install, evt_prefetch, evt_idle, bist_done, bist_fail})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (live && l2_rsp_valid && $isunknown({l2_rsp_id, l2_rsp_data})) begin
      $error("response with unknown id or data");
      errors++;
    end
    if (live && miss_valid && $isunknown(miss_addr)) begin
      $error("miss with unknown address");
      errors++;
    end
    if (live && miss_valid && miss_kind == 2'd3 && !prefetched.exists(miss_addr)) begin
      $error("wanted message for line %h, which had no prefetch", miss_addr);
      errors++;
    end
  end

  initial begin
    #2000000;
    $error("time-out");
    $finish;
  end

endmodule
