// ============================================================================
// ctp_miss_table.sv  Miss entries, waiting requests and miss port
// ============================================================================

module ctp_miss_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l2_lookup,
  input  logic        l2_invalidate,
  input  logic        l2_hit,
  input  logic [33:0] l2_line,
  input  logic [1:0]  l2_word,
  input  logic [7:0]  l2_id,

  output logic [4:0]  free_entries,
  output logic [5:0]  free_waiters,
  output logic [3:0]  free_invalidates,
  input  logic        entry_room,
  output logic [15:0] entry_open,

  input  logic        pf_valid,
  input  logic [33:0] pf_line,
  output logic        pf_ready,

  input  logic        claim_valid,
  input  logic        claim_cancel,
  input  logic [33:0] claim_line,
  output logic        claim_found,
  output logic [3:0]  claim_entry,
  output logic        claim_open,
  output logic        claim_demand,

  input  logic        seal_valid,
  input  logic [3:0]  seal_entry,

  input  logic        answer_start,
  input  logic [3:0]  answer_entry,
  input  logic        answer_buffer,
  input  logic        answer_install,
  output logic        answer_done,
  output logic        answer_valid,
  output logic [7:0]  answer_id,
  output logic [1:0]  answer_word,
  output logic        answer_line_buffer,
  input  logic        answer_taken,
  output logic        answer_more,
  output logic        answer_many,

  output logic        miss_valid,
  output logic [1:0]  miss_kind,
  output logic [33:0] miss_addr,
  input  logic [2:0]  miss_credit,
  output logic        evt_prefetch,
  output logic        busy
);

  localparam int ENTRIES = 16;
  localparam int WAITERS = 32;
  localparam int QUEUE   = 8;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] unsent;
  logic [ENTRIES-1:0] claimed;
  logic [ENTRIES-1:0] sealed;
  logic [ENTRIES-1:0] demand_origin;
  logic [ENTRIES-1:0] wanted;
  logic [5:0]         count [ENTRIES];
  logic [33:0]        line [ENTRIES];

  // older[f][e] is set when entry f was allocated before entry e
  logic [ENTRIES-1:0] older [ENTRIES];

  assign entry_open = in_use & open;

  // --------------------------------------------------------------------------
  // Waiter pool
  // --------------------------------------------------------------------------

  logic [WAITERS-1:0] waiter_valid;
  logic [3:0]         waiter_entry [WAITERS];
  logic [7:0]         waiter_id [WAITERS];
  logic [1:0]         waiter_word [WAITERS];

  // --------------------------------------------------------------------------
  // Free entries and waiter slots
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] first_free;
  logic [3:0]         first_free_index;
  logic [ENTRIES-1:0] last_free;
  logic [WAITERS-1:0] waiter_free;
  logic [4:0]         waiter_free_index;

  // lowest and highest free entry
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_free_reversed;
  logic [ENTRIES-1:0] last_free_reversed;

  assign entry_free  = ~in_use;
  assign first_free  = entry_free & (~entry_free + 16'd1);
  assign waiter_free = ~waiter_valid & (waiter_valid + 32'd1);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_free_reversed[e] = entry_free[ENTRIES-1-e];
    end
  end

  assign last_free_reversed = entry_free_reversed & (~entry_free_reversed + 16'd1);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      last_free[e] = last_free_reversed[ENTRIES-1-e];
    end
  end

  always_comb begin
    first_free_index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_free[e]) begin
        first_free_index = first_free_index | 4'(e);
      end
    end
  end

  always_comb begin
    waiter_free_index = 5'd0;
    for (int w = 0; w < WAITERS; w++) begin
      if (waiter_free[w]) begin
        waiter_free_index = waiter_free_index | 5'(w);
      end
    end
  end

  always_comb begin
    free_entries = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_entries = free_entries + {4'd0, ~in_use[e]};
    end
  end

  always_comb begin
    free_waiters = 6'd0;
    for (int w = 0; w < WAITERS; w++) begin
      free_waiters = free_waiters + {5'd0, ~waiter_valid[w]};
    end
  end

  // --------------------------------------------------------------------------
  // Lookup and invalidate at L2
  // --------------------------------------------------------------------------

  // Sealed entries take no new waiters. A lookup that misses joins the one
  // unsealed open entry of its line, or opens a new demand entry.
  logic [ENTRIES-1:0] l2_match;
  logic [ENTRIES-1:0] l2_open;
  logic [ENTRIES-1:0] l2_join;
  logic               lookup_miss;
  logic               do_join;
  logic               do_allocate;
  logic [ENTRIES-1:0] target;
  logic [3:0]         target_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      l2_match[e] = in_use[e] & (line[e] == l2_line);
    end
  end

  assign l2_open     = l2_match & open;
  assign l2_join     = l2_open & ~sealed;
  assign lookup_miss = l2_lookup & ~l2_hit;
  assign do_join     = lookup_miss & (|l2_join);
  assign do_allocate = lookup_miss & ~(|l2_join);
  assign target      = do_join ? l2_join : (do_allocate ? first_free : '0);

  // A sent prefetch of the line that no lookup waits on, open or closed by
  // an invalidate. Its fill comes to the oldest entry of the line, so a new
  // demand entry of the line waits for the walker to take that prefetch.
  logic [ENTRIES-1:0] count_zero;
  logic               l2_parked;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count_zero[e] = count[e] == 6'd0;
    end
  end

  assign l2_parked = |(l2_match & ~demand_origin & ~unsent & ~claimed & count_zero);

  always_comb begin
    target_index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (target[e]) begin
        target_index = target_index | 4'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message state
  // --------------------------------------------------------------------------

  logic [33:0]        queue_line [QUEUE];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic               send_invalidate;
  logic               send_demand;
  logic               send_wanted;
  logic [ENTRIES-1:0] demand_pending;
  logic [ENTRIES-1:0] demand_first;
  logic [33:0]        demand_line;

  // --------------------------------------------------------------------------
  // Prefetch intake
  // --------------------------------------------------------------------------

  logic        pf_held;
  logic [33:0] pf_held_line;
  logic        pf_drop;
  logic        pf_wanted;
  logic        pf_conflict;
  logic        pf_send;
  logic        pf_consume;
  logic [2:0]  credit [3];

  // A prefetch waits while a wanted message of its line is unsent. The
  // walker marks every queued prefetch of the message's line, and no lookup
  // waits on a prefetch sent after the message's lookup.
  always_comb begin
    pf_drop = 1'b0;
    pf_wanted = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_use[e] && line[e] == pf_held_line) begin
        if (open[e]) begin
          pf_drop = 1'b1;
        end
        if (wanted[e]) begin
          pf_wanted = 1'b1;
        end
      end
    end
  end

  assign pf_conflict = (lookup_miss | l2_invalidate) & (l2_line == pf_held_line);
  assign pf_send     = pf_held & ~pf_drop & ~pf_wanted & ~pf_conflict & entry_room & (credit[1] != 3'd0) &
                       (queue_count == 4'd0) & ~send_demand;
  assign pf_consume  = pf_held & ~pf_conflict & (pf_drop | pf_send);
  assign pf_ready    = ~pf_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_held <= 1'b0;
    end else if (pf_valid && !pf_held) begin
      pf_held <= 1'b1;
    end else if (pf_consume) begin
      pf_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid && !pf_held) begin
      pf_held_line <= pf_line;
    end
  end

  // --------------------------------------------------------------------------
  // Fill claims
  // --------------------------------------------------------------------------

  // A fill serves the oldest entry of its line whose miss has been sent and
  // that no earlier fill has claimed.
  logic [ENTRIES-1:0] claim_candidate;
  logic [ENTRIES-1:0] claim_eligible;
  logic [ENTRIES-1:0] waiting_now;
  logic               claim_waiters;
  logic               convert;
  logic               cancel_free;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      claim_candidate[e] = in_use[e] & ~claimed[e] & ~unsent[e] & (line[e] == claim_line);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      claim_eligible[e] = claim_candidate[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (claim_candidate[f] && older[f][e]) begin
          claim_eligible[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    claim_entry = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (claim_eligible[e]) begin
        claim_entry = claim_entry | 4'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting_now[e] = (count[e] != 6'd0) | (lookup_miss & l2_join[e]);
    end
  end

  assign claim_found   = |claim_eligible;
  assign claim_open    = open[claim_entry];
  assign claim_demand  = demand_origin[claim_entry];
  assign claim_waiters = waiting_now[claim_entry];
  assign convert       = claim_valid & claim_found & claim_cancel & claim_waiters;
  assign cancel_free   = claim_valid & claim_found & claim_cancel & ~claim_waiters;

  // --------------------------------------------------------------------------
  // Answer engine
  // --------------------------------------------------------------------------

  // Answers may start before the install is done. The entry is freed only
  // once it is sealed, so no waiter can join it later and its index is not
  // reused while its tag write is still in the pipeline.
  logic               answer_active;
  logic               active_install;
  logic [3:0]         active_entry;
  logic [WAITERS-1:0] answer_match;
  logic               pick;
  logic               finish;

  always_comb begin
    for (int w = 0; w < WAITERS; w++) begin
      answer_match[w] = waiter_valid[w] & (waiter_entry[w] == active_entry);
    end
  end

  logic [WAITERS-1:0] pick_first;
  logic [7:0]         pick_id;
  logic [1:0]         pick_word;

  assign pick_first = answer_match & (~answer_match + 32'd1);

  always_comb begin
    pick_id   = 8'd0;
    pick_word = 2'd0;
    for (int w = 0; w < WAITERS; w++) begin
      if (pick_first[w]) begin
        pick_id   = pick_id | waiter_id[w];
        pick_word = pick_word | waiter_word[w];
      end
    end
  end

  assign pick   = answer_active & (|answer_match) & (~answer_valid | answer_taken);
  assign finish = answer_active & (count[active_entry] == 6'd0) & ~answer_valid & (sealed[active_entry] | ~active_install);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_active <= 1'b0;
      answer_valid  <= 1'b0;
      answer_done   <= 1'b0;
    end else begin
      answer_done <= finish;
      if (answer_start) begin
        answer_active <= 1'b1;
      end else if (finish) begin
        answer_active <= 1'b0;
      end
      if (pick) begin
        answer_valid <= 1'b1;
      end else if (answer_taken) begin
        answer_valid <= 1'b0;
      end
    end
  end

  // Answers still to be picked for the active entry, a cycle late, so that
  // the request port can clear a run of response slots for a long wait list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_more <= 1'b0;
      answer_many <= 1'b0;
    end else begin
      answer_more <= answer_active & (count[active_entry] > 6'd1);
      answer_many <= answer_active & (count[active_entry] > 6'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_start) begin
      active_entry       <= answer_entry;
      active_install     <= answer_install;
      answer_line_buffer <= answer_buffer;
    end
    if (pick) begin
      answer_id   <= pick_id;
      answer_word <= pick_word;
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] pf_target;
  logic [ENTRIES-1:0] count_up;
  logic [ENTRIES-1:0] count_down;

  assign pf_target = pf_send ? last_free : '0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count_up[e]   = lookup_miss & target[e];
      count_down[e] = pick & (active_entry == 4'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use        <= '0;
      open          <= '0;
      unsent        <= '0;
      claimed       <= '0;
      sealed        <= '0;
      demand_origin <= '0;
      wanted        <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        count[e] <= 6'd0;
        older[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin

        // allocation
        if (do_allocate && first_free[e]) begin
          in_use[e]        <= 1'b1;
          open[e]          <= 1'b1;
          unsent[e]        <= 1'b1;
          claimed[e]       <= 1'b0;
          sealed[e]        <= 1'b0;
          demand_origin[e] <= 1'b1;
        end
        if (pf_target[e]) begin
          in_use[e]        <= 1'b1;
          open[e]          <= 1'b1;
          unsent[e]        <= 1'b0;
          claimed[e]       <= 1'b0;
          sealed[e]        <= 1'b0;
          demand_origin[e] <= 1'b0;
        end
        // The first lookup that joins a prefetch's entry, or that opens a
        // demand entry behind a prefetch of its line, asks the walker to take
        // that prefetch as a demand miss.
        if (do_allocate && first_free[e]) begin
          wanted[e] <= l2_parked;
        end else if (pf_target[e]) begin
          wanted[e] <= 1'b0;
        end else if (lookup_miss && l2_join[e] && !demand_origin[e] && !unsent[e] && !claimed[e] && count_zero[e]) begin
          wanted[e] <= 1'b1;
        end

        if ((do_allocate && first_free[e]) || pf_target[e]) begin
          older[e] <= '0;
          for (int f = 0; f < ENTRIES; f++) begin
            older[f][e] <= in_use[f];
          end
        end

        // invalidate closes the open entries of its line
        if (l2_invalidate && l2_open[e]) begin
          open[e] <= 1'b0;
        end

        // claims
        if (claim_valid && claim_eligible[e] && !claim_cancel) begin
          claimed[e] <= 1'b1;
        end
        if (convert && claim_eligible[e]) begin
          unsent[e]   <= 1'b1;
        end
        if (cancel_free && claim_eligible[e]) begin
          in_use[e] <= 1'b0;
        end

        if (seal_valid && seal_entry == 4'(e)) begin
          sealed[e] <= 1'b1;
        end

        if (finish && active_entry == 4'(e)) begin
          in_use[e] <= 1'b0;
        end

        // waiter count
        if (do_allocate && first_free[e]) begin
          count[e] <= 6'd1;
        end else if (pf_target[e]) begin
          count[e] <= 6'd0;
        end else if (count_up[e] && !count_down[e]) begin
          count[e] <= count[e] + 6'd1;
        end else if (count_down[e] && !count_up[e]) begin
          count[e] <= count[e] - 6'd1;
        end
      end

      // message sent
      for (int e = 0; e < ENTRIES; e++) begin
        // A demand entry sends its miss first and its wanted message after
        // it. A cancel can turn the entry of a wanted message into a demand
        // miss in the same cycle.
        if (send_demand && demand_first[e]) begin
          if (send_wanted) begin
            wanted[e] <= 1'b0;
          end else begin
            unsent[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (do_allocate && first_free[e]) begin
        line[e] <= l2_line;
      end else if (pf_target[e]) begin
        line[e] <= pf_held_line;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waiter update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid <= '0;
    end else begin
      for (int w = 0; w < WAITERS; w++) begin
        if (lookup_miss && waiter_free[w]) begin
          waiter_valid[w] <= 1'b1;
        end else if (pick && pick_first[w]) begin
          waiter_valid[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_miss) begin
      waiter_entry[waiter_free_index] <= target_index;
      waiter_id[waiter_free_index]    <= l2_id;
      waiter_word[waiter_free_index]  <= l2_word;
    end
  end

  // --------------------------------------------------------------------------
  // Message selection
  // --------------------------------------------------------------------------

  // Invalidates leave in the order accepted. Demand misses and prefetches
  // wait while an invalidate is queued, so no miss overtakes an invalidate
  // that was accepted before it. A wanted message leaves by the demand path
  // and spends no credit.
  assign demand_pending = in_use & (unsent | wanted);
  assign demand_first   = demand_pending & (~demand_pending + 16'd1);
  assign send_wanted    = send_demand & ~(|(demand_first & unsent));

  always_comb begin
    demand_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (demand_first[e]) begin
        demand_line = demand_line | line[e];
      end
    end
  end

  assign send_invalidate  = (queue_count != 4'd0) & (credit[2] != 3'd0);
  assign send_demand      = (queue_count == 4'd0) & (demand_pending != '0) & (credit[0] != 3'd0);
  assign free_invalidates = 4'(QUEUE) - queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head  <= queue_head + {2'd0, send_invalidate};
      queue_tail  <= queue_tail + {2'd0, l2_invalidate};
      queue_count <= queue_count + {3'd0, l2_invalidate} - {3'd0, send_invalidate};
    end
  end

  always_ff @(posedge clk) begin
    if (l2_invalidate) begin
      queue_line[queue_tail] <= l2_line;
    end
  end

  // --------------------------------------------------------------------------
  // Miss port
  // --------------------------------------------------------------------------

  logic [2:0] credit_return;
  logic [2:0] spent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 3'd0;
    end else begin
      credit_return <= miss_credit;
    end
  end

  assign spent[0] = send_demand & ~send_wanted;
  assign spent[1] = pf_send;
  assign spent[2] = send_invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        credit[k] <= 3'd4;
      end
      miss_valid   <= 1'b0;
      miss_kind    <= 2'd0;
      evt_prefetch <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        credit[k] <= credit[k] - {2'd0, spent[k]} + {2'd0, credit_return[k]};
      end
      miss_valid   <= send_invalidate | send_demand | pf_send;
      miss_kind    <= send_invalidate ? 2'd2 : (send_demand ? {send_wanted, send_wanted} : 2'd1);
      evt_prefetch <= pf_send;
    end
  end

  always_ff @(posedge clk) begin
    if (send_invalidate) begin
      miss_addr <= queue_line[queue_head];
    end else if (send_demand) begin
      miss_addr <= demand_line;
    end else begin
      miss_addr <= pf_held_line;
    end
  end

  assign busy = (|in_use) | (queue_count != 4'd0) | pf_held | miss_valid | answer_valid;

endmodule
