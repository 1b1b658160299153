diff -ru a/rtl/bachata_knn.sv b/rtl/bachata_knn.sv
--- a/rtl/bachata_knn.sv	2026-12-25 22:22:00.034835633 +0000
+++ b/rtl/bachata_knn.sv	2026-12-25 22:22:00.227808666 +0000
@@ -111,6 +111,8 @@
 
   logic                         result_taken;
   logic                         output_valid;
+  logic [255:0]                 collector_word;
+  logic                         approximate;
   logic                         results_wake;
   logic [7:0][31:0]             counts;
   logic                         counters_wake;
@@ -473,14 +475,17 @@
     .result_loaded (result_loaded),
     .lane_wake     (lane_wake),
     .result_take   (result_take),
-    .result_tdata  (result_tdata),
+    .result_tdata  (collector_word),
     .result_tvalid (result_tvalid),
     .result_tready (result_tready),
     .result_taken  (result_taken),
     .output_valid  (output_valid),
+    .approximate   (approximate),
     .wake          (results_wake)
   );
 
+  assign result_tdata = {collector_word[255:47], approximate, collector_word[45:0]};
+
   // Counters
   knn_counters #(
     .LANES (LANES)
diff -ru a/rtl/knn_regs.sv b/rtl/knn_regs.sv
--- a/rtl/knn_regs.sv	2026-12-25 22:22:00.034547923 +0000
+++ b/rtl/knn_regs.sv	2026-12-25 22:22:00.228065738 +0000
@@ -47,7 +47,7 @@
   localparam logic [9:0] INFO        = 10'h005;
   localparam logic [9:0] COUNTERS    = 10'h008;
   localparam int         DATA_WIDTH  = LANES > 4 ? LANES : 4;
-  localparam logic [7:0] REVISION    = 8'h12;
+  localparam logic [7:0] REVISION    = 8'h14;
 
   // Every transfer is answered OKAY
   assign ahb_hresp = 1'b0;
diff -ru a/rtl/knn_results.sv b/rtl/knn_results.sv
--- a/rtl/knn_results.sv	2026-12-25 22:22:00.034252398 +0000
+++ b/rtl/knn_results.sv	2026-12-25 22:22:00.227494326 +0000
@@ -21,6 +21,7 @@
   input  logic                    result_tready,
   output logic                    result_taken,
   output logic                    output_valid,
+  output logic                    approximate,
 
   output logic                    wake
 );
@@ -142,6 +143,17 @@
     end
   end
 
+  // Approximate flag, from revision 1.4
+  // It is high when the elided count of the word that moves in, bits 28:24,
+  // is not zero, and it loads at the same edge as the output register. The
+  // top level puts it on bit 46 of the result port in place of the output
+  // register's own bit 46, which stays as the metal-only change left its flop.
+  always_ff @(posedge gclk) begin
+    if (move) begin
+      approximate <= |selected[28:24];
+    end
+  end
+
   // Root gate enable
   assign wake = (|lane_wake) | (|result_loaded) | (|result_valid) | (|queued) | output_valid;
 
