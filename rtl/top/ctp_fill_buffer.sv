// ============================================================================
// ctp_fill_buffer.sv  Response beats held at entry and beat
// ============================================================================

module ctp_fill_buffer (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [4:0]  write_entry,
    input  logic [1:0]  write_beat,
    input  logic [63:0] write_data,

    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,

    input  logic        bist_sel,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [6:0]  bist_addr,
    input  logic        bist_value,
    output logic        bist_zero,
    output logic        bist_ones
);

    ctp_mem_128x64 u_mem (
        .clk        (clk),
        .wen        (write_enable),
        .waddr      ({write_entry, write_beat}),
        .wdata      (write_data),
        .ren        (read_enable),
        .raddr      (read_address),
        .rdata      (read_data),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_value (bist_value),
        .bist_zero  (bist_zero),
        .bist_ones  (bist_ones)
    );

endmodule
