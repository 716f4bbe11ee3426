--- a/checks/ofe_fourstate_tb.sv
+++ b/checks/ofe_fourstate_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [7:0]  ADDR_STATUS     = 8'h02;
   localparam logic [7:0]  ADDR_FRAME_SIZE = 8'h04;
   localparam logic [7:0]  ADDR_JOB_TILES  = 8'h05;
-  localparam logic [31:0] ID_VALUE        = 32'h0FE1_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h0FE1_0101;
   localparam int          STATUS_BUSY     = 0;
   localparam int          STATUS_ABORT    = 2;
   localparam int          STATUS_BAD      = 6;
