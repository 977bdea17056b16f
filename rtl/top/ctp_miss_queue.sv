// ============================================================================
// ctp_miss_queue.sv  Four-deep queue of line addresses
// ============================================================================

module ctp_miss_queue #(
    parameter int WIDTH = 34
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             not_empty,
    output logic [WIDTH-1:0] head
);

    logic [3:0][WIDTH-1:0] slot;
    logic [1:0]            write_pointer_q;
    logic [1:0]            read_pointer_q;
    logic [2:0]            count_q;
    logic                  not_empty_q;

    assign head = slot[read_pointer_q];
    assign not_empty = not_empty_q;

    // Pointers and fill level
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
            count_q <= 3'd0;
            not_empty_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 2'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 2'd1;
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

    // Storage, one clock gate per slot
    for (genvar i = 0; i < 4; i++) begin : g_slot
        logic             slot_clk;
        logic [WIDTH-1:0] value_q;

        ctp_clock_gate u_gate (
            .clk       (clk),
            .enable    (push && (write_pointer_q == 2'(i))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            value_q <= push_data;
        end

        assign slot[i] = value_q;
    end

endmodule
