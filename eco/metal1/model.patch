--- a/model/engine.py
+++ b/model/engine.py
@@ -160,6 +160,8 @@
 # Job
 # ------------------------------------------------------------
 
+BLOCK_ID = 0x0FE10101
+
 STATUS_DONE = 1 << 1
 STATUS_RESTARTED = 1 << 5
 STATUS_BAD_PACKET = 1 << 6
