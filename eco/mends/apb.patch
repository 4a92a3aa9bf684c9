Mend of sdu_apb: the bridge request's fields take no reset

The address, write flag and write data of a bridge request are the data of
a crossing that the clk side samples while it sees the request level, which
can outlast a reset of the APB domain by the synchronizer's two cycles. The
fields no longer take preset_n, and they load only at the edge that raises
the request, so neither the reset nor the pin registers' reset value can
change them while the clk side can sample them.

--- a/rtl/sdu_apb.sv
+++ b/rtl/sdu_apb.sv
@@ -173,15 +173,17 @@
   logic        pop_now;
   logic [2:0]  lane_q;
   logic [7:0][31:0] lane_words;
+  logic        raise_request;
+
+  assign raise_request = !acknowledge_sync && bridge_up_sync
+                      && ((state == IDLE && access && !decode_error && is_core && warm == 2'd3)
+                       || state == BRIDGE_WAIT_IDLE);
 
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       state         <= IDLE;
       warm          <= 2'd0;
       request       <= 1'b0;
-      request_addr  <= 10'd0;
-      request_write <= 1'b0;
-      request_wdata <= 16'd0;
       log_b_men     <= 1'b0;
       log_b_ren     <= 5'd0;
       log_b_addr    <= 9'd0;
@@ -203,11 +205,8 @@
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
@@ -226,11 +225,8 @@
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
@@ -255,6 +251,19 @@
     end
   end
 
+  // The request's fields are held data for the core clock, which may still
+  // sample them after preset_n has asserted here. They have no reset and
+  // load only with the edge that raises the request, so neither a reset nor
+  // the pin registers' reset value can change them under a request level
+  // that is already crossing.
+  always_ff @(posedge pclk) begin
+    if (raise_request) begin
+      request_addr  <= word;
+      request_write <= pwrite_q;
+      request_wdata <= pwdata_q;
+    end
+  end
+
   // Lanes 5 to 7 do not exist and read as zero
   assign lane_words = {96'd0, log_b_dout};
 
