// ============================================================================
// ctp_fill_bus.sv  Fill delivery to the partitions under credits
// ============================================================================

module ctp_fill_bus (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              hold,

    input  logic [31:0]       send_ready,
    input  logic [31:0][3:0]  entry_targets,
    input  logic [31:0]       entry_cancel,
    input  logic [31:0][33:0] entry_line,
    output logic [31:0]       send_grant,
    output logic              free_valid,
    output logic [4:0]        free_index,

    output logic              read_enable,
    output logic [6:0]        read_address,
    input  logic [63:0]       read_data,

    output logic [3:0]        fill_valid,
    output logic              fill_kind,
    output logic [33:0]       fill_addr,
    output logic [1:0]        fill_beat,
    output logic [63:0]       fill_data,
    input  logic [3:0]        fill_credit,
    output logic              busy
);

    // ------------------------------------------------------------------------
    // Fill credits, two per partition at reset
    // ------------------------------------------------------------------------

    logic [3:0]      credit_return_q;
    logic [3:0][1:0] credit_count_q;
    logic [3:0][1:0] credit_next;
    logic [3:0]      credit_spend;
    logic [3:0]      has_credit_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_return_q <= 4'd0;
        end else begin
            credit_return_q <= fill_credit;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            credit_next[p] = credit_count_q[p] + {1'b0, credit_return_q[p]} - {1'b0, credit_spend[p]};
            has_credit_next[p] = credit_next[p] != 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                credit_count_q[p] <= 2'd2;
            end
        end else begin
            credit_count_q <= credit_next;
        end
    end

    // ------------------------------------------------------------------------
    // Reservation for the line at the turn pointer
    // ------------------------------------------------------------------------

    // The turn pointer steps through the entries, one a cycle, and stops at a
    // complete line until that line is picked. The line it stops at holds
    // the reservation: no other line that serves one of its partitions is
    // picked meanwhile, so the credits that return there are kept for it.
    // The pointer is one-hot, which keeps a decoder and a wide multiplexer
    // off the candidate path.
    logic [31:0] turn_q;
    logic        holder_live;
    logic [3:0]  holder_targets;
    logic        holder_credit;

    assign holder_live = |(turn_q & send_ready);

    always_comb begin
        holder_targets = 4'd0;
        for (int e = 0; e < 32; e++) begin
            holder_targets = holder_targets | (turn_q[e] ? entry_targets[e] : 4'd0);
        end
    end

    assign holder_credit = !(|(holder_targets & ~has_credit_next));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn_q <= 32'd1;
        end else if (!holder_live) begin
            turn_q <= {turn_q[30:0], turn_q[31]};
        end
    end

    // ------------------------------------------------------------------------
    // Pick a complete line or cancel whose partitions all hold a credit
    // ------------------------------------------------------------------------

    // Candidates are registered a cycle ahead against the credit counts of the
    // next cycle. The picker waits while a pick is pending, so an entry picked
    // in one cycle has left the candidates before the next pick. Once the
    // holder's partitions all hold a credit, the holder is the only candidate.
    logic        pick_valid_q;
    logic [31:0] pick_onehot_q;
    logic [4:0]  pick_index_q;
    logic [31:0] candidate_q;
    logic        pick_open;
    logic [31:0] pick_grant;
    logic [4:0]  pick_index;
    logic        pick_any;
    logic        pick_take;
    logic [31:0] credit_ready;
    logic [31:0] clear_of_holder;

    always_comb begin
        for (int e = 0; e < 32; e++) begin
            credit_ready[e] = send_ready[e] && !(|(entry_targets[e] & ~has_credit_next));
            clear_of_holder[e] = !(|(entry_targets[e] & holder_targets));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_q <= 32'd0;
        end else begin
            for (int e = 0; e < 32; e++) begin
                candidate_q[e] <= credit_ready[e]
                               && (!holder_live || turn_q[e] || (!holder_credit && clear_of_holder[e]));
            end
        end
    end

    assign pick_open = !pick_valid_q && !hold;

    ctp_round_robin #(
        .WIDTH      (32),
        .INDEX_BITS (5)
    ) u_round_robin (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pick_open),
        .request     (candidate_q),
        .grant       (pick_grant),
        .grant_index (pick_index),
        .any         (pick_any)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid_q <= 1'b0;
            pick_onehot_q <= 32'd0;
            pick_index_q <= 5'd0;
        end else if (pick_any) begin
            pick_valid_q <= 1'b1;
            pick_onehot_q <= pick_grant;
            pick_index_q <= pick_index;
        end else if (pick_take) begin
            pick_valid_q <= 1'b0;
        end
    end

    assign send_grant = pick_grant;

    // ------------------------------------------------------------------------
    // Sequencer: four beat reads of a line, or one cancel
    // ------------------------------------------------------------------------

    logic        seq_active_q;
    logic [4:0]  seq_index_q;
    logic [1:0]  seq_beat_q;
    logic [3:0]  seq_targets_q;
    logic        seq_cancel_q;
    logic [33:0] seq_line_q;
    logic        seq_last;
    logic [3:0]  pick_targets;
    logic        pick_cancel;
    logic [33:0] pick_line;

    always_comb begin
        pick_targets = 4'd0;
        pick_cancel = 1'b0;
        pick_line = 34'd0;
        for (int e = 0; e < 32; e++) begin
            pick_targets = pick_targets | (pick_onehot_q[e] ? entry_targets[e] : 4'd0);
            pick_cancel = pick_cancel | (pick_onehot_q[e] && entry_cancel[e]);
            pick_line = pick_line | (pick_onehot_q[e] ? entry_line[e] : 34'd0);
        end
    end

    assign seq_last = seq_cancel_q || (seq_beat_q == 2'd3);
    assign pick_take = pick_valid_q && (!seq_active_q || seq_last);
    assign credit_spend = pick_take ? pick_targets : 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seq_active_q <= 1'b0;
            seq_index_q <= 5'd0;
            seq_beat_q <= 2'd0;
            seq_targets_q <= 4'd0;
            seq_cancel_q <= 1'b0;
        end else if (pick_take) begin
            seq_active_q <= 1'b1;
            seq_index_q <= pick_index_q;
            seq_beat_q <= 2'd0;
            seq_targets_q <= pick_targets;
            seq_cancel_q <= pick_cancel;
        end else if (seq_active_q) begin
            seq_beat_q <= seq_beat_q + 2'd1;
            if (seq_last) begin
                seq_active_q <= 1'b0;
            end
        end
    end

    logic line_clk;

    ctp_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (pick_take),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
        seq_line_q <= pick_line;
    end

    assign read_enable = seq_active_q && !seq_cancel_q;
    assign read_address = {seq_index_q, seq_beat_q};

    // ------------------------------------------------------------------------
    // Read delay stage and bus registers
    // ------------------------------------------------------------------------

    logic [3:0]  delay_valid_q;
    logic        delay_last_q;
    logic [4:0]  delay_index_q;
    logic        delay_read_q;
    logic        delay_kind_q;
    logic [1:0]  delay_beat_q;
    logic [33:0] delay_line_q;
    logic [3:0]  fill_valid_q;
    logic        fill_last_q;
    logic [4:0]  fill_index_q;
    logic        fill_kind_q;
    logic [1:0]  fill_beat_q;
    logic [33:0] fill_addr_q;
    logic [63:0] fill_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid_q <= 4'd0;
            delay_last_q <= 1'b0;
            delay_read_q <= 1'b0;
            delay_kind_q <= 1'b0;
            delay_beat_q <= 2'd0;
            fill_valid_q <= 4'd0;
            fill_last_q <= 1'b0;
            fill_kind_q <= 1'b0;
            fill_beat_q <= 2'd0;
        end else begin
            delay_valid_q <= seq_active_q ? seq_targets_q : 4'd0;
            delay_last_q <= seq_active_q && seq_last;
            delay_read_q <= read_enable;
            delay_kind_q <= seq_cancel_q;
            delay_beat_q <= seq_beat_q;
            fill_valid_q <= delay_valid_q;
            fill_last_q <= delay_last_q;
            fill_kind_q <= delay_kind_q;
            fill_beat_q <= delay_beat_q;
        end
    end

    always_ff @(posedge clk) begin
        delay_index_q <= seq_index_q;
        fill_index_q <= delay_index_q;
        delay_line_q <= seq_line_q;
        fill_addr_q <= delay_line_q;
        fill_data_q <= delay_read_q ? read_data : 64'd0;
    end

    // The entry is freed with its last beat on the bus. A later fetch of the line then follows the delivery.
    assign free_valid = fill_last_q;
    assign free_index = fill_index_q;

    assign fill_valid = fill_valid_q;
    assign fill_kind = fill_kind_q;
    assign fill_addr = fill_addr_q;
    assign fill_beat = fill_beat_q;
    assign fill_data = fill_data_q;
    assign busy = pick_valid_q || seq_active_q || (|delay_valid_q) || (|fill_valid_q);

endmodule
