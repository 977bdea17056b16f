// ============================================================================
// ctp_round_robin.sv  Round-robin pick over a request vector
// ============================================================================

module ctp_round_robin #(
    parameter int WIDTH      = 4,
    parameter int INDEX_BITS = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [WIDTH-1:0]      request,
    output logic [WIDTH-1:0]      grant,
    output logic [INDEX_BITS-1:0] grant_index,
    output logic                  any
);

    logic [WIDTH-1:0]      upper_q;
    logic [WIDTH-1:0]      upper_request;
    logic [WIDTH-1:0]      chosen;
    logic                  moved_q;
    logic [INDEX_BITS-1:0] last_index_q;

    // Lowest request at or above the pointer, else lowest overall
    assign upper_request = request & upper_q;
    assign chosen = (|upper_request) ? upper_request : request;
    assign grant = chosen & (~chosen + 1'b1);
    assign any = |request;

    ctp_onehot_encode #(
        .WIDTH      (WIDTH),
        .INDEX_BITS (INDEX_BITS)
    ) u_encode (
        .onehot (grant),
        .index  (grant_index)
    );

    // The pointer moves past the grant one cycle late, which keeps the index compare off the pick path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            moved_q <= 1'b0;
            last_index_q <= '0;
            upper_q <= '1;
        end else begin
            moved_q <= any;
            if (any) begin
                last_index_q <= grant_index;
            end
            if (moved_q) begin
                for (int i = 0; i < WIDTH; i++) begin
                    upper_q[i] <= i > int'(last_index_q);
                end
            end
        end
    end

endmodule
