diff -ruN a/tb/bachata_knn_lane_tb.sv b/tb/bachata_knn_lane_tb.sv
--- a/tb/bachata_knn_lane_tb.sv
+++ b/tb/bachata_knn_lane_tb.sv
@@ -4,12 +4,13 @@
 module bachata_knn_lane_tb;
 
   localparam int LANES = 8;
-  localparam logic [31:0] INFO_VALUE = 32'h0000_1208;
+  localparam logic [31:0] INFO_VALUE = 32'h0000_1408;
   localparam int TILE_BEATS = 1088;
-  localparam string TILE_FILE = "tests/cases/workload/load.hex";
+  localparam string TILE_FILE = "build/patched/tests/cases/workload/load.hex";
 
   // Register addresses
   localparam logic [11:0] LANE_ENABLE = 12'h000;
+  localparam logic [11:0] DEFER_LIMIT = 12'h008;
   localparam logic [11:0] STATUS = 12'h00C;
   localparam logic [11:0] INFO = 12'h014;
 
@@ -231,6 +232,7 @@
   logic [LANES-1:0] allowed_lanes [int];
   int result_order[$];
   int results_taken = 0;
+  int approximate_taken = 0;
   logic [LANES-1:0] lanes_seen = '0;
   logic [15:0] next_id = 16'h0100;
 
@@ -264,9 +266,14 @@
     end
     if (lane < LANES)
       lanes_seen[lane] = 1'b1;
-    if (word[39:37] != 3'd0 || word[47:46] != 2'd0)
-      fail($sformatf("cycle %0d: query 0x%h has bits 39:37 = %b and 47:46 = %b, not zero",
-                     cycle, word[15:0], word[39:37], word[47:46]));
+    if (word[39:37] != 3'd0 || word[47] != 1'b0)
+      fail($sformatf("cycle %0d: query 0x%h has bits 39:37 = %b and 47 = %b, not zero",
+                     cycle, word[15:0], word[39:37], word[47]));
+    if (word[46] !== (|word[28:24]))
+      fail($sformatf("cycle %0d: query 0x%h has the approximate flag %b with %0d elided reads",
+                     cycle, word[15:0], word[46], word[28:24]));
+    if (word[46] === 1'b1)
+      approximate_taken++;
     if (result_order.size() > 0) begin
       if (id != result_order[0])
         fail($sformatf("cycle %0d: result of query 0x%h taken where query 0x%h was due", cycle, word[15:0],
@@ -725,7 +732,11 @@
     if (result_order.size() != 0)
       fail($sformatf("%0d results missing from the ordered run", result_order.size()));
 
-    // All lanes at once, held until every lane has finished
+    // All lanes at once, held until every lane has finished. With a deferral
+    // limit of 0 every lost bank conflict elides a read, so approximate words
+    // come out as well.
+    bus_write(DEFER_LIMIT, 32'h0);
+    wait_configuration();
     set_lanes('1);
     ready_mode = READY_HELD;
     send_batch('1);
@@ -852,8 +863,8 @@
     // Every run ends with a read of INFO
     hclk_step();
     bus_read(INFO, INFO_VALUE);
-    $display("Test %s: %0d results in %0d clk cycles, the last rising edge at %0d ps", test_name, results_taken, cycle,
-             clk_rise_time);
+    $display("Test %s: %0d results (%0d approximate) in %0d clk cycles, the last rising edge at %0d ps", test_name,
+             results_taken, approximate_taken, cycle, clk_rise_time);
     end_run();
   end
 
diff -ruN a/tb/bachata_knn_tb.sv b/tb/bachata_knn_tb.sv
--- a/tb/bachata_knn_tb.sv
+++ b/tb/bachata_knn_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench, one case of tests/cases per run
+// Self-checking top-level testbench, one case of the patched copy's tests/cases per run
 `timescale 1ns/1ps
 
 module bachata_knn_tb;
@@ -14,6 +14,10 @@
   // The run stops at this many errors.
   localparam int ERROR_LIMIT = 5;
 
+  // Runs start in the project's root, and the revision 1.4 cases exist only
+  // in the patched copy that the build makes.
+  localparam string CASE_ROOT = "build/patched/tests/cases";
+
   // Edges with a reset low after which its outputs are judged. The compute
   // side needs the root gate's enable and one gated edge.
   localparam int RESET_SETTLE_CYCLES = 3;
@@ -194,7 +198,7 @@
       case_error("no +test=NAME given");
       return;
     end
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {CASE_ROOT, "/", test_name};
 
     check_file("case.hex", 1);
     if (case_failed)
@@ -406,6 +410,9 @@
   bit result_stalled;
   logic [255:0] result_held;
   longint window_points;
+  int approximate_words;
+  int approximate_held_cycles;
+  logic [31:0] elided_counts_seen;
 
   function automatic bit ready_in_cycle(input longint cycle);
     logic [15:0] index;
@@ -437,12 +444,14 @@
     reserved[23:19] = '1;
     reserved[31:29] = '1;
     reserved[39:37] = '1;
-    reserved[47:42] = '1;
+    reserved[47] = 1'b1;
     show_field("query ID", 36'(expected[15:0]), 36'(actual[15:0]), 1'b1);
     show_field("neighbours", 36'(expected[18:16]), 36'(actual[18:16]), 1'b0);
     show_field("elided", 36'(expected[28:24]), 36'(actual[28:24]), 1'b0);
     show_field("evaluated", 36'(expected[36:32]), 36'(actual[36:32]), 1'b0);
     show_field("visited", 36'(expected[41:40]), 36'(actual[41:40]), 1'b0);
+    show_field("lane", 36'(expected[45:42]), 36'(actual[45:42]), 1'b0);
+    show_field("approximate", 36'(expected[46]), 36'(actual[46]), 1'b0);
     for (int i = 0; i < 4; i++) begin
       show_field($sformatf("neighbour %0d point ID", i), 36'(expected[52*i+48 +: 16]), 36'(actual[52*i+48 +: 16]), 1'b1);
       show_field($sformatf("neighbour %0d distance", i), expected[52*i+64 +: 36], actual[52*i+64 +: 36], 1'b0);
@@ -451,9 +460,25 @@
       $display("  * zero bits               expected 0x%h  got 0x%h", expected & reserved, actual & reserved);
   endtask
 
+  // The flag and the zero bits are judged on the word alone as well, so that
+  // an expected word with the same mistake cannot hide them.
+  task automatic check_word_fields(input longint cycle, input logic [255:0] word);
+    if (word[46] !== (|word[28:24]))
+      report_error($sformatf("result %0d (query ID 0x%h) taken in cycle %0d has the approximate flag %b with %0d elided reads",
+                             results_seen, word[15:0], cycle, word[46], word[28:24]));
+    if (word[47] !== 1'b0 || word[39:37] !== 3'b000)
+      report_error($sformatf("result %0d (query ID 0x%h) taken in cycle %0d has bit 47 %b and bits 39:37 %b, not zero",
+                             results_seen, word[15:0], cycle, word[47], word[39:37]));
+    if (word[46] === 1'b1)
+      approximate_words++;
+    if (!$isunknown(word[28:24]))
+      elided_counts_seen[word[28:24]] = 1'b1;
+  endtask
+
   task automatic take_result(input longint cycle, input logic [255:0] word);
     logic [287:0] record;
     longint expected_cycle;
+    check_word_fields(cycle, word);
     if (results_seen >= result_count) begin
       report_error($sformatf("result taken in cycle %0d (query ID 0x%h) beyond the %0d expected", cycle, word[15:0], result_count));
     end else begin
@@ -527,6 +552,8 @@
         report_error($sformatf("cycle %0d: result_tvalid or result_tdata changed before the word was taken", cycle));
       if (result_tvalid === 1'b1 && result_ready)
         take_result(cycle, result_tdata);
+      if (result_tvalid === 1'b1 && !result_ready && result_tdata[46] === 1'b1)
+        approximate_held_cycles++;
       result_stalled = result_tvalid === 1'b1 && !result_ready;
       result_held = result_tdata;
     end
@@ -546,6 +573,9 @@
     result_stalled = 1'b0;
     result_held = '0;
     window_points = 0;
+    approximate_words = 0;
+    approximate_held_cycles = 0;
+    elided_counts_seen = '0;
     wait (case_loaded);
     now = 0;
     edge_time = clk_first;
@@ -720,6 +750,15 @@
     end
   end
 
+  function automatic string count_list(input logic [31:0] seen);
+    string text;
+    text = "";
+    for (int count = 0; count < 32; count++)
+      if (seen[count])
+        text = {text, (text.len() == 0) ? "" : " ", $sformatf("%0d", count)};
+    return (text.len() == 0) ? "none" : text;
+  endfunction
+
   // End of run
   task automatic end_run(input bit completed);
     real figure;
@@ -740,6 +779,8 @@
 
     $display("Taken: %0d of %0d queries, %0d of %0d beats, %0d of %0d results, %0d of %0d AHB records",
              query_next, query_count, load_next, load_count, results_seen, result_count, bus_done, bus_count);
+    $display("Approximate: %0d of %0d results, held %0d cycles by result_tready, elided counts %s",
+             approximate_words, results_seen, approximate_held_cycles, count_list(elided_counts_seen));
 
     if (completed && window_end != 0) begin
       figure = real'(window_points) / (real'(window_lanes) * real'(window_end - window_first));
