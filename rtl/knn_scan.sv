// Bucket scanner.
// The request register holds one point read, a bare end token or nothing. A
// read that loses is made again until it wins or has lost more times than the
// deferral limit. Every next request is prepared from registers before the
// grant returns, so the grant only chooses between the retry and the decided
// alternative. The decision to visit a candidate compares its plane distance
// with the query's own fourth-best in the cycle of the decision.
module knn_scan (
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             descent_done,
  input  logic [1:0]       descent_bound,
  input  logic [7:0]       descent_home_bucket,
  input  logic [3:0]       descent_home_fill,
  input  logic [1:0][7:0]  descent_cand_bucket,
  input  logic [1:0][3:0]  descent_cand_fill,
  input  logic [1:0][31:0] descent_cand_plane,
  output logic             start,
  output logic             context_load,
  output logic             context_next,

  output logic [7:0]       point_req,
  output logic [7:0]       point_addr,
  input  logic             point_gnt,
  input  logic [3:0]       cfg_limit,
  output logic             ev_granted,
  output logic             ev_point_lost,
  output logic             ev_elided,

  input  logic             fourth_valid,
  input  logic [33:0]      fourth_distance,
  input  logic             end_in_flight,

  output logic             slot_point,
  output logic             slot_end,
  output logic             slot_context,
  output logic [10:0]      slot_address,

  output logic [1:0][4:0]  elided_count,
  output logic [1:0][4:0]  granted_count,
  output logic [1:0][1:0]  visited_count,

  input  logic             result_take,
  output logic             busy
);

  // Request register
  logic       token;
  logic [2:0] slot;
  logic [2:0] bank;
  logic [3:0] losses;
  logic [1:0] phase;

  // Scanned query
  // The query's candidates are copied from the descent stage one edge after
  // the start, which keeps the late grant off their load enables. In the
  // cycle between, they are read from the descent stage, which cannot take
  // its next query before the third edge after the start.
  logic             just_started;
  logic [1:0]       bound_held;
  logic [1:0][7:0]  bucket_held;
  logic [2:0][3:0]  fill_held;
  logic [1:0][31:0] plane_held;
  logic [1:0]       scan_bound;
  logic [1:0][7:0]  scan_bucket;
  logic [2:0][3:0]  scan_fill;
  logic [1:0][31:0] scan_plane;

  always_comb begin
    if (just_started) begin
      scan_bound = descent_bound;
      scan_bucket = descent_cand_bucket;
      scan_fill = {descent_cand_fill, descent_home_fill};
      scan_plane = descent_cand_plane;
    end else begin
      scan_bound = bound_held;
      scan_bucket = bucket_held;
      scan_fill = fill_held;
      scan_plane = plane_held;
    end
  end

  // The copies load only in the cycle after a start, so they have a gate of
  // their own. Synthesis would otherwise fold their enable into the select
  // above and clock them in every cycle of the lane. The gate opens for scan
  // shift but not in reset, since the copies have no reset.
  logic held_gclk;

  knn_clock_gate u_held_gate (
    .clk     (gclk),
    .en      (just_started),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    bound_held <= descent_bound;
    bucket_held <= descent_cand_bucket;
    fill_held <= {descent_cand_fill, descent_home_fill};
    plane_held <= descent_cand_plane;
  end

  // Contexts and open queries
  logic       active_context;
  logic [1:0] open_queries;
  logic       can_start;

  assign can_start = descent_done & (open_queries <= 2'd1);
  assign context_next = ~active_context;
  assign context_load = can_start;
  assign busy = (open_queries != 2'd0) | token | (point_req != 8'd0);

  // Next slot of the scanned query
  logic       fourth_applies;
  logic [1:0] plane_below;
  logic       visit_first;
  logic       visit_second;
  logic       same_bucket;
  logic       to_first;
  logic       to_second;
  logic       advance_end;
  logic [1:0] visited_step;

  always_comb begin
    fourth_applies = fourth_valid & ~end_in_flight;
    for (int candidate = 0; candidate < 2; candidate++) begin
      plane_below[candidate] = ~fourth_applies | ({2'd0, scan_plane[candidate]} < fourth_distance);
    end
    visit_first = (phase == 2'd0) & (scan_bound != 2'd0) & plane_below[0];
    visit_second = (phase != 2'd2) & (scan_bound == 2'd2) & plane_below[1];
    same_bucket = ({1'b0, slot} + 4'd1) < scan_fill[phase];
    to_first = ~same_bucket & visit_first & (scan_fill[1] != 4'd0);
    to_second = ~same_bucket & ~to_first & visit_second & (scan_fill[2] != 4'd0);
    advance_end = ~same_bucket & ~to_first & ~to_second;
    if (same_bucket) begin
      visited_step = 2'd0;
    end else if (to_first) begin
      visited_step = 2'd1;
    end else begin
      visited_step = {1'b0, visit_first} + {1'b0, visit_second};
    end
  end

  // First slot of the descended query, with the fourth-best taken as MAX
  logic       first_home;
  logic       first_to_first;
  logic       first_to_second;
  logic       first_token;
  logic [1:0] first_visited;
  logic [1:0] first_phase;

  always_comb begin
    first_home = descent_home_fill != 4'd0;
    first_to_first = ~first_home & (descent_bound != 2'd0) & (descent_cand_fill[0] != 4'd0);
    first_to_second = ~first_home & ~first_to_first & (descent_bound == 2'd2) & (descent_cand_fill[1] != 4'd0);
    first_token = ~first_home & ~first_to_first & ~first_to_second;
    if (first_home) begin
      first_visited = 2'd1;
    end else if (first_to_first) begin
      first_visited = 2'd2;
    end else begin
      first_visited = 2'd1 + {1'b0, descent_bound != 2'd0} + {1'b0, descent_bound == 2'd2};
    end
    if (first_to_first) begin
      first_phase = 2'd1;
    end else if (first_to_second) begin
      first_phase = 2'd2;
    end else begin
      first_phase = 2'd0;
    end
  end

  // Request alternatives
  // The decided alternative is the next slot, the next query's first slot or
  // nothing. The grant picks it over the retry.
  typedef struct packed {
    logic [7:0] bank_select;
    logic       token;
    logic [7:0] bucket;
    logic [2:0] slot;
    logic [2:0] bank;
    logic [3:0] losses;
    logic [1:0] phase;
  } request_t;

  request_t   retry_request;
  request_t   advance_request;
  request_t   first_request;
  request_t   idle_request;
  request_t   decided_request;
  request_t   lost_request;
  request_t   request_next;
  logic       reading;
  logic       at_limit;
  logic       decided;
  logic       start_if_granted;
  logic       start_if_lost;

  always_comb begin
    retry_request = '{bank_select: point_req, token: 1'b0, bucket: point_addr, slot: slot,
                      bank: bank, losses: losses + 4'd1, phase: phase};

    if (same_bucket) begin
      advance_request = '{bank_select: {point_req[6:0], point_req[7]}, token: 1'b0, bucket: point_addr,
                          slot: slot + 3'd1, bank: bank + 3'd1, losses: 4'd0, phase: phase};
    end else if (to_first) begin
      advance_request = '{bank_select: 8'd1 << scan_bucket[0][2:0], token: 1'b0, bucket: scan_bucket[0],
                          slot: 3'd0, bank: scan_bucket[0][2:0], losses: 4'd0, phase: 2'd1};
    end else begin
      advance_request = '{bank_select: 8'd1 << scan_bucket[1][2:0], token: 1'b0, bucket: scan_bucket[1],
                          slot: 3'd0, bank: scan_bucket[1][2:0], losses: 4'd0, phase: 2'd2};
    end

    if (first_token) begin
      first_request = '{bank_select: 8'd0, token: 1'b1, bucket: 8'd0, slot: 3'd0, bank: 3'd0,
                        losses: 4'd0, phase: 2'd0};
    end else if (first_to_first) begin
      first_request = '{bank_select: 8'd1 << descent_cand_bucket[0][2:0], token: 1'b0,
                        bucket: descent_cand_bucket[0], slot: 3'd0, bank: descent_cand_bucket[0][2:0],
                        losses: 4'd0, phase: first_phase};
    end else if (first_to_second) begin
      first_request = '{bank_select: 8'd1 << descent_cand_bucket[1][2:0], token: 1'b0,
                        bucket: descent_cand_bucket[1], slot: 3'd0, bank: descent_cand_bucket[1][2:0],
                        losses: 4'd0, phase: first_phase};
    end else begin
      first_request = '{bank_select: 8'd1 << descent_home_bucket[2:0], token: 1'b0,
                        bucket: descent_home_bucket, slot: 3'd0, bank: descent_home_bucket[2:0],
                        losses: 4'd0, phase: first_phase};
    end

    idle_request = can_start ? first_request : '0;
    if (!reading) begin
      decided_request = idle_request;
      lost_request = idle_request;
    end else begin
      decided_request = advance_end ? idle_request : advance_request;
      lost_request = at_limit ? decided_request : retry_request;
    end
  end

  assign reading = point_req != 8'd0;
  assign at_limit = losses >= cfg_limit;
  assign decided = point_gnt | at_limit;

  // The grant arrives late in the cycle and only selects between prepared
  // alternatives.
  assign request_next = point_gnt ? decided_request : lost_request;

  assign start_if_granted = can_start & (~reading | advance_end);
  assign start_if_lost = can_start & (~reading | (at_limit & advance_end));
  assign start = point_gnt ? start_if_granted : start_if_lost;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      point_req <= '0;
      token <= 1'b0;
    end else begin
      point_req <= request_next.bank_select;
      token <= request_next.token;
    end
  end

  always_ff @(posedge gclk) begin
    if (reading || can_start) begin
      point_addr <= request_next.bucket;
      slot <= request_next.slot;
      bank <= request_next.bank;
      losses <= request_next.losses;
      phase <= request_next.phase;
    end
  end

  // Decided slot, to the distance pipeline
  assign slot_point = reading & point_gnt;
  assign slot_end = token | (reading & decided & advance_end);
  assign slot_context = active_context;
  assign slot_address = {point_addr, bank};

  // Counts of each context
  // The next context belongs to a query whose result has left the lane, so
  // it is loaded while the start waits on the grant.
  logic [4:0] elided_if_lost;
  logic [1:0] visited_if_lost;
  logic [4:0] granted_if_granted;
  logic [1:0] visited_if_granted;

  always_comb begin
    elided_if_lost = elided_count[active_context] + {4'd0, at_limit};
    visited_if_lost = visited_count[active_context] + (at_limit ? visited_step : 2'd0);
    granted_if_granted = granted_count[active_context] + 5'd1;
    visited_if_granted = visited_count[active_context] + visited_step;
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 2; index++) begin
      if (can_start && context_next == index[0]) begin
        elided_count[index] <= 5'd0;
        granted_count[index] <= 5'd0;
        visited_count[index] <= first_visited;
      end else if (reading && active_context == index[0]) begin
        elided_count[index] <= point_gnt ? elided_count[index] : elided_if_lost;
        granted_count[index] <= point_gnt ? granted_if_granted : granted_count[index];
        visited_count[index] <= point_gnt ? visited_if_granted : visited_if_lost;
      end
    end
  end

  // Open queries, with the start prepared for either grant
  logic [1:0] open_if_granted;
  logic [1:0] open_if_lost;

  assign open_if_granted = open_queries + {1'b0, start_if_granted} - {1'b0, result_take};
  assign open_if_lost = open_queries + {1'b0, start_if_lost} - {1'b0, result_take};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_context <= 1'b0;
      open_queries <= 2'd0;
      just_started <= 1'b0;
    end else begin
      active_context <= active_context ^ start;
      open_queries <= point_gnt ? open_if_granted : open_if_lost;
      just_started <= start;
    end
  end

  // Events
  assign ev_granted = reading & point_gnt;
  assign ev_point_lost = reading & ~point_gnt;
  assign ev_elided = reading & ~point_gnt & at_limit;

endmodule
