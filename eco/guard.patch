--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -115,19 +115,41 @@
   end
 
   // write channel control and mute
+  logic [6:0] programmed_threshold;
+  logic [3:0] guard;
+  logic [7:0] guarded_sum;
+  logic [6:0] threshold_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      programmed_threshold <= 7'd64;
+      guard <= 4'd0;
+    end else if (write_channel) begin
+      programmed_threshold <= access_wdata[6:0];
+      guard <= access_wdata[11:8];
+    end
+  end
+
+  // The sequencer's ready compares take the guarded sum from this register, so the
+  // add stays out of the issue loop. A fill never exceeds 126, so 127 is as far as
+  // the sum needs to go.
+  assign guarded_sum = {1'b0, access_wdata[6:0]} + {4'd0, access_wdata[11:8]};
+  assign threshold_next = guarded_sum[7] ? 7'd127 : guarded_sum[6:0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= 7'd64;
     end else if (write_channel) begin
-      threshold <= access_wdata[6:0];
+      threshold <= threshold_next;
     end
   end
 
+  // pulse when the guarded sum changes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold_changed <= 1'b0;
     end else begin
-      threshold_changed <= write_channel & (access_wdata[6:0] != threshold);
+      threshold_changed <= write_channel & (threshold_next != threshold);
     end
   end
 
@@ -241,7 +263,7 @@
         ADDR_STEP1: access_rdata = {8'd0, step[2*STEP_W-1:STEP_W]};
         ADDR_FRAME0: access_rdata = {24'd0, frame_tag[7:0]};
         ADDR_FRAME1: access_rdata = {24'd0, frame_tag[15:8]};
-        ADDR_CHANNEL_CONTROL: access_rdata = {25'd0, threshold};
+        ADDR_CHANNEL_CONTROL: access_rdata = {20'd0, guard, 1'b0, programmed_threshold};
         ADDR_MUTE: access_rdata = mute;
         default: access_rdata = 32'd0;
       endcase
