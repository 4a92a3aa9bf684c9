Mend of sdu_apb: the bridge request's fields take no reset

The address, write flag and write data of a bridge request are the data of
a crossing that the clk side samples while it sees the request level, which
can outlast a reset of the APB domain by the synchronizer's two cycles. The
fields no longer take preset_n, and they load only while the request is low,
so they never change while the clk side can sample them.

--- a/rtl/sdu_apb.sv
+++ b/rtl/sdu_apb.sv
@@ -179,9 +179,6 @@
       state         <= IDLE;
       warm          <= 2'd0;
       request       <= 1'b0;
-      request_addr  <= 10'd0;
-      request_write <= 1'b0;
-      request_wdata <= 16'd0;
       log_b_men     <= 1'b0;
       log_b_ren     <= 5'd0;
       log_b_addr    <= 9'd0;
@@ -203,11 +200,8 @@
               end else if (!bridge_up_sync) begin
                 state <= RESPOND;
               end else if (!acknowledge_sync) begin
-                request       <= 1'b1;
-                request_addr  <= word;
-                request_write <= pwrite_q;
-                request_wdata <= pwdata_q;
-                state         <= BRIDGE_WAIT;
+                request <= 1'b1;
+                state   <= BRIDGE_WAIT;
               end else begin
                 state <= BRIDGE_WAIT_IDLE;
               end
@@ -226,11 +220,8 @@
           if (!bridge_up_sync) begin
             state <= RESPOND;
           end else if (!acknowledge_sync) begin
-            request       <= 1'b1;
-            request_addr  <= word;
-            request_write <= pwrite_q;
-            request_wdata <= pwdata_q;
-            state         <= BRIDGE_WAIT;
+            request <= 1'b1;
+            state   <= BRIDGE_WAIT;
           end
         end
         BRIDGE_WAIT: begin
@@ -255,6 +246,18 @@
     end
   end
 
+  // The request's fields are held data for the core clock, which may still
+  // sample them after preset_n has asserted here. They have no reset, so a
+  // reset cannot change them under a request level that is already crossing,
+  // and they load only while the request is low.
+  always_ff @(posedge pclk) begin
+    if (!request) begin
+      request_addr  <= word;
+      request_write <= pwrite_q;
+      request_wdata <= pwdata_q;
+    end
+  end
+
   // Lanes 5 to 7 do not exist and read as zero
   assign lane_words = {96'd0, log_b_dout};
 
