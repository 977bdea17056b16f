// ============================================================================
// ctp_prefetch_filter.sv  Recently prefetched regions per partition
// ============================================================================

module ctp_prefetch_filter (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s1_valid,
    input  logic        s2_valid,
    input  logic [1:0]  msg_partition,
    input  logic [1:0]  msg_kind,
    input  logic [33:0] msg_line,
    input  logic [15:0] cfg_age_interval,
    output logic        hit,
    output logic        clearing,

    input  logic        bist_sel,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_value,
    output logic        bist_zero,
    output logic        bist_ones
);

    localparam logic [1:0] KIND_PREFETCH = 2'd1;

    // ------------------------------------------------------------------------
    // Epoch, advanced every 256 * cfg_age_interval cycles
    // ------------------------------------------------------------------------

    // The end of a period is decided four cycles ahead, so that prefetches are
    // held back before the epoch returns to 0.
    logic [7:0]  prescale_q;
    logic [15:0] interval_q;
    logic [3:0]  epoch_q;
    logic        ending_q;
    logic        wrap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prescale_q <= 8'd0;
            interval_q <= 16'd0;
            epoch_q <= 4'd0;
            ending_q <= 1'b0;
        end else if (cfg_age_interval == 16'd0) begin
            prescale_q <= 8'd0;
            interval_q <= 16'd0;
            ending_q <= 1'b0;
        end else begin
            prescale_q <= prescale_q + 8'd1;
            if (prescale_q == 8'hfc) begin
                ending_q <= (interval_q + 16'd1) >= cfg_age_interval;
            end
            if (prescale_q == 8'hff) begin
                ending_q <= 1'b0;
                if (ending_q) begin
                    interval_q <= 16'd0;
                    epoch_q <= epoch_q + 4'd1;
                end else begin
                    interval_q <= interval_q + 16'd1;
                end
            end
        end
    end

    assign wrap = (cfg_age_interval != 16'd0) && (prescale_q == 8'hff) && ending_q && (epoch_q == 4'hf);

    // ------------------------------------------------------------------------
    // Clear after reset and at each return of the epoch to 0
    // ------------------------------------------------------------------------

    // The SRAM keeps its contents through a reset. Every word is written to
    // zero before the first prefetch is taken. A word of an epoch would match
    // again 16 periods later, so the filter is also cleared whenever the epoch
    // returns to 0. No prefetch is taken during a clear, nor in the last three
    // cycles before the wrap, which covers a message already in S1 or S2.
    logic       clearing_q;
    logic [7:0] clear_index_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing_q <= 1'b1;
            clear_index_q <= 8'd0;
        end else if (clearing_q) begin
            clear_index_q <= clear_index_q + 8'd1;
            if (clear_index_q == 8'hff) begin
                clearing_q <= 1'b0;
            end
        end else if (wrap) begin
            clearing_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read in S1, check and write back in S2
    // ------------------------------------------------------------------------

    logic [22:0] tag_q;
    logic [3:0]  part_bit_q;
    logic        read_s1;
    logic        check_s2;
    logic        write_s2;
    logic [3:0]  part_bit;
    logic [31:0] word;
    logic        same_region;
    logic [31:0] word_new;
    logic        mem_ce;
    logic        mem_we;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wdata;

    assign part_bit = 4'b0001 << msg_partition;

    // Local copy of the tag and partition bit, because the message line already fans out to every entry.
    always_ff @(posedge clk) begin
        tag_q <= msg_line[33:11];
        part_bit_q <= part_bit;
    end

    assign read_s1 = s1_valid && (msg_kind == KIND_PREFETCH);
    assign check_s2 = s2_valid && (msg_kind == KIND_PREFETCH);
    assign write_s2 = check_s2 && (msg_line[2:0] == 3'd7);

    // Word: valid, region tag, epoch, one bit per partition
    assign same_region = word[31]
                      && (word[30:8] == tag_q)
                      && (word[7:4] == epoch_q);
    assign hit = check_s2 && same_region && (|(word[3:0] & part_bit_q));
    assign word_new = same_region ? {word[31:4], word[3:0] | part_bit_q} : {1'b1, tag_q, epoch_q, part_bit_q};

    assign mem_ce = clearing_q || read_s1 || write_s2;
    assign mem_we = clearing_q || write_s2;
    assign mem_addr = clearing_q ? clear_index_q : msg_line[10:3];
    assign mem_wdata = clearing_q ? 32'd0 : word_new;

    ctp_mem_256x32 u_mem (
        .clk        (clk),
        .ce         (mem_ce),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (mem_wdata),
        .rdata      (word),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_zero  (bist_zero),
        .bist_ones  (bist_ones)
    );

    assign clearing = clearing_q || (ending_q && (epoch_q == 4'hf));

endmodule
