--- a/model/engine.py
+++ b/model/engine.py
@@ -160,10 +160,15 @@
 # Job
 # ------------------------------------------------------------
 
+BLOCK_ID = 0x0FE10101
+
 STATUS_DONE = 1 << 1
 STATUS_RESTARTED = 1 << 5
 STATUS_BAD_PACKET = 1 << 6
 
+IRQ_DONE = 1 << 0
+IRQ_ERROR = 1 << 1
+
 
 class JobResult:
     """Expected outputs and counters of one job."""
@@ -188,6 +193,12 @@
             status |= STATUS_BAD_PACKET
         return status
 
+    def interrupt(self, irq_enable):
+        """Level of reg_irq after the job has ended, until a START or CLEAR."""
+        done = irq_enable & IRQ_DONE
+        error = self.bad_packet and irq_enable & IRQ_ERROR
+        return bool(done or error)
+
 
 def lane_config(config):
     return lane.LaneConfig(iterations=config.iterations, smoothness=config.smoothness,
