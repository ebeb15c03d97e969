Trial change of the tile's slot start, for the metal-only change stage.

Reason: a slot starts only once the slot age counter has reached 12
instead of 11, which lengthens the shortest slot of a small layer. The age
comparison feeds start, which many registers of the control read, so a
patch for each of those registers alone needs more spares than lie within
reach. The stage takes the change at the internal net where it enters. It
is a test input of the stage and is not released.

diff --git a/rtl/tile/tile_ctrl.sv b/rtl/tile/tile_ctrl.sv
index 8f011c0..8d5f236 100644
--- a/rtl/tile/tile_ctrl.sv
+++ b/rtl/tile/tile_ctrl.sv
@@ -155,7 +155,7 @@
   assign value_only  = !qn_valid && prev_score && prev_last;
   assign center_slot = has_value && rank && score_token == {2'b00, center};
   assign fin_ok      = !has_value || cap_count == 2'd0 || (cap_count == 2'd1 && fin_idle);
-  assign slot_ready  = !walk && age >= 4'd11 && (qn_valid || value_only) && fin_ok;
+  assign slot_ready  = !walk && age >= 4'd12 && (qn_valid || value_only) && fin_ok;
   assign start       = step_end && slot_ready && (!center_slot || go_seen);
   assign q_take      = start && qn_valid;
   assign push        = start && has_value;
