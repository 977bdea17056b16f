// ============================================================================
// ctp_round_robin.sv  Round-robin pick over a request vector
// ============================================================================

module ctp_round_robin #(
    parameter int WIDTH      = 4,
    parameter int INDEX_BITS = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  enable,
    input  logic [WIDTH-1:0]      request,
    output logic [WIDTH-1:0]      grant,
    output logic [INDEX_BITS-1:0] grant_index,
    output logic                  any
);

    logic [WIDTH-1:0]      upper_q;
    logic [WIDTH-1:0]      upper_request;
    logic [WIDTH-1:0]      upper_grant;
    logic [WIDTH-1:0]      lower_grant;
    logic [WIDTH-1:0]      chosen;
    logic                  upper_any;
    logic                  moved_q;
    logic [INDEX_BITS-1:0] last_index_q;

    // Lowest set bit. The OR of the bits below doubles its span at each step,
    // so the pick takes log2(WIDTH) gates and no carry chain.
    function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] bits);
        logic [WIDTH-1:0] below;
        below = bits << 1;
        for (int span = 1; span < WIDTH; span = span * 2) begin
            below = below | (below << span);
        end
        return bits & ~below;
    endfunction

    // Lowest request at or above the pointer, else lowest overall. The enable
    // is applied last, because it usually arrives later than the requests.
    assign upper_request = request & upper_q;
    assign upper_any = |upper_request;
    assign upper_grant = lowest(upper_request);
    assign lower_grant = lowest(request);
    assign chosen = upper_any ? upper_grant : lower_grant;
    assign grant = enable ? chosen : '0;
    assign any = enable && (|request);

    // The index is valid only with any
    ctp_onehot_encode #(
        .WIDTH      (WIDTH),
        .INDEX_BITS (INDEX_BITS)
    ) u_encode (
        .onehot (chosen),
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
