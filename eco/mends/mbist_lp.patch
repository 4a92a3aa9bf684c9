Mend of sdu_mbist and its connection in sdu, on the low-power revision:
one run at a time, and no pass that a reset starts

The change of mbist.patch, on the revision's controller, whose march state
is behind a gate. The held select loads on the free-running clock, since
the START edge can come before the mode state is ON, and the selection on
the gated one, at the start that it serves.

--- a/rtl/sdu_mbist.sv
+++ b/rtl/sdu_mbist.sv
@@ -6,7 +6,7 @@
   parameter int   MACROS       = 13,
   parameter int   DRAIN        = 6,
   parameter int   QUIET        = 3,
-  parameter logic FOLLOW_START = 1'b0
+  parameter logic SECOND_PASS  = 1'b0
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -17,6 +17,13 @@
   input  logic              start,
   input  logic [MACROS-1:0] select,
 
+  // Handshake between the two passes
+  input  logic              partner_ack,
+  input  logic              partner_busy,
+  input  logic              restart,
+  output logic              active,
+  output logic              ack,
+
   // Sequencing
   output logic              bist_en,
   output logic              func_block,
@@ -113,11 +120,21 @@
   logic       op_write;
   logic       op_data;
   logic       element_end;
+  logic       start_edge;
+  logic       partner_ready;
+  logic       restart_previous;
+  logic [MACROS-1:0] select_held;
 
   assign single_op   = element == 3'd0 || element == 3'd5;
   assign down        = element == 3'd3 || element == 3'd4;
   assign op_write    = element == 3'd0 || phase;
   assign element_end = down ? address == 9'd0 : address == 9'h1FF;
+  assign start_edge  = start && !start_previous && mode;
+
+  // The first pass starts a run only once the second pass has taken the
+  // first's done level and is idle, so that the two never overlap, also
+  // after a reset of the first's clock alone.
+  assign partner_ready = SECOND_PASS || (partner_ack == done && !partner_busy);
 
   always_comb begin
     case (element)
@@ -134,45 +151,54 @@
   logic run_last;
   logic serve_start;
 
-  assign serve_start = start_pending && !running && !draining;
+  assign serve_start = start_pending && !running && !draining && partner_ready;
   assign run_last    = (single_op || phase) && element_end && element == 3'd5;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      start_previous <= 1'b0;
-      start_pending  <= 1'b0;
-      running        <= 1'b0;
-      draining       <= 1'b0;
-      done           <= 1'b0;
-      clear          <= 1'b0;
-      men            <= '0;
-      wen            <= 1'b0;
-      ren            <= 1'b0;
+      start_previous   <= 1'b1;
+      restart_previous <= 1'b1;
+      start_pending    <= 1'b0;
+      running          <= 1'b0;
+      draining         <= 1'b0;
+      done             <= 1'b0;
+      active           <= 1'b0;
+      ack              <= 1'b0;
+      clear            <= 1'b0;
+      men              <= '0;
+      wen              <= 1'b0;
+      ren              <= 1'b0;
     end else begin
-      start_previous <= start;
-      clear          <= 1'b0;
-      men            <= '0;
-      wen            <= 1'b0;
-      ren            <= 1'b0;
+      start_previous   <= start;
+      restart_previous <= restart;
+      clear            <= 1'b0;
+      men              <= '0;
+      wen              <= 1'b0;
+      ren              <= 1'b0;
 
-      if (start && !start_previous && mode) begin
+      if (start_edge) begin
         start_pending <= 1'b1;
       end
-      if (FOLLOW_START && !start) begin
+      if (restart && !restart_previous) begin
         done <= 1'b0;
       end
+      if (!(start_pending || running || draining || start_edge)) begin
+        ack <= start;
+      end
 
       if (mode_state != ON) begin
         running  <= 1'b0;
         draining <= 1'b0;
+        active   <= 1'b0;
         if (!mode) begin
           start_pending <= 1'b0;
         end
       end else if (serve_start) begin
-        start_pending <= 1'b0;
+        start_pending <= start_edge;
         clear         <= 1'b1;
-        done          <= select == '0;
-        running       <= select != '0;
+        done          <= select_held == '0;
+        running       <= select_held != '0;
+        active        <= select_held != '0;
       end else if (running) begin
         men <= selected;
         wen <= op_write;
@@ -184,6 +210,7 @@
       end else if (draining) begin
         if (drain_count == 4'(DRAIN - 1)) begin
           draining <= 1'b0;
+          active   <= 1'b0;
           done     <= 1'b1;
         end
       end
@@ -204,12 +231,10 @@
       element     <= 3'd0;
       phase       <= 1'b0;
       address     <= 9'd0;
-      selected    <= '0;
       addr        <= 9'd0;
       data        <= 1'b0;
     end else begin
       if (serve_start) begin
-        selected <= select;
         element  <= 3'd0;
         phase    <= 1'b0;
         address  <= 9'd0;
@@ -237,6 +262,21 @@
     end
   end
 
+  // The select is taken with the start, while the TAP holds it. Both copies
+  // have no reset, since the second pass samples the first's selection and a
+  // reset of the first's clock alone must not change it under that sample.
+  always_ff @(posedge clk) begin
+    if (start_edge) begin
+      select_held <= select;
+    end
+  end
+
+  always_ff @(posedge run_clk) begin
+    if (serve_start) begin
+      selected <= select_held;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy <= 1'b0;
--- a/rtl/sdu.sv
+++ b/rtl/sdu.sv
@@ -113,6 +113,8 @@
   logic        mbist_mode_pclk;
   logic        a_done;
   logic        a_done_pclk;
+  logic        a_active;
+  logic        a_active_pclk;
   logic        a_busy;
   logic        a_bist_en;
   logic        a_block;
@@ -126,6 +128,9 @@
   logic [12:0] a_fail;
   logic        b_done;
   logic        b_busy;
+  logic        b_ack;
+  logic        b_ack_clk;
+  logic        b_busy_clk;
   logic        b_bist_en;
   logic        b_block;
   logic [4:0]  b_selected;
@@ -140,60 +145,93 @@
   sdu_sync #(.WIDTH(2)) u_sync_mbist_clk (
     .clk   (clk),
     .rst_n (clk_rst_n),
-    .d     ({mbist_mode, mbist_start}),
-    .q     ({mbist_mode_clk, mbist_start_clk})
+    .d     ({mbist_mode, b_ack}),
+    .q     ({mbist_mode_clk, b_ack_clk})
+  );
+
+  sdu_sync u_sync_busy_clk (
+    .clk   (clk),
+    .rst_n (clk_rst_n),
+    .d     (b_busy),
+    .q     (b_busy_clk)
+  );
+
+  // The levels that start a pass leave reset at 1, so that after a reset of
+  // one domain alone a level that is already high is no edge.
+  sdu_sync #(.RESET_VALUE(1'b1)) u_sync_start_clk (
+    .clk   (clk),
+    .rst_n (clk_rst_n),
+    .d     (mbist_start),
+    .q     (mbist_start_clk)
   );
 
   sdu_sync #(.WIDTH(2)) u_sync_mbist_pclk (
     .clk   (pclk),
     .rst_n (apb_rst_n),
-    .d     ({mbist_mode, a_done}),
-    .q     ({mbist_mode_pclk, a_done_pclk})
+    .d     ({mbist_mode, a_active}),
+    .q     ({mbist_mode_pclk, a_active_pclk})
+  );
+
+  sdu_sync #(.RESET_VALUE(1'b1)) u_sync_start_pclk (
+    .clk   (pclk),
+    .rst_n (apb_rst_n),
+    .d     (a_done),
+    .q     (a_done_pclk)
   );
 
   sdu_mbist #(
     .MACROS (13)
   ) u_mbist_a (
-    .clk        (clk),
-    .rst_n      (clk_rst_n),
-    .scan_en    (scan_en),
-    .mode       (mbist_mode_clk),
-    .start      (mbist_start_clk),
-    .select     (mbist_select),
-    .bist_en    (a_bist_en),
-    .func_block (a_block),
-    .busy       (a_busy),
-    .done       (a_done),
-    .selected   (a_selected),
-    .men        (a_men),
-    .wen        (a_wen),
-    .ren        (a_ren),
-    .addr       (a_addr),
-    .data       (a_data),
-    .clear      (a_clear)
+    .clk          (clk),
+    .rst_n        (clk_rst_n),
+    .scan_en      (scan_en),
+    .mode         (mbist_mode_clk),
+    .start        (mbist_start_clk),
+    .select       (mbist_select),
+    .partner_ack  (b_ack_clk),
+    .partner_busy (b_busy_clk),
+    .restart      (1'b0),
+    .active       (a_active),
+    .ack          (),
+    .bist_en      (a_bist_en),
+    .func_block   (a_block),
+    .busy         (a_busy),
+    .done         (a_done),
+    .selected     (a_selected),
+    .men          (a_men),
+    .wen          (a_wen),
+    .ren          (a_ren),
+    .addr         (a_addr),
+    .data         (a_data),
+    .clear        (a_clear)
   );
 
   sdu_mbist #(
-    .MACROS       (5),
-    .FOLLOW_START (1'b1)
+    .MACROS      (5),
+    .SECOND_PASS (1'b1)
   ) u_mbist_b (
-    .clk        (pclk),
-    .rst_n      (apb_rst_n),
-    .scan_en    (scan_en),
-    .mode       (mbist_mode_pclk),
-    .start      (a_done_pclk),
-    .select     (a_selected[12:8]),
-    .bist_en    (b_bist_en),
-    .func_block (b_block),
-    .busy       (b_busy),
-    .done       (b_done),
-    .selected   (b_selected),
-    .men        (b_men),
-    .wen        (b_wen),
-    .ren        (b_ren),
-    .addr       (b_addr),
-    .data       (b_data),
-    .clear      (b_clear)
+    .clk          (pclk),
+    .rst_n        (apb_rst_n),
+    .scan_en      (scan_en),
+    .mode         (mbist_mode_pclk),
+    .start        (a_done_pclk),
+    .select       (a_selected[12:8]),
+    .partner_ack  (1'b0),
+    .partner_busy (1'b0),
+    .restart      (a_active_pclk),
+    .active       (),
+    .ack          (b_ack),
+    .bist_en      (b_bist_en),
+    .func_block   (b_block),
+    .busy         (b_busy),
+    .done         (b_done),
+    .selected     (b_selected),
+    .men          (b_men),
+    .wen          (b_wen),
+    .ren          (b_ren),
+    .addr         (b_addr),
+    .data         (b_data),
+    .clear        (b_clear)
   );
 
   // ==========================================================================
