Trial change of the top's APB registers, for the metal-only change stage.

Reason: the ID register reads 0x4B410101 (revision 1), and STATUS bit 31
reads a flag that a write to a read-only or unmapped address sets until
reset. The change needs one spare flop on pclk (the flag), gates for its
set term and the read path, and the changed ID constant. It is a test input
of the stage and is not released.

diff --git a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
index 8a5edb3..4f6da8d 100644
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -17,7 +17,7 @@ module apb_regs (
   input  logic [237:0] status_in
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4B41_0100;
+  localparam logic [31:0] DESIGN_ID = 32'h4B41_0101;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDR_ID     = 10'h000;
@@ -106,11 +106,12 @@ module apb_regs (
   end
 
   // STATUS FIELDS
+  logic         write_error;
   logic [31:0]  status_word;
   logic [31:0]  qlat_word;
   logic [255:0] live_words;
 
-  assign status_word = {16'd0, status_in[13:6], status_in[5:2], 2'd0, status_in[1:0]};
+  assign status_word = {write_error, 15'd0, status_in[13:6], status_in[5:2], 2'd0, status_in[1:0]};
   assign qlat_word   = {16'd0, status_in[29:14]};
   assign live_words  = {48'd0, status_in[237:30]};
 
@@ -165,6 +166,14 @@ module apb_regs (
     endcase
   end
 
+  // A write to a read-only or unmapped address sets the flag until reset.
+  always_ff @(posedge pclk) begin
+    if (!presetn)
+      write_error <= 1'b0;
+    else if (apb_psel && !apb_penable && apb_pwrite && !writable)
+      write_error <= 1'b1;
+  end
+
   // Read data and the error flag are taken in the setup phase, and again in
   // each cycle that an access phase waits, so they are flop outputs when the
   // transfer completes.
