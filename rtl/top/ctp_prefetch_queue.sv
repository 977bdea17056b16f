// ============================================================================
// ctp_prefetch_queue.sv  Four-deep prefetch queue with wanted marks
// ============================================================================

module ctp_prefetch_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [33:0] push_data,
    input  logic        want,
    input  logic [33:0] want_line,
    input  logic        pop,
    output logic        not_empty,
    output logic [33:0] head,
    output logic        wanted
);

    logic [3:0][33:0] slot;
    logic [4:0]       mark;
    logic [3:0]       valid;
    logic [3:0]       match;
    logic [3:0]       mark_first;
    logic [3:0]       offer;
    logic [3:0]       offer_or_above;
    logic [3:0]       shift_q;
    logic [3:0]       mark_q;
    logic [2:0]       count_q;
    logic             not_empty_q;

    function automatic logic [3:0] oldest(input logic [3:0] bits);
        logic [3:0] below;
        below = '0;
        for (int i = 1; i < 4; i++) begin
            below[i] = below[i - 1] | bits[i - 1];
        end
        return bits & ~below;
    endfunction

    // Slot 0 is the oldest entry. The oldest marked entry is offered ahead of
    // the others, else slot 0.
    assign mark_first = oldest(mark_q);
    assign offer = (mark_q != 4'd0) ? mark_first : 4'b0001;
    assign offer_or_above = {offer[3] | offer[2] | offer[1] | offer[0],
                             offer[2] | offer[1] | offer[0],
                             offer[1] | offer[0],
                             offer[0]};

    always_comb begin
        head = '0;
        for (int i = 0; i < 4; i++) begin
            head = head | (offer[i] ? slot[i] : 34'd0);
        end
    end

    assign wanted = mark_q != 4'd0;
    assign not_empty = not_empty_q;

    // A wanted message marks every queued entry of its line: the lookup that
    // sent it waits for each fill of the line up to its own entry's.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            valid[i] = count_q > 3'(i);
            match[i] = want && valid[i] && (slot[i] == want_line);
        end
    end

    assign mark = {1'b0, mark_q | match};

    // The slots from the offered one up close over the entry that leaves.
    // The arbiter pops the entry that it saw a cycle earlier and never pops
    // twice in a row, so the offer is taken from a register and the late pop
    // only selects between the two enables.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 3'd0;
            not_empty_q <= 1'b0;
            mark_q <= '0;
            shift_q <= 4'b1111;
        end else begin
            shift_q <= offer_or_above;
            for (int i = 0; i < 4; i++) begin
                mark_q[i] <= (pop && shift_q[i]) ? mark[i + 1] : mark[i];
            end
            if (push && !pop) begin
                count_q <= count_q + 3'd1;
                not_empty_q <= 1'b1;
            end else if (pop && !push) begin
                count_q <= count_q - 3'd1;
                not_empty_q <= count_q != 3'd1;
            end
        end
    end

    // Storage, one clock gate per slot. A slot takes the new entry when it is
    // the first free one, or the last used one while the queue closes up.
    for (genvar i = 0; i < 4; i++) begin : g_slot
        logic        slot_clk;
        logic        enable;
        logic [33:0] value_q;

        assign enable = pop ? shift_q[i] : (push && (count_q == 3'(i)));

        ctp_clock_gate u_gate (
            .clk       (clk),
            .enable    (enable),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        if (i == 3) begin : g_last
            always_ff @(posedge slot_clk) begin
                value_q <= push_data;
            end
        end else begin : g_inner
            logic take_push;

            assign take_push = (count_q == 3'(i)) || (count_q == 3'(i + 1));

            always_ff @(posedge slot_clk) begin
                value_q <= take_push ? push_data : slot[i + 1];
            end
        end

        assign slot[i] = value_q;
    end

endmodule
