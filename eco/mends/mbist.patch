Mend of sdu_mbist and its connection in sdu: one run at a time, and no
pass that a reset starts

The clk controller serves a start only when the pclk controller has taken
its done level and is idle: the pclk controller returns that level as ack,
which follows its start input only while it is idle, and the clk controller
compares it with its own done bit and also waits on the pclk controller's
busy flag, which covers a B pass that outlasts a reset of the clk domain. A
START that rises during a run is therefore held until the B pass has ended,
the A done bit stays high until the B pass has seen it, and a START edge in
the cycle that serves a held one is held in turn. The select is taken
when the START edge is seen, while the TAP still holds it, and the selection
that the B pass samples has no reset. The start levels cross into each
domain through synchronizers that leave reset at 1, and the edge registers
do too, so a level already high after a reset of one domain alone is no
edge. The B done bit clears when the clk controller's active level rises,
that is when a run with a macro selected starts, and no longer falls with
the A done bit, which rst_n clears.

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
@@ -16,6 +16,13 @@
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
@@ -112,11 +119,23 @@
   logic       op_write;
   logic       op_data;
   logic       element_end;
+  logic       start_edge;
+  logic       partner_ready;
+  logic       serve_start;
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
+  assign serve_start   = start_pending && !running && !draining && partner_ready;
 
   always_comb begin
     case (element)
@@ -131,8 +150,9 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      start_previous <= 1'b0;
-      start_pending  <= 1'b0;
+      start_previous   <= 1'b1;
+      restart_previous <= 1'b1;
+      start_pending    <= 1'b0;
       running        <= 1'b0;
       draining       <= 1'b0;
       drain_count    <= 4'd0;
@@ -140,7 +160,8 @@
       phase          <= 1'b0;
       address        <= 9'd0;
       done           <= 1'b0;
-      selected       <= '0;
+      active         <= 1'b0;
+      ack            <= 1'b0;
       clear          <= 1'b0;
       men            <= '0;
       wen            <= 1'b0;
@@ -148,34 +169,39 @@
       addr           <= 9'd0;
       data           <= 1'b0;
     end else begin
-      start_previous <= start;
-      clear          <= 1'b0;
+      start_previous   <= start;
+      restart_previous <= restart;
+      clear            <= 1'b0;
       men            <= '0;
       wen            <= 1'b0;
       ren            <= 1'b0;
 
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
-      end else if (start_pending && !running && !draining) begin
-        start_pending <= 1'b0;
+      end else if (serve_start) begin
+        start_pending <= start_edge;
         clear         <= 1'b1;
-        selected      <= select;
         element       <= 3'd0;
         phase         <= 1'b0;
         address       <= 9'd0;
-        done          <= select == '0;
-        running       <= select != '0;
+        done          <= select_held == '0;
+        running       <= select_held != '0;
+        active        <= select_held != '0;
       end else if (running) begin
         men  <= selected;
         wen  <= op_write;
@@ -203,12 +229,25 @@
         drain_count <= drain_count + 4'd1;
         if (drain_count == 4'(DRAIN - 1)) begin
           draining <= 1'b0;
+          active   <= 1'b0;
           done     <= 1'b1;
         end
       end
     end
   end
 
+  // The select is taken with the start, while the TAP holds it. Both copies
+  // have no reset, since the second pass samples the first's selection and a
+  // reset of the first's clock alone must not change it under that sample.
+  always_ff @(posedge clk) begin
+    if (start_edge) begin
+      select_held <= select;
+    end
+    if (serve_start && mode_state == ON) begin
+      selected <= select_held;
+    end
+  end
+
   // Registered, since it crosses to the TAP through a synchronizer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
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
@@ -140,58 +145,91 @@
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
