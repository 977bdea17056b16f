// ============================================================================
// ctp_onehot_encode.sv  Index of the set bit of a one-hot vector
// ============================================================================

module ctp_onehot_encode #(
    parameter int WIDTH      = 32,
    parameter int INDEX_BITS = 5
) (
    input  logic [WIDTH-1:0]      onehot,
    output logic [INDEX_BITS-1:0] index
);

    always_comb begin
        index = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (onehot[i]) begin
                index = index | INDEX_BITS'(i);
            end
        end
    end

endmodule
