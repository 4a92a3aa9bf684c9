diff -ru a/rtl/sdu_sram_sp512x64.sv b/rtl/sdu_sram_sp512x64.sv
--- a/rtl/sdu_sram_sp512x64.sv
+++ b/rtl/sdu_sram_sp512x64.sv
@@ -19,6 +19,22 @@
   input  logic [63:0] bist_din
 );
 
+  // Scan-mode read bypass (release 1.1): with access disabled, the read data
+  // is the port's own write data, each bit folded with one of its address
+  // bits or enables, so that the chains observe the logic in front of the
+  // macro and capture no unknown. Bit i takes fold[i % 13].
+  logic [63:0] macro_dout;
+  logic [12:0] fold;
+  logic [63:0] bypass;
+
+  assign fold = {bist_en, ren, wen, men, addr};
+
+  for (genvar i = 0; i < 64; i++) begin : g_bypass
+    assign bypass[i] = din[i] ^ fold[i % 13];
+  end
+
+  assign dout = disable_access ? bypass : macro_dout;
+
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men & ~disable_access),
@@ -27,7 +43,7 @@
     .A_ADDR      (addr),
     .A_DIN       (din),
     .A_DLY       (1'b1),
-    .A_DOUT      (dout),
+    .A_DOUT      (macro_dout),
     .A_BM        ({64{1'b1}}),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (bist_en),
diff -ru a/rtl/sdu_sram_tp512x32.sv b/rtl/sdu_sram_tp512x32.sv
--- a/rtl/sdu_sram_tp512x32.sv
+++ b/rtl/sdu_sram_tp512x32.sv
@@ -36,6 +36,30 @@
   input  logic [31:0] b_bist_din
 );
 
+  // Scan-mode read bypass (release 1.1): with access disabled, each port's
+  // read data is taken from that port's own inputs on that port's clock, so
+  // that the chains observe the logic in front of the macro and capture no
+  // unknown. Port A folds its write data with its address and enables (bit i
+  // takes a_fold[i % 13]); port B, which only reads, returns its address and
+  // enables (bit i is b_fold[i % 13]).
+  logic [31:0] macro_a_dout;
+  logic [31:0] macro_b_dout;
+  logic [12:0] a_fold;
+  logic [12:0] b_fold;
+  logic [31:0] a_bypass;
+  logic [31:0] b_bypass;
+
+  assign a_fold = {a_bist_en, a_ren, a_wen, a_men, a_addr};
+  assign b_fold = {b_bist_en, b_ren, b_wen, b_men, b_addr};
+
+  for (genvar i = 0; i < 32; i++) begin : g_bypass
+    assign a_bypass[i] = a_din[i] ^ a_fold[i % 13];
+    assign b_bypass[i] = b_fold[i % 13];
+  end
+
+  assign a_dout = disable_access ? a_bypass : macro_a_dout;
+  assign b_dout = disable_access ? b_bypass : macro_b_dout;
+
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (a_clk),
     .A_MEN       (a_men & ~disable_access),
@@ -44,7 +68,7 @@
     .A_ADDR      (a_addr),
     .A_DIN       (a_din),
     .A_DLY       (1'b1),
-    .A_DOUT      (a_dout),
+    .A_DOUT      (macro_a_dout),
     .A_BM        ({32{1'b1}}),
     .A_BIST_CLK  (a_clk),
     .A_BIST_EN   (a_bist_en),
@@ -61,7 +85,7 @@
     .B_ADDR      (b_addr),
     .B_DIN       (b_din),
     .B_DLY       (1'b1),
-    .B_DOUT      (b_dout),
+    .B_DOUT      (macro_b_dout),
     .B_BM        ({32{1'b1}}),
     .B_BIST_CLK  (b_clk),
     .B_BIST_EN   (b_bist_en),
