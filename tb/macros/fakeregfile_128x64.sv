// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 kit register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Fault injection
  // A run with +macro_fault=fakeregfile_128x64 sticks bit 0 of every read at 1 in each
  // instance, or only in those whose path holds +macro_fault_path.
  logic [63:0] read_q;
  logic        stuck;

  initial begin
    string name;
    string path;
    string here;
    stuck = 1'b0;
    path = "";
    here = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", name) && name == "fakeregfile_128x64") begin
      void'($value$plusargs("macro_fault_path=%s", path));
      if (path.len() == 0) begin
        stuck = 1'b1;
      end
      for (int start = 0; start + path.len() <= here.len() && path.len() > 0; start++) begin
        if (here.substr(start, start + path.len() - 1) == path) begin
          stuck = 1'b1;
        end
      end
    end
  end

  assign rdata_out = read_q | {63'b0, stuck};

  // Read returns the old word when written in the same cycle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_q <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
