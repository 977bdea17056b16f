// ============================================================================
// ctp_walker.sv  Line walker, filter, fabric port and fill bus
// ============================================================================

module ctp_walker (
    input  logic                   clk,
    input  logic                   rst_n,

    // Partition miss links
    input  logic [3:0]             miss_valid,
    input  logic [3:0][1:0]        miss_kind,
    input  logic [3:0][33:0]       miss_addr,
    output logic [3:0][2:0]        miss_credit,

    // Fill bus
    output logic [3:0]             fill_valid,
    output logic                   fill_kind,
    output logic [33:0]            fill_addr,
    output logic [1:0]             fill_beat,
    output logic [63:0]            fill_data,
    input  logic [3:0]             fill_credit,

    // Fabric
    output logic                   fab_req_valid,
    input  logic                   fab_req_ready,
    output logic [33:0]            fab_req_addr,
    output logic [4:0]             fab_req_id,
    input  logic                   fab_rsp_valid,
    output logic                   fab_rsp_ready,
    input  logic [63:0]            fab_rsp_data,
    input  logic [4:0]             fab_rsp_id,
    input  logic                   fab_rsp_last,

    // Configuration and status
    input  logic [5:0]             cfg_demand_reserve,
    input  logic [15:0]            cfg_age_interval,
    output logic [5:0]             status_free,
    output logic                   status_idle,

    // Memory BIST
    input  logic                   bist_drain,
    input  logic                   bist_start,
    output logic                   bist_done,
    output logic [1:0]             bist_fail,

    // Test enable of the clock gates
    input  logic                   scan_en
);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [5:0]  demand_reserve_q;
    logic [15:0] age_interval_q;
    logic        drain_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            demand_reserve_q <= 6'd8;
            age_interval_q <= 16'd64;
            drain_q <= 1'b0;
        end else begin
            demand_reserve_q <= cfg_demand_reserve;
            age_interval_q <= cfg_age_interval;
            drain_q <= bist_drain;
        end
    end

    // ------------------------------------------------------------------------
    // Miss receivers
    // ------------------------------------------------------------------------

    logic [3:0][2:0]       pending;
    logic [3:0][2:0][33:0] head;
    logic [3:0][2:0]       pop;
    logic [3:0]            receiver_busy;
    logic [3:0]            prefetch_urgent;

    for (genvar p = 0; p < 4; p++) begin : g_receiver
        ctp_miss_receiver u_receiver (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .miss_valid  (miss_valid[p]),
            .miss_kind   (miss_kind[p]),
            .miss_addr   (miss_addr[p]),
            .miss_credit (miss_credit[p]),
            .pop         (pop[p]),
            .pending     (pending[p]),
            .head        (head[p]),
            .urgent      (prefetch_urgent[p]),
            .busy        (receiver_busy[p])
        );
    end

    // ------------------------------------------------------------------------
    // Message arbiter
    // ------------------------------------------------------------------------

    logic        bist_busy;
    logic        room_demand;
    logic        room_prefetch;
    logic        filter_clearing;
    logic        s1_valid;
    logic        s2_valid;
    logic [1:0]  msg_partition;
    logic [1:0]  msg_kind;
    logic [33:0] msg_line;

    ctp_miss_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .pending         (pending),
        .head            (head),
        .pop             (pop),
        .room_demand     (room_demand),
        .room_prefetch   (room_prefetch),
        .prefetch_urgent (prefetch_urgent),
        .prefetch_block  (filter_clearing),
        .drain           (drain_q),
        .hold            (bist_busy),
        .s1_valid        (s1_valid),
        .msg_partition   (msg_partition),
        .msg_kind        (msg_kind),
        .msg_line        (msg_line)
    );

    // ------------------------------------------------------------------------
    // Miss entries
    // ------------------------------------------------------------------------

    logic              filter_hit;
    logic [5:0]        free_count;
    logic [31:0]       fetch_ready;
    logic [31:0]       fetch_grant;
    logic              rsp_valid;
    logic [4:0]        rsp_id;
    logic [31:0]       rsp_select;
    logic [63:0]       rsp_data;
    logic              rsp_last;
    logic              rsp_accept;
    logic [1:0]        rsp_beat;
    logic [31:0]       send_ready;
    logic [31:0]       send_grant;
    logic              free_valid;
    logic [4:0]        free_index;
    logic [31:0][33:0] entry_line;
    logic [31:0][3:0]  entry_targets;
    logic [31:0]       entry_cancel;

    ctp_miss_entries u_entries (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .s1_valid           (s1_valid),
        .msg_partition      (msg_partition),
        .msg_kind           (msg_kind),
        .msg_line           (msg_line),
        .filter_hit         (filter_hit),
        .cfg_demand_reserve (demand_reserve_q),
        .drain              (drain_q),
        .s2_valid           (s2_valid),
        .room_demand        (room_demand),
        .room_prefetch      (room_prefetch),
        .free_count         (free_count),
        .fetch_ready        (fetch_ready),
        .fetch_grant        (fetch_grant),
        .rsp_valid          (rsp_valid),
        .rsp_select         (rsp_select),
        .rsp_last           (rsp_last),
        .rsp_accept         (rsp_accept),
        .rsp_beat           (rsp_beat),
        .send_ready         (send_ready),
        .send_grant         (send_grant),
        .free_valid         (free_valid),
        .free_index         (free_index),
        .entry_line         (entry_line),
        .entry_targets      (entry_targets),
        .entry_cancel       (entry_cancel)
    );

    // ------------------------------------------------------------------------
    // Prefetch filter
    // ------------------------------------------------------------------------

    logic       march_sel;
    logic [1:0] march_ce;
    logic       march_we;
    logic [7:0] march_addr;
    logic       march_value;
    logic [1:0] march_zero;
    logic [1:0] march_ones;

    ctp_prefetch_filter u_filter (
        .clk              (clk),
        .rst_n            (rst_n),
        .s1_valid         (s1_valid),
        .s2_valid         (s2_valid),
        .msg_partition    (msg_partition),
        .msg_kind         (msg_kind),
        .msg_line         (msg_line),
        .cfg_age_interval (age_interval_q),
        .hit              (filter_hit),
        .clearing         (filter_clearing),
        .bist_sel         (march_sel),
        .bist_ce          (march_ce[0]),
        .bist_we          (march_we),
        .bist_addr        (march_addr),
        .bist_value       (march_value),
        .bist_zero        (march_zero[0]),
        .bist_ones        (march_ones[0])
    );

    // ------------------------------------------------------------------------
    // Fabric port
    // ------------------------------------------------------------------------

    logic discarding;

    ctp_fabric_port u_fabric (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .hold          (bist_busy),
        .fab_req_valid (fab_req_valid),
        .fab_req_ready (fab_req_ready),
        .fab_req_addr  (fab_req_addr),
        .fab_req_id    (fab_req_id),
        .fab_rsp_valid (fab_rsp_valid),
        .fab_rsp_ready (fab_rsp_ready),
        .fab_rsp_data  (fab_rsp_data),
        .fab_rsp_id    (fab_rsp_id),
        .fab_rsp_last  (fab_rsp_last),
        .fetch_ready   (fetch_ready),
        .entry_line    (entry_line),
        .fetch_grant   (fetch_grant),
        .rsp_valid     (rsp_valid),
        .rsp_id        (rsp_id),
        .rsp_select    (rsp_select),
        .rsp_data      (rsp_data),
        .rsp_last      (rsp_last),
        .discarding    (discarding)
    );

    // ------------------------------------------------------------------------
    // Fill buffer and fill bus
    // ------------------------------------------------------------------------

    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        fill_busy;

    ctp_fill_buffer u_fill_buffer (
        .clk          (clk),
        .write_enable (rsp_accept),
        .write_entry  (rsp_id),
        .write_beat   (rsp_beat),
        .write_data   (rsp_data),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .bist_sel     (march_sel),
        .bist_ce      (march_ce[1]),
        .bist_we      (march_we),
        .bist_addr    (march_addr[6:0]),
        .bist_value   (march_value),
        .bist_zero    (march_zero[1]),
        .bist_ones    (march_ones[1])
    );

    ctp_fill_bus u_fill_bus (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .hold          (bist_busy),
        .send_ready    (send_ready),
        .entry_targets (entry_targets),
        .entry_cancel  (entry_cancel),
        .entry_line    (entry_line),
        .send_grant    (send_grant),
        .free_valid    (free_valid),
        .free_index    (free_index),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .fill_valid    (fill_valid),
        .fill_kind     (fill_kind),
        .fill_addr     (fill_addr),
        .fill_beat     (fill_beat),
        .fill_data     (fill_data),
        .fill_credit   (fill_credit),
        .busy          (fill_busy)
    );

    // ------------------------------------------------------------------------
    // Memory BIST, bit 0 filter and bit 1 fill buffer
    // ------------------------------------------------------------------------

    ctp_march #(
        .NUM       (2),
        .ADDR_BITS (8),
        .DEPTHS    ({9'd128, 9'd256})
    ) u_march (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_start),
        .busy       (bist_busy),
        .done       (bist_done),
        .fail       (bist_fail),
        .bist_sel   (march_sel),
        .bist_ce    (march_ce),
        .bist_we    (march_we),
        .bist_addr  (march_addr),
        .bist_value (march_value),
        .bist_zero  (march_zero),
        .bist_ones  (march_ones)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic idle_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
        end else begin
            idle_q <= (free_count == 6'd32)
                   && !(|receiver_busy)
                   && !s1_valid
                   && !s2_valid
                   && !fill_busy
                   && !discarding;
        end
    end

    assign status_free = free_count;
    assign status_idle = idle_q;

endmodule
