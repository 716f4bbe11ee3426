--- a/tb/ofe_tb_pkg.sv
+++ b/tb/ofe_tb_pkg.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
   localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;
 
-  localparam logic [31:0] ID_VALUE = 32'h0FE1_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0FE1_0101;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CLEAR = 32'h2;
