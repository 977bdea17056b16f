// ============================================================================
// ctp_slice_bist.sv  Memory BIST of the partition macros
// ============================================================================

module ctp_slice_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       done,
  output logic [8:0] fail,
  output logic       bist_sel,
  output logic [8:0] bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  input  logic [8:0] bist_zero,
  input  logic [8:0] bist_ones
);

  // Macro order: counter table, data banks 0 to 3, tag arrays of ways 0 to 3
  localparam logic [80:0] DEPTHS = {
    {4{9'd64}},
    {4{9'd256}},
    9'd256
  };

  // The engine's busy output repeats bist_sel and is left open
  /* verilator lint_off PINCONNECTEMPTY */
  ctp_march #(
    .NUM       (9),
    .ADDR_BITS (8),
    .DEPTHS    (DEPTHS)
  ) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (),
    .done       (done),
    .fail       (fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_zero  (bist_zero),
    .bist_ones  (bist_ones)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
