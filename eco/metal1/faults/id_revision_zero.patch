deliberate test bug: the RTL patch leaves the low byte of ID at 0

--- a/eco/metal1/rtl.patch
+++ b/eco/metal1/rtl.patch
@@ -13,15 +13,6 @@
      end
 --- a/rtl/ofe_regs.sv
 +++ b/rtl/ofe_regs.sv
-@@ -54,7 +54,7 @@
-   localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
-   localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;
- 
--  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0100;
-+  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0101;
- 
-   // ------------------------------------------------------------
-   // Synchronizers
 @@ -185,7 +185,7 @@
      if (!rst_n) begin
        irq_level <= 1'b0;
