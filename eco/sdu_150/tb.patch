--- a/tb/sdu_model.sv
+++ b/tb/sdu_model.sv
@@ -60,7 +60,7 @@
   localparam bit [11:0] ADDR_LOC_RESULT      = 12'h400;
 
   localparam bit [31:0] ID_VALUE             = 32'h5344_5501;
-  localparam bit [31:0] IDCODE_VALUE         = 32'h1534_9001;
+  localparam bit [31:0] IDCODE_VALUE         = 32'h2534_A001;
 
   typedef enum int {DOMAIN_NONE, DOMAIN_PCLK, DOMAIN_CLK, DOMAIN_LOG} reg_domain_t;
 
