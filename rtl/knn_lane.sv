// Query lane.
// The descent stage walks the tree for one query while the scanner reads the
// buckets of the query before it. Points go through the distance pipeline
// into the top-four list, and a finished list moves into the lane's single
// result register. Two contexts hold the ID and coordinates of the scanned
// query and of the one still finishing in the pipeline.
module knn_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             handover,
  input  logic [63:0]      handover_query,
  input  logic [1:0]       cfg_bound,
  input  logic [3:0]       cfg_limit,
  input  logic [3*28-1:0]  root_nodes,
  output logic             descent_free,
  output logic             wake,

  output logic [3:0]       node_req,
  output logic [5:0]       node_addr,
  input  logic             node_gnt,
  input  logic [27:0]      node_rdata,

  output logic [7:0]       point_req,
  output logic [7:0]       point_addr,
  input  logic             point_gnt,
  input  logic [63:0]      point_word,

  output logic             ev_granted,
  output logic             ev_point_lost,
  output logic             ev_elided,
  output logic             ev_node_lost,

  output logic             result_valid,
  output logic [255:0]     result_word,
  output logic             result_loaded,
  input  logic             result_take
);

  // Descent
  logic             start;
  logic             descent_done;
  logic [63:0]      descent_query;
  logic [1:0]       descent_bound;
  logic [7:0]       descent_home_bucket;
  logic [3:0]       descent_home_fill;
  logic [1:0][7:0]  descent_cand_bucket;
  logic [1:0][3:0]  descent_cand_fill;
  logic [1:0][31:0] descent_cand_plane;

  knn_descent u_descent (
    .gclk           (gclk),
    .rst_n          (rst_n),
    .handover       (handover),
    .handover_query (handover_query),
    .cfg_bound      (cfg_bound),
    .root_nodes     (root_nodes),
    .start          (start),
    .descent_free   (descent_free),
    .node_req       (node_req),
    .node_addr      (node_addr),
    .node_gnt       (node_gnt),
    .node_rdata     (node_rdata),
    .ev_node_lost   (ev_node_lost),
    .done           (descent_done),
    .query          (descent_query),
    .bound          (descent_bound),
    .home_bucket    (descent_home_bucket),
    .home_fill      (descent_home_fill),
    .cand_bucket    (descent_cand_bucket),
    .cand_fill      (descent_cand_fill),
    .cand_plane     (descent_cand_plane)
  );

  // Scanner
  logic            context_load;
  logic            context_next;
  logic            fourth_valid;
  logic [33:0]     fourth_distance;
  logic            end_in_flight;
  logic            slot_point;
  logic            slot_end;
  logic            slot_context;
  logic [10:0]     slot_address;
  logic [1:0][4:0] elided_count;
  logic [1:0][4:0] granted_count;
  logic [1:0][1:0] visited_count;
  logic            scan_busy;

  knn_scan u_scan (
    .gclk                (gclk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .descent_done        (descent_done),
    .descent_bound       (descent_bound),
    .descent_home_bucket (descent_home_bucket),
    .descent_home_fill   (descent_home_fill),
    .descent_cand_bucket (descent_cand_bucket),
    .descent_cand_fill   (descent_cand_fill),
    .descent_cand_plane  (descent_cand_plane),
    .start               (start),
    .context_load        (context_load),
    .context_next        (context_next),
    .point_req           (point_req),
    .point_addr          (point_addr),
    .point_gnt           (point_gnt),
    .cfg_limit           (cfg_limit),
    .ev_granted          (ev_granted),
    .ev_point_lost       (ev_point_lost),
    .ev_elided           (ev_elided),
    .fourth_valid        (fourth_valid),
    .fourth_distance     (fourth_distance),
    .end_in_flight       (end_in_flight),
    .slot_point          (slot_point),
    .slot_end            (slot_end),
    .slot_context        (slot_context),
    .slot_address        (slot_address),
    .elided_count        (elided_count),
    .granted_count       (granted_count),
    .visited_count       (visited_count),
    .result_take         (result_take),
    .busy                (scan_busy)
  );

  // Query contexts
  // The context that the next query takes is free whenever a start is
  // allowed, so it loads before the grant decides the start.
  logic [1:0][63:0] context_query;
  logic [1:0][47:0] context_coordinates;

  always_ff @(posedge gclk) begin
    if (context_load) begin
      context_query[context_next] <= descent_query;
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      context_coordinates[index] = context_query[index][63:16];
    end
  end

  // Distance pipeline
  logic        out_point;
  logic        out_end;
  logic        out_context;
  logic [33:0] out_distance;
  logic [10:0] out_address;
  logic [15:0] out_id;
  logic        distance_busy;

  knn_distance u_distance (
    .gclk                (gclk),
    .rst_n               (rst_n),
    .slot_point          (slot_point),
    .slot_end            (slot_end),
    .slot_context        (slot_context),
    .slot_address        (slot_address),
    .point_word          (point_word),
    .context_coordinates (context_coordinates),
    .end_in_flight       (end_in_flight),
    .busy                (distance_busy),
    .out_point           (out_point),
    .out_end             (out_end),
    .out_context         (out_context),
    .out_distance        (out_distance),
    .out_address         (out_address),
    .out_id              (out_id)
  );

  // Top-four list
  logic             list_held;
  logic             move;
  logic             move_context;
  logic [3:0]       move_valid;
  logic [3:0][33:0] move_distance;
  logic [3:0][15:0] move_id;

  knn_top4 u_top4 (
    .gclk            (gclk),
    .rst_n           (rst_n),
    .in_point        (out_point),
    .in_end          (out_end),
    .in_context      (out_context),
    .in_distance     (out_distance),
    .in_address      (out_address),
    .in_id           (out_id),
    .result_empty    (~result_valid),
    .fourth_valid    (fourth_valid),
    .fourth_distance (fourth_distance),
    .held            (list_held),
    .move            (move),
    .move_context    (move_context),
    .move_valid      (move_valid),
    .move_distance   (move_distance),
    .move_id         (move_id)
  );

  // Result register
  logic [255:0] result_next;
  logic [2:0]   neighbour_count;

  always_comb begin
    neighbour_count = {2'd0, move_valid[0]} + {2'd0, move_valid[1]} + {2'd0, move_valid[2]} + {2'd0, move_valid[3]};
    result_next = '0;
    result_next[15:0] = context_query[move_context][15:0];
    result_next[18:16] = neighbour_count;
    result_next[28:24] = elided_count[move_context];
    result_next[36:32] = granted_count[move_context];
    result_next[41:40] = visited_count[move_context];
    result_next[45:42] = 4'(LANE);
    for (int entry = 0; entry < 4; entry++) begin
      result_next[52*entry+48 +: 16] = move_id[entry];
      result_next[52*entry+64 +: 36] = {2'd0, move_distance[entry]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (move) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      result_word <= result_next;
    end
  end

  assign result_loaded = move;

  assign wake = handover | ~descent_free | scan_busy | distance_busy | list_held | result_valid;

endmodule
