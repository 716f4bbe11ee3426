deliberate test bug: the RTL patch sets the interrupt register from BAD_PACKET above its reset

--- a/eco/metal1/rtl.patch
+++ b/eco/metal1/rtl.patch
@@ -22,12 +22,13 @@
  
    // ------------------------------------------------------------
    // Synchronizers
-@@ -185,7 +185,7 @@
-     if (!rst_n) begin
-       irq_level <= 1'b0;
+@@ -187,6 +187,9 @@
      end else begin
--      irq_level <= (status_done & irq_enable[0]) | (abort_sync & irq_enable[1]);
-+      irq_level <= (status_done & irq_enable[0]) | ((abort_sync | bad_packet_sync) & irq_enable[1]);
+       irq_level <= (status_done & irq_enable[0]) | (abort_sync & irq_enable[1]);
      end
++    if (bad_packet_sync && irq_enable[1]) begin
++      irq_level <= 1'b1;
++    end
    end
  
+   // The synchronized reset clears IRQ_ENABLE two cycles after the pin, so
