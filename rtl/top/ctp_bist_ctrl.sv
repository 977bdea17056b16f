// ============================================================================
// ctp_bist_ctrl.sv  Memory BIST sequencing and result store
// ============================================================================

module ctp_bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_rst_n,
  input  logic            start_request,
  output logic            start_acknowledge,
  input  logic [3:0]      slice_idle,
  input  logic            walker_idle,
  input  logic [3:0]      slice_done,
  input  logic [3:0][8:0] slice_fail,
  input  logic            walker_done,
  input  logic [1:0]      walker_fail,
  output logic            bist_start,
  output logic            quiesce,
  output logic            functional_clear,
  output logic            done,
  output logic            running,
  output logic            any_fail,
  output logic [37:0]     fail
);

  localparam int IDLE_CYCLES  = 16;
  localparam int BLANK_CYCLES = 8;
  localparam int CLEAR_CYCLES = 4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_RUN,
    STATE_CLEAR
  } state_t;

  state_t      state_q;
  logic [4:0]  count_q;
  logic        start_sync;
  logic        seen_q;
  logic        start_pulse_q;
  logic        start_event;
  logic [4:0]  idle_q;
  logic [4:0]  done_in_q;
  logic [37:0] fail_in_q;
  logic        all_idle;
  logic        all_done;
  logic        start_q;
  logic        quiesce_q;
  logic        clear_q;
  logic        done_q;
  logic        running_q;
  logic        any_fail_q;
  logic [37:0] fail_q;

  // ---------------------------------------------------------------------------
  // Start handshake, clk half
  // ---------------------------------------------------------------------------
  // Cleared by rst_n or jtag_trst_n, together with the TCK half, so neither
  // reset alone can turn a leftover toggle into a start. The TCK half clears
  // at once and start_rst_n falls two or three edges later, by which time
  // the toggle that the clear leaves may have passed u_start_sync. The start
  // is therefore registered once more and taken only while start_rst_n is
  // high.
  ctp_sync_2ff u_start_sync (
    .clk     (clk),
    .clear_n (start_rst_n),
    .d       (start_request),
    .q       (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!start_rst_n) begin
      seen_q        <= 1'b0;
      start_pulse_q <= 1'b0;
    end else begin
      seen_q        <= start_sync;
      start_pulse_q <= start_sync != seen_q;
    end
  end

  assign start_event       = start_pulse_q & start_rst_n;
  assign start_acknowledge = seen_q;

  // ---------------------------------------------------------------------------
  // Partition and walker status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q    <= '0;
      done_in_q <= '0;
      fail_in_q <= '0;
    end else begin
      idle_q    <= {walker_idle, slice_idle};
      done_in_q <= {walker_done, slice_done};
      fail_in_q <= {walker_fail, slice_fail};
    end
  end

  assign all_idle = &idle_q;
  assign all_done = &done_in_q;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The drain waits for IDLE_CYCLES idle cycles in a row, longer than the
  // round trip from cfg_hold to evt_idle, so a request accepted just before
  // the hold arrived is still seen. Done is ignored for BLANK_CYCLES after
  // the start pulse, in case a level from an earlier run is still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= STATE_IDLE;
      count_q    <= '0;
      start_q    <= 1'b0;
      quiesce_q  <= 1'b0;
      clear_q    <= 1'b0;
      done_q     <= 1'b0;
      running_q  <= 1'b0;
      any_fail_q <= 1'b0;
      fail_q     <= '0;
    end else begin
      start_q <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (start_event) begin
            state_q   <= STATE_DRAIN;
            count_q   <= '0;
            quiesce_q <= 1'b1;
            running_q <= 1'b1;
            done_q    <= 1'b0;
          end
        end

        STATE_DRAIN: begin
          if (!all_idle) begin
            count_q <= '0;
          end else if (count_q == 5'(IDLE_CYCLES - 1)) begin
            state_q <= STATE_RUN;
            count_q <= '0;
            start_q <= 1'b1;
          end else begin
            count_q <= count_q + 5'd1;
          end
        end

        STATE_RUN: begin
          if (count_q != 5'(BLANK_CYCLES)) begin
            count_q <= count_q + 5'd1;
          end else if (all_done) begin
            state_q    <= STATE_CLEAR;
            count_q    <= '0;
            clear_q    <= 1'b1;
            fail_q     <= fail_in_q;
            any_fail_q <= |fail_in_q;
          end
        end

        STATE_CLEAR: begin
          if (count_q == 5'(CLEAR_CYCLES - 1)) begin
            state_q   <= STATE_IDLE;
            count_q   <= '0;
            clear_q   <= 1'b0;
            quiesce_q <= 1'b0;
            running_q <= 1'b0;
            done_q    <= 1'b1;
          end else begin
            count_q <= count_q + 5'd1;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_start       = start_q;
  assign quiesce          = quiesce_q;
  assign functional_clear = clear_q;
  assign done             = done_q;
  assign running          = running_q;
  assign any_fail         = any_fail_q;
  assign fail             = fail_q;

endmodule
