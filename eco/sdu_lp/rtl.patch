--- a/rtl/sdu_pkg.sv
+++ b/rtl/sdu_pkg.sv
@@ -8,7 +8,7 @@
   // Identification
   // --------------------------------------------------------------------------
   localparam logic [31:0] ID_VALUE       = 32'h5344_5501;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1534_9001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h3534_B001;
 
   // --------------------------------------------------------------------------
   // Register word addresses (byte address bits 11:2)
