diff --git a/designs/ctp_top.json b/designs/ctp_top.json
index d50797a..1b14ad0 100644
--- a/designs/ctp_top.json
+++ b/designs/ctp_top.json
@@ -1,41 +1,41 @@
 {
   "top": "ctp_top",
   "files": [
-    "rtl/common/ctp_sync_2ff.sv",
-    "rtl/common/ctp_reset_sync.sv",
-    "rtl/common/ctp_clock_gate.sv",
-    "rtl/common/ctp_mem_256x64.sv",
-    "rtl/common/ctp_mem_64x28.sv",
-    "rtl/common/ctp_mem_256x32.sv",
-    "rtl/common/ctp_mem_128x64.sv",
-    "rtl/common/ctp_march.sv",
-    "rtl/slice/ctp_req_port.sv",
-    "rtl/slice/ctp_tag_cache.sv",
-    "rtl/slice/ctp_miss_table.sv",
-    "rtl/slice/ctp_fill_port.sv",
-    "rtl/slice/ctp_sampler.sv",
-    "rtl/slice/ctp_counter_table.sv",
-    "rtl/slice/ctp_ranker.sv",
-    "rtl/slice/ctp_prefetch_issue.sv",
-    "rtl/slice/ctp_slice_bist.sv",
-    "rtl/slice/ctp_slice.sv",
-    "rtl/top/ctp_onehot_encode.sv",
-    "rtl/top/ctp_round_robin.sv",
-    "rtl/top/ctp_miss_queue.sv",
-    "rtl/top/ctp_miss_receiver.sv",
-    "rtl/top/ctp_miss_arbiter.sv",
-    "rtl/top/ctp_miss_entries.sv",
-    "rtl/top/ctp_prefetch_filter.sv",
-    "rtl/top/ctp_fabric_port.sv",
-    "rtl/top/ctp_fill_buffer.sv",
-    "rtl/top/ctp_fill_bus.sv",
-    "rtl/top/ctp_walker.sv",
-    "rtl/top/ctp_apb_bridge.sv",
-    "rtl/top/ctp_regfile.sv",
-    "rtl/top/ctp_bist_ctrl.sv",
-    "rtl/top/ctp_tap.sv",
-    "rtl/top/ctp_reset_ctrl.sv",
-    "rtl/top/ctp_top.sv"
+    "build/eco1/src/rtl/common/ctp_sync_2ff.sv",
+    "build/eco1/src/rtl/common/ctp_reset_sync.sv",
+    "build/eco1/src/rtl/common/ctp_clock_gate.sv",
+    "build/eco1/src/rtl/common/ctp_mem_256x64.sv",
+    "build/eco1/src/rtl/common/ctp_mem_64x28.sv",
+    "build/eco1/src/rtl/common/ctp_mem_256x32.sv",
+    "build/eco1/src/rtl/common/ctp_mem_128x64.sv",
+    "build/eco1/src/rtl/common/ctp_march.sv",
+    "build/eco1/src/rtl/slice/ctp_req_port.sv",
+    "build/eco1/src/rtl/slice/ctp_tag_cache.sv",
+    "build/eco1/src/rtl/slice/ctp_miss_table.sv",
+    "build/eco1/src/rtl/slice/ctp_fill_port.sv",
+    "build/eco1/src/rtl/slice/ctp_sampler.sv",
+    "build/eco1/src/rtl/slice/ctp_counter_table.sv",
+    "build/eco1/src/rtl/slice/ctp_ranker.sv",
+    "build/eco1/src/rtl/slice/ctp_prefetch_issue.sv",
+    "build/eco1/src/rtl/slice/ctp_slice_bist.sv",
+    "build/eco1/src/rtl/slice/ctp_slice.sv",
+    "build/eco1/src/rtl/top/ctp_onehot_encode.sv",
+    "build/eco1/src/rtl/top/ctp_round_robin.sv",
+    "build/eco1/src/rtl/top/ctp_miss_queue.sv",
+    "build/eco1/src/rtl/top/ctp_miss_receiver.sv",
+    "build/eco1/src/rtl/top/ctp_miss_arbiter.sv",
+    "build/eco1/src/rtl/top/ctp_miss_entries.sv",
+    "build/eco1/src/rtl/top/ctp_prefetch_filter.sv",
+    "build/eco1/src/rtl/top/ctp_fabric_port.sv",
+    "build/eco1/src/rtl/top/ctp_fill_buffer.sv",
+    "build/eco1/src/rtl/top/ctp_fill_bus.sv",
+    "build/eco1/src/rtl/top/ctp_walker.sv",
+    "build/eco1/src/rtl/top/ctp_apb_bridge.sv",
+    "build/eco1/src/rtl/top/ctp_regfile.sv",
+    "build/eco1/src/rtl/top/ctp_bist_ctrl.sv",
+    "build/eco1/src/rtl/top/ctp_tap.sv",
+    "build/eco1/src/rtl/top/ctp_reset_ctrl.sv",
+    "build/eco1/src/rtl/top/ctp_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -75,8 +75,8 @@
   "bench": {
     "top": "ctp_tb",
     "files": [
-      "tb/ctp_ref_model.sv",
-      "tb/ctp_tb.sv"
+      "build/eco1/src/tb/ctp_ref_model.sv",
+      "build/eco1/src/tb/ctp_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -96,7 +96,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "tb/ctp_ref_model.sv",
+  "model": "build/eco1/src/tb/ctp_ref_model.sv",
   "macros": [
     "fakeram_256x64",
     "fakeram7_64x28",
diff --git a/rtl/top/ctp_regfile.sv b/rtl/top/ctp_regfile.sv
index 67330d3..5cefe64 100644
--- a/rtl/top/ctp_regfile.sv
+++ b/rtl/top/ctp_regfile.sv
@@ -21,7 +21,7 @@ module ctp_regfile (
   input  logic        bist_running,
   input  logic        bist_any_fail,
   input  logic [37:0] bist_fail,
-  output logic        cfg_prefetch_en,
+  output logic [3:0]  cfg_prefetch_en,
   output logic        cfg_hold,
   output logic [7:0]  cfg_hot_threshold,
   output logic [15:0] cfg_age_interval,
@@ -45,13 +45,15 @@ module ctp_regfile (
   localparam logic [9:0]  INDEX_EVT_PREFETCHES = 10'd11;
   localparam logic [9:0]  INDEX_WALKER_FREE    = 10'd12;
 
-  localparam logic [31:0] ID_VALUE             = 32'h4354_5001;
+  localparam logic [31:0] ID_VALUE             = 32'h4354_5002;
   localparam logic [1:0]  CONTROL_RESET        = 2'b01;
+  localparam logic [3:0]  DISABLE_RESET        = 4'h0;
   localparam logic [7:0]  HOT_THRESHOLD_RESET  = 8'h10;
   localparam logic [15:0] AGE_INTERVAL_RESET   = 16'h0040;
   localparam logic [5:0]  DEMAND_RESERVE_RESET = 6'd8;
 
   logic [1:0]       control_q;
+  logic [3:0]       prefetch_disable_q;
   logic [7:0]       hot_threshold_q;
   logic [15:0]      age_interval_q;
   logic [5:0]       demand_reserve_q;
@@ -72,13 +74,17 @@ module ctp_regfile (
   // ---------------------------------------------------------------------------
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control_q        <= CONTROL_RESET;
-      hot_threshold_q  <= HOT_THRESHOLD_RESET;
-      age_interval_q   <= AGE_INTERVAL_RESET;
-      demand_reserve_q <= DEMAND_RESERVE_RESET;
+      control_q          <= CONTROL_RESET;
+      prefetch_disable_q <= DISABLE_RESET;
+      hot_threshold_q    <= HOT_THRESHOLD_RESET;
+      age_interval_q     <= AGE_INTERVAL_RESET;
+      demand_reserve_q   <= DEMAND_RESERVE_RESET;
     end else if (write_strobe) begin
       case (reg_index)
-        INDEX_CONTROL:        control_q        <= reg_wdata[1:0];
+        INDEX_CONTROL: begin
+          control_q          <= reg_wdata[1:0];
+          prefetch_disable_q <= reg_wdata[7:4];
+        end
         INDEX_HOT_THRESHOLD:  hot_threshold_q  <= reg_wdata[7:0];
         INDEX_AGE_INTERVAL:   age_interval_q   <= reg_wdata[15:0];
         INDEX_DEMAND_RESERVE: demand_reserve_q <= reg_wdata[5:0];
@@ -98,7 +104,11 @@ module ctp_regfile (
     end
   end
 
-  assign cfg_prefetch_en    = prefetch_en_q;
+  // Per-slice enables. CONTROL[0] is taken directly as well, because
+  // prefetch_en_q holds the old bit 0 for one cycle after a write, and a
+  // write that clears bit 0 and a disable bit together would otherwise
+  // enable that slice for that cycle.
+  assign cfg_prefetch_en    = {4{prefetch_en_q & control_q[0]}} & ~prefetch_disable_q;
   assign cfg_hold           = hold_q;
   assign cfg_hot_threshold  = hot_threshold_q;
   assign cfg_age_interval   = age_interval_q;
@@ -152,7 +162,7 @@ module ctp_regfile (
     reg_error = 1'b0;
     case (reg_index)
       INDEX_ID:             reg_rdata = ID_VALUE;
-      INDEX_CONTROL:        reg_rdata = {30'd0, control_q};
+      INDEX_CONTROL:        reg_rdata = {24'd0, prefetch_disable_q, 2'b00, control_q};
       INDEX_HOT_THRESHOLD:  reg_rdata = {24'd0, hot_threshold_q};
       INDEX_AGE_INTERVAL:   reg_rdata = {16'd0, age_interval_q};
       INDEX_DEMAND_RESERVE: reg_rdata = {26'd0, demand_reserve_q};
diff --git a/rtl/top/ctp_top.sv b/rtl/top/ctp_top.sv
index 6cdd129..3962d55 100644
--- a/rtl/top/ctp_top.sv
+++ b/rtl/top/ctp_top.sv
@@ -65,7 +65,7 @@ module ctp_top (
   logic [63:0]      fill_data;
   logic [3:0]       fill_credit;
 
-  logic             cfg_prefetch_en;
+  logic [3:0]       cfg_prefetch_en;
   logic             cfg_hold;
   logic [7:0]       cfg_hot_threshold;
   logic [15:0]      cfg_age_interval;
@@ -121,7 +121,7 @@ module ctp_top (
     .fill_beat         (fill_beat),
     .fill_data         (fill_data),
     .fill_credit       (fill_credit[0]),
-    .cfg_prefetch_en   (cfg_prefetch_en),
+    .cfg_prefetch_en   (cfg_prefetch_en[0]),
     .cfg_hold          (cfg_hold),
     .cfg_hot_threshold (cfg_hot_threshold),
     .cfg_age_interval  (cfg_age_interval),
@@ -158,7 +158,7 @@ module ctp_top (
     .fill_beat         (fill_beat),
     .fill_data         (fill_data),
     .fill_credit       (fill_credit[1]),
-    .cfg_prefetch_en   (cfg_prefetch_en),
+    .cfg_prefetch_en   (cfg_prefetch_en[1]),
     .cfg_hold          (cfg_hold),
     .cfg_hot_threshold (cfg_hot_threshold),
     .cfg_age_interval  (cfg_age_interval),
@@ -195,7 +195,7 @@ module ctp_top (
     .fill_beat         (fill_beat),
     .fill_data         (fill_data),
     .fill_credit       (fill_credit[2]),
-    .cfg_prefetch_en   (cfg_prefetch_en),
+    .cfg_prefetch_en   (cfg_prefetch_en[2]),
     .cfg_hold          (cfg_hold),
     .cfg_hot_threshold (cfg_hot_threshold),
     .cfg_age_interval  (cfg_age_interval),
@@ -232,7 +232,7 @@ module ctp_top (
     .fill_beat         (fill_beat),
     .fill_data         (fill_data),
     .fill_credit       (fill_credit[3]),
-    .cfg_prefetch_en   (cfg_prefetch_en),
+    .cfg_prefetch_en   (cfg_prefetch_en[3]),
     .cfg_hold          (cfg_hold),
     .cfg_hot_threshold (cfg_hot_threshold),
     .cfg_age_interval  (cfg_age_interval),
diff --git a/tb/ctp_ref_model.sv b/tb/ctp_ref_model.sv
index aa49d37..c08e72e 100644
--- a/tb/ctp_ref_model.sv
+++ b/tb/ctp_ref_model.sv
@@ -41,7 +41,7 @@ module ctp_ref_model (
   localparam logic [11:0] REG_EVT_PREFETCHES = 12'h02C;
   localparam logic [11:0] REG_WALKER_FREE    = 12'h030;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4354_5001;
+  localparam logic [31:0] ID_VALUE     = 32'h4354_5002;
   localparam logic [31:0] IDCODE_VALUE = 32'h1C7D_5A4B;
 
   function automatic bit reg_exists(logic [11:0] addr);
@@ -63,7 +63,7 @@ module ctp_ref_model (
   // Bits that a write sets in a configuration register
   function automatic logic [31:0] reg_field_mask(logic [11:0] addr);
     case ({addr[11:2], 2'b00})
-      REG_CONTROL:        return 32'h0000_0003;
+      REG_CONTROL:        return 32'h0000_00F3;
       REG_HOT_THRESHOLD:  return 32'h0000_00FF;
       REG_AGE_INTERVAL:   return 32'h0000_FFFF;
       REG_DEMAND_RESERVE: return 32'h0000_003F;
diff --git a/tb/ctp_tb.sv b/tb/ctp_tb.sv
index f1f5074..6d2ec1b 100644
--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -31,7 +31,7 @@ module ctp_tb;
   localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
   localparam logic [3:0] IR_BYPASS      = 4'b1111;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4354_5001;
+  localparam logic [31:0] ID_VALUE     = 32'h4354_5002;
   localparam logic [31:0] IDCODE_VALUE = 32'h1C7D_5A4B;
 
   // ==========================================================================
@@ -1606,7 +1606,7 @@ module ctp_tb;
       apb_expect(addr, 32'hA5C3_96E1 & u_model.reg_field_mask(addr), "pattern written");
     end
     apb_write(REG_CONTROL, 32'hFFFF_FFFC);
-    apb_expect(REG_CONTROL, 32'h0, "CONTROL with both fields written 0");
+    apb_expect(REG_CONTROL, 32'hFFFF_FFFC & u_model.reg_field_mask(REG_CONTROL), "CONTROL with enable and hold written 0");
 
     // Low address bits ignored
     apb_write(REG_HOT_THRESHOLD | 12'h3, 32'h77);
@@ -1634,7 +1634,7 @@ module ctp_tb;
         fail($sformatf("write of unmapped %h: pslverr %0d", unknown[i], slverr));
     end
     apb_expect(REG_HOT_THRESHOLD, 32'h77, "HOT_THRESHOLD after writes to unmapped addresses");
-    apb_expect(REG_CONTROL, 32'h0, "CONTROL after writes to unmapped addresses");
+    apb_expect(REG_CONTROL, 32'hFFFF_FFFC & u_model.reg_field_mask(REG_CONTROL), "CONTROL after writes to unmapped addresses");
     apb_expect(REG_DEMAND_RESERVE, 32'hA5C3_96E1 & 32'h3F, "DEMAND_RESERVE after writes to unmapped addresses");
 
     // Event counters: five lines, each one miss then three hits
@@ -3748,6 +3748,352 @@ module ctp_tb;
     apb_write(REG_AGE_INTERVAL, 32'h40);
   endtask
 
+  // ==========================================================================
+  // Per-slice prefetch disables
+  // ==========================================================================
+
+  function automatic logic [31:0] control_value(bit enable, logic [3:0] disables);
+    return {24'd0, disables, 3'd0, enable};
+  endfunction
+
+  // Fetches of the lines of a region that no slice looked up, so prefetches
+  function automatic int lines_sent(int region, logic [7:0] lines, longint first, longint last);
+    int count;
+    count = 0;
+    for (int i = 0; i < 8; i++)
+      if (lines[i])
+        count += u_model.fetches_between(region_line(region, i), first, last);
+    return count;
+  endfunction
+
+  // Regions of a trial, one a slice, looked up on one line only
+  task automatic make_hot(logic [3:0] slices, int base, int line, int lookups);
+    for (int n = 0; n < lookups; n++)
+      for (int s = 0; s < 4; s++)
+        if (slices[s])
+          void'(push_lookup(s, region_line(base + 4096 * s, line), 2'(n)));
+    drain(1000);
+    repeat (50) @(posedge clk);
+  endtask
+
+  // ==========================================================================
+  // slice_disable
+  // ==========================================================================
+
+  // Each slice keeps one region hot at full request rate, with a cold demand
+  // miss in one request of 32. Aging is fast, so that every pass of the sweep
+  // clears the issued marks and a slice that may prefetch sends its region
+  // again. A phase sets one mask of disables: none, each slice alone, then
+  // each pair. The grace at the start of a phase covers lines that a slice
+  // handed to its miss port before its disable was written.
+  localparam int DISABLE_PHASE = 2600;
+  localparam int DISABLE_GRACE = 400;
+  localparam int DISABLE_BASE  = 640000;
+  localparam int DISABLE_COLD  = 680000;
+  localparam int DISABLE_MASKS [11] = '{0, 1, 2, 4, 8, 3, 5, 9, 6, 10, 12};
+
+  bit disable_traffic_on;
+  int disable_cold [4];
+
+  initial disable_traffic_on = 0;
+
+  function automatic bit cold_shares_hot(int s, int region);
+    return u_model.counter_index(31'(region)) == u_model.counter_index(31'(DISABLE_BASE + 4096 * s));
+  endfunction
+
+  always @(posedge clk)
+    if (disable_traffic_on)
+      for (int s = 0; s < 4; s++)
+        if (slice_queue[s].size() < 2) begin
+          if (random_range(RANDOM_TRAFFIC + s, 0, 31) == 0) begin
+            while (cold_shares_hot(s, DISABLE_COLD + 8192 * s + disable_cold[s]))
+              disable_cold[s]++;
+            void'(push_lookup(s, region_line(DISABLE_COLD + 8192 * s + disable_cold[s], 0),
+                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
+            disable_cold[s]++;
+          end else begin
+            void'(push_lookup(s, region_line(DISABLE_BASE + 4096 * s, random_range(RANDOM_TRAFFIC + s, 0, 1)),
+                              2'(random_range(RANDOM_TRAFFIC + s, 0, 3))));
+          end
+        end
+
+  task automatic run_slice_disable();
+    logic [3:0] mask;
+    longint first;
+    longint last;
+    int sent [4];
+
+    watchdog_cycles = 40000;
+    fabric_fast();
+    power_on();
+    apb_write(REG_HOT_THRESHOLD, 32'd2);
+    apb_write(REG_AGE_INTERVAL, 32'd4);
+    apb_write(REG_CONTROL, 32'h1);
+    wait_discard_window();
+    disable_cold = '{0, 0, 0, 0};
+    disable_traffic_on = 1;
+
+    foreach (DISABLE_MASKS[p]) begin
+      mask = 4'(DISABLE_MASKS[p]);
+      apb_write(REG_CONTROL, control_value(1, mask));
+      first = u_model.cycle + DISABLE_GRACE;
+      repeat (DISABLE_PHASE) @(posedge clk);
+      last = u_model.cycle;
+      for (int s = 0; s < 4; s++) begin
+        sent[s] = lines_sent(DISABLE_BASE + 4096 * s, 8'hFC, first, last);
+        if (mask[s] && sent[s] != 0)
+          fail($sformatf("slice_disable: slice %0d sent %0d line prefetches with its disable set (disables %b)",
+                         s, sent[s], mask));
+        if (!mask[s] && sent[s] == 0)
+          fail($sformatf("slice_disable: slice %0d sent no prefetch in %0d cycles with its disable clear (disables %b)",
+                         s, last - first, mask));
+      end
+      $display("slice_disable: disables %b, line prefetches per slice %0d %0d %0d %0d", mask,
+               sent[0], sent[1], sent[2], sent[3]);
+    end
+
+    disable_traffic_on = 0;
+    drain(3000);
+    check_counters_after_drain(u_model.lookups_accepted, "slice_disable");
+  endtask
+
+  // ==========================================================================
+  // control_fields
+  // ==========================================================================
+
+  // CONTROL fields and ID, then a CONTROL write against a BIST start: the
+  // run keeps every slice off whichever lands first, and the value written
+  // acts once the ports reopen.
+  localparam int FIELDS_BASE = 720000;
+
+  task automatic run_control_fields();
+    logic [31:0] patterns [6];
+    logic [31:0] status;
+    longint start_cycle;
+    longint written;
+    longint reopened;
+    int sent;
+
+    watchdog_cycles = 30000;
+    fabric_fast();
+    power_on();
+    apb_expect(REG_ID, ID_VALUE, "ID of release 1.2");
+    apb_expect(REG_CONTROL, 32'h1, "CONTROL after reset");
+    apb_write(REG_ID, 32'h0);
+    apb_expect(REG_ID, ID_VALUE, "ID after a write");
+
+    // Only bits 7:4 and 1:0 are held
+    patterns = '{32'h0000_0011, 32'h0000_0021, 32'h0000_0041, 32'h0000_0081, 32'hFFFF_FFFF, 32'hFFFF_FF0C};
+    foreach (patterns[k]) begin
+      apb_write(REG_CONTROL, patterns[k]);
+      apb_expect(REG_CONTROL, patterns[k] & 32'h0000_00F3, "CONTROL read back");
+    end
+    apb_write(REG_CONTROL, 32'h0000_00A5);
+    apb_expect(REG_CONTROL, 32'h0000_00A1, "CONTROL read back");
+    apb_write(REG_CONTROL, 32'h0000_005A);
+    apb_expect(REG_CONTROL, 32'h0000_0052, "CONTROL read back");
+
+    // Regions wait hot with prefetch off. One write lands before the start
+    // and one while the run goes on. The run keeps every slice off, and its
+    // clear empties the rankers, so these regions are never sent.
+    apb_write(REG_CONTROL, 32'h0);
+    apb_write(REG_HOT_THRESHOLD, 32'd2);
+    apb_write(REG_AGE_INTERVAL, 32'd0);
+    make_hot(4'hF, FIELDS_BASE, 3, 24);
+    tap_reset();
+    fork
+      begin
+        tap_bist_start();
+        start_cycle = cycle;
+        u_model.note_bist_start();
+      end
+      begin
+        repeat (urange(440, 480)) @(posedge clk);
+        apb_write(REG_CONTROL, control_value(0, 4'b0100));
+        written = cycle;
+      end
+    join
+    if (written >= start_cycle)
+      fail($sformatf("control_fields: the first CONTROL write completed %0d cycles after the BIST start, not before it",
+                     written - start_cycle));
+    apb_read(REG_BIST_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("BIST_STATUS %h after the start, expected running", status));
+    apb_expect(REG_CONTROL, control_value(0, 4'b0100), "CONTROL written before the BIST start");
+    apb_write(REG_CONTROL, control_value(1, 4'b0010));
+    apb_expect(REG_CONTROL, control_value(1, 4'b0010), "CONTROL written while BIST runs");
+    wait_bist_done(start_cycle, "BIST with CONTROL writes", status);
+    if (status[2:0] !== 3'b001)
+      fail($sformatf("BIST_STATUS %h after the run, expected done", status));
+    reopened = u_model.bist_open_cycle;
+    if (reopened < start_cycle)
+      fail("ports not seen to reopen after the BIST run");
+
+    // New regions after the run follow the disables written during it
+    while (u_model.cycle - reopened < 700)
+      @(posedge clk);
+    make_hot(4'hF, FIELDS_BASE + 64, 3, 24);
+    wait_fabric_quiet(3000);
+    for (int s = 0; s < 4; s++) begin
+      sent = lines_sent(FIELDS_BASE + 4096 * s, 8'hF7, 0, u_model.cycle);
+      if (sent != 0)
+        fail($sformatf("slice %0d sent %0d line prefetches of a region that was hot when BIST started", s, sent));
+      sent = lines_sent(FIELDS_BASE + 64 + 4096 * s, 8'hF7, reopened, u_model.cycle);
+      if (s == 1 && sent != 0)
+        fail($sformatf("slice 1 sent %0d line prefetches after the BIST run, with its disable written while it ran", sent));
+      if (s != 1 && sent != 7)
+        fail($sformatf("slice %0d sent %0d of 7 line prefetches after the BIST run", s, sent));
+    end
+    apb_write(REG_CONTROL, 32'h0);
+    check_counters_after_drain(u_model.lookups_accepted, "control_fields");
+  endtask
+
+  // ==========================================================================
+  // disable_during_send
+  // ==========================================================================
+
+  // The fabric holds the region's lines and DEMAND_RESERVE leaves one entry
+  // to prefetches, so the partition's miss port fills and the region's send
+  // stops part way. The disable then drops the lines not yet handed over,
+  // and the region is sent again only after an aging pass.
+  localparam int SEND_SLICE = 2;
+  localparam int SEND_BASE  = 760000;
+
+  task automatic run_disable_during_send();
+    int region;
+    int handed;
+    int fetched;
+    int waited;
+    logic [31:0] value;
+
+    watchdog_cycles = 30000;
+    fabric_fast();
+    power_on();
+    apb_write(REG_CONTROL, 32'h0);
+    apb_write(REG_HOT_THRESHOLD, 32'd2);
+    apb_write(REG_AGE_INTERVAL, 32'd0);
+    apb_write(REG_DEMAND_RESERVE, 32'd31);
+    wait_discard_window();
+    region = SEND_BASE + 4096 * SEND_SLICE;
+    make_hot(4'(1 << SEND_SLICE), SEND_BASE, 0, 32);
+    for (int i = 0; i < 8; i++)
+      fabric_hold_line[region_line(region, i)] = 1;
+
+    // Send starts, then stops at the full miss port
+    apb_write(REG_CONTROL, 32'h1);
+    repeat (200) @(posedge clk);
+    if (u_model.fetch_count(region_line(region, 0)) != 2 || lines_sent(region, 8'hFE, 0, u_model.cycle) != 0)
+      fail($sformatf("disable_during_send: send did not stop at line 0 (%0d fetches of line 0, %0d of lines 1 to 7)",
+                     u_model.fetch_count(region_line(region, 0)), lines_sent(region, 8'hFE, 0, u_model.cycle)));
+
+    // Disable during the send, release the fabric, enable again
+    apb_write(REG_CONTROL, control_value(1, 4'(1 << SEND_SLICE)));
+    repeat (50) @(posedge clk);
+    for (int i = 0; i < 8; i++)
+      fabric_release(region_line(region, i));
+    apb_write(REG_CONTROL, 32'h1);
+    wait_fabric_quiet(3000);
+    repeat (1500) @(posedge clk);
+
+    // Lines handed over went out, the rest of the region was dropped
+    handed = 0;
+    while (handed < 7 && u_model.fetch_count(region_line(region, handed + 1)) == 1)
+      handed++;
+    fetched = lines_sent(region, 8'hFE, 0, u_model.cycle);
+    $display("disable_during_send: lines 1 to %0d sent, lines %0d to 7 dropped", handed, handed + 1);
+    if (handed == 0 || handed == 7 || fetched != handed)
+      fail($sformatf("disable_during_send: %0d of lines 1 to 7 fetched, %0d of them in order from line 1; expected a part of the region from line 1",
+                     fetched, handed));
+
+    // An aging pass sends the region again from line 0
+    apb_write(REG_AGE_INTERVAL, 32'd4);
+    waited = 0;
+    while (u_model.fetch_count(region_line(region, 7)) == 0 && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 4000)
+      fail("disable_during_send: line 7 not sent after an aging pass");
+    apb_write(REG_AGE_INTERVAL, 32'd0);
+    apb_write(REG_CONTROL, 32'h0);
+    wait_fabric_quiet(3000);
+    for (int i = handed + 1; i < 8; i++)
+      if (u_model.fetch_count(region_line(region, i)) != 1)
+        fail($sformatf("disable_during_send: dropped line %0d fetched %0d times after the aging pass",
+                       i, u_model.fetch_count(region_line(region, i))));
+    apb_write(REG_DEMAND_RESERVE, 32'd8);
+    apb_read(REG_EVT_PREFETCHES, value);
+    $display("disable_during_send: %0d line prefetches sent in all", value);
+    check_counters_after_drain(u_model.lookups_accepted, "disable_during_send");
+  endtask
+
+  // ==========================================================================
+  // dr16
+  // ==========================================================================
+
+  // A write that clears CONTROL[0] and disable bits together. The slices
+  // whose disables fall hold a region above HOT_THRESHOLD, not yet sent,
+  // and must send nothing. The enable then proves that the regions were
+  // ready to go.
+  localparam int DR16_BASE = 800000;
+
+  longint dr16_counted_from;
+
+  task automatic dr16_trial(logic [31:0] first_write, logic [31:0] second_write, logic [3:0] hot, int trial);
+    longint trial_start;
+    logic [31:0] value;
+    int sent [4];
+    int enabled [4];
+    int base;
+
+    base = DR16_BASE + 64 * trial;
+    core_reset_pulse();
+    wait_ports_open(40, "after the core reset of a DR-16 trial");
+    dr16_counted_from = u_model.lookups_accepted;
+    apb_write(REG_HOT_THRESHOLD, 32'd2);
+    apb_write(REG_AGE_INTERVAL, 32'd0);
+    apb_write(REG_CONTROL, first_write);
+    wait_discard_window();
+    trial_start = u_model.cycle;
+    make_hot(hot, base, 5, 16);
+    apb_expect(REG_EVT_PREFETCHES, 32'd0, $sformatf("DR-16 %h to %h, EVT_PREFETCHES before the write", first_write, second_write));
+
+    apb_write(REG_CONTROL, second_write);
+    repeat (300) @(posedge clk);
+    wait_fabric_quiet(1000);
+    apb_read(REG_EVT_PREFETCHES, value);
+    for (int s = 0; s < 4; s++) begin
+      sent[s] = lines_sent(base + 4096 * s, 8'hDF, trial_start, u_model.cycle);
+      if (hot[s] && sent[s] != 0)
+        fail($sformatf("DR-16: slice %0d sent %0d line prefetches after CONTROL %h was written over %h",
+                       s, sent[s], second_write, first_write));
+    end
+    if (value != 0)
+      fail($sformatf("DR-16: EVT_PREFETCHES %0d after CONTROL %h was written over %h", value, second_write, first_write));
+
+    apb_write(REG_CONTROL, 32'h1);
+    repeat (300) @(posedge clk);
+    wait_fabric_quiet(1000);
+    for (int s = 0; s < 4; s++) begin
+      enabled[s] = lines_sent(base + 4096 * s, 8'hDF, trial_start, u_model.cycle);
+      if (hot[s] && enabled[s] != 7)
+        fail($sformatf("DR-16: slice %0d sent %0d of 7 line prefetches once enabled", s, enabled[s]));
+    end
+    $display("DR-16: CONTROL %h then %h, line prefetches of slices 0 to 3: %0d %0d %0d %0d, then %0d %0d %0d %0d once enabled",
+             first_write, second_write, sent[0], sent[1], sent[2], sent[3],
+             enabled[0], enabled[1], enabled[2], enabled[3]);
+    apb_write(REG_CONTROL, 32'h0);
+  endtask
+
+  task automatic run_dr16();
+    watchdog_cycles = 20000;
+    fabric_fast();
+    power_on();
+    dr16_trial(control_value(1, 4'b1110), control_value(0, 4'b0000), 4'b1110, 0);
+    dr16_trial(control_value(1, 4'b0010), control_value(0, 4'b1101), 4'b0010, 1);
+    check_counters_after_drain(u_model.lookups_accepted - dr16_counted_from, "dr16");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3792,6 +4138,10 @@ module ctp_tb;
       end
       "prefetch_flood": run_prefetch_flood();
       "dr_cases":       run_dr_cases();
+      "slice_disable":  run_slice_disable();
+      "control_fields": run_control_fields();
+      "disable_during_send": run_disable_during_send();
+      "dr16":           run_dr16();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
