// Clock gate of the scanner's candidate copies, around the top-level testbench
`timescale 1ns/1ps

package knn_held_pkg;

  localparam int LANES = 8;

  // Toggled in mid-cycle, after which every probe has copied its pins
  bit tick = 1'b0;

  bit [LANES-1:0] gates_found = '0;
  bit [LANES-1:0] scanners_found = '0;
  int lane_edges [LANES];
  int held_edges [LANES];
  logic [LANES-1:0] gate_pins_open;
  logic [LANES-1:0] scanner_open;

  function automatic bit has_text(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++)
      if (path.substr(start, start + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // Lane of an instance path, by its generate block, or -1
  function automatic int lane_of(input string path);
    string key;
    int lane;
    key = "g_lane[";
    for (int start = 0; start + key.len() < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        if ($sscanf(path.substr(start + key.len(), path.len() - 1), "%d", lane) == 1 && lane >= 0 && lane < LANES)
          return lane;
        return -1;
      end
    end
    return -1;
  endfunction

endpackage

// Held clock gate of one lane, at the cell
// Every clock gate cell gets one, and only the scanners' gates count. The
// cell keeps its instance path in the flattened RTL of the mutant check.
module knn_held_gate_probe (
  input logic lane_clock,
  input logic enable,
  input logic test_enable,
  input logic held_clock
);

  int lane = -1;

  initial begin
    if (knn_held_pkg::has_text($sformatf("%m"), "u_held_gate"))
      lane = knn_held_pkg::lane_of($sformatf("%m"));
    if (lane >= 0)
      knn_held_pkg::gates_found[lane] = 1'b1;
  end

  always @(posedge lane_clock)
    if (lane >= 0)
      knn_held_pkg::lane_edges[lane]++;

  always @(posedge held_clock)
    if (lane >= 0)
      knn_held_pkg::held_edges[lane]++;

  always @(knn_held_pkg::tick)
    if (lane >= 0)
      knn_held_pkg::gate_pins_open[lane] = enable | test_enable;

endmodule

// Gate enable as the scanner forms it, on the hierarchical RTL only
// Read here rather than at the cell, so that a gate whose enable pin is tied
// or moved still fails.
module knn_held_enable_probe (
  input logic just_started,
  input logic scan_en
);

  int lane;

  initial begin
    lane = knn_held_pkg::lane_of($sformatf("%m"));
    if (lane >= 0)
      knn_held_pkg::scanners_found[lane] = 1'b1;
  end

  always @(knn_held_pkg::tick)
    if (lane >= 0)
      knn_held_pkg::scanner_open[lane] = just_started | scan_en;

endmodule

bind ICGx1_ASAP7_75t_L knn_held_gate_probe held_gate_probe (
  .lane_clock  (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .held_clock  (GCLK)
);

bind knn_scan knn_held_enable_probe held_enable_probe (
  .just_started (just_started),
  .scan_en      (scan_en)
);

module bachata_knn_held_tb;

  import knn_held_pkg::*;

  bachata_knn_tb bench ();

  // The gate latches its enable while the lane clock is low, so an edge at k
  // follows the enable of cycle k-1. The enable changes only on lane clock
  // edges and the bench drives scan_en just after an edge, so the value read
  // in mid-cycle is the one that the latch holds at the next edge.
  logic [LANES-1:0] open_before;
  logic [LANES-1:0] open_now;
  int held_total [LANES];
  int results_by_lane [LANES];
  int queries_taken;
  longint cycle;
  int failures;

  task automatic fail(input string message);
    if (failures < 5)
      $error("cycle %0d: %s", cycle, message);
    failures++;
  endtask

  initial begin
    open_before = '0;
    queries_taken = 0;
    cycle = 0;
    failures = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      held_total[lane] = 0;
      results_by_lane[lane] = 0;
    end

    wait (bench.case_loaded);

    forever begin
      @(negedge bench.clk);
      tick = ~tick;
      #1ps;

      // Probes bound
      // The flattened RTL keeps the gate cells but no scanner, so the enable
      // is then read at the cell's pins.
      if (cycle == 1) begin
        if (gates_found != '1)
          fail($sformatf("held clock gate found in lanes %b, expected all %0d", gates_found, LANES));
        if (scanners_found != '1 && scanners_found != '0)
          fail($sformatf("scanner enable probed in lanes %b, expected all %0d", scanners_found, LANES));
        if (scanners_found == '0)
          $display("Held clock gate: no scanner instance, so the enable is read at the gate's pins");
      end
      open_now = (scanners_found == '1) ? scanner_open : gate_pins_open;

      // Held clock edges of this cycle
      // The enable is unknown until the first lane clock edge in reset, and
      // that edge may pass the gate, so the first three cycles are not judged.
      if (cycle >= 3) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (held_edges[lane] > 1)
            fail($sformatf("lane %0d held clock has %0d edges in one cycle", lane, held_edges[lane]));
          if (held_edges[lane] != 0 && open_before[lane] !== 1'b1)
            fail($sformatf("lane %0d held clock has an edge with just_started and scan_en low in the cycle before", lane));
          if (held_edges[lane] == 0 && lane_edges[lane] != 0 && open_before[lane] === 1'b1)
            fail($sformatf("lane %0d held clock missed a lane clock edge with its enable high in the cycle before", lane));
          held_total[lane] += held_edges[lane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        held_edges[lane] = 0;
        lane_edges[lane] = 0;
      end
      open_before = open_now;

      // Queries and results at the ports
      // Each query loads its lane's copies once, in the cycle after its start,
      // so a lane with a result has had its held clock running.
      if (bench.query_tvalid === 1'b1 && bench.query_tready === 1'b1)
        queries_taken++;
      if (bench.result_tvalid === 1'b1 && bench.result_tready === 1'b1 && bench.result_tdata[45:42] < LANES) begin
        results_by_lane[bench.result_tdata[45:42]]++;
        if (held_total[bench.result_tdata[45:42]] == 0)
          fail($sformatf("lane %0d returns a result, yet its held clock has never ticked", bench.result_tdata[45:42]));
      end

      // Last cycle of the run
      if (cycle + 1 == bench.run_length) begin
        $display("Held clock edges by lane: %0d %0d %0d %0d %0d %0d %0d %0d, results by lane: %0d %0d %0d %0d %0d %0d %0d %0d",
                 held_total[0], held_total[1], held_total[2], held_total[3],
                 held_total[4], held_total[5], held_total[6], held_total[7],
                 results_by_lane[0], results_by_lane[1], results_by_lane[2], results_by_lane[3],
                 results_by_lane[4], results_by_lane[5], results_by_lane[6], results_by_lane[7]);
        if (queries_taken > 0 && held_total.sum() == 0) begin
          failures++;
          $error("%0d queries taken, yet no held clock ever ticked", queries_taken);
        end
        if (failures > 0)
          $error("held clock gate: %0d failures", failures);
      end

      cycle++;
    end
  end

endmodule
