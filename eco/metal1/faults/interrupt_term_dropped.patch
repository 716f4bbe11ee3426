deliberate test bug: the RTL patch leaves BAD_PACKET out of the interrupt register's error term

--- a/eco/metal1/rtl.patch
+++ b/eco/metal1/rtl.patch
@@ -22,12 +22,3 @@
  
    // ------------------------------------------------------------
    // Synchronizers
-@@ -185,7 +185,7 @@
-     if (!rst_n) begin
-       irq_level <= 1'b0;
-     end else begin
--      irq_level <= (status_done & irq_enable[0]) | (abort_sync & irq_enable[1]);
-+      irq_level <= (status_done & irq_enable[0]) | ((abort_sync | bad_packet_sync) & irq_enable[1]);
-     end
-   end
- 
