Bench of the 150 MHz grade: a load beat taken at the last clk edge before
rst_n falls is dropped by the unit, which acts on it only at the next edge,
in reset; the model must not take it after its own reset. At 6.667 ns rst_n
falls in the first half cycle after such an edge in the rst_core run.

diff -ru a/tb/sdu_tb.sv b/tb/sdu_tb.sv
--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -250,6 +250,7 @@
   bit         tck_checks_on = 0;
   int         clk_ctrl_busy = 0;
   longint     suspend_until = 0;
+  longint     core_reset_edge = -1;
   bit         flag_checks_off = 0;
   byte        fail_expect [longint];
   bit         fail_free = 0;
@@ -438,8 +439,10 @@
     end
 
     // load_ready has no asynchronous reset, so a beat can meet it high at the
-    // first edge after rst_n falls; the unit drops that beat
-    if (xfer_pending && !rst_n_at_edge) begin
+    // first edge after rst_n falls; the unit drops that beat. It also drops a
+    // beat of the last edge before the fall, which the unit acts on only at
+    // the next edge and the model sees only after its reset.
+    if (xfer_pending && (!rst_n_at_edge || k == core_reset_edge)) begin
       last_xfer_edge = k;
       dma_advance();
     end
@@ -1357,6 +1360,7 @@
 
   task automatic core_reset_begin();
     rst_n = 0;
+    core_reset_edge = cycle;
     model.reset_core();
     model.core_in_reset = 1;
     fail_expect.delete();
