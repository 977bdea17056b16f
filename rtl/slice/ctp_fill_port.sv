// ============================================================================
// ctp_fill_port.sv  Line buffer and install sequencing
// ============================================================================

module ctp_fill_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic         fill_kind,
  input  logic [33:0]  fill_addr,
  input  logic [1:0]   fill_beat,
  input  logic [63:0]  fill_data,
  output logic         fill_credit,

  input  logic         l2_probe,
  input  logic         l2_hit,
  input  logic [1:0]   l2_victim,
  input  logic         l2_buffer,
  input  logic [1:0]   fill_victim,
  input  logic         tagwrite_busy,

  output logic         slot_valid,
  output logic         slot_probe,
  output logic         slot_tagwrite,
  output logic [33:0]  slot_line,
  output logic [1:0]   slot_way,
  output logic         slot_buffer,
  output logic [3:0]   slot_entry,

  output logic         claim_valid,
  output logic         claim_cancel,
  output logic [33:0]  claim_line,
  input  logic         claim_found,
  input  logic [3:0]   claim_entry,
  input  logic         claim_open,
  input  logic         claim_demand,

  output logic         seal_valid,
  output logic [3:0]   seal_entry,

  output logic         answer_start,
  output logic [3:0]   answer_entry,
  output logic         answer_buffer,
  output logic         answer_install,
  input  logic         answer_done,
  input  logic         answer_line_buffer,
  input  logic [1:0]   answer_word,
  output logic [63:0]  answer_data,

  output logic [255:0] install_data,
  output logic         busy
);

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_COLLECT,
    SLOT_READY,
    SLOT_INSTALL,
    SLOT_SEAL,
    SLOT_ANSWER
  } slot_state_t;

  typedef enum logic [1:0] {
    INSTALL_CLAIM,
    INSTALL_PROBE,
    INSTALL_WAIT,
    INSTALL_WRITE
  } install_state_t;

  // --------------------------------------------------------------------------
  // Fill port register
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_kind;
  logic [33:0] in_addr;
  logic [1:0]  in_beat;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= fill_kind;
    in_addr <= fill_addr;
    in_beat <= fill_beat;
    in_data <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  slot_state_t state [2];
  logic        cancel [2];
  logic [33:0] line [2];
  logic [63:0] words [2][4];
  logic [3:0]  entry [2];
  logic        has_entry [2];
  logic [1:0]  seal_count [2];

  logic        receive_pointer;
  logic [1:0]  beat_count;
  logic        install_pointer;
  logic        answer_pointer;
  logic        answering;

  install_state_t install_state;

  assign install_data = {words[l2_buffer][3], words[l2_buffer][2], words[l2_buffer][1], words[l2_buffer][0]};
  assign answer_data  = words[answer_line_buffer][answer_word];

  always_ff @(posedge clk) begin
    if (in_valid && !in_kind) begin
      words[receive_pointer][in_beat] <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Install sequencing
  // --------------------------------------------------------------------------

  // The next probe is issued at least two cycles after the previous tag
  // write, so its compare sees the installed line as valid. A fill of an
  // entry opened by a demand miss writes its tag without a probe, because
  // that miss found the line absent and every later miss of the line has
  // joined its entry. Prefetch entries are probed, since a prefetch may
  // name a line that is present.
  logic install_ready;
  logic claimed_open;
  logic probe_result;
  logic write_now;

  assign install_ready = (install_state == INSTALL_CLAIM) & (state[install_pointer] == SLOT_READY);
  assign claim_valid   = install_ready;
  assign claim_cancel  = cancel[install_pointer];
  assign claim_line    = line[install_pointer];
  assign claimed_open  = install_ready & claim_found & ~cancel[install_pointer] & claim_open;
  assign probe_result  = (install_state == INSTALL_WAIT) & l2_probe;
  assign write_now     = (install_state == INSTALL_WRITE) & ~tagwrite_busy;

  assign slot_valid    = (install_state == INSTALL_PROBE) | (probe_result & ~l2_hit) | write_now;
  assign slot_probe    = install_state == INSTALL_PROBE;
  assign slot_tagwrite = (probe_result & ~l2_hit) | write_now;
  assign slot_line     = line[install_pointer];
  assign slot_way      = write_now ? fill_victim : l2_victim;
  assign slot_buffer   = install_pointer;
  assign slot_entry    = entry[install_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_state   <= INSTALL_CLAIM;
      install_pointer <= 1'b0;
    end else begin
      case (install_state)
        INSTALL_CLAIM: begin
          if (install_ready) begin
            if (claimed_open) begin
              install_state <= claim_demand ? INSTALL_WRITE : INSTALL_PROBE;
            end else begin
              install_pointer <= ~install_pointer;
            end
          end
        end
        INSTALL_PROBE: begin
          install_state <= INSTALL_WAIT;
        end
        INSTALL_WRITE: begin
          if (write_now) begin
            install_state   <= INSTALL_CLAIM;
            install_pointer <= ~install_pointer;
          end
        end
        default: begin
          if (l2_probe) begin
            install_state   <= INSTALL_CLAIM;
            install_pointer <= ~install_pointer;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Answer sequencing
  // --------------------------------------------------------------------------

  // Waiters are answered from the claim on, so that the empty response slots
  // of the probe and the tag write can carry answers.
  logic answer_ready;
  logic release_slot;
  logic seal_slot;
  logic claimed_slot;

  assign claimed_slot   = (state[answer_pointer] == SLOT_INSTALL) | (state[answer_pointer] == SLOT_SEAL) | (state[answer_pointer] == SLOT_ANSWER);
  assign answer_ready   = ~answering & claimed_slot;
  assign answer_start   = answer_ready & has_entry[answer_pointer];
  assign answer_entry   = entry[answer_pointer];
  assign answer_buffer  = answer_pointer;
  assign answer_install = state[answer_pointer] != SLOT_ANSWER;
  assign release_slot   = (answer_ready & ~has_entry[answer_pointer]) | (answering & answer_done);

  // The entry is sealed one cycle after the data write slot, so that a
  // lookup that compared before the line became valid can still join it.
  // Should both slots reach their seal together, slot 0 waits a cycle.
  assign seal_slot  = (state[1] == SLOT_SEAL) & (seal_count[1] == 2'd0);
  assign seal_valid = ((state[0] == SLOT_SEAL) & (seal_count[0] == 2'd0)) | seal_slot;
  assign seal_entry = seal_slot ? entry[1] : entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answering      <= 1'b0;
      answer_pointer <= 1'b0;
      fill_credit    <= 1'b0;
    end else begin
      fill_credit <= release_slot;
      if (answer_start) begin
        answering <= 1'b1;
      end else if (answer_done) begin
        answering <= 1'b0;
      end
      if (release_slot) begin
        answer_pointer <= ~answer_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_pointer <= 1'b0;
      beat_count      <= 2'd0;
    end else if (in_valid) begin
      if (in_kind || beat_count == 2'd3) begin
        receive_pointer <= ~receive_pointer;
        beat_count      <= 2'd0;
      end else begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic receiving;
    logic installing;
    logic answering_slot;

    assign receiving      = in_valid & (receive_pointer == 1'(b));
    assign installing     = install_pointer == 1'(b);
    assign answering_slot = answer_pointer == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[b]      <= SLOT_EMPTY;
        has_entry[b]  <= 1'b0;
        seal_count[b] <= 2'd0;
      end else begin
        case (state[b])
          SLOT_EMPTY,
          SLOT_COLLECT: begin
            if (receiving) begin
              state[b] <= (in_kind || beat_count == 2'd3) ? SLOT_READY : SLOT_COLLECT;
            end
          end
          SLOT_READY: begin
            if (installing && install_ready) begin
              has_entry[b] <= claim_found & ~cancel[b];
              state[b]     <= claimed_open ? SLOT_INSTALL : SLOT_ANSWER;
            end
          end
          SLOT_INSTALL: begin
            if (installing && (probe_result || write_now)) begin
              state[b]      <= SLOT_SEAL;
              seal_count[b] <= 2'd2;
            end
          end
          SLOT_SEAL: begin
            if (seal_count[b] != 2'd0) begin
              seal_count[b] <= seal_count[b] - 2'd1;
            end else if (b == 1 || !seal_slot) begin
              state[b] <= SLOT_ANSWER;
            end
          end
          SLOT_ANSWER: begin
            if (answering_slot && release_slot) begin
              state[b] <= SLOT_EMPTY;
            end
          end
          default: begin
            state[b] <= SLOT_EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (receiving) begin
        line[b]   <= in_addr;
        cancel[b] <= in_kind;
      end
      if (installing && install_ready) begin
        entry[b] <= claim_entry;
      end
    end
  end

  assign busy = in_valid | (state[0] != SLOT_EMPTY) | (state[1] != SLOT_EMPTY);

endmodule
