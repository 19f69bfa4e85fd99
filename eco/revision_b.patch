--- a/rtl/sizing/mapping_sizing_w6.sv
+++ b/rtl/sizing/mapping_sizing_w6.sv
@@ -5,7 +5,7 @@
 package mapping_sizing_pkg;
 
   localparam int WAYS = 6;
-  localparam logic [31:0] IDCODE = 32'h1A5E_1001;
+  localparam logic [31:0] IDCODE = 32'h2A5E_1001;
   localparam int FILL_CAP_SIXTEENTHS = 14;
 
 endpackage
