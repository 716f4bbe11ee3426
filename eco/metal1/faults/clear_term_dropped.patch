deliberate test bug: the RTL patch leaves CLEAR's rise out of the clear term of BAD_PACKET

--- a/eco/metal1/rtl.patch
+++ b/eco/metal1/rtl.patch
@@ -1,16 +1,3 @@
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
 --- a/rtl/ofe_regs.sv
 +++ b/rtl/ofe_regs.sv
 @@ -54,7 +54,7 @@
