// ============================================================================
// ctp_miss_arbiter.sv  Round-robin choice of the next miss message
// ============================================================================

module ctp_miss_arbiter (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [3:0][2:0]       pending,
    input  logic [3:0][2:0][33:0] head,
    output logic [3:0][2:0]       pop,

    input  logic                  room_demand,
    input  logic                  room_prefetch,
    input  logic [3:0]            prefetch_urgent,
    input  logic                  prefetch_block,
    input  logic                  drain,
    input  logic                  hold,

    output logic                  s1_valid,
    output logic [1:0]            msg_partition,
    output logic [1:0]            msg_kind,
    output logic [33:0]           msg_line
);

    localparam logic [1:0] KIND_DEMAND     = 2'd0;
    localparam logic [1:0] KIND_PREFETCH   = 2'd1;
    localparam logic [1:0] KIND_INVALIDATE = 2'd2;

    logic [3:0][2:0]  view_pending_q;
    logic [3:0]       view_urgent_q;
    logic [3:0][2:0]  offered;
    logic [3:0]       prefetch_room;
    logic             prefetch_open_q;
    logic [3:0][1:0]  view_kind_q;
    logic [3:0][33:0] view_line_q;
    logic [3:0][2:0]  choice;
    logic [3:0]       request;
    logic [3:0]       grant;
    logic [1:0]       grant_index;
    logic             grant_any;
    logic             open;
    logic [1:0]       kind_chosen;
    logic [33:0]      line_chosen;
    logic             s1_valid_q;
    logic [1:0]       partition_q;
    logic [1:0]       kind_q;
    logic [33:0]      line_q;

    // S0 waits while S1 is busy, because each message must see the entries written by the one before it.
    assign open = !s1_valid_q && !hold;

    // A prefetch that a lookup waits on goes ahead of the partition's demand
    // misses, so its demand misses are hidden from the view. They are not
    // hidden while the filter clears, since no prefetch is taken then.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            offered[p][2] = pending[p][2];
            offered[p][1] = pending[p][1];
            offered[p][0] = pending[p][0] && !(pending[p][1] && prefetch_urgent[p] && !prefetch_block);
        end
    end

    // Queue heads, registered a cycle ahead of S0. S0 never runs in the cycle
    // after a pop, so the view it sees always follows the last pop. A prefetch
    // needs more room than a demand miss, so the room only decides whether a
    // partition bids and never which of its kinds it offers. The end of the
    // filter clear is also seen a cycle late, which only holds prefetches back
    // for one more cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            view_pending_q <= '0;
            view_urgent_q <= '0;
            view_kind_q <= '0;
            prefetch_open_q <= 1'b0;
        end else begin
            prefetch_open_q <= !prefetch_block;
            view_urgent_q <= prefetch_urgent;
            for (int p = 0; p < 4; p++) begin
                view_pending_q[p] <= offered[p];
                view_kind_q[p] <= offered[p][2] ? KIND_INVALIDATE : (offered[p][0] ? KIND_DEMAND : KIND_PREFETCH);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            view_line_q[p] <= offered[p][2] ? head[p][2] : (offered[p][0] ? head[p][0] : head[p][1]);
        end
    end

    // A prefetch that a lookup waits on, and every prefetch in the BIST
    // drain, needs only the room of a demand miss.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            prefetch_room[p] = room_prefetch || ((view_urgent_q[p] || drain) && room_demand);
        end
    end

    // Per partition: invalidates first, then demand, then prefetch
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            choice[p][2] = view_pending_q[p][2];
            choice[p][0] = view_pending_q[p][0] && !view_pending_q[p][2];
            choice[p][1] = view_pending_q[p][1] && !view_pending_q[p][2] && !view_pending_q[p][0];
            request[p] = choice[p][2]
                      || (choice[p][0] && room_demand)
                      || (choice[p][1] && prefetch_room[p] && prefetch_open_q);
        end
    end

    ctp_round_robin #(
        .WIDTH      (4),
        .INDEX_BITS (2)
    ) u_round_robin (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (open),
        .request     (request),
        .grant       (grant),
        .grant_index (grant_index),
        .any         (grant_any)
    );

    // Queue pops
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            pop[p] = grant[p] ? choice[p] : 3'b000;
        end
    end

    // Chosen message, an AND-OR over the one-hot grant
    always_comb begin
        kind_chosen = KIND_DEMAND;
        line_chosen = 34'd0;
        for (int p = 0; p < 4; p++) begin
            kind_chosen = kind_chosen | (grant[p] ? view_kind_q[p] : KIND_DEMAND);
            line_chosen = line_chosen | (grant[p] ? view_line_q[p] : 34'd0);
        end
    end

    // Message register, held through S1 and S2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid_q <= 1'b0;
            partition_q <= 2'd0;
            kind_q <= KIND_DEMAND;
        end else begin
            s1_valid_q <= grant_any;
            if (grant_any) begin
                partition_q <= grant_index;
                kind_q <= kind_chosen;
            end
        end
    end

    logic line_clk;

    ctp_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (grant_any),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_q <= line_chosen;
    end

    assign s1_valid = s1_valid_q;
    assign msg_partition = partition_q;
    assign msg_kind = kind_q;
    assign msg_line = line_q;

endmodule
