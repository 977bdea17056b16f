// ============================================================================
// ctp_fabric_port.sv  Line requests and response beats on the fabric
// ============================================================================

module ctp_fabric_port (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              hold,

    output logic              fab_req_valid,
    input  logic              fab_req_ready,
    output logic [33:0]       fab_req_addr,
    output logic [4:0]        fab_req_id,
    input  logic              fab_rsp_valid,
    output logic              fab_rsp_ready,
    input  logic [63:0]       fab_rsp_data,
    input  logic [4:0]        fab_rsp_id,
    input  logic              fab_rsp_last,

    input  logic [31:0]       fetch_ready,
    input  logic [31:0][33:0] entry_line,
    output logic [31:0]       fetch_grant,

    output logic              rsp_valid,
    output logic [4:0]        rsp_id,
    output logic [31:0]       rsp_select,
    output logic [63:0]       rsp_data,
    output logic              rsp_last,
    output logic              discarding
);

    // ------------------------------------------------------------------------
    // Discard window after reset
    // ------------------------------------------------------------------------

    // Beats of fetches sent before the reset can still arrive. Every beat is dropped for 640 cycles.
    logic       rsp_ready_q;
    logic       window_q;
    logic [9:0] window_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_ready_q <= 1'b0;
            window_q <= 1'b1;
            window_count_q <= 10'd0;
        end else begin
            rsp_ready_q <= 1'b1;
            if (rsp_ready_q && window_q) begin
                window_count_q <= window_count_q + 10'd1;
                if (window_count_q == 10'd639) begin
                    window_q <= 1'b0;
                end
            end
        end
    end

    assign fab_rsp_ready = rsp_ready_q;
    assign discarding = window_q;

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    logic        rsp_valid_q;
    logic [4:0]  rsp_id_q;
    logic [31:0] rsp_select_q;
    logic [63:0] rsp_data_q;
    logic        rsp_last_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= fab_rsp_valid && rsp_ready_q && !window_q;
        end
    end

    // The entry is also registered decoded, to keep the decoder off the fill buffer write enable.
    always_ff @(posedge clk) begin
        rsp_id_q <= fab_rsp_id;
        rsp_select_q <= 32'd1 << fab_rsp_id;
        rsp_data_q <= fab_rsp_data;
        rsp_last_q <= fab_rsp_last;
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_id = rsp_id_q;
    assign rsp_select = rsp_select_q;
    assign rsp_data = rsp_data_q;
    assign rsp_last = rsp_last_q;

    // ------------------------------------------------------------------------
    // Request pick and output register
    // ------------------------------------------------------------------------

    // The pick is registered and its line is read from the entry in the next
    // cycle, to keep the 32-way line mux off the round robin. A request is
    // loaded only into an empty register, so only the valid flop depends on
    // fab_req_ready.
    logic              pick_valid_q;
    logic [31:0]       pick_onehot_q;
    logic [4:0]        pick_index_q;
    logic              req_valid_q;
    logic [33:0]       req_addr_q;
    logic [4:0]        req_id_q;
    logic              pick_open;
    logic [31:0]       pick_grant;
    logic [4:0]        pick_index;
    logic              pick_any;
    logic              load;
    logic [33:0]       pick_line;

    assign pick_open = !pick_valid_q && !window_q && !hold;

    ctp_round_robin #(
        .WIDTH      (32),
        .INDEX_BITS (5)
    ) u_round_robin (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pick_open),
        .request     (fetch_ready),
        .grant       (pick_grant),
        .grant_index (pick_index),
        .any         (pick_any)
    );

    assign load = pick_valid_q && !req_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid_q <= 1'b0;
            pick_onehot_q <= 32'd0;
            pick_index_q <= 5'd0;
        end else if (pick_any) begin
            pick_valid_q <= 1'b1;
            pick_onehot_q <= pick_grant;
            pick_index_q <= pick_index;
        end else if (load) begin
            pick_valid_q <= 1'b0;
        end
    end

    always_comb begin
        pick_line = 34'd0;
        for (int e = 0; e < 32; e++) begin
            pick_line = pick_line | (pick_onehot_q[e] ? entry_line[e] : 34'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else if (load) begin
            req_valid_q <= 1'b1;
        end else if (fab_req_ready) begin
            req_valid_q <= 1'b0;
        end
    end

    logic request_clk;

    ctp_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        req_addr_q <= pick_line;
        req_id_q <= pick_index_q;
    end

    assign fetch_grant = pick_grant;
    assign fab_req_valid = req_valid_q;
    assign fab_req_addr = req_addr_q;
    assign fab_req_id = req_id_q;

endmodule
