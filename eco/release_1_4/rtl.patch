diff -ru a/rtl/knn_regs.sv b/rtl/knn_regs.sv
--- a/rtl/knn_regs.sv	2026-12-25 19:55:03.446686944 +0000
+++ b/rtl/knn_regs.sv	2026-12-25 19:55:03.633374667 +0000
@@ -47,7 +47,7 @@
   localparam logic [9:0] INFO        = 10'h005;
   localparam logic [9:0] COUNTERS    = 10'h008;
   localparam int         DATA_WIDTH  = LANES > 4 ? LANES : 4;
-  localparam logic [7:0] REVISION    = 8'h12;
+  localparam logic [7:0] REVISION    = 8'h14;
 
   // Every transfer is answered OKAY
   assign ahb_hresp = 1'b0;
diff -ru a/rtl/knn_results.sv b/rtl/knn_results.sv
--- a/rtl/knn_results.sv	2026-12-25 19:55:03.446617113 +0000
+++ b/rtl/knn_results.sv	2026-12-25 19:55:03.633002489 +0000
@@ -136,12 +136,21 @@
     end
   end
 
+  // Bit 46 is the approximate flag from revision 1.4: high when the elided
+  // count of the word that moves in, bits 28:24, is not zero. Its flop loads
+  // at the same edge as the rest of the output register.
+  logic approximate;
+
   always_ff @(posedge gclk) begin
     if (move) begin
-      result_tdata <= selected;
+      result_tdata[45:0] <= selected[45:0];
+      result_tdata[255:47] <= selected[255:47];
+      approximate <= |selected[28:24];
     end
   end
 
+  assign result_tdata[46] = approximate;
+
   // Root gate enable
   assign wake = (|lane_wake) | (|result_loaded) | (|result_valid) | (|queued) | output_valid;
 
