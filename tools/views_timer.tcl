# ============================================================
# views_timer.tcl
# Router timer settings for the timing models
# ============================================================

# The router times inputs of one gate that carry one signal as switching
# together, which speeds early edges through AO and OA cells. The sign-off
# timer takes them one by one, so the model is written the same way.
set_joint_inputs 0
