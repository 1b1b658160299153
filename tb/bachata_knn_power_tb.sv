// Clock gating, bank enable and operand isolation checks around the top-level testbench
`timescale 1ns/1ps

package knn_probe_pkg;

  // Gates 0 to 7 are the lanes, then arbiter, loader, collector and counters
  localparam int GATES = 12;
  localparam int ARBITER = 8;
  localparam int LOADER = 9;
  localparam int COLLECTOR = 10;
  localparam int COUNTERS = 11;

  // Banks 0 to 7 are the point banks, 8 to 11 the node banks
  localparam int BANKS = 12;

  // Toggled once a cycle, after which every probe has copied its pins
  bit tick = 1'b0;

  int gate_edges [GATES];
  bit [GATES-1:0] gates_found = '0;
  bit [BANKS-1:0] banks_found = '0;
  bit [BANKS-1:0] bank_enable = '0;
  bit [BANKS-1:0] bank_write = '0;
  bit [BANKS-1:0] bank_granted = '0;
  bit grants_known = 1'b0;
  int lanes_probed = 0;

  // Data registers hold their start values until the reset has acted
  bit operands_judged = 1'b0;

  function automatic int find(input string text, input string key);
    for (int position = 0; position + key.len() <= text.len(); position++)
      if (text.substr(position, position + key.len() - 1) == key)
        return position;
    return -1;
  endfunction

  function automatic int number_after(input string text, input string key);
    int position;
    int value;
    position = find(text, key);
    if (position < 0)
      return -1;
    position += key.len();
    value = 0;
    while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
      value = value * 10 + int'(text[position] - "0");
      position++;
    end
    return value;
  endfunction

  // The instance path names the unit, in the RTL and in a flattened netlist alike
  function automatic int gate_index(input string path);
    if (find(path, "g_lane_gate[") >= 0)
      return number_after(path, "g_lane_gate[");
    if (find(path, "u_arb_gate") >= 0)
      return ARBITER;
    if (find(path, "u_load_gate") >= 0)
      return LOADER;
    if (find(path, "u_res_gate") >= 0)
      return COLLECTOR;
    if (find(path, "u_cnt_gate") >= 0)
      return COUNTERS;
    return -1;
  endfunction

  function automatic int bank_index(input string path);
    if (find(path, "g_point_bank[") >= 0)
      return number_after(path, "g_point_bank[");
    if (find(path, "g_node_bank[") >= 0)
      return 8 + number_after(path, "g_node_bank[");
    return -1;
  endfunction

endpackage

// Gated clock edges
module knn_gate_probe (
  input logic gclk
);

  int index;

  initial begin
    index = knn_probe_pkg::gate_index($sformatf("%m"));
    if (index >= 0)
      knn_probe_pkg::gates_found[index] = 1'b1;
  end

  always @(posedge gclk)
    if (index >= 0)
      knn_probe_pkg::gate_edges[index]++;

endmodule

// Bank pins
module knn_bank_probe (
  input logic ce,
  input logic we
);

  int index;

  initial begin
    index = knn_probe_pkg::bank_index($sformatf("%m"));
    if (index >= 0)
      knn_probe_pkg::banks_found[index] = 1'b1;
  end

  always @(knn_probe_pkg::tick) begin
    if (index >= 0) begin
      knn_probe_pkg::bank_enable[index] = ce;
      knn_probe_pkg::bank_write[index] = we;
    end
  end

endmodule

// Bank grants, on the RTL only
module knn_grant_probe #(
  parameter int LANES = 8
) (
  input logic [7:0][LANES-1:0] point_grant,
  input logic [3:0][LANES-1:0] node_grant
);

  initial
    knn_probe_pkg::grants_known = 1'b1;

  always @(knn_probe_pkg::tick) begin
    for (int bank = 0; bank < 8; bank++)
      knn_probe_pkg::bank_granted[bank] = |point_grant[bank];
    for (int bank = 0; bank < 4; bank++)
      knn_probe_pkg::bank_granted[8 + bank] = |node_grant[bank];
  end

endmodule

// Squarer operands of one lane, on the RTL only
// A granted read in cycle g loads the crossbar register at edge g+2, the
// input register at g+3, the magnitudes at g+4, the half products at g+5
// and the squares at g+6. None of them may change at any other edge.
module knn_operand_probe (
  input logic         grant,
  input logic [63:0]  crossbar_word,
  input logic [63:0]  input_word,
  input logic [47:0]  magnitude,
  input logic [143:0] products,
  input logic [95:0]  squares
);

  localparam int STAGES = 5;

  logic [6:0] granted = '0;
  logic [STAGES-1:0][143:0] previous;
  logic [STAGES-1:0][143:0] current;
  bit started = 1'b0;
  int failures = 0;

  initial
    knn_probe_pkg::lanes_probed++;

  function automatic string stage_name(input int stage);
    case (stage)
      0: return "crossbar word";
      1: return "input word";
      2: return "magnitudes";
      3: return "half products";
      default: return "squares";
    endcase
  endfunction

  always @(knn_probe_pkg::tick) begin
    granted = {granted[5:0], grant};
    current[0] = 144'(crossbar_word);
    current[1] = 144'(input_word);
    current[2] = 144'(magnitude);
    current[3] = products;
    current[4] = 144'(squares);
    if (started && knn_probe_pkg::operands_judged) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (current[stage] != previous[stage] && !granted[stage + 2] && failures < 5) begin
          failures++;
          $error("%s changed with no point granted %0d cycles before", stage_name(stage), stage + 2);
        end
      end
    end
    previous = current;
    started = 1'b1;
  end

endmodule

bind ICGx1_ASAP7_75t_L knn_gate_probe gate_probe (.gclk(GCLK));
bind fakeram_256x64 knn_bank_probe bank_probe (.ce(ce_in), .we(we_in));
bind fakeram7_64x28 knn_bank_probe bank_probe (.ce(ce_in), .we(we_in));
bind knn_arbiter knn_grant_probe #(.LANES(LANES)) grant_probe (.point_grant(point_grant), .node_grant(node_grant));
bind knn_lane knn_operand_probe operand_probe (
  .grant         (point_gnt),
  .crossbar_word (point_word),
  .input_word    (u_distance.word),
  .magnitude     (u_distance.magnitude_q),
  .products      ({u_distance.product_low, u_distance.product_high, u_distance.product_cross}),
  .squares       (u_distance.square)
);

module bachata_knn_power_tb;

  import knn_probe_pkg::*;

  bachata_knn_tb bench ();

  // Port history, index 0 for the cycle just sampled
  logic [3:0] reset_seen;
  logic [3:0] in_flight;
  logic [3:0] loader_active;
  logic [3:0] port_open;
  logic [3:0] result_valid;
  logic [2:0] load_valid;
  logic [2:0] load_ready;
  logic query_taken_before;
  int queries_in_flight;
  bit reset_low_in_cycle;
  bit idle_checks;
  longint cycle;
  int failures;

  function automatic string gate_name(input int gate);
    case (gate)
      ARBITER: return "arbiter";
      LOADER: return "loader";
      COLLECTOR: return "collector";
      COUNTERS: return "counters";
      default: return $sformatf("lane %0d", gate);
    endcase
  endfunction

  task automatic fail(input string message);
    if (failures < 5)
      $error("cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // rst_n low at any time within a cycle
  always @(negedge bench.rst_n)
    reset_low_in_cycle = 1'b1;

  // Allowed edge of each gated clock
  // An edge at k follows the enable flop set from cycle k-2, or the
  // synchronized reset, which is low before edge k whenever rst_n was low at
  // any time from edge k-2 on. The history is sampled in mid-cycle, so the
  // reset windows round outwards by half a cycle.
  function automatic bit gate_allowed(input int gate);
    if (|reset_seen[2:0])
      return 1'b1;
    case (gate)
      ARBITER: return in_flight[2] || loader_active[2];
      LOADER: return loader_active[2];
      COLLECTOR: return in_flight[2];
      COUNTERS: return port_open[1] || in_flight[2] || in_flight[3] || result_valid[2] || loader_active[2];
      default: return in_flight[2];
    endcase
  endfunction

  initial begin
    reset_seen = '1;
    in_flight = '0;
    loader_active = '0;
    port_open = '0;
    result_valid = '0;
    load_valid = '0;
    load_ready = '0;
    query_taken_before = 1'b0;
    queries_in_flight = 0;
    reset_low_in_cycle = 1'b1;
    cycle = 0;
    failures = 0;

    wait (bench.case_loaded);
    idle_checks = bench.test_name == "idle" || bench.test_name == "twolane";

    forever begin
      @(negedge bench.clk);
      tick = ~tick;
      #1ps;

      if (cycle == 1) begin
        if (gates_found != '1)
          fail($sformatf("gated clocks found %b, expected all %0d", gates_found, GATES));
        if (banks_found != '1)
          fail($sformatf("banks found %b, expected all %0d", banks_found, BANKS));
        if (grants_known && lanes_probed != 8)
          fail($sformatf("operands probed in %0d lanes, expected 8", lanes_probed));
      end

      // Port state of this cycle
      reset_seen = {reset_seen[2:0], reset_low_in_cycle || !bench.rst_n};
      reset_low_in_cycle = !bench.rst_n;
      if (query_taken_before)
        queries_in_flight++;
      if (reset_seen[0])
        queries_in_flight = 0;
      in_flight = {in_flight[2:0], queries_in_flight > 0};
      if (bench.result_tvalid === 1'b1 && bench.result_tready === 1'b1 && queries_in_flight > 0)
        queries_in_flight--;
      query_taken_before = bench.query_tvalid === 1'b1 && bench.query_tready === 1'b1;
      port_open = {port_open[2:0], bench.query_tready === 1'b1};
      result_valid = {result_valid[2:0], bench.result_tvalid === 1'b1};
      load_valid = {load_valid[1:0], bench.load_tvalid === 1'b1};
      load_ready = {load_ready[1:0], bench.load_tready === 1'b1};
      loader_active = {loader_active[2:0], load_valid[1] || load_ready[0] || (load_valid[2] && load_ready[2])};

      // Gated clocks
      if (idle_checks && cycle >= 3) begin
        for (int gate = 0; gate < GATES; gate++) begin
          if (gate_edges[gate] > 1)
            fail($sformatf("%s clock has %0d edges in one cycle", gate_name(gate), gate_edges[gate]));
          if (gate_edges[gate] != 0 && !gate_allowed(gate))
            fail($sformatf("%s clock runs while the unit is idle", gate_name(gate)));
          if (gate_edges[gate] == 0 && reset_seen[1])
            fail($sformatf("%s clock stopped while rst_n holds the gates open", gate_name(gate)));
        end
      end
      for (int gate = 0; gate < GATES; gate++)
        gate_edges[gate] = 0;

      // Bank chip enables
      if (cycle >= 3 && !reset_seen[0] && !reset_seen[1]) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_enable[bank] && bank_write[bank] && !loader_active[0])
            fail($sformatf("bank %0d written with no load", bank));
          if (bank_enable[bank] && !bank_write[bank] && !in_flight[0])
            fail($sformatf("bank %0d enabled with no query in flight", bank));
          if (bank_enable[bank] && !bank_write[bank] && grants_known && !bank_granted[bank])
            fail($sformatf("bank %0d enabled with no grant", bank));
        end
      end

      operands_judged = cycle >= 3;
      cycle++;
    end
  end

endmodule
