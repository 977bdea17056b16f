// ============================================================================
// ctp_apb_bridge.sv  APB slave handing transfers to the clk domain
// ============================================================================

module ctp_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request_q;
  logic        busy_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [9:0]  index_q;
  logic [31:0] wdata_q;
  logic        acknowledge_apb;
  logic        launch;

  logic        request_clk;
  logic        seen_q;
  logic        access_q;
  logic        acknowledge_q;
  logic [31:0] rdata_hold_q;
  logic        error_hold_q;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  ctp_sync_2ff u_acknowledge_sync (
    .clk     (apb_pclk),
    .clear_n (apb_rst_n),
    .d       (acknowledge_q),
    .q       (acknowledge_apb)
  );

  // A transfer is launched from the setup phase, or from the access phase
  // when a reset has cleared the bridge after the setup phase was seen.
  assign launch = !busy_q && !ready_q && apb_psel;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      busy_q    <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
      rdata_q   <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;

      if (launch) begin
        busy_q    <= 1'b1;
        request_q <= ~request_q;
      end

      // complete
      if (busy_q && acknowledge_apb == request_q) begin
        busy_q  <= 1'b0;
        ready_q <= 1'b1;
        error_q <= error_hold_q;
        rdata_q <= rdata_hold_q;
      end
    end
  end

  // The command has no reset. apb_presetn would clear it on an apb_pclk edge
  // while the clk half, which leaves its access only on a later clk edge, may
  // still be taking it. A load while the bridge is in reset carries no
  // request and is never used.
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      write_q <= apb_pwrite;
      index_q <= apb_paddr[11:2];
      wdata_q <= apb_pwdata;
    end
  end

  assign apb_prdata  = rdata_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;

  // ---------------------------------------------------------------------------
  // clk side
  // ---------------------------------------------------------------------------
  ctp_sync_2ff u_request_sync (
    .clk     (clk),
    .clear_n (clk_rst_n),
    .d       (request_q),
    .q       (request_clk)
  );

  // Address and data are held on the APB side until the acknowledge returns,
  // so they are stable whenever reg_valid is high. The read result is held
  // here in the same way until the next request.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      seen_q        <= 1'b0;
      access_q      <= 1'b0;
      acknowledge_q <= 1'b0;
      rdata_hold_q  <= '0;
      error_hold_q  <= 1'b0;
    end else begin
      seen_q   <= request_clk;
      access_q <= request_clk != seen_q;

      if (access_q) begin
        acknowledge_q <= seen_q;
        rdata_hold_q  <= reg_rdata;
        error_hold_q  <= reg_error;
      end
    end
  end

  // A reset of the APB side clears request_q on its next apb_pclk edge, and
  // clk_rst_n falls two or three clk edges after the reset. The toggle that
  // the clear leaves can set access_q on the edge at which clk_rst_n falls,
  // so no access is passed on while clk_rst_n is low.
  assign reg_valid = access_q & clk_rst_n;
  assign reg_write = write_q;
  assign reg_index = index_q;
  assign reg_wdata = wdata_q;

endmodule
