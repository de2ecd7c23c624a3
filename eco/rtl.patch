--- a/rtl/mbd_regs.sv
+++ b/rtl/mbd_regs.sv
@@ -2,6 +2,8 @@
 // A request is performed in a single cycle: a write lands at the end of it and a read returns the
 // selected register in the same cycle. Map and thresholds are clock gated as two groups, with the
 // core reset in each gate enable so that the reset still reaches them.
+// Release 1.1: CONFIG.AUTO_ARM re-arms a window in state done as a CTRL.ARM write would, and LAST_FRAME
+// keeps the dropped count and the number of the last frame whose export has ended.
 module mbd_regs
   import mbd_pkg::*;
 (
@@ -50,12 +52,13 @@
   localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
   localparam logic [9:0] ADDRESS_TRIG_INFO = 10'h006;
   localparam logic [9:0] ADDRESS_LOG_INFO = 10'h007;
+  localparam logic [9:0] ADDRESS_LAST_FRAME = 10'h008;
   localparam logic [9:0] ADDRESS_MAP = 10'h040;
   localparam logic [9:0] ADDRESS_THRESH = 10'h080;
   localparam logic [9:0] ADDRESS_PROFILE_ENABLE = 10'h088;
 
   localparam logic [15:0] ID_CODE = 16'h4D42;
-  localparam logic [7:0]  VERSION = 8'd1;
+  localparam logic [7:0]  VERSION = 8'd2;
 
   logic [9:0]  word_address;
   logic        write;
@@ -72,12 +75,15 @@
   logic        thresh_range;
   logic [31:0] map_read;
   logic [31:0] thresh_read;
+  logic        cfg_auto_arm;
+  logic        frame_end;
+  logic [31:0] last_frame;
 
   assign word_address = request_address;
   assign write = perform && request_write;
 
-  // Commands
-  assign cmd_arm = write && word_address == ADDRESS_CTRL && request_data[0];
+  // Commands; with AUTO_ARM set, state done arms as a CTRL.ARM write in that cycle would
+  assign cmd_arm = (write && word_address == ADDRESS_CTRL && request_data[0]) || (cfg_auto_arm && state == STATE_DONE);
   assign cmd_disarm = write && word_address == ADDRESS_CTRL && request_data[1];
 
   // CONFIG, IRQ_ENABLE, PROFILE_ENABLE
@@ -85,9 +91,23 @@
     if (reset) begin
       cfg_decim <= '0;
       cfg_post <= '0;
+      cfg_auto_arm <= 1'b0;
     end else if (write && word_address == ADDRESS_CONFIG) begin
       cfg_decim <= request_data[5:0];
       cfg_post <= request_data[14:8];
+      cfg_auto_arm <= request_data[15];
+    end
+  end
+
+  // LAST_FRAME, loaded at the edge at which the state becomes done: the frame's dropped count and the
+  // number of frames whose export has ended since the core reset, modulo 65,536
+  assign frame_end = ev_done && state == STATE_FROZEN;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      last_frame <= '0;
+    end else if (frame_end) begin
+      last_frame <= {last_frame[31:16] + 16'd1, dropped_count};
     end
   end
 
@@ -198,12 +218,13 @@
     read_data = '0;
     case (word_address)
       ADDRESS_ID: read_data = {ID_CODE, VERSION, 8'(TOP_ENTRIES)};
-      ADDRESS_CONFIG: read_data = {17'd0, cfg_post, 2'd0, cfg_decim};
+      ADDRESS_CONFIG: read_data = {16'd0, cfg_auto_arm, cfg_post, 2'd0, cfg_decim};
       ADDRESS_STATUS: read_data = {16'd0, valid_samples, 4'd0, started, state};
       ADDRESS_IRQ_STATUS: read_data = {28'd0, irq_status};
       ADDRESS_IRQ_ENABLE: read_data = {28'd0, irq_enable};
       ADDRESS_TRIG_INFO: read_data = {trig_mask, 1'b0, trig_slot, 5'd0, trig_row, 1'b0, trig_queue};
       ADDRESS_LOG_INFO: read_data = {dropped_count, 6'd0, log_count};
+      ADDRESS_LAST_FRAME: read_data = last_frame;
       ADDRESS_PROFILE_ENABLE: read_data = {24'd0, cfg_enable};
       default: begin
         if (map_range) begin
