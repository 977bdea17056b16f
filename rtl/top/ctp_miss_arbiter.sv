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
    input  logic                  prefetch_block,
    input  logic                  hold,

    output logic                  s1_valid,
    output logic [1:0]            msg_partition,
    output logic [1:0]            msg_kind,
    output logic [33:0]           msg_line
);

    localparam logic [1:0] KIND_DEMAND     = 2'd0;
    localparam logic [1:0] KIND_PREFETCH   = 2'd1;
    localparam logic [1:0] KIND_INVALIDATE = 2'd2;

    logic [3:0][2:0] eligible;
    logic [3:0][2:0] choice;
    logic [3:0]      request;
    logic [3:0]      grant;
    logic [1:0]      grant_index;
    logic            grant_any;
    logic            open;
    logic [1:0]      kind_chosen;
    logic [33:0]     line_chosen;
    logic            s1_valid_q;
    logic [1:0]      partition_q;
    logic [1:0]      kind_q;
    logic [33:0]     line_q;

    // S0 waits while S1 is busy, because each message must see the entries written by the one before it.
    assign open = !s1_valid_q && !hold;

    // Per partition: invalidates first, then demand, then prefetch
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            eligible[p][2] = pending[p][2];
            eligible[p][0] = pending[p][0] && !pending[p][2] && room_demand;
            eligible[p][1] = pending[p][1] && !pending[p][2] && room_prefetch && !prefetch_block;
            choice[p][2] = eligible[p][2];
            choice[p][0] = eligible[p][0] && !eligible[p][2];
            choice[p][1] = eligible[p][1] && !eligible[p][2] && !eligible[p][0];
            request[p] = open && (|eligible[p]);
        end
    end

    ctp_round_robin #(
        .WIDTH      (4),
        .INDEX_BITS (2)
    ) u_round_robin (
        .clk         (clk),
        .rst_n       (rst_n),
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

    // Chosen message, an AND-OR over the one-hot pops
    always_comb begin
        kind_chosen = KIND_DEMAND;
        line_chosen = 34'd0;
        for (int p = 0; p < 4; p++) begin
            if (pop[p][1]) begin
                kind_chosen = KIND_PREFETCH;
            end
            if (pop[p][2]) begin
                kind_chosen = KIND_INVALIDATE;
            end
            for (int k = 0; k < 3; k++) begin
                line_chosen = line_chosen | (pop[p][k] ? head[p][k] : 34'd0);
            end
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
