// ============================================================================
// ctp_ref_model.sv  Reference model and scoreboard of the prefetcher
// ============================================================================

`timescale 1ns/1ps

module ctp_ref_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   l2_req_valid,
  input  logic [3:0]   l2_req_ready,
  input  logic [255:0] l2_req_data,
  input  logic [3:0]   l2_rsp_valid,
  input  logic [31:0]  l2_rsp_id,
  input  logic [255:0] l2_rsp_data,
  input  logic         fab_req_valid,
  input  logic         fab_req_ready,
  input  logic [33:0]  fab_req_addr,
  input  logic [4:0]   fab_req_id,
  input  logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  input  logic [4:0]   fab_rsp_id,
  input  logic         fab_rsp_last
);

  // ==========================================================================
  // Register map
  // ==========================================================================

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

  localparam logic [31:0] ID_VALUE     = 32'h4354_5002;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7D_5A4B;

  function automatic bit reg_exists(logic [11:0] addr);
    return {addr[11:2], 2'b00} <= REG_WALKER_FREE;
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:             return ID_VALUE;
      REG_CONTROL:        return 32'h0000_0001;
      REG_HOT_THRESHOLD:  return 32'h0000_0010;
      REG_AGE_INTERVAL:   return 32'h0000_0040;
      REG_DEMAND_RESERVE: return 32'h0000_0008;
      REG_WALKER_FREE:    return 32'd32;
      default:            return 32'h0;
    endcase
  endfunction

  // Bits that a write sets in a configuration register
  function automatic logic [31:0] reg_field_mask(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_CONTROL:        return 32'h0000_00F3;
      REG_HOT_THRESHOLD:  return 32'h0000_00FF;
      REG_AGE_INTERVAL:   return 32'h0000_FFFF;
      REG_DEMAND_RESERVE: return 32'h0000_003F;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic bit reg_is_counter(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word >= REG_EVT_LOOKUPS && word <= REG_EVT_PREFETCHES;
  endfunction

  // ==========================================================================
  // BIST fail bits
  // ==========================================================================

  // Only the partition part of an instance path (u_slice0 to u_slice3) can be
  // matched, because the instance names below a partition are not specified.
  function automatic logic [37:0] bist_fault_mask(string macro_name, string path_filter);
    logic [37:0] mask;
    int p;
    mask = '0;
    for (p = 0; p < 4; p++) begin
      if (!path_selects_partition(path_filter, p))
        continue;
      if (macro_name == "fakeram_256x64")
        mask[9*p +: 5] = 5'h1F;
      if (macro_name == "fakeram7_64x28")
        mask[9*p+5 +: 4] = 4'hF;
    end

    // Address faults of a run without a path: data bank p and tag array p of
    // partition p
    if (path_filter.len() == 0)
      for (p = 0; p < 4; p++) begin
        mask[9*p+1+p] = 1'b1;
        mask[9*p+5+p] = 1'b1;
      end
    if (path_selects_top(path_filter)) begin
      if (macro_name == "fakeram7_256x32")
        mask[36] = 1'b1;
      if (macro_name == "fakeregfile_128x64")
        mask[37] = 1'b1;
    end
    return mask;
  endfunction

  function automatic bit string_contains(string text, string part);
    int i;
    if (part.len() == 0)
      return 1'b1;
    for (i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit path_selects_partition(string path_filter, int p);
    string name;
    if (path_filter.len() == 0)
      return 1'b1;
    name = $sformatf("u_slice%0d", p);
    return string_contains(name, path_filter) || string_contains(path_filter, name);
  endfunction

  function automatic bit path_selects_top(string path_filter);
    if (path_filter.len() == 0)
      return 1'b1;
    return !string_contains(path_filter, "u_slice");
  endfunction

  // ==========================================================================
  // Versioned fabric memory
  // ==========================================================================

  int unsigned line_version [logic [33:0]];

  function automatic int unsigned version_of(logic [33:0] line);
    if (line_version.exists(line))
      return line_version[line];
    return 0;
  endfunction

  // Called before the invalidates of a line are sent, so that data fetched
  // from then on differs from every older copy.
  function automatic int unsigned bump_version(logic [33:0] line);
    line_version[line] = version_of(line) + 1;
    return line_version[line];
  endfunction

  // Distinct (line, word, version) give distinct words: the mix is a bijection.
  function automatic logic [63:0] tag_word(logic [33:0] line, logic [1:0] word, int unsigned version);
    logic [63:0] x;
    x = {line, word, version[27:0]};
    x = x ^ (x >> 31);
    x = x * 64'h7FB5_D329_728E_A185;
    x = x ^ (x >> 27);
    x = x * 64'h81DA_DEF4_BC2D_D44D;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  longint cycle;
  bit     armed;
  int     errors;
  string  first_error;

  // Reset tracking
  bit     rst_seen_low;
  int     rst_low_edges;
  longint rst_fall_cycle;
  longint rst_rise_cycle;
  int     resets_seen;
  logic [3:0] ready_seen;

  // Fetches seen at the fabric port
  logic [33:0]  fetch_line    [$];
  int unsigned  fetch_version [$];
  longint       fetch_req     [$];
  longint       fetch_done    [$];
  int           fetches_of_line [logic [33:0]][$];
  int           line_in_flight  [logic [33:0]];
  int           id_fetch [32];
  int           id_beats [32];

  // Lookups waiting for their response
  bit           pend_valid  [4][256];
  int           pend_count  [4];
  logic [33:0]  pend_line   [4][256];
  logic [1:0]   pend_word   [4][256];
  longint       pend_floor  [4][256];
  longint       pend_accept [4][256];
  longint       last_accept [4][256];
  longint       last_answer [4][256];
  longint       inv_cycle   [logic [35:0]];
  longint       epoch_cycle;

  // Lookups seen per slice, for the prefetch rules. The sampler's phase is
  // not known, so samples are counted for each of the four phases.
  longint       slice_lookups  [4];
  int           phase_samples  [4][4][2048];
  bit           phase_region   [4][4][logic [30:0]];
  bit           line_seen      [logic [33:0]];
  int           hot_floor;
  longint       prefetch_fetches;

  // Statistics
  longint lookups_accepted;
  longint invalidates_accepted;
  longint responses;
  longint fetches_total;
  longint lines_delivered;
  longint max_latency;
  int     pending;

  // Wait of an answer after the last beat of its line, checked only while
  // the limit is not 0
  longint fill_wait_limit;
  longint fill_wait_max;

  // BIST window, found from the ports
  bit     bist_armed;
  longint ready_low_run;
  longint bist_close_cycle;
  longint bist_open_cycle;
  longint bist_closed_at;
  int     bist_runs;
  bit     bist_window;

  initial begin
    cycle = 0;
    armed = 0;
    errors = 0;
    first_error = "";
    rst_seen_low = 0;
    rst_low_edges = 0;
    rst_fall_cycle = -1;
    rst_rise_cycle = -1;
    resets_seen = 0;
    epoch_cycle = -1;
    lookups_accepted = 0;
    invalidates_accepted = 0;
    responses = 0;
    fetches_total = 0;
    lines_delivered = 0;
    max_latency = 0;
    pending = 0;
    fill_wait_limit = 0;
    fill_wait_max = 0;
    bist_armed = 0;
    ready_low_run = 0;
    bist_close_cycle = -1;
    bist_open_cycle = -1;
    bist_closed_at = -1;
    bist_runs = 0;
    bist_window = 0;
    hot_floor = 16;
    prefetch_fetches = 0;
    for (int s = 0; s < 4; s++)
      slice_lookups[s] = 0;
    for (int i = 0; i < 32; i++) begin
      id_fetch[i] = -1;
      id_beats[i] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      pend_count[s] = 0;
      for (int i = 0; i < 256; i++) begin
        pend_valid[s][i] = 0;
        last_accept[s][i] = -1;
        last_answer[s][i] = -1;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 12)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit is_pending(int slice, int id);
    return pend_valid[slice][id];
  endfunction

  function automatic int fetch_count(logic [33:0] line);
    if (fetches_of_line.exists(line))
      return fetches_of_line[line].size();
    return 0;
  endfunction

  function automatic longint response_latency(int slice, int id);
    if (last_accept[slice][id] < 0 || last_answer[slice][id] < last_accept[slice][id])
      return -1;
    return last_answer[slice][id] - last_accept[slice][id];
  endfunction

  // From a BIST start until the ports reopen, or a core reset, the walker
  // may fetch a line again while an earlier fetch of it is in flight.
  function automatic void note_bist_start();
    bist_armed = 1;
    bist_window = 1;
    ready_low_run = 0;
  endfunction

  // Every line changes in memory at a reset or a BIST run, so that a copy
  // kept across either is seen in its data.
  function automatic void bump_all_versions();
    foreach (line_version[line])
      line_version[line] = line_version[line] + 1;
    foreach (fetches_of_line[line])
      if (!line_version.exists(line))
        line_version[line] = 1;
  endfunction

  // Counters start from zero after a reset or a BIST run
  function automatic void start_epoch();
    epoch_cycle = cycle;
    bump_all_versions();
    for (int s = 0; s < 4; s++)
      for (int phase = 0; phase < 4; phase++) begin
        phase_region[s][phase].delete();
        for (int i = 0; i < 2048; i++)
          phase_samples[s][phase][i] = 0;
      end
  endfunction

  // ==========================================================================
  // Prefetch rules
  // ==========================================================================

  // The bench calls this before every write of HOT_THRESHOLD. The lowest
  // value of the run is kept, because a write cut by a reset may still land.
  function automatic void note_threshold(logic [7:0] value);
    if (int'(value) < hot_floor)
      hot_floor = int'(value);
  endfunction

  function automatic logic [10:0] counter_index(logic [30:0] region);
    return region[10:0] ^ region[21:11] ^ {2'b00, region[30:22]};
  endfunction

  // A ranked region was sampled itself, and its counter, shared with every
  // region of the same index, has taken at least HOT_THRESHOLD samples.
  function automatic bit region_may_be_hot(logic [30:0] region);
    int needed;
    needed = (hot_floor < 1) ? 1 : hot_floor;
    for (int s = 0; s < 4; s++)
      for (int phase = 0; phase < 4; phase++)
        if (phase_region[s][phase].exists(region) && phase_samples[s][phase][counter_index(region)] >= needed)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int most_samples(int s, logic [30:0] region);
    int most;
    most = 0;
    for (int phase = 0; phase < 4; phase++)
      if (phase_samples[s][phase][counter_index(region)] > most)
        most = phase_samples[s][phase][counter_index(region)];
    return most;
  endfunction

  function automatic int fetches_between(logic [33:0] line, longint first, longint last);
    int count;
    count = 0;
    if (fetches_of_line.exists(line))
      foreach (fetches_of_line[line][k])
        if (fetch_req[fetches_of_line[line][k]] >= first && fetch_req[fetches_of_line[line][k]] <= last)
          count++;
    return count;
  endfunction

  // ==========================================================================
  // Checks on each edge
  // ==========================================================================

  function automatic void check_response(int s, int id, logic [63:0] data);
    logic [33:0] line;
    logic [1:0]  word;
    bit          found;
    string       detail;
    longint      fill_wait;

    if (!pend_valid[s][id]) begin
      fail($sformatf("slice %0d response with ID %0d that no waiting lookup has", s, id));
      return;
    end
    line = pend_line[s][id];
    word = pend_word[s][id];
    found = 0;
    if (fetches_of_line.exists(line))
      for (int k = 0; k < fetches_of_line[line].size(); k++) begin
        int f;
        f = fetches_of_line[line][k];
        if (fetch_req[f] > pend_floor[s][id] && fetch_done[f] >= 0 && fetch_done[f] < cycle
            && tag_word(line, word, fetch_version[f]) == data)
          found = 1;
      end
    if (!found) begin
      detail = "no fetch of the line";
      if (fetches_of_line.exists(line))
        for (int k = 0; k < fetches_of_line[line].size(); k++) begin
          int f;
          f = fetches_of_line[line][k];
          if (tag_word(line, word, fetch_version[f]) == data)
            detail = $sformatf("data of the fetch sent at cycle %0d, done at %0d, but the lookup needs one sent after cycle %0d",
                               fetch_req[f], fetch_done[f], pend_floor[s][id]);
        end
      if (detail == "no fetch of the line" && fetch_count(line) > 0)
        detail = $sformatf("data matches none of the %0d fetches of the line", fetch_count(line));
      fail($sformatf("slice %0d ID %0d line %h word %0d (accepted at cycle %0d) answered %h: %s",
                     s, id, line, word, pend_accept[s][id], data, detail));
    end
    fill_wait = cycle - pend_accept[s][id];
    if (fetches_of_line.exists(line))
      foreach (fetches_of_line[line][k])
        if (fetch_done[fetches_of_line[line][k]] >= 0 && cycle - fetch_done[fetches_of_line[line][k]] < fill_wait)
          fill_wait = cycle - fetch_done[fetches_of_line[line][k]];
    if (fill_wait > fill_wait_max)
      fill_wait_max = fill_wait;
    if (fill_wait_limit > 0 && fill_wait > fill_wait_limit)
      fail($sformatf("slice %0d ID %0d line %h (accepted at cycle %0d) answered %0d cycles after the last beat of its line, limit %0d",
                     s, id, line, pend_accept[s][id], fill_wait, fill_wait_limit));
    pend_valid[s][id] = 0;
    pend_count[s]--;
    pending--;
    responses++;
    last_answer[s][id] = cycle;
    if (cycle - pend_accept[s][id] > max_latency)
      max_latency = cycle - pend_accept[s][id];
  endfunction

  function automatic void accept_request(int s, logic [63:0] request);
    logic [33:0] line;
    int          id;
    longint      floor;

    line = request[46:13];
    id = request[55:48];
    if (request[56]) begin
      invalidates_accepted++;
      inv_cycle[{s[1:0], line}] = cycle;
      return;
    end
    if (pend_valid[s][id])
      fail($sformatf("bench reused ID %0d on slice %0d", id, s));
    else
      pend_count[s]++;
    floor = epoch_cycle;
    if (inv_cycle.exists({s[1:0], line}) && inv_cycle[{s[1:0], line}] > floor)
      floor = inv_cycle[{s[1:0], line}];
    pend_valid[s][id] = 1;
    pend_line[s][id] = line;
    pend_word[s][id] = request[12:11];
    pend_floor[s][id] = floor;
    pend_accept[s][id] = cycle;
    last_accept[s][id] = cycle;
    pending++;
    lookups_accepted++;
    phase_samples[s][slice_lookups[s] % 4][counter_index(line[33:3])]++;
    phase_region[s][slice_lookups[s] % 4][line[33:3]] = 1'b1;
    slice_lookups[s]++;
    line_seen[line] = 1'b1;
  endfunction

  function automatic void drop_pending();
    for (int s = 0; s < 4; s++) begin
      pend_count[s] = 0;
      for (int i = 0; i < 256; i++)
        pend_valid[s][i] = 0;
    end
    pending = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Core reset
    if (rst_n !== 1'b1) begin
      if (!rst_seen_low || rst_low_edges == 0) begin
        rst_fall_cycle = cycle;
        resets_seen++;
        if (armed)
          start_epoch();
      end
      rst_seen_low = 1;
      rst_low_edges++;
      bist_window = 0;
      if (rst_low_edges == 4)
        drop_pending();
      for (int s = 0; s < 4; s++)
        slice_lookups[s] = 0;
    end else begin
      if (rst_low_edges > 0) begin
        rst_rise_cycle = cycle;
        armed = 1;
      end
      rst_low_edges = 0;
    end

    if (armed) begin
      // Ports while the core is in reset
      if (rst_n === 1'b0 && (l2_req_ready & l2_req_valid) != 4'h0 && rst_low_edges > 1)
        fail($sformatf("l2 request accepted while rst_n is low (ready %b)", l2_req_ready));
      if (rst_n === 1'b0 && l2_req_ready != 4'h0 && rst_low_edges > 1)
        fail($sformatf("l2_req_ready %b high while rst_n is low", l2_req_ready));
      if (rst_n === 1'b1 && cycle - rst_rise_cycle < 5 && (l2_req_ready & l2_req_valid) != 4'h0)
        fail($sformatf("l2 request accepted %0d cycles after rst_n rose", cycle - rst_rise_cycle));
      if ((rst_n === 1'b0 && rst_low_edges >= 8) || (rst_n === 1'b1 && cycle - rst_rise_cycle < 4)) begin
        if (fab_req_valid !== 1'b0)
          fail($sformatf("fab_req_valid not low while the core is in reset (rst_n %b, %0d edges since it fell, %0d since it rose)",
                         rst_n, rst_low_edges, cycle - rst_rise_cycle));
        if (fab_rsp_ready !== 1'b0)
          fail($sformatf("fab_rsp_ready not low while the core is in reset (rst_n %b, %0d edges since it fell, %0d since it rose)",
                         rst_n, rst_low_edges, cycle - rst_rise_cycle));
      end
      if (rst_n === 1'b1 && cycle - rst_rise_cycle <= 640 && fab_req_valid === 1'b1)
        fail($sformatf("fabric request %0d cycles after rst_n rose, inside the discard window",
                       cycle - rst_rise_cycle));
      // Every port opens soon after the reset, before any miss can fill it
      if (rst_n === 1'b1 && cycle - rst_rise_cycle <= 16)
        for (int s = 0; s < 4; s++)
          ready_seen[s] = (cycle != rst_rise_cycle && ready_seen[s]) || l2_req_ready[s] === 1'b1;
      if (rst_n === 1'b1 && cycle - rst_rise_cycle == 16 && ready_seen != 4'hF)
        fail($sformatf("l2_req_ready of slices %b not high within 16 cycles after rst_n rose", ~ready_seen));
      // The clear at the end of a BIST run counts as a reset here
      if (rst_n === 1'b1 && cycle - rst_rise_cycle >= 8 && fab_rsp_ready !== 1'b1
          && !(bist_armed && ready_low_run > 0))
        fail("fab_rsp_ready low outside reset");

      // BIST window: all ports closed for a long time, then one reopens
      if (bist_armed && rst_n === 1'b1) begin
        if (l2_req_ready == 4'h0) begin
          if (ready_low_run == 0)
            bist_close_cycle = cycle;
          ready_low_run++;
        end else begin
          if (ready_low_run >= 1500) begin
            bist_open_cycle = cycle;
            bist_closed_at = bist_close_cycle;
            bist_runs++;
            bist_window = 0;
            if (pending != 0)
              fail($sformatf("%0d lookups still waiting when the ports reopened after BIST", pending));
            start_epoch();
          end
          ready_low_run = 0;
        end
      end

      // Responses, then requests of this edge
      for (int s = 0; s < 4; s++)
        if (l2_rsp_valid[s] === 1'b1)
          check_response(s, l2_rsp_id[8*s +: 8], l2_rsp_data[64*s +: 64]);
      for (int s = 0; s < 4; s++)
        if (l2_req_valid[s] === 1'b1 && l2_req_ready[s] === 1'b1)
          accept_request(s, l2_req_data[64*s +: 64]);

      // Fabric beats
      if (fab_rsp_valid === 1'b1 && fab_rsp_ready === 1'b1) begin
        int f;
        f = id_fetch[fab_rsp_id];
        if (f < 0)
          fail($sformatf("fabric beat for ID %0d, which has no request in flight", fab_rsp_id));
        else begin
          id_beats[fab_rsp_id]++;
          if (fab_rsp_last === 1'b1) begin
            fetch_done[f] = cycle;
            lines_delivered++;
            line_in_flight[fetch_line[f]] = line_in_flight[fetch_line[f]] - 1;
            id_fetch[fab_rsp_id] = -1;
            id_beats[fab_rsp_id] = 0;
          end
        end
      end

      // Fabric requests
      if (fab_req_valid === 1'b1 && fab_req_ready === 1'b1) begin
        int f;
        logic [33:0] line;
        line = fab_req_addr;
        if (id_fetch[fab_req_id] >= 0)
          fail($sformatf("fabric request reuses ID %0d before its four beats were accepted", fab_req_id));
        if (line_in_flight.exists(line) && line_in_flight[line] > 0 && !bist_window)
          fail($sformatf("second fetch of line %h sent while an earlier one is in flight", line));
        if (!line_seen.exists(line)) begin
          prefetch_fetches++;
          if (!region_may_be_hot(line[33:3]))
            fail($sformatf("fetch of line %h, which no slice looked up, in region %h that no slice made hot (threshold %0d, samples at most %0d %0d %0d %0d)",
                           line, line[33:3], hot_floor, most_samples(0, line[33:3]), most_samples(1, line[33:3]),
                           most_samples(2, line[33:3]), most_samples(3, line[33:3])));
        end
        f = fetch_line.size();
        fetch_line.push_back(line);
        fetch_version.push_back(version_of(line));
        fetch_req.push_back(cycle);
        fetch_done.push_back(-1);
        fetches_of_line[line].push_back(f);
        if (line_in_flight.exists(line))
          line_in_flight[line] = line_in_flight[line] + 1;
        else
          line_in_flight[line] = 1;
        id_fetch[fab_req_id] = f;
        id_beats[fab_req_id] = 0;
        fetches_total++;
      end
    end
  end

endmodule
