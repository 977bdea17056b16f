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
  // A run with +macro_fault and no +macro_fault_path also sticks bit 0 at one
  // address of tag array p of partition p, at set 49 + 2p. Only a March
  // element that visits every address finds it, because the address is neither
  // its first nor its last.
  logic [27:0] read_q;
  logic        stuck;
  logic        read_at_fault;
  int          fault_address;

  function automatic bit path_holds(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string name;
    string path;
    string here;
    stuck = 1'b0;
    fault_address = -1;
    path = "";
    here = $sformatf("%m");
    if ($value$plusargs("macro_fault=%s", name)) begin
      void'($value$plusargs("macro_fault_path=%s", path));
      if (name == "fakeram7_64x28" && (path.len() == 0 || path_holds(here, path)))
        stuck = 1'b1;
      if (path.len() == 0)
        for (int p = 0; p < 4; p++)
          if (path_holds(here, $sformatf("u_slice%0d", p)) && path_holds(here, $sformatf("g_tag[%0d]", p)))
            fault_address = 49 + 2 * p;
    end
  end

  assign rd_out = read_q | {27'b0, stuck | read_at_fault};

  // Read returns the old word when written in the same cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      read_q        <= memory[addr_in];
      read_at_fault <= int'(addr_in) == fault_address;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
