// ============================================================================
// ctp_regfile.sv  Control, status and event registers
// ============================================================================

module ctp_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic [3:0]  evt_lookup,
  input  logic [3:0]  evt_hit,
  input  logic [3:0]  evt_install,
  input  logic [3:0]  evt_prefetch,
  input  logic [5:0]  walker_free,
  input  logic        bist_quiesce,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic        bist_any_fail,
  input  logic [37:0] bist_fail,
  output logic [3:0]  cfg_prefetch_en,
  output logic        cfg_hold,
  output logic [7:0]  cfg_hot_threshold,
  output logic [15:0] cfg_age_interval,
  output logic [5:0]  cfg_demand_reserve
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  INDEX_ID             = 10'd0;
  localparam logic [9:0]  INDEX_CONTROL        = 10'd1;
  localparam logic [9:0]  INDEX_HOT_THRESHOLD  = 10'd2;
  localparam logic [9:0]  INDEX_AGE_INTERVAL   = 10'd3;
  localparam logic [9:0]  INDEX_DEMAND_RESERVE = 10'd4;
  localparam logic [9:0]  INDEX_BIST_STATUS    = 10'd5;
  localparam logic [9:0]  INDEX_BIST_FAIL_LO   = 10'd6;
  localparam logic [9:0]  INDEX_BIST_FAIL_HI   = 10'd7;
  localparam logic [9:0]  INDEX_EVT_LOOKUPS    = 10'd8;
  localparam logic [9:0]  INDEX_EVT_HITS       = 10'd9;
  localparam logic [9:0]  INDEX_EVT_INSTALLS   = 10'd10;
  localparam logic [9:0]  INDEX_EVT_PREFETCHES = 10'd11;
  localparam logic [9:0]  INDEX_WALKER_FREE    = 10'd12;

  localparam logic [31:0] ID_VALUE             = 32'h4354_5002;
  localparam logic [1:0]  CONTROL_RESET        = 2'b01;
  localparam logic [3:0]  DISABLE_RESET        = 4'h0;
  localparam logic [7:0]  HOT_THRESHOLD_RESET  = 8'h10;
  localparam logic [15:0] AGE_INTERVAL_RESET   = 16'h0040;
  localparam logic [5:0]  DEMAND_RESERVE_RESET = 6'd8;

  logic [1:0]       control_q;
  logic [3:0]       prefetch_disable_q;
  logic [7:0]       hot_threshold_q;
  logic [15:0]      age_interval_q;
  logic [5:0]       demand_reserve_q;
  logic             prefetch_en_q;
  logic             hold_q;
  logic [5:0]       walker_free_q;
  logic [3:0][3:0]  event_q;
  logic [3:0][2:0]  event_sum_q;
  logic [3:0][31:0] counter_q;
  logic             write_strobe;
  logic [37:0]      fail_result;
  logic             any_fail_result;

  assign write_strobe = reg_valid & reg_write;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q          <= CONTROL_RESET;
      prefetch_disable_q <= DISABLE_RESET;
      hot_threshold_q    <= HOT_THRESHOLD_RESET;
      age_interval_q     <= AGE_INTERVAL_RESET;
      demand_reserve_q   <= DEMAND_RESERVE_RESET;
    end else if (write_strobe) begin
      case (reg_index)
        INDEX_CONTROL: begin
          control_q          <= reg_wdata[1:0];
          prefetch_disable_q <= reg_wdata[7:4];
        end
        INDEX_HOT_THRESHOLD:  hot_threshold_q  <= reg_wdata[7:0];
        INDEX_AGE_INTERVAL:   age_interval_q   <= reg_wdata[15:0];
        INDEX_DEMAND_RESERVE: demand_reserve_q <= reg_wdata[5:0];
        default:              ;
      endcase
    end
  end

  // BIST forces hold and stops prefetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_en_q <= 1'b0;
      hold_q        <= 1'b1;
    end else begin
      prefetch_en_q <= control_q[0] & ~bist_quiesce;
      hold_q        <= control_q[1] | bist_quiesce;
    end
  end

  // Per-slice enables. CONTROL[0] is taken directly as well, because
  // prefetch_en_q holds the old bit 0 for one cycle after a write, and a
  // write that clears bit 0 and a disable bit together would otherwise
  // enable that slice for that cycle.
  assign cfg_prefetch_en    = {4{prefetch_en_q & control_q[0]}} & ~prefetch_disable_q;
  assign cfg_hold           = hold_q;
  assign cfg_hot_threshold  = hot_threshold_q;
  assign cfg_age_interval   = age_interval_q;
  assign cfg_demand_reserve = demand_reserve_q;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // Pulses are registered at the top, summed over the partitions, then added
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q       <= '0;
      event_sum_q   <= '0;
      walker_free_q <= 6'd32;
    end else begin
      event_q[0]    <= evt_lookup;
      event_q[1]    <= evt_hit;
      event_q[2]    <= evt_install;
      event_q[3]    <= evt_prefetch;
      walker_free_q <= walker_free;
      for (int k = 0; k < 4; k++) begin
        event_sum_q[k] <= {2'b00, event_q[k][0]} + {2'b00, event_q[k][1]} + {2'b00, event_q[k][2]} + {2'b00, event_q[k][3]};
      end
    end
  end

  // A clearing write wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write_strobe && reg_index == INDEX_EVT_LOOKUPS + 10'(k)) begin
          counter_q[k] <= '0;
        end else begin
          counter_q[k] <= counter_q[k] + {29'd0, event_sum_q[k]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Results of an earlier run are hidden while a new run is in progress
  assign fail_result     = bist_done ? bist_fail : '0;
  assign any_fail_result = bist_done & bist_any_fail;

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_index)
      INDEX_ID:             reg_rdata = ID_VALUE;
      INDEX_CONTROL:        reg_rdata = {24'd0, prefetch_disable_q, 2'b00, control_q};
      INDEX_HOT_THRESHOLD:  reg_rdata = {24'd0, hot_threshold_q};
      INDEX_AGE_INTERVAL:   reg_rdata = {16'd0, age_interval_q};
      INDEX_DEMAND_RESERVE: reg_rdata = {26'd0, demand_reserve_q};
      INDEX_BIST_STATUS:    reg_rdata = {29'd0, any_fail_result, bist_running, bist_done};
      INDEX_BIST_FAIL_LO:   reg_rdata = fail_result[31:0];
      INDEX_BIST_FAIL_HI:   reg_rdata = {26'd0, fail_result[37:32]};
      INDEX_EVT_LOOKUPS:    reg_rdata = counter_q[0];
      INDEX_EVT_HITS:       reg_rdata = counter_q[1];
      INDEX_EVT_INSTALLS:   reg_rdata = counter_q[2];
      INDEX_EVT_PREFETCHES: reg_rdata = counter_q[3];
      INDEX_WALKER_FREE:    reg_rdata = {26'd0, walker_free_q};
      default:              reg_error = 1'b1;
    endcase
  end

endmodule
