// ============================================================================
// ctp_miss_entries.sv  Walker miss entries with merge and hold-back
// ============================================================================

module ctp_miss_entries (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Message in S1, decided in S2
    input  logic              s1_valid,
    input  logic [1:0]        msg_partition,
    input  logic [1:0]        msg_kind,
    input  logic [33:0]       msg_line,
    input  logic              filter_hit,
    input  logic [5:0]        cfg_demand_reserve,
    input  logic              drain,
    output logic              s2_valid,
    output logic              room_demand,
    output logic              room_prefetch,
    output logic [5:0]        free_count,

    // Fabric port
    output logic [31:0]       fetch_ready,
    input  logic [31:0]       fetch_grant,
    input  logic              rsp_valid,
    input  logic [31:0]       rsp_select,
    input  logic              rsp_last,
    output logic              rsp_accept,
    output logic [1:0]        rsp_beat,

    // Fill bus
    output logic [31:0]       send_ready,
    input  logic [31:0]       send_grant,
    input  logic              free_valid,
    input  logic [4:0]        free_index,

    // Entry fields
    output logic [31:0][33:0] entry_line,
    output logic [31:0][3:0]  entry_targets,
    output logic [31:0]       entry_cancel
);

    localparam logic [1:0] KIND_PREFETCH   = 2'd1;
    localparam logic [1:0] KIND_INVALIDATE = 2'd2;

    localparam logic [1:0] STATE_IDLE  = 2'd0;
    localparam logic [1:0] STATE_FETCH = 2'd1;
    localparam logic [1:0] STATE_FULL  = 2'd2;
    localparam logic [1:0] STATE_SEND  = 2'd3;

    // ------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------

    logic [31:0]       valid_q;
    logic [31:0][33:0] line_q;
    logic [31:0][3:0]  targets_q;
    logic [31:0]       no_merge_q;
    logic [31:0]       cancel_q;
    logic [31:0]       held_q;
    logic [31:0]       fetch_wait_q;
    logic [31:0]       has_next_q;
    logic [31:0][4:0]  prev_q;
    logic [31:0][1:0]  state_q;
    logic [31:0][1:0]  beat_q;
    logic [5:0]        free_count_q;
    logic              room_demand_q;
    logic              room_prefetch_q;

    // ------------------------------------------------------------------------
    // S1: line compare and free entry
    // ------------------------------------------------------------------------

    logic [31:0] match_d;
    logic [31:0] match_q;
    logic [3:0]  part_bit;
    logic [31:0] merge_static_d;
    logic [31:0] merge_static_q;
    logic [31:0] free_slots;
    logic [31:0] alloc_d;
    logic [31:0] alloc_q;
    logic        s2_q;

    assign part_bit = 4'b0001 << msg_partition;

    // Targets, no-merge and the chain link change only when a message is
    // decided, and none is decided between S1 and S2 of the next one. Their
    // part of the merge test is therefore taken in S1.
    always_comb begin
        for (int e = 0; e < 32; e++) begin
            match_d[e] = line_q[e] == msg_line;
            merge_static_d[e] = match_d[e]
                              && !has_next_q[e]
                              && !no_merge_q[e]
                              && !(|(targets_q[e] & part_bit));
        end
    end

    assign free_slots = ~valid_q;
    assign alloc_d = free_slots & (~free_slots + 32'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_q <= 1'b0;
            match_q <= '0;
            merge_static_q <= '0;
            alloc_q <= '0;
        end else begin
            s2_q <= s1_valid;
            match_q <= s1_valid ? match_d : 32'd0;
            merge_static_q <= s1_valid ? merge_static_d : 32'd0;
            alloc_q <= alloc_d;
        end
    end

    // ------------------------------------------------------------------------
    // S2: merge, allocate or invalidate
    // ------------------------------------------------------------------------

    logic        is_invalidate;
    logic        is_prefetch;
    logic [31:0] freeing;
    logic [31:0] older;
    logic [31:0] tail;
    logic [31:0] mergeable;
    logic        merge_any;
    logic        do_merge;
    logic        do_alloc;
    logic        do_invalidate;
    logic        make_cancel;
    logic        held_new;
    logic [4:0]  tail_index;

    assign is_invalidate = msg_kind == KIND_INVALIDATE;
    assign is_prefetch = msg_kind == KIND_PREFETCH;
    assign freeing = free_valid ? (32'd1 << free_index) : 32'd0;

    // The tail is the newest undelivered entry of the line, and only the tail can take a merge.
    // A miss from a partition that is already a target gets an entry of its own, to keep one fill per partition entry.
    // An entry being freed is in the send state, so the merge test needs no freeing term.
    always_comb begin
        for (int e = 0; e < 32; e++) begin
            older[e] = match_q[e] && valid_q[e] && !freeing[e];
            tail[e] = older[e] && !has_next_q[e];
            mergeable[e] = merge_static_q[e]
                         && valid_q[e]
                         && (state_q[e] == STATE_IDLE || state_q[e] == STATE_FETCH);
        end
    end

    ctp_onehot_encode #(
        .WIDTH      (32),
        .INDEX_BITS (5)
    ) u_tail_index (
        .onehot (tail),
        .index  (tail_index)
    );

    assign merge_any = |mergeable;
    assign do_merge = s2_q && !is_invalidate && merge_any;
    assign do_alloc = s2_q && !is_invalidate && !merge_any;
    assign do_invalidate = s2_q && is_invalidate;
    assign make_cancel = is_prefetch && filter_hit;
    assign held_new = |older;

    // ------------------------------------------------------------------------
    // Fabric responses
    // ------------------------------------------------------------------------

    logic [31:0] rsp_hit;

    always_comb begin
        for (int e = 0; e < 32; e++) begin
            rsp_hit[e] = rsp_valid && rsp_select[e] && (state_q[e] == STATE_FETCH);
        end
    end

    always_comb begin
        rsp_beat = 2'd0;
        for (int e = 0; e < 32; e++) begin
            rsp_beat = rsp_beat | (rsp_select[e] ? beat_q[e] : 2'd0);
        end
    end

    assign rsp_accept = |rsp_hit;

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= '0;
            targets_q <= '0;
            no_merge_q <= '0;
            cancel_q <= '0;
            held_q <= '0;
            fetch_wait_q <= '0;
            has_next_q <= '0;
            state_q <= '0;
            beat_q <= '0;
        end else begin
            for (int e = 0; e < 32; e++) begin
                if (do_alloc && alloc_q[e]) begin
                    valid_q[e] <= 1'b1;
                    targets_q[e] <= part_bit;
                    no_merge_q[e] <= make_cancel;
                    cancel_q[e] <= make_cancel;
                    held_q[e] <= held_new;
                    fetch_wait_q[e] <= held_new;
                    has_next_q[e] <= 1'b0;
                    state_q[e] <= make_cancel ? STATE_FULL : STATE_IDLE;
                    beat_q[e] <= 2'd0;
                end else begin
                    if (freeing[e]) begin
                        valid_q[e] <= 1'b0;
                    end
                    if (do_merge && mergeable[e]) begin
                        targets_q[e] <= targets_q[e] | part_bit;
                    end
                    if (do_invalidate && match_q[e] && valid_q[e]) begin
                        no_merge_q[e] <= 1'b1;
                    end
                    if (do_alloc && tail[e]) begin
                        has_next_q[e] <= 1'b1;
                    end
                    if (free_valid && held_q[e] && (prev_q[e] == free_index)) begin
                        held_q[e] <= 1'b0;
                        fetch_wait_q[e] <= 1'b0;
                    end
                    // In the BIST drain the ports are closed, so a fetch
                    // sent then follows every invalidate that the slices
                    // accepted. A held entry is fetched at once, and still
                    // sent only after the entry before it.
                    if (drain) begin
                        fetch_wait_q[e] <= 1'b0;
                    end
                    if (fetch_grant[e]) begin
                        state_q[e] <= STATE_FETCH;
                    end
                    if (rsp_hit[e]) begin
                        beat_q[e] <= beat_q[e] + 2'd1;
                    end
                    if (rsp_hit[e] && rsp_last) begin
                        state_q[e] <= STATE_FULL;
                    end
                    if (send_grant[e]) begin
                        state_q[e] <= STATE_SEND;
                    end
                end
            end
        end
    end

    // Line and predecessor, written only at allocation behind a clock gate per entry
    for (genvar e = 0; e < 32; e++) begin : g_entry
        logic        entry_clk;
        logic [33:0] entry_line_q;
        logic [4:0]  entry_prev_q;

        ctp_clock_gate u_gate (
            .clk       (clk),
            .enable    (do_alloc && alloc_q[e]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_line_q <= msg_line;
            entry_prev_q <= tail_index;
        end

        assign line_q[e] = entry_line_q;
        assign prev_q[e] = entry_prev_q;
    end

    // ------------------------------------------------------------------------
    // Free entries and room for the next message
    // ------------------------------------------------------------------------

    // Each flag is compared for the three counts that S2 can leave. The merge
    // decision arrives last and only selects between two of them.
    logic       s1_may_alloc;
    logic       s2_may_alloc;
    logic [6:0] prefetch_floor;
    logic [5:0] free_up;
    logic [5:0] free_down;
    logic [5:0] free_if_merge;
    logic [5:0] free_if_alloc;
    logic [2:0] room_demand_by_step;
    logic [2:0] room_prefetch_by_step;
    logic [1:0] step_if_merge;
    logic [1:0] step_if_alloc;
    logic       room_demand_if_merge;
    logic       room_demand_if_alloc;
    logic       room_prefetch_if_merge;
    logic       room_prefetch_if_alloc;

    assign s1_may_alloc = s1_valid && (msg_kind != KIND_INVALIDATE);
    assign s2_may_alloc = s2_q && !is_invalidate;
    assign prefetch_floor = {1'b0, cfg_demand_reserve} + {6'd0, s1_may_alloc};
    assign free_up = free_count_q + 6'd1;
    assign free_down = free_count_q - 6'd1;

    // Step 0 one entry fewer, 1 unchanged, 2 one entry more
    assign room_demand_by_step[0] = free_count_q > (6'd1 + {5'd0, s1_may_alloc});
    assign room_demand_by_step[1] = free_count_q > {5'd0, s1_may_alloc};
    assign room_demand_by_step[2] = free_count_q >= {5'd0, s1_may_alloc};
    assign room_prefetch_by_step[0] = {1'b0, free_count_q} > (prefetch_floor + 7'd1);
    assign room_prefetch_by_step[1] = {1'b0, free_count_q} > prefetch_floor;
    assign room_prefetch_by_step[2] = {1'b0, free_count_q} >= prefetch_floor;

    assign step_if_merge = free_valid ? 2'd2 : 2'd1;
    assign step_if_alloc = s2_may_alloc ? (free_valid ? 2'd1 : 2'd0) : step_if_merge;

    always_comb begin
        room_demand_if_merge = room_demand_by_step[step_if_merge];
        room_demand_if_alloc = room_demand_by_step[step_if_alloc];
        room_prefetch_if_merge = room_prefetch_by_step[step_if_merge];
        room_prefetch_if_alloc = room_prefetch_by_step[step_if_alloc];
        free_if_merge = free_valid ? free_up : free_count_q;
        free_if_alloc = s2_may_alloc ? (free_valid ? free_count_q : free_down) : free_if_merge;
    end

    // S0 runs beside S2, so the room it sees already counts the S1 message as allocated.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_count_q <= 6'd32;
            room_demand_q <= 1'b0;
            room_prefetch_q <= 1'b0;
        end else begin
            free_count_q <= merge_any ? free_if_merge : free_if_alloc;
            room_demand_q <= merge_any ? room_demand_if_merge : room_demand_if_alloc;
            room_prefetch_q <= merge_any ? room_prefetch_if_merge : room_prefetch_if_alloc;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_comb begin
        for (int e = 0; e < 32; e++) begin
            fetch_ready[e] = valid_q[e] && !fetch_wait_q[e] && (state_q[e] == STATE_IDLE);
            send_ready[e] = valid_q[e] && !held_q[e] && (state_q[e] == STATE_FULL);
        end
    end

    assign s2_valid = s2_q;
    assign room_demand = room_demand_q;
    assign room_prefetch = room_prefetch_q;
    assign free_count = free_count_q;
    assign entry_line = line_q;
    assign entry_targets = targets_q;
    assign entry_cancel = cancel_q;

endmodule
