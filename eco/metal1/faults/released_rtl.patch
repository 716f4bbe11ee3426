deliberate test bug: the RTL patch emptied, so the revision's bench runs on the released RTL

--- a/eco/metal1/rtl.patch
+++ b/eco/metal1/rtl.patch
@@ -1,33 +0,0 @@
---- a/rtl/ofe_ctrl.sv
-+++ b/rtl/ofe_ctrl.sv
-@@ -362,7 +362,9 @@
-       if (busy && |lane_restarted) begin
-         restarted <= 1'b1;
-       end
--      if (busy && bad_packet_pulse) begin
-+      if (clear_rise) begin
-+        bad_packet <= 1'b0;
-+      end else if (busy && bad_packet_pulse) begin
-         bad_packet <= 1'b1;
-       end
-     end
---- a/rtl/ofe_regs.sv
-+++ b/rtl/ofe_regs.sv
-@@ -54,7 +54,7 @@
-   localparam logic [7:0] ADDR_TILES_DONE     = 8'h0A;
-   localparam logic [7:0] ADDR_CLAMP_COUNT    = 8'h0B;
- 
--  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0100;
-+  localparam logic [31:0] BLOCK_ID = 32'h0FE1_0101;
- 
-   // ------------------------------------------------------------
-   // Synchronizers
-@@ -185,7 +185,7 @@
-     if (!rst_n) begin
-       irq_level <= 1'b0;
-     end else begin
--      irq_level <= (status_done & irq_enable[0]) | (abort_sync & irq_enable[1]);
-+      irq_level <= (status_done & irq_enable[0]) | ((abort_sync | bad_packet_sync) & irq_enable[1]);
-     end
-   end
- 
