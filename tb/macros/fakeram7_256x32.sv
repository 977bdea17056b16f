// ============================================================================
// fakeram7_256x32.sv  Simulation model of the 256x32 kit SRAM
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // Fault injection
  // A run with +macro_fault=fakeram7_256x32 sticks bit 0 of every read at 1 in each
  // instance, or only in those whose path holds +macro_fault_path.
  logic [31:0] read_q;
  logic        stuck;

  initial begin
    string name;
    string path;
    string here;
    stuck = 1'b0;
    path = "";
    here = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", name) && name == "fakeram7_256x32") begin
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

  assign rd_out = read_q | {31'b0, stuck};

  // Read returns the old word when written in the same cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      read_q <= memory[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
