--- a/rtl/mapping_pkg.sv
+++ b/rtl/mapping_pkg.sv
@@ -13,7 +13,7 @@
   localparam int STASH_DEPTH = 16;
 
   localparam logic [7:0] NODE_ID = 8'hA7;
-  localparam logic [31:0] IDCODE = 32'h1A5E_1001;
+  localparam logic [31:0] IDCODE = 32'h2A5E_1001;
 
   function automatic logic [31:0] rotl32(input logic [31:0] value, input int amount);
     rotl32 = (value << amount) | (value >> (32 - amount));
--- a/tb/mapping_engine_tb.sv
+++ b/tb/mapping_engine_tb.sv
@@ -10,7 +10,7 @@
   import mapping_model_pkg::*;
 
   localparam bit [7:0] NODE = 8'hA7;
-  localparam bit [31:0] IDCODE_VALUE = 32'h1A5E_1001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h2A5E_1001;
   localparam bit [31:0] ID_VALUE = 32'h4D41_5000 + WAYS;
   localparam int MACROS = 8 * WAYS + 4;
 
