Trial change of the tile's control, for the metal-only change stage.

Reason: the layer's done flag rises one cycle after the last row is taken
instead of with it, and the slot age counter stops at 14 instead of 15 (a
slot still starts from an age of 11, so that change alone keeps the
function). The change needs one spare flop (the delayed row taken), gates
for the done term and the changed age constant. It is a test input of the
stage and is not released.

diff --git a/rtl/tile/tile_ctrl.sv b/rtl/tile/tile_ctrl.sv
index 8f011c0..ccaa2de 100644
--- a/rtl/tile/tile_ctrl.sv
+++ b/rtl/tile/tile_ctrl.sv
@@ -96,6 +96,7 @@ module tile_ctrl #(
   logic          start;
   logic          push;
   logic          take_d;
+  logic          last_taken;
 
   logic [WR:1]     sv_pipe;
   logic [CAP:1]    vv_pipe;
@@ -177,7 +178,7 @@ module tile_ctrl #(
         walk <= 1'b0;
       if (start)
         age <= '0;
-      else if (age != 4'd15)
+      else if (age != 4'd14)
         age <= age + 4'd1;
       if (layer_start)
         prev_score <= 1'b0;
@@ -301,12 +302,20 @@ module tile_ctrl #(
   end
 
   // LAYER DONE
+  // The flag rises one cycle after the last row is taken.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      last_taken <= 1'b0;
+    else
+      last_taken <= row_taken && row_last;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       done <= 1'b0;
     else if (layer_start)
       done <= 1'b0;
-    else if (row_taken && row_last)
+    else if (last_taken)
       done <= 1'b1;
   end
 
