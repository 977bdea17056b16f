// ============================================================================
// fakeram7_64x28.sv  Simulation model of the 64x28 kit SRAM
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  // Fault injection
  // A run with +macro_fault=fakeram7_64x28 sticks bit 0 of every read at 1 in each
  // instance, or only in those whose path holds +macro_fault_path.
  logic [27:0] read_q;
  logic        stuck;

  initial begin
    string name;
    string path;
    string here;
    stuck = 1'b0;
    path = "";
    here = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", name) && name == "fakeram7_64x28") begin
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

  assign rd_out = read_q | {27'b0, stuck};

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
