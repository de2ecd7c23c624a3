--- a/tb/mbd_tb.sv
+++ b/tb/mbd_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
   localparam logic [11:0] REG_TRIG_INFO = 12'h018;
   localparam logic [11:0] REG_LOG_INFO = 12'h01C;
+  localparam logic [11:0] REG_LAST_FRAME = 12'h020;
   localparam logic [11:0] REG_MAP = 12'h100;
   localparam logic [11:0] REG_THRESH = 12'h200;
   localparam logic [11:0] REG_PROFILE_ENABLE = 12'h220;
@@ -25,6 +26,9 @@
   localparam int S_FROZEN = 4;
   localparam int S_DONE = 5;
 
+  localparam logic [31:0] ID_VALUE = {16'h4D42, 8'd2, 8'(TOP_ENTRIES)};
+  localparam logic [31:0] AUTO_ARM = 32'h0000_8000;
+
   localparam logic [15:0] GARBAGE = 16'h5EAD;
   localparam real RESET_MIN_NS = 20.0;
 
--- a/tb/mbd_tb_runs.svh
+++ b/tb/mbd_tb_runs.svh
@@ -188,6 +188,107 @@
     expect_read(REG_TRIG_INFO, {8'hFF, 1'b0, 7'(h.slot), 5'd0, 3'd3, 1'b0, 7'(trigger_queue)}, 32'hFFFF_FFFF,
                 "TRIG_INFO after the workload");
     expect_read(REG_IRQ_STATUS, 32'hF, 32'hFFFF_FFFF, "IRQ_STATUS after the workload");
+    expect_read(REG_LAST_FRAME, {16'd1, 16'(counted - 512)}, 32'hFFFF_FFFF, "LAST_FRAME after the workload");
+
+    workload_continuous(trigger_queue);
+  endtask
+
+  // Descriptors of the trigger queue on the pins from cycle c+4 to f+3
+  function automatic int counted_descriptors(int trigger_queue, longint first, longint last);
+    int counted;
+    counted = 0;
+    for (longint c = first; c <= last; c++) begin
+      if (dsc_seen_hash.exists(c) && dsc_seen_queue[c] == trigger_queue) begin
+        counted++;
+      end
+    end
+    return counted;
+  endfunction
+
+  // Back-to-back windows with AUTO_ARM set, the first re-armed by setting
+  // AUTO_ARM in state done. Each CONFIG write lands while a window runs, so
+  // it applies to the window after, and the last one clears AUTO_ARM.
+  task automatic workload_continuous(int trigger_queue);
+    int decims [4] = '{0, 0, 2, 0};
+    int posts [4] = '{12, 127, 5, 0};
+    int frames_before;
+    longint previous_end;
+    longint closing_sweep;
+    longint closing_cycle;
+    int counted;
+    int dropped;
+    int trigger_sample;
+    logic [31:0] next_config;
+    header_t h;
+    string what;
+
+    row_stream_on = 1'b1;
+    dsc_on = 1'b1;
+    frames_before = frames_done;
+    previous_end = frame_last_cycle;
+    reg_write(REG_CONFIG, AUTO_ARM | config_value(decims[0], posts[0]));
+    expect_read(REG_STATUS, 32'(S_CLEARING), 32'h0000_0007, "STATUS after AUTO_ARM set in state done");
+
+    for (int w = 0; w < 4; w++) begin
+      what = $sformatf("continuous window %0d", w);
+      while (model.state != 3'(S_ARMED)) begin
+        @(negedge clk_core);
+      end
+      inject_sweep = sweep_number + 1 + w % 3;
+      inject_row = 3;
+      inject_lanes = 16'(1) << 9;
+      inject_pending = 1'b1;
+      next_config = (w < 3) ? AUTO_ARM | config_value(decims[w + 1], posts[w + 1]) : config_value(0, 127);
+      reg_write(REG_CONFIG, next_config);
+      wait_frames(frames_before + w + 1, 20000);
+
+      // Registers of the next window, cleared by the re-arm
+      if (w < 3) begin
+        expect_read(REG_STATUS, 32'(S_CLEARING), 32'hFFFF_FFFF, {what, ": STATUS after the frame"});
+        expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, {what, ": TRIG_INFO after the re-arm"});
+        expect_read(REG_LOG_INFO, 32'h0, 32'hFFFF_FFFF, {what, ": LOG_INFO after the re-arm"});
+      end
+
+      // Header, trigger sample and the samples after it
+      check_frame_shape(h);
+      if (check_fails(h.queue != trigger_queue || h.row != 3 || h.decim != decims[w] || h.post != posts[w]
+                      || h.mask != 8'hFF || h.valid < posts[w] + 1)) begin
+        fail($sformatf("%s: header queue %0d row %0d decim %0d post %0d valid %0d mask %h", what, h.queue, h.row,
+                       h.decim, h.post, h.valid, h.mask));
+        continue;
+      end
+      trigger_sample = h.valid - 1 - posts[w];
+      for (int k = 0; k <= posts[w]; k++) begin
+        check_sample(trigger_sample + k, inject_sweep_done + k * (decims[w] + 1), 8'hFF, what);
+      end
+      if (decims[w] == 0) begin
+        for (int j = 1; j <= trigger_sample; j++) begin
+          check_sample(trigger_sample - j, inject_sweep_done - j, 8'hFF, what);
+        end
+      end
+      if (check_fails(frame_first_cycle - previous_end <= 128)) begin
+        fail($sformatf("%s: frame %0d cycles after the previous one", what, frame_first_cycle - previous_end));
+      end
+      previous_end = frame_last_cycle;
+
+      // Log count in the header, dropped count and frame number in LAST_FRAME
+      closing_sweep = inject_sweep_done + longint'(posts[w] * (decims[w] + 1));
+      closing_cycle = row_cycle_store[closing_sweep * 8 + 7];
+      counted = counted_descriptors(trigger_queue, inject_cycle + 4, closing_cycle + 3);
+      dropped = (counted > 512) ? counted - 512 : 0;
+      if (check_fails(h.log_count != ((counted > 512) ? 512 : counted))) begin
+        fail($sformatf("%s: log count %0d for %0d counted descriptors", what, h.log_count, counted));
+      end
+      expect_read(REG_LAST_FRAME, {16'(2 + w), 16'(dropped)}, 32'hFFFF_FFFF, {what, ": LAST_FRAME"});
+      $display("workload: %s, decim %0d post %0d, %0d samples, %0d descriptors counted, %0d beats", what, h.decim,
+               h.post, h.valid, counted, last_frame.size());
+    end
+
+    // AUTO_ARM was 0 in the last done cycle, so the block stays there
+    wait_core(300);
+    expect_read(REG_STATUS, 32'(S_DONE), 32'h0000_0007, "STATUS after the last continuous window");
+    row_stream_on = 1'b0;
+    dsc_on = 1'b0;
   endtask
 
   // ------------------------------------------------------------------
@@ -1276,7 +1377,7 @@
     repeat (4) @(negedge clk_fab);
     bus_time = $realtime;
     bus_access(1'b0, REG_ID, 3'd2, 32'd0, data, error);
-    if (check_fails(error || data != {16'h4D42, 8'd1, 8'(TOP_ENTRIES)})) begin
+    if (check_fails(error || data != ID_VALUE)) begin
       fail($sformatf("test mode, rst_core_n high: ID read gave error %0d and %h", error, data));
     end
     value = config_value(1 + below(63), 1 + below(127));
@@ -1449,7 +1550,7 @@
   // ------------------------------------------------------------------
 
   task automatic check_reset_values(string what);
-    expect_read(REG_ID, {16'h4D42, 8'd1, 8'(TOP_ENTRIES)}, 32'hFFFF_FFFF, {what, " ID"});
+    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, " ID"});
     expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, " CTRL"});
     expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, {what, " CONFIG"});
     expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {what, " STATUS"});
@@ -1457,6 +1558,7 @@
     expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, " IRQ_ENABLE"});
     expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, {what, " TRIG_INFO"});
     expect_read(REG_LOG_INFO, 32'h0, 32'hFFFF_FFFF, {what, " LOG_INFO"});
+    expect_read(REG_LAST_FRAME, 32'h0, 32'hFFFF_FFFF, {what, " LAST_FRAME"});
     for (int n = 0; n < 16; n++) begin
       expect_read(REG_MAP + 12'(4 * n), 32'h0, 32'hFFFF_FFFF, {what, " MAP"});
     end
@@ -1529,7 +1631,7 @@
     end
     for (int a = 0; a < 4096; a += 4) begin
       reg_read(12'(a), data);
-      if ((a >= 'h20 && a < 'h100) || (a >= 'h140 && a < 'h200) || a >= 'h224) begin
+      if ((a >= 'h24 && a < 'h100) || (a >= 'h140 && a < 'h200) || a >= 'h224) begin
         if (check_fails(data != 0)) begin
           fail($sformatf("unmapped address %h reads %h", a, data));
         end
@@ -1547,7 +1649,8 @@
     end
     value = rnd();
     reg_write(REG_CONFIG, value);
-    expect_read(REG_CONFIG, value & 32'h7F3F, 32'hFFFF_FFFF, "CONFIG read back");
+    expect_read(REG_LAST_FRAME, 32'h0, 32'hFFFF_FFFF, "LAST_FRAME after writes, before any frame");
+    expect_read(REG_CONFIG, value & 32'hFF3F, 32'hFFFF_FFFF, "CONFIG read back");
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
     expect_read(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE read back");
     reg_write(REG_PROFILE_ENABLE, 32'hFFFF_FFFF);
@@ -1556,7 +1659,9 @@
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_write(REG_TRIG_INFO, 32'hFFFF_FFFF);
     reg_write(REG_LOG_INFO, 32'hFFFF_FFFF);
-    expect_read(REG_ID, {16'h4D42, 8'd1, 8'(TOP_ENTRIES)}, 32'hFFFF_FFFF, "ID after a write");
+    reg_write(REG_LAST_FRAME, 32'hFFFF_FFFF);
+    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
+    expect_read(REG_LAST_FRAME, 32'h0, 32'hFFFF_FFFF, "LAST_FRAME after a write");
     expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
     expect_read(REG_TRIG_INFO, 32'h0, 32'hFFFF_FFFF, "TRIG_INFO after a write");
 
@@ -1606,6 +1711,24 @@
     bus_access(1'b1, REG_CONFIG, 3'd2, 32'h0000_0302, data, error);
     expect_read(REG_CONFIG, 32'h0000_0302, 32'hFFFF_FFFF, "CONFIG after a write");
 
+    // AUTO_ARM re-arms only state done, never idle
+    reg_write(REG_CONFIG, AUTO_ARM | 32'h0000_0302);
+    expect_read(REG_CONFIG, AUTO_ARM | 32'h0000_0302, 32'hFFFF_FFFF, "CONFIG with AUTO_ARM");
+    wait_core(40);
+    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS in idle with AUTO_ARM set");
+
+    // Unlisted CONFIG bits read as 0, written with and without AUTO_ARM
+    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
+    expect_read(REG_CONFIG, 32'h0000_FF3F, 32'hFFFF_FFFF, "CONFIG after a write of all ones");
+    reg_write(REG_CONFIG, 32'hFFFF_00C0);
+    expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a write of unlisted bits only");
+    reg_write(REG_CONFIG, 32'hA5A5_5AC3);
+    expect_read(REG_CONFIG, 32'h0000_5A03, 32'hFFFF_FFFF, "CONFIG after a write without AUTO_ARM");
+    reg_write(REG_CONFIG, 32'h5A5A_A53C);
+    expect_read(REG_CONFIG, 32'h0000_A53C, 32'hFFFF_FFFF, "CONFIG after a write with AUTO_ARM");
+    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the CONFIG writes");
+    reg_write(REG_CONFIG, 32'h0000_0302);
+
     // ARM and DISARM in every state
     configure_crossings();
     reg_write(REG_IRQ_ENABLE, 32'hF);
@@ -1750,6 +1873,7 @@
     expect_read(REG_LOG_INFO, {16'd1, 6'd0, 10'd512}, 32'hFFFF_FFFF, "LOG_INFO with one dropped descriptor");
     send_sweep(-1, 16'd0, number);
     wait_frames(frames_before + 1, 4000);
+    expect_read(REG_LAST_FRAME, {16'(frames_done), 16'd1}, 32'hFFFF_FFFF, "LAST_FRAME after the window with a drop");
     reg_write(REG_IRQ_STATUS, 32'hF);
 
     // Disarm around the grant edge and the freeze edge
@@ -1757,6 +1881,9 @@
 
     // Configuration writes while rows flow
     registers_live_config();
+
+    // Continuous capture and the requests that meet its done cycle
+    registers_continuous();
   endtask
 
   task automatic registers_disarm_race();
@@ -1849,6 +1976,677 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Continuous capture in the register run
+  // ------------------------------------------------------------------
+
+  localparam int LAND_FROZEN = 0;
+  localparam int LAND_LAST_FROZEN = 1;
+  localparam int LAND_DONE = 2;
+  localparam int LAND_AFTER_DONE = 3;
+  localparam int LAND_OTHER = 4;
+
+  localparam int MEET_ARM = 0;
+  localparam int MEET_DISARM = 1;
+  localparam int MEET_AUTO_ARM_OFF = 2;
+  localparam int MEET_CONFIG = 3;
+  localparam int MEET_LAST_FRAME = 4;
+  localparam int MEET_STATUS = 5;
+
+  // A window of a sweep without a crossing, the trigger sweep, the sweeps its
+  // POST needs and one that lets the lane fall. Given an arm in cycle X, the
+  // first row 0 goes on the pins in cycle X+124 or X+125, so that it reaches
+  // stage 4 in the last clearing cycle or in the first armed cycle. The
+  // first armed cycle is used after a request that met the done cycle, where
+  // a late re-arm would show, and the last clearing cycle after other arms.
+  // STATUS is read before the trigger sweep, so that an arm in the wrong
+  // cycle is reported before its frame floods the comparison. With no arm
+  // cycle given, the rows start once the window is armed.
+  task automatic send_window(int decim, int post, longint arm_cycle, bit armed_first, output longint trigger_sweep);
+    longint number;
+    string place;
+    if (arm_cycle < 0) begin
+      while (model.state != 3'(S_ARMED)) begin
+        @(negedge clk_core);
+      end
+      @(negedge clk_core);
+      send_sweep(-1, 16'd0, number);
+    end else begin
+      wait_cycle(arm_cycle + 124 + longint'(armed_first), "window rows");
+      send_sweep(-1, 16'd0, number);
+      wait_core(4);
+      place = armed_first ? "first armed" : "last clearing";
+      expect_read(REG_STATUS, {16'd0, 8'(armed_first), 4'd0, armed_first, 3'(S_ARMED)}, 32'hFFFF_FFFF,
+                  {"STATUS after a first sweep timed to the ", place, " cycle"});
+    end
+    send_sweep(2, 16'h0010, trigger_sweep);
+    repeat (post * (decim + 1) + 1) send_sweep(-1, 16'd0, number);
+  endtask
+
+  // Only the first armed cycle lets the first sweep into the window
+  task automatic check_boundary_window(bit armed_first, longint trigger_sweep, string what);
+    header_t h;
+    string place;
+    check_frame_shape(h);
+    place = armed_first ? "first armed" : "last clearing";
+    if (check_fails(h.valid != 1 + armed_first || h.queue != 16 * 2 + 4 || h.decim != 0 || h.post != 0)) begin
+      fail($sformatf("%s: first row 0 at stage 4 in the %s cycle, header valid %0d queue %0d decim %0d post %0d", what,
+                     place, h.valid, h.queue, h.decim, h.post));
+      return;
+    end
+    check_sample(h.valid - 1, trigger_sweep, 8'hFF, what);
+    if (armed_first) begin
+      check_sample(0, trigger_sweep - 1, 8'hFF, what);
+    end
+  endtask
+
+  task automatic expect_header(int decim, int post, string what);
+    header_t h;
+    check_frame_shape(h);
+    if (check_fails(h.decim != decim || h.post != post || h.queue != 16 * 2 + 4)) begin
+      fail($sformatf("%s: header decim %0d post %0d queue %0d, expected decim %0d post %0d", what, h.decim, h.post,
+                     h.queue, decim, post));
+    end
+  endtask
+
+  task automatic hold_last_beat();
+    ready_mode = READY_MANUAL;
+    exp_ready = 1'b1;
+    while (!(model.frame_open && model.beats_issued == model.frame_total
+             && model.beats_taken == model.frame_total - 1 && model.exp_valid)) begin
+      @(negedge clk_core);
+    end
+    exp_ready = 1'b0;
+  endtask
+
+  // A register write, with the core cycle in which it lands
+  task automatic landed_write(logic [11:0] addr, logic [31:0] data, output longint cycle);
+    fork
+      reg_write(addr, data);
+      begin
+        @(negedge clk_core);
+        while (model.request_r2 == model.request_d) begin
+          @(negedge clk_core);
+        end
+        cycle = core_cycle;
+      end
+    join
+  endtask
+
+  function automatic string landing_name(int landing);
+    case (landing)
+      LAND_FROZEN: return "a frozen cycle";
+      LAND_LAST_FROZEN: return "the last frozen cycle";
+      LAND_DONE: return "the done cycle";
+      LAND_AFTER_DONE: return "the cycle after the done cycle";
+      default: return "another cycle";
+    endcase
+  endfunction
+
+  // The cycle that releases the held last beat must still be ahead
+  task automatic check_release(longint release_cycle, string what);
+    if (check_fails(release_cycle < core_cycle)) begin
+      fail_stop($sformatf("%s: the last beat is due for release in cycle %0d, already in cycle %0d", what,
+                          release_cycle, core_cycle));
+    end
+  endtask
+
+  // A transfer that lands at the end of the running frame, in the cycle that
+  // performed_in() gives. The last beat is held and its handshake released so
+  // that the done cycle falls where the target needs it. The model then tells
+  // in which cycle the request landed.
+  task automatic aimed_access(logic write, logic [11:0] addr, logic [31:0] wdata, int target, output int landing,
+                              output longint done_cycle, output logic [31:0] rdata);
+    logic error;
+    longint perform_cycle;
+    longint release_cycle;
+    bit landed;
+    hold_last_beat();
+    landing = LAND_OTHER;
+    done_cycle = -1;
+    landed = 1'b0;
+    fork
+      begin
+        @(negedge clk_fab);
+        bus_time = $realtime;
+        bus_access(write, addr, 3'd2, wdata, rdata, error);
+      end
+      begin
+        @(negedge clk_fab);
+        perform_cycle = performed_in(now_ps());
+        case (target)
+          LAND_FROZEN: release_cycle = perform_cycle + 1;
+          LAND_LAST_FROZEN: release_cycle = perform_cycle - 1;
+          LAND_DONE: release_cycle = perform_cycle - 2;
+          default: release_cycle = perform_cycle - 3;
+        endcase
+        @(negedge clk_core);
+        check_release(release_cycle, "aimed request");
+        forever begin
+          if (core_cycle == release_cycle) begin
+            exp_ready = 1'b1;
+          end
+          if (model.request_r2 != model.request_d) begin
+            landed = 1'b1;
+            if (model.state == 3'(S_DONE)) begin
+              landing = LAND_DONE;
+            end else if (model.state == 3'(S_FROZEN) && model.done_pending) begin
+              landing = LAND_LAST_FROZEN;
+            end else if (model.state == 3'(S_FROZEN)) begin
+              landing = LAND_FROZEN;
+            end else if (model.state == 3'(S_CLEARING) && done_cycle == core_cycle - 1) begin
+              landing = LAND_AFTER_DONE;
+            end
+          end
+          if (model.state == 3'(S_DONE) && done_cycle < 0) begin
+            done_cycle = core_cycle;
+          end
+          if ((landed && done_cycle >= 0 && core_cycle >= release_cycle) || core_cycle > perform_cycle + 40) begin
+            break;
+          end
+          @(negedge clk_core);
+        end
+        exp_ready = 1'b1;
+      end
+    join
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic registers_continuous();
+    int unsigned flows [$];
+    logic [31:0] data;
+    logic [31:0] request;
+    int meets [11] = '{MEET_ARM, MEET_DISARM, MEET_AUTO_ARM_OFF, MEET_AUTO_ARM_OFF, MEET_AUTO_ARM_OFF, MEET_CONFIG,
+                       MEET_CONFIG, MEET_LAST_FRAME, MEET_LAST_FRAME, MEET_STATUS, MEET_STATUS};
+    int targets [11] = '{LAND_DONE, LAND_DONE, LAND_FROZEN, LAND_LAST_FROZEN, LAND_DONE, LAND_DONE,
+                         LAND_LAST_FROZEN, LAND_LAST_FROZEN, LAND_DONE, LAND_DONE, LAND_AFTER_DONE};
+    string names [6] = '{"CTRL.ARM", "CTRL.DISARM", "AUTO_ARM written to 0", "CONFIG write", "LAST_FRAME read",
+                         "STATUS read"};
+    int landing;
+    int hits;
+    longint done_cycle;
+    longint arm_cycle;
+    longint landed_cycle;
+    longint trigger_sweep;
+    bit armed_first;
+    bit boundary;
+    int meet;
+    int frames_before;
+    int frames_base;
+    string what;
+
+    configure_crossings();
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    make_flows(6, 1'b0, flows);
+    dsc_flows = flows;
+    dsc_queues = '{16 * 2 + 4};
+    dsc_percent = 60;
+    dsc_burst_max = 4;
+    dsc_on = 1'b1;
+    ready_mode = READY_HIGH;
+    reg_write(REG_CONFIG, config_value(0, 0));
+    landed_write(REG_CTRL, 32'h1, arm_cycle);
+    reg_write(REG_CONFIG, AUTO_ARM | config_value(0, 0));
+    armed_first = 1'b0;
+    hits = 0;
+
+    foreach (meets[attempt]) begin
+      meet = meets[attempt];
+      case (meet)
+        MEET_ARM: request = 32'h1;
+        MEET_DISARM: request = 32'h2;
+        MEET_AUTO_ARM_OFF: request = config_value(0, 0);
+        MEET_CONFIG: request = AUTO_ARM | config_value(1, 2);
+        default: request = 32'h0;
+      endcase
+
+      // Rows timed against the end of clearing, then the request against the end of the export
+      boundary = arm_cycle >= 0;
+      frames_before = frames_done;
+      send_window(0, 0, arm_cycle, armed_first, trigger_sweep);
+      if (meet == MEET_LAST_FRAME || meet == MEET_STATUS) begin
+        aimed_access(1'b0, meet == MEET_STATUS ? REG_STATUS : REG_LAST_FRAME, request, targets[attempt], landing,
+                     done_cycle, data);
+      end else begin
+        aimed_access(1'b1, meet == MEET_CONFIG || meet == MEET_AUTO_ARM_OFF ? REG_CONFIG : REG_CTRL, request,
+                     targets[attempt], landing, done_cycle, data);
+      end
+      what = $sformatf("%s in %s", names[meet], landing_name(landing));
+      $display("registers: %s aimed at %s, landed in %s", names[meet], landing_name(targets[attempt]),
+               landing_name(landing));
+      if (check_fails(landing != targets[attempt])) begin
+        fail($sformatf("%s aimed at %s landed in %s", names[meet], landing_name(targets[attempt]),
+                       landing_name(landing)));
+      end else begin
+        hits++;
+      end
+      if (check_fails(frames_done != frames_before + 1)) begin
+        fail($sformatf("%s: the frame did not end", what));
+      end
+      if (boundary) begin
+        check_boundary_window(armed_first, trigger_sweep, $sformatf("window before %s", what));
+      end
+      arm_cycle = done_cycle;
+      armed_first = 1'b1;
+
+      case (meet)
+        // No effect in state done, and the re-arm is made in that cycle
+        MEET_ARM, MEET_DISARM: begin
+          expect_read(REG_STATUS, 32'(S_CLEARING), 32'hFFFF_FFFF, {what, ": STATUS"});
+          if (meet == MEET_DISARM) begin
+            frames_before = frames_done;
+            send_window(0, 0, arm_cycle, armed_first, trigger_sweep);
+            wait_frames(frames_before + 1, 2000);
+            check_boundary_window(armed_first, trigger_sweep, {what, ": window it re-armed"});
+            reg_write(REG_CTRL, 32'h2);
+            wait_core(300);
+            expect_read(REG_STATUS, 32'(S_IDLE), 32'hFFFF_FFFF, "disarm in clearing with AUTO_ARM set: STATUS");
+            landed_write(REG_CTRL, 32'h1, arm_cycle);
+            armed_first = 1'b0;
+          end
+        end
+
+        // Still 1 in the done cycle, so that one re-arms and the next does not
+        MEET_AUTO_ARM_OFF: begin
+          expect_read(REG_CONFIG, request, 32'hFFFF_FFFF, {what, ": CONFIG"});
+          if (landing == LAND_DONE) begin
+            expect_read(REG_STATUS, 32'(S_CLEARING), 32'hFFFF_FFFF, {what, ": STATUS"});
+            frames_before = frames_done;
+            send_window(0, 0, arm_cycle, armed_first, trigger_sweep);
+            wait_frames(frames_before + 1, 2000);
+            check_boundary_window(armed_first, trigger_sweep, {what, ": window it re-armed"});
+          end
+          wait_core(300);
+          expect_read(REG_STATUS, 32'(S_DONE), 32'h0000_0007, {what, ": STATUS once the export has ended"});
+          expect_read(REG_LAST_FRAME, {16'(frames_done), 16'd0}, 32'hFFFF_FFFF, {what, ": LAST_FRAME"});
+
+          // Set again in state done, it re-arms in the cycle after it lands
+          landed_write(REG_CONFIG, AUTO_ARM | config_value(0, 0), landed_cycle);
+          arm_cycle = landed_cycle + 1;
+          armed_first = 1'b0;
+          expect_read(REG_STATUS, 32'(S_CLEARING), 32'hFFFF_FFFF, "AUTO_ARM set in state done: STATUS");
+        end
+
+        // The re-arm in the done cycle copies the old DECIM and POST
+        MEET_CONFIG: begin
+          frames_before = frames_done;
+          if (landing == LAND_DONE) begin
+            send_window(0, 0, arm_cycle, armed_first, trigger_sweep);
+            wait_frames(frames_before + 1, 2000);
+            check_boundary_window(armed_first, trigger_sweep, {what, ": next window"});
+            frames_before = frames_done;
+          end
+          send_window(1, 2, -1, 1'b0, trigger_sweep);
+          wait_frames(frames_before + 1, 2000);
+          expect_header(1, 2, {what, ": window with the new CONFIG"});
+          reg_write(REG_CTRL, 32'h2);
+          reg_write(REG_CONFIG, AUTO_ARM | config_value(0, 0));
+          landed_write(REG_CTRL, 32'h1, arm_cycle);
+          armed_first = 1'b0;
+        end
+
+        // Loaded at the edge that ends the last frozen cycle
+        MEET_LAST_FRAME: begin
+          if (check_fails(data != {16'(landing == LAND_DONE ? frames_done : frames_done - 1), 16'd0})) begin
+            fail($sformatf("%s: read %h with %0d frames ended", what, data, frames_done));
+          end
+        end
+
+        // State done lasts one cycle
+        default: begin
+          if (check_fails(data[2:0] != 3'(landing == LAND_DONE ? S_DONE : S_CLEARING))) begin
+            fail($sformatf("%s: state %0d", what, data[2:0]));
+          end
+        end
+      endcase
+    end
+    $display("registers: %0d of %0d requests landed in the cycle they were aimed at", hits, $size(meets));
+
+    // Core reset with AUTO_ARM set, while a frame is exported
+    send_window(0, 0, arm_cycle, armed_first, trigger_sweep);
+    while (!(model.state == 3'(S_FROZEN) && model.beats_taken > 8)) begin
+      @(negedge clk_core);
+    end
+    frames_before = frames_done;
+    pulse_core_reset(RESET_MIN_NS + 0.001 * below(3000));
+    wait_core(12);
+    frames_base = frames_done;
+    if (check_fails(frames_done != frames_before)) begin
+      fail("the export went on through a core reset");
+    end
+    expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a core reset with AUTO_ARM set");
+    expect_read(REG_LAST_FRAME, 32'h0, 32'hFFFF_FFFF, "LAST_FRAME after a core reset");
+    wait_core(200);
+    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset with AUTO_ARM set");
+    configure_crossings();
+    reg_write(REG_CONFIG, AUTO_ARM | config_value(0, 0));
+    reg_write(REG_CTRL, 32'h1);
+    for (int k = 1; k <= 2; k++) begin
+      send_window(0, 0, -1, 1'b0, trigger_sweep);
+      wait_frames(frames_base + k, 2000);
+      expect_header(0, 0, $sformatf("frame %0d from a core reset", k));
+      expect_read(REG_LAST_FRAME, {16'(k), 16'd0}, 32'hFFFF_FFFF, $sformatf("LAST_FRAME after frame %0d from a core reset",
+                                                                            k));
+    end
+    reg_write(REG_CONFIG, 32'h0);
+    dsc_on = 1'b0;
+    reg_write(REG_CTRL, 32'h2);
+
+    // Shortest spacing, the handler's two orders and the stop procedure
+    registers_min_spacing(frames_base);
+    registers_handler_order(frames_base);
+    registers_stop(frames_base);
+  endtask
+
+  task automatic wait_cycle(longint cycle, string what);
+    while (core_cycle < cycle) begin
+      @(negedge clk_core);
+    end
+    if (check_fails(core_cycle != cycle)) begin
+      fail($sformatf("%s due in cycle %0d, reached in cycle %0d", what, cycle, core_cycle));
+    end
+  endtask
+
+  function automatic string signed_text(longint value);
+    return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
+  endfunction
+
+  task automatic wait_done(output longint cycle);
+    longint start;
+    directed_checks++;
+    start = core_cycle;
+    while (model.state != 3'(S_DONE)) begin
+      @(negedge clk_core);
+      if (core_cycle - start > 5000) begin
+        fail_stop("no done cycle");
+      end
+    end
+    cycle = core_cycle;
+  endtask
+
+  // Frames at the shortest spacing. With the re-arm in done cycle D, D+129 is
+  // the first armed cycle, so a crossing row 0 on the pins in D+125 and a
+  // second row 0 in D+126 that breaks its sweep freeze the window at the end of
+  // D+130, and the frame holds the trigger sample alone (65 beats). The
+  // number is read after the first frame and then only after the third.
+  task automatic registers_min_spacing(int frames_base);
+    longint done_cycles [4];
+    longint handshakes [4];
+    longint trigger_sweep;
+    logic [31:0] data;
+    header_t h;
+    string what;
+
+    reg_write(REG_CONFIG, AUTO_ARM | config_value(0, 0));
+    reg_write(REG_CTRL, 32'h1);
+    send_window(0, 0, -1, 1'b0, trigger_sweep);
+    wait_done(done_cycles[0]);
+    handshakes[0] = frame_last_cycle;
+    expect_read(REG_LAST_FRAME, {16'(frames_done - frames_base), 16'd0}, 32'hFFFF_FFFF,
+                "LAST_FRAME before the frames at the shortest spacing");
+
+    for (int f = 1; f <= 3; f++) begin
+      what = $sformatf("frame %0d at the shortest spacing", f);
+      wait_cycle(done_cycles[f - 1] + 125, {what, ": trigger row"});
+      drive_row(0, raise_lanes(make_row(1'b0), 16'h0010));
+      trigger_sweep = sweep_number;
+      drive_row(0, make_row(1'b0));
+
+      // A plain row 0 lets the lane fall before the next trigger
+      wait_core(20);
+      drive_row(0, make_row(1'b0));
+      wait_done(done_cycles[f]);
+      handshakes[f] = frame_last_cycle;
+
+      check_frame_shape(h);
+      if (check_fails(h.valid != 1 || h.row != 0 || h.queue != 4 || h.mask != 8'h01 || h.log_count != 0)) begin
+        fail($sformatf("%s: header valid %0d row %0d queue %0d mask %h log %0d", what, h.valid, h.row, h.queue, h.mask,
+                       h.log_count));
+      end else begin
+        check_sample(0, trigger_sweep, 8'h01, what);
+      end
+      if (check_fails(last_frame.size() != 65 || handshakes[f] - handshakes[f - 1] != 138 + last_frame.size()
+                      || done_cycles[f] - done_cycles[f - 1] != 138 + last_frame.size())) begin
+        fail($sformatf("%s: %0d beats, last handshakes %0d and done cycles %0d cycles apart", what, last_frame.size(),
+                       handshakes[f] - handshakes[f - 1], done_cycles[f] - done_cycles[f - 1]));
+      end
+      $display("registers: %s, %0d beats, done %0d cycles after the previous done cycle", what, last_frame.size(),
+               done_cycles[f] - done_cycles[f - 1]);
+      if (f == 1) begin
+        reg_read(REG_LAST_FRAME, data);
+        if (check_fails(data != {16'(frames_done - frames_base), 16'd0} || core_cycle >= done_cycles[f] + 125)) begin
+          fail($sformatf("%s: LAST_FRAME read %h, %0d cycles after the done cycle", what, data,
+                         core_cycle - done_cycles[f]));
+        end
+      end
+    end
+
+    // Two frames ended since the last read, and the number shows both
+    expect_read(REG_LAST_FRAME, {16'(frames_done - frames_base), 16'd0}, 32'hFFFF_FFFF,
+                "LAST_FRAME two frames after the last read");
+    if (check_fails(data[31:16] + 16'd2 != 16'(frames_done - frames_base))) begin
+      fail($sformatf("frame number %0d read, %0d frames since the core reset", data[31:16], frames_done - frames_base));
+    end
+  endtask
+
+  // The export done handler, both orders of its two accesses, with the next
+  // done cycle swept across them. The last beat is held and released so that
+  // the done cycle falls offset cycles after the cycle in which the first
+  // access is performed.
+  task automatic handler_access(bit clear_first, int offset, output longint clear_cycle, output longint read_cycle,
+                                output longint done_cycle, output logic [31:0] frame_read);
+    logic [31:0] data;
+    logic error;
+    longint start;
+    longint release_cycle;
+    int landed;
+    hold_last_beat();
+    landed = 0;
+    done_cycle = -1;
+    fork
+      begin
+        @(negedge clk_fab);
+        bus_time = $realtime;
+        if (clear_first) begin
+          bus_access(1'b1, REG_IRQ_STATUS, 3'd2, 32'h4, data, error);
+          bus_access(1'b0, REG_LAST_FRAME, 3'd2, 32'h0, frame_read, error);
+        end else begin
+          bus_access(1'b0, REG_LAST_FRAME, 3'd2, 32'h0, frame_read, error);
+          bus_access(1'b1, REG_IRQ_STATUS, 3'd2, 32'h4, data, error);
+        end
+      end
+      begin
+        @(negedge clk_fab);
+        release_cycle = performed_in(now_ps()) - 2 + offset;
+        @(negedge clk_core);
+        check_release(release_cycle, "handler");
+        start = core_cycle;
+        while ((landed < 2 || done_cycle < 0) && core_cycle < start + 200) begin
+          if (core_cycle == release_cycle) begin
+            exp_ready = 1'b1;
+          end
+          if (model.request_r2 != model.request_d) begin
+            if ((landed == 0) == clear_first) begin
+              clear_cycle = core_cycle;
+            end else begin
+              read_cycle = core_cycle;
+            end
+            landed++;
+          end
+          if (model.state == 3'(S_DONE) && done_cycle < 0) begin
+            done_cycle = core_cycle;
+          end
+          @(negedge clk_core);
+        end
+        exp_ready = 1'b1;
+      end
+    join
+    ready_mode = READY_HIGH;
+  endtask
+
+  task automatic registers_handler_order(int frames_base);
+    longint clear_cycle;
+    longint read_cycle;
+    longint done_cycle;
+    longint trigger_sweep;
+    logic [31:0] data;
+    logic [15:0] number;
+    bit set_again;
+    bit new_number;
+    int between [2];
+    int lost;
+    string what;
+    string outcome;
+
+    reg_write(REG_IRQ_ENABLE, 32'h4);
+    between = '{0, 0};
+    lost = 0;
+    for (int order = 0; order < 2; order++) begin
+      for (int offset = -1; offset <= 24; offset++) begin
+        send_window(0, 0, -1, 1'b0, trigger_sweep);
+        handler_access(order == 0, offset, clear_cycle, read_cycle, done_cycle, data);
+        wait_core(30);
+        number = 16'(frames_done - frames_base);
+        what = $sformatf("%s, done cycle at clear %s and read %s", order == 0 ? "clear, then read" : "read, then clear",
+                         signed_text(done_cycle - clear_cycle), signed_text(done_cycle - read_cycle));
+
+        // An event wins over a clear at the same edge, and the read sees the load from the done cycle on
+        set_again = done_cycle - 1 >= clear_cycle;
+        new_number = read_cycle >= done_cycle;
+        if (check_fails(data != {new_number ? number : number - 16'd1, 16'd0})) begin
+          fail($sformatf("%s: LAST_FRAME read %h, frame %0d has ended", what, data, number));
+        end
+        if (check_fails(model.irq_status[2] != set_again || dut_irq != set_again)) begin
+          fail($sformatf("%s: export done %0d and irq %0d, expected %0d", what, model.irq_status[2], dut_irq, set_again));
+        end
+        expect_read(REG_IRQ_STATUS, {29'd0, set_again, 2'd0}, 32'h4, {what, ": IRQ_STATUS"});
+        if (check_fails(order == 0 && !set_again && !new_number)) begin
+          fail($sformatf("%s: the frame was lost", what));
+        end
+        if (order == 0 && clear_cycle < done_cycle && done_cycle <= read_cycle) begin
+          between[0]++;
+        end
+        if (order == 1 && read_cycle < done_cycle && done_cycle <= clear_cycle) begin
+          between[1]++;
+          if (!set_again && !new_number) begin
+            lost++;
+            expect_read(REG_LAST_FRAME, {number, 16'd0}, 32'hFFFF_FFFF, {what, ": LAST_FRAME after the lost interrupt"});
+          end
+        end
+        outcome = set_again ? "irq set again" : "irq low";
+        $display("registers: handler %s: %s, LAST_FRAME read the %s number", what, outcome, new_number ? "new" : "old");
+      end
+    end
+    $display("registers: handler, %0d done cycles between the clear and the read, %0d between the read and the clear, %0d interrupts lost",
+             between[0], between[1], lost);
+    if (check_fails(between[0] == 0 || between[1] == 0 || lost == 0)) begin
+      fail("the done cycle never fell between the handler's two accesses");
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Stopping continuous capture with two writes in either order, the first
+  // landing in a frozen cycle (with the second there too, or after the done
+  // cycle), in the done cycle or in the cycle after it. A write counts as
+  // landing before, in or after the done cycle; the block is re-armed when
+  // AUTO_ARM is still 1 in the done cycle, and the disarm only acts after it.
+  task automatic registers_stop(int frames_base);
+    string aims [4] = '{"a frozen cycle, the second write frozen too", "a frozen cycle", "the done cycle",
+                        "the cycle after the done cycle"};
+    int targets [4] = '{LAND_FROZEN, LAND_FROZEN, LAND_DONE, LAND_AFTER_DONE};
+    logic [11:0] first_addr;
+    logic [31:0] first_data;
+    logic [11:0] second_addr;
+    logic [31:0] second_data;
+    logic [31:0] data;
+    longint first_cycle;
+    longint second_cycle;
+    longint done_cycle;
+    longint trigger_sweep;
+    longint number;
+    int landing;
+    int first_place;
+    int second_place;
+    int config_place;
+    int disarm_place;
+    int expected_state;
+    bit frame_follows;
+    int frames_before;
+    int hits;
+    string what;
+    string outcome;
+
+    hits = 0;
+    for (int order = 0; order < 2; order++) begin
+      first_addr = (order == 0) ? REG_CONFIG : REG_CTRL;
+      first_data = (order == 0) ? config_value(0, 0) : 32'h2;
+      second_addr = (order == 0) ? REG_CTRL : REG_CONFIG;
+      second_data = (order == 0) ? 32'h2 : config_value(0, 0);
+      foreach (aims[aim]) begin
+        what = {(order == 0) ? "AUTO_ARM 0" : "DISARM", " first, in ", aims[aim]};
+        reg_write(REG_CTRL, 32'h1);
+        reg_write(REG_CONFIG, AUTO_ARM | config_value(0, 0));
+        send_window(0, 0, -1, 1'b0, trigger_sweep);
+
+        // Places: 0 before the done cycle, 1 in it, 2 after it
+        if (aim == 0) begin
+          hold_last_beat();
+          landed_write(first_addr, first_data, first_cycle);
+          landed_write(second_addr, second_data, second_cycle);
+          ready_mode = READY_HIGH;
+          wait_done(done_cycle);
+          landing = (first_cycle < done_cycle && second_cycle < done_cycle) ? LAND_FROZEN : LAND_OTHER;
+        end else begin
+          aimed_access(1'b1, first_addr, first_data, targets[aim], landing, done_cycle, data);
+          landed_write(second_addr, second_data, second_cycle);
+        end
+        directed_checks++;
+        if (landing == targets[aim]) begin
+          hits++;
+        end else if (!(aim == 1 && landing == LAND_LAST_FROZEN)) begin
+          fail($sformatf("%s: the first write landed in %s", what, landing_name(landing)));
+        end
+        first_place = (landing == LAND_DONE) ? 1 : (landing == LAND_AFTER_DONE) ? 2 : 0;
+        second_place = (second_cycle < done_cycle) ? 0 : (second_cycle == done_cycle) ? 1 : 2;
+        config_place = (order == 0) ? first_place : second_place;
+        disarm_place = (order == 0) ? second_place : first_place;
+        if (config_place == 0) begin
+          expected_state = S_DONE;
+          frame_follows = 1'b0;
+          outcome = "done";
+        end else if (disarm_place == 2) begin
+          expected_state = S_IDLE;
+          frame_follows = 1'b0;
+          outcome = "idle";
+        end else begin
+          expected_state = S_ARMED;
+          frame_follows = 1'b1;
+          outcome = "armed, one more frame";
+        end
+
+        // State once clearing would be over, then a crossing
+        wait_cycle(done_cycle + 140, {what, ": STATUS read"});
+        expect_read(REG_STATUS, 32'(expected_state), 32'h0000_0007, {what, ": STATUS after both writes"});
+        frames_before = frames_done;
+        @(negedge clk_core);
+        send_sweep(-1, 16'd0, number);
+        send_sweep(2, 16'h0010, number);
+        send_sweep(-1, 16'd0, number);
+        wait_core(400);
+        if (check_fails(frames_done - frames_before != int'(frame_follows))) begin
+          fail($sformatf("%s: %0d frames after both writes, expected %0d", what, frames_done - frames_before,
+                         frame_follows));
+        end
+        expect_read(REG_STATUS, 32'(frame_follows ? S_DONE : expected_state), 32'h0000_0007, {what, ": STATUS at the end"});
+        expect_read(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, {what, ": CONFIG"});
+        expect_read(REG_LAST_FRAME, {16'(frames_done - frames_base), 16'd0}, 32'hFFFF_FFFF, {what, ": LAST_FRAME"});
+        $display("registers: stop with %s, second write at done %s: %s", what, signed_text(second_cycle - done_cycle),
+                 outcome);
+      end
+    end
+    $display("registers: stop, %0d of 8 first writes landed where they were aimed", hits);
+  endtask
+
+  // ------------------------------------------------------------------
   // Sketch and table
   // ------------------------------------------------------------------
 
@@ -2125,6 +2923,7 @@
     end
     send_sweep(-1, 16'd0, number);
     wait_frames(frames_before + 1, 8000);
+    expect_read(REG_LAST_FRAME, {16'(frames_done), 16'hFFFF}, 32'hFFFF_FFFF, "LAST_FRAME after the saturated window");
     if (check_fails(last_frame[last_frame.size() - 1][63:46] != 18'h3FFFF
                     || last_frame[last_frame.size() - 512][63:46] > 18'd512)) begin
       fail("log offsets do not run from the trigger and saturate at 262,143");
