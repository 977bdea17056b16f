// ============================================================================
// ctp_req_port.sv  L2 request port and lookup pipeline entry
// ============================================================================

module ctp_req_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l2_req_valid,
  input  logic [63:0] l2_req_data,
  output logic        l2_req_ready,
  input  logic        hold,

  input  logic [4:0]  free_entries,
  input  logic [5:0]  free_waiters,
  input  logic [3:0]  free_invalidates,
  input  logic        l1_lookup,
  input  logic        l1_invalidate,
  input  logic        l2_lookup,
  input  logic        l2_invalidate,
  output logic        entry_room,

  input  logic        slot_valid,
  input  logic        slot_probe,
  input  logic        slot_tagwrite,
  input  logic [33:0] slot_line,
  input  logic [1:0]  slot_way,
  input  logic        slot_buffer,
  input  logic [3:0]  slot_entry,
  input  logic        answer_waiting,
  input  logic        answer_more,
  input  logic        answer_many,
  input  logic        l2_hit,

  output logic        l0_lookup,
  output logic        l0_invalidate,
  output logic        l0_probe,
  output logic        l0_tagwrite,
  output logic [33:0] l0_line,
  output logic [1:0]  l0_word,
  output logic [7:0]  l0_id,
  output logic [1:0]  l0_way,
  output logic        l0_buffer,
  output logic [3:0]  l0_entry,

  output logic        acc_valid,
  output logic [30:0] acc_region,
  output logic        busy
);

  localparam int DEPTH = 2;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The port register is the L0 stage. Its request goes to the tag arrays in
  // the next cycle unless a fill slot or an older buffered request goes first.
  logic        port_valid;
  logic        port_invalidate;
  logic [33:0] port_line;
  logic [1:0]  port_word;
  logic [7:0]  port_id;
  logic        port_lookup;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= l2_req_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_invalidate <= l2_req_data[56];
    port_id         <= l2_req_data[55:48];
    port_line       <= l2_req_data[46:13];
    port_word       <= l2_req_data[12:11];
  end

  assign port_lookup = port_valid & ~port_invalidate;

  assign acc_valid  = port_lookup;
  assign acc_region = port_line[33:3];

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Holds requests displaced by fill slots. Entry 0 is the oldest. Two
  // entries suffice, because ready admits a request only while the buffer
  // and the port together hold at most one.
  logic [1:0]  buffer_count;
  logic        buffer_invalidate [DEPTH];
  logic [33:0] buffer_line [DEPTH];
  logic [1:0]  buffer_word [DEPTH];
  logic [7:0]  buffer_id [DEPTH];

  logic        buffer_empty;
  logic        next_lookup;
  logic        bubble;
  logic        take_slot;
  logic        from_buffer;
  logic        push;
  logic        pop;
  logic [1:0]  buffer_next;
  logic [1:0]  push_index;

  // An answer held back by a hit in L3 gets a free L3 slot by holding the
  // next lookup back for a cycle, because otherwise back-to-back hits could
  // keep the response register busy indefinitely. A long wait list gets one
  // such slot for each answer not yet covered by a free slot in L1 or L2, so
  // that its line buffer slot is freed in about as many cycles as it has
  // answers, and later fills are not held at the top.
  logic hole_l1;
  logic hole_l2;
  logic bubble_one;
  logic bubble_two;
  logic bubble_three;

  assign buffer_empty = buffer_count == 2'd0;
  assign next_lookup  = buffer_empty ? port_lookup : ~buffer_invalidate[0];
  assign hole_l1      = ~l1_lookup;
  assign hole_l2      = ~l2_lookup | ~l2_hit;
  assign bubble_one   = answer_waiting & ~hole_l1 & ~hole_l2;
  assign bubble_two   = answer_waiting & answer_more & ~(hole_l1 & hole_l2);
  assign bubble_three = answer_waiting & answer_many;
  assign bubble       = next_lookup & (bubble_one | bubble_two | bubble_three);
  assign take_slot    = slot_valid | bubble;
  assign from_buffer  = ~take_slot & ~buffer_empty;
  assign push         = port_valid & (take_slot | ~buffer_empty);
  assign pop          = from_buffer;
  assign buffer_next  = buffer_count + {1'b0, push} - {1'b0, pop};
  assign push_index   = pop ? buffer_count - 2'd1 : buffer_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_index == 2'(i)) begin
        buffer_invalidate[i] <= port_invalidate;
        buffer_line[i]       <= port_line;
        buffer_word[i]       <= port_word;
        buffer_id[i]         <= port_id;
      end else if (pop && i < DEPTH - 1) begin
        buffer_invalidate[i] <= buffer_invalidate[i+1];
        buffer_line[i]       <= buffer_line[i+1];
        buffer_word[i]       <= buffer_word[i+1];
        buffer_id[i]         <= buffer_id[i+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue to the tag arrays
  // --------------------------------------------------------------------------

  // This mux drives the tag array pins directly, so it stays flat: a fill
  // slot, else the buffer head, else the port register. Way, line buffer and
  // entry matter to fill slots alone, and word and ID to lookups alone.
  logic issue_port;

  assign issue_port = ~take_slot & buffer_empty;

  assign l0_lookup     = (from_buffer & ~buffer_invalidate[0]) | (issue_port & port_lookup);
  assign l0_invalidate = (from_buffer & buffer_invalidate[0]) | (issue_port & port_valid & port_invalidate);
  assign l0_probe      = slot_valid & slot_probe;
  assign l0_tagwrite   = slot_valid & slot_tagwrite;

  always_comb begin
    if (take_slot) begin
      l0_line = slot_line;
    end else if (buffer_empty) begin
      l0_line = port_line;
    end else begin
      l0_line = buffer_line[0];
    end
  end

  assign l0_word   = buffer_empty ? port_word : buffer_word[0];
  assign l0_id     = buffer_empty ? port_id : buffer_id[0];
  assign l0_way    = slot_way;
  assign l0_buffer = slot_buffer;
  assign l0_entry  = slot_entry;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Requests accepted and not yet decided, counted from registers. Each bound
  // leaves room for a request accepted at the coming edge, and the entry
  // bound also for a prefetch that takes an entry in the same cycle.
  // Invalidates need room in their queue only. A lookup in L2 is already
  // decided when it hits, and takes no entry or waiter slot.
  //
  // Ready falls unless the buffer will be empty when the next request that
  // ready admits reaches the port, so each slot that displaces a request
  // costs one refused cycle and the buffer drains behind it. A buffer left
  // standing would delay every later hit of a back-to-back stream.
  logic [3:0] buffer_lookups;
  logic [3:0] buffer_invalidates;
  logic [3:0] undecided;
  logic [3:0] undecided_invalidates;
  logic [5:0] need;
  logic [5:0] need_waiters;
  logic [4:0] need_invalidates;
  logic       buffer_room;
  logic       waiter_room;
  logic       invalidate_room;
  logic [1:0] start_q;

  always_comb begin
    buffer_lookups     = 4'd0;
    buffer_invalidates = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (2'(i) < buffer_count) begin
        if (buffer_invalidate[i]) begin
          buffer_invalidates = buffer_invalidates + 4'd1;
        end else begin
          buffer_lookups = buffer_lookups + 4'd1;
        end
      end
    end
  end

  assign undecided             = buffer_lookups + {3'd0, port_lookup} + {3'd0, l1_lookup} + {3'd0, l2_lookup & ~l2_hit};
  assign undecided_invalidates = buffer_invalidates + {3'd0, port_valid & port_invalidate} + {3'd0, l1_invalidate} + {3'd0, l2_invalidate};
  assign need                  = {2'd0, undecided} + {5'd0, ready_q} + 6'd2;
  assign need_waiters          = {2'd0, undecided} + {5'd0, ready_q} + 6'd1;
  assign need_invalidates      = {1'b0, undecided_invalidates} + {4'd0, ready_q} + 5'd1;

  assign buffer_room     = ({1'b0, buffer_next} + {2'd0, ready_q}) <= 3'd1;
  assign entry_room      = {1'b0, free_entries} >= need;
  assign waiter_room     = free_waiters >= need_waiters;
  assign invalidate_room = {1'b0, free_invalidates} >= need_invalidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      start_q <= {start_q[0], 1'b1};
      ready_q <= start_q[1] & ~hold & buffer_room & entry_room & waiter_room & invalidate_room;
    end
  end

  assign l2_req_ready = ready_q;

  assign busy = port_valid | ~buffer_empty;

endmodule
