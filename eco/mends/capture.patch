Mend of sdu_capture: the fail pulse of a record taken just before a log
reset

status_fail comes from a register that only the clk domain's reset clears,
loaded with the accept of a fail record that is not a summary. The log
reset, which clears the FIFO's push registers at once, no longer erases the
pulse of a record that the FIFO has already accepted, so each fail record
either pulses status_fail or is counted in LOST_RECORDS.

--- a/rtl/sdu_capture.sv
+++ b/rtl/sdu_capture.sv
@@ -218,12 +218,17 @@
   // Port output registers
   // ==========================================================================
   logic [9:0] used_q;
+  logic       fail_accepted;
 
+  // The fail pulse comes from a copy of the accept that the log reset does
+  // not clear, so that a record taken just before that reset still shows.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      used_q <= 10'd0;
+      used_q        <= 10'd0;
+      fail_accepted <= 1'b0;
     end else begin
-      used_q <= used;
+      used_q        <= used;
+      fail_accepted <= accept_fail & ~accept_summary;
     end
   end
 
@@ -232,7 +237,7 @@
       status_fail     <= 1'b0;
       status_log_full <= 1'b1;
     end else begin
-      status_fail     <= push & ~push_summary;
+      status_fail     <= fail_accepted;
       status_log_full <= ~armed | mbist_block | ~log_up | (used_q >= 10'(LOG_DEPTH - LOG_FULL_THRESHOLD));
     end
   end
