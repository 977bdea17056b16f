// ============================================================================
// ctp_march.sv  March C- engine for a group of SRAMs
// ============================================================================

module ctp_march #(
  parameter int               NUM       = 9,
  parameter int               ADDR_BITS = 8,
  parameter logic [NUM*9-1:0] DEPTHS    = {NUM{9'd256}}
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [NUM-1:0]       fail,
  output logic                 bist_sel,
  output logic [NUM-1:0]       bist_ce,
  output logic                 bist_we,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_value,
  input  logic [NUM-1:0]       bist_zero,
  input  logic [NUM-1:0]       bist_ones
);

  // ==========================================================================
  // Element sequencer
  // ==========================================================================

  localparam logic [ADDR_BITS-1:0] ADDR_FIRST = '0;
  localparam logic [ADDR_BITS-1:0] ADDR_LAST  = '1;
  localparam logic [2:0]           ELEMENT_LAST = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;

  logic                 element_down;
  logic                 element_pair;
  logic                 first_value;
  logic                 op_write;
  logic                 op_value;
  logic                 op_final;
  logic                 address_end;
  logic                 element_end;
  logic [2:0]           element_next;
  logic [ADDR_BITS-1:0] address_start;

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != ELEMENT_LAST);
  assign first_value  = (element == 3'd2) || (element == 3'd4);
  assign op_write     = (element == 3'd0) || second_op;
  assign op_value     = second_op ? ~first_value : first_value;

  assign address_end  = element_down ? (address == ADDR_FIRST) : (address == ADDR_LAST);
  assign element_end  = address_end && (second_op || !element_pair);
  assign op_final     = element_end && (element == ELEMENT_LAST);
  assign element_next = element + 3'd1;

  assign address_start = ((element_next == 3'd3) || (element_next == 3'd4)) ? ADDR_LAST : ADDR_FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= ADDR_FIRST;
    end else if (!running) begin
      running   <= start && !bist_sel;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= ADDR_FIRST;
    end else if (op_final) begin
      running   <= 1'b0;
    end else if (element_pair && !second_op) begin
      second_op <= 1'b1;
    end else if (element_end) begin
      element   <= element_next;
      second_op <= 1'b0;
      address   <= address_start;
    end else begin
      second_op <= 1'b0;
      address   <= element_down ? address - 1'b1 : address + 1'b1;
    end
  end

  // ==========================================================================
  // Macro drive
  // ==========================================================================

  logic [NUM-1:0] in_range;

  for (genvar m = 0; m < NUM; m++) begin : g_range
    assign in_range[m] = {1'b0, address} < DEPTHS[9*m +: 9];
  end

  logic           drive_final;
  logic [NUM-1:0] drive_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce     <= '0;
      bist_we     <= 1'b0;
      bist_addr   <= '0;
      bist_value  <= 1'b0;
      drive_read  <= '0;
      drive_final <= 1'b0;
    end else begin
      bist_ce     <= running ? in_range : '0;
      bist_we     <= running && op_write;
      bist_addr   <= address;
      bist_value  <= op_value;
      drive_read  <= (running && !op_write) ? in_range : '0;
      drive_final <= running && op_final;
    end
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  // The macro returns data one cycle after the read edge. The reductions are
  // registered at the end of that cycle and compared in the next one, to keep
  // the macro output and the wire to this engine in a cycle of their own.
  logic [NUM-1:0] data_read;
  logic           data_expect;
  logic           data_final;
  logic [NUM-1:0] check_read;
  logic           check_expect;
  logic           check_final;
  logic [NUM-1:0] check_zero;
  logic [NUM-1:0] check_ones;
  logic [NUM-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read    <= '0;
      data_expect  <= 1'b0;
      data_final   <= 1'b0;
      check_read   <= '0;
      check_expect <= 1'b0;
      check_final  <= 1'b0;
      check_zero   <= '0;
      check_ones   <= '0;
    end else begin
      data_read    <= drive_read;
      data_expect  <= bist_value;
      data_final   <= drive_final;
      check_read   <= data_read;
      check_expect <= data_expect;
      check_final  <= data_final;
      check_zero   <= bist_zero;
      check_ones   <= bist_ones;
    end
  end

  assign mismatch = check_read & (check_expect ? ~check_ones : ~check_zero);

  // ==========================================================================
  // Status
  // ==========================================================================

  logic start_accept;

  assign start_accept = start && !bist_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      done     <= 1'b0;
      fail     <= '0;
    end else if (start_accept) begin
      bist_sel <= 1'b1;
      done     <= 1'b0;
      fail     <= '0;
    end else if (bist_sel) begin
      bist_sel <= !check_final;
      done     <= check_final;
      fail     <= fail | mismatch;
    end
  end

  assign busy = bist_sel;

endmodule
