// ============================================================================
// ctp_miss_receiver.sv  Top end of one partition miss link
// ============================================================================

module ctp_miss_receiver (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             miss_valid,
    input  logic [1:0]       miss_kind,
    input  logic [33:0]      miss_addr,
    output logic [2:0]       miss_credit,

    input  logic [2:0]       pop,
    output logic [2:0]       pending,
    output logic [2:0][33:0] head,
    output logic             urgent,
    output logic             busy
);

    localparam logic [1:0] KIND_WANTED = 2'd3;

    logic            in_valid_q;
    logic [1:0]      in_kind_q;
    logic [33:0]     in_addr_q;
    logic [2:0]      push;
    logic [2:0]      credit_q;

    // Link register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_kind_q <= 2'd0;
        end else begin
            in_valid_q <= miss_valid;
            in_kind_q <= miss_kind;
        end
    end

    always_ff @(posedge clk) begin
        in_addr_q <= miss_addr;
    end

    for (genvar k = 0; k < 3; k++) begin : g_push
        assign push[k] = in_valid_q && (in_kind_q == 2'(k));
    end

    // Demand and invalidate queues
    ctp_miss_queue #(
        .WIDTH (34)
    ) u_demand_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[0]),
        .push_data (in_addr_q),
        .pop       (pop[0]),
        .not_empty (pending[0]),
        .head      (head[0])
    );

    ctp_miss_queue #(
        .WIDTH (34)
    ) u_invalidate_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[2]),
        .push_data (in_addr_q),
        .pop       (pop[2]),
        .not_empty (pending[2]),
        .head      (head[2])
    );

    // A wanted message names a line whose prefetches came before it on this
    // link. Each of them still queued is marked and offered ahead of the
    // unmarked prefetches. The message holds no queue slot and takes no
    // credit.
    ctp_prefetch_queue u_prefetch_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[1]),
        .push_data (in_addr_q),
        .want      (in_valid_q && (in_kind_q == KIND_WANTED)),
        .want_line (in_addr_q),
        .pop       (pop[1]),
        .not_empty (pending[1]),
        .head      (head[1]),
        .wanted    (urgent)
    );

    // Credit per slot released
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 3'd0;
        end else begin
            credit_q <= pop;
        end
    end

    assign miss_credit = credit_q;
    assign busy = in_valid_q || (|pending);

endmodule
