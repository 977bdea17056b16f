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
    logic [2:0][2:0] queue_count;
    logic [2:0]      urgent_count_q;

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

    // One queue per kind: demand, prefetch, invalidate
    for (genvar k = 0; k < 3; k++) begin : g_kind
        assign push[k] = in_valid_q && (in_kind_q == 2'(k));

        ctp_miss_queue #(
            .WIDTH (34)
        ) u_queue (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (push[k]),
            .push_data (in_addr_q),
            .pop       (pop[k]),
            .not_empty (pending[k]),
            .count     (queue_count[k]),
            .head      (head[k])
        );
    end

    // Prefetches that a lookup waits on. A wanted message names a line whose
    // prefetch came before it on this link, so that prefetch is among those
    // queued now or has already left. Every prefetch queued now is taken as
    // a demand miss. The message holds no queue slot and takes no credit.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            urgent_count_q <= 3'd0;
        end else if (in_valid_q && (in_kind_q == KIND_WANTED)) begin
            urgent_count_q <= queue_count[1] - {2'd0, pop[1]};
        end else if (pop[1] && (urgent_count_q != 3'd0)) begin
            urgent_count_q <= urgent_count_q - 3'd1;
        end
    end

    // Credit per slot released
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 3'd0;
        end else begin
            credit_q <= pop;
        end
    end

    assign miss_credit = credit_q;
    assign urgent = urgent_count_q != 3'd0;
    assign busy = in_valid_q || (|pending);

endmodule
