// ============================================================================
// ctp_tap.sv  IEEE 1149.1 test access port with BIST registers
// ============================================================================

module ctp_tap (
  input  logic        jtag_tck,
  input  logic        tck_rst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        status_done,
  input  logic        status_any_fail,
  input  logic [37:0] status_fail
);

  // ---------------------------------------------------------------------------
  // Instructions
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C7D_5A4B;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [39:0] dr_q;
  logic        tdo_q;
  logic        request_q;
  logic        acknowledge_tck;
  logic        done_tck;
  logic [39:0] status_capture;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Every TCK flop is cleared asynchronously, so jtag_trst_n or rst_n takes
  // effect with jtag_tck stopped. None of them is scanned.
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:         ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q       <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST status, crossing from clk
  // ---------------------------------------------------------------------------
  // The fail bits change only when a run ends, long after done has fallen,
  // so they are read only while the synchronized done is high.
  ctp_sync_2ff #(
    .ASYNC_CLEAR (1'b1)
  ) u_done_sync (
    .clk     (jtag_tck),
    .clear_n (tck_rst_n),
    .d       (status_done),
    .q       (done_tck)
  );

  assign status_capture = done_tck ? {status_fail, status_any_fail, 1'b1} : '0;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // One shift register serves every data register. Its length follows the
  // instruction: 32 for IDCODE, 40 for BIST_STATUS and 1 otherwise.
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:      dr_q[31:0] <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_q       <= status_capture;
        default:        dr_q[0]    <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:      dr_q[31:0] <= {jtag_tdi, dr_q[31:1]};
        IR_BIST_STATUS: dr_q       <= {jtag_tdi, dr_q[39:1]};
        default:        dr_q[0]    <= jtag_tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Start handshake, TCK half
  // ---------------------------------------------------------------------------
  ctp_sync_2ff #(
    .ASYNC_CLEAR (1'b1)
  ) u_acknowledge_sync (
    .clk     (jtag_tck),
    .clear_n (tck_rst_n),
    .d       (start_acknowledge),
    .q       (acknowledge_tck)
  );

  // A start is taken only while the previous one has been acknowledged
  always_ff @(posedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BIST_START && dr_q[0] && request_q == acknowledge_tck) begin
      request_q <= ~request_q;
    end
  end

  assign start_request = request_q;

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge jtag_tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
