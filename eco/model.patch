--- a/model/mbd_model.sv
+++ b/model/mbd_model.sv
@@ -55,6 +55,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
   localparam logic [11:0] ADDR_TRIG_INFO = 12'h018;
   localparam logic [11:0] ADDR_LOG_INFO = 12'h01C;
+  localparam logic [11:0] ADDR_LAST_FRAME = 12'h020;
   localparam logic [11:0] ADDR_PROFILE_ENABLE = 12'h220;
 
   // Fab-side transfer phases
@@ -100,6 +101,9 @@
   logic        started;
   logic [5:0]  config_decim;
   logic [6:0]  config_post;
+  logic        config_auto_arm;
+  logic [15:0] last_dropped;
+  logic [15:0] frame_count;
   logic [3:0]  irq_status;
   logic [3:0]  irq_enable;
   logic [31:0] map_reg [16];
@@ -181,9 +185,9 @@
     logic [31:0] value;
     value = '0;
     if (addr == ADDR_ID) begin
-      value = {16'h4D42, 8'd1, 8'(TOP_ENTRIES)};
+      value = {16'h4D42, 8'd2, 8'(TOP_ENTRIES)};
     end else if (addr == ADDR_CONFIG) begin
-      value = {17'd0, config_post, 2'd0, config_decim};
+      value = {16'd0, config_auto_arm, config_post, 2'd0, config_decim};
     end else if (addr == ADDR_STATUS) begin
       value = {16'd0, 8'(valid_samples), 4'd0, started, state};
     end else if (addr == ADDR_IRQ_STATUS) begin
@@ -194,6 +198,8 @@
       value = {trig_mask, 1'b0, trig_slot, 5'd0, trig_row, 1'b0, trig_queue};
     end else if (addr == ADDR_LOG_INFO) begin
       value = {16'(dropped), 6'd0, 10'(log_count)};
+    end else if (addr == ADDR_LAST_FRAME) begin
+      value = {frame_count, last_dropped};
     end else if (addr >= 12'h100 && addr < 12'h140) begin
       value = map_reg[addr[5:2]];
     end else if (addr >= 12'h200 && addr < 12'h220) begin
@@ -236,6 +242,9 @@
     started = 1'b0;
     config_decim = '0;
     config_post = '0;
+    config_auto_arm = 1'b0;
+    last_dropped = '0;
+    frame_count = '0;
     irq_status = '0;
     irq_enable = '0;
     for (int n = 0; n < 16; n++) begin
@@ -279,9 +288,9 @@
   endtask
 
   // Arm, which copies the configuration and clears the window
-  task automatic start_arm();
-    decim = int'(config_decim);
-    post = int'(config_post);
+  task automatic start_arm(logic [5:0] decim_now, logic [6:0] post_now);
+    decim = int'(decim_now);
+    post = int'(post_now);
     trig_queue = '0;
     trig_row = '0;
     trig_slot = '0;
@@ -480,6 +489,9 @@
     logic fab_reset_seen;
     logic perform;
     logic [2:0] state_now;
+    logic [5:0] decim_now;
+    logic [6:0] post_now;
+    logic auto_arm_now;
     logic [3:0] irq_status_now;
     logic [3:0] irq_enable_now;
     logic [3:0] irq_set;
@@ -522,6 +534,9 @@
       exp_data <= '0;
     end else begin
       state_now = state;
+      decim_now = config_decim;
+      post_now = config_post;
+      auto_arm_now = config_auto_arm;
       irq_status_now = irq_status;
       irq_enable_now = irq_enable;
       irq_set = '0;
@@ -645,6 +660,7 @@
           ADDR_CONFIG: begin
             config_decim = request_wdata[5:0];
             config_post = request_wdata[14:8];
+            config_auto_arm = request_wdata[15];
           end
           ADDR_IRQ_STATUS: irq_clear = request_wdata[3:0];
           ADDR_IRQ_ENABLE: irq_enable = request_wdata[3:0];
@@ -680,12 +696,19 @@
         FROZEN: begin
           if (done_event) begin
             state = DONE;
+            last_dropped = 16'(dropped);
+            frame_count = frame_count + 16'd1;
           end
         end
         default: ;
       endcase
+
+      // Re-arm in state done, from the AUTO_ARM of this cycle
+      if (state_now == DONE && auto_arm_now) begin
+        arm = 1'b1;
+      end
       if (arm) begin
-        start_arm();
+        start_arm(decim_now, post_now);
         state = CLEARING;
       end
       if (disarm) begin
