// ============================================================================
// ctp_mem_128x64.sv  128x64 two-port register file with BIST mux
// ============================================================================

module ctp_mem_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_value,
  output logic        bist_zero,
  output logic        bist_ones
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // BIST input mux
  assign macro_wen   = bist_sel ? (bist_ce & bist_we) : wen;
  assign macro_waddr = bist_sel ? bist_addr : waddr;
  assign macro_wdata = bist_sel ? {64{bist_value}} : wdata;
  assign macro_ren   = bist_sel ? (bist_ce & ~bist_we) : ren;
  assign macro_raddr = bist_sel ? bist_addr : raddr;

  // Both ports run on the core clock, and every write covers the whole word
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Read data checks
  assign bist_zero = ~|rdata;
  assign bist_ones = &rdata;

endmodule
