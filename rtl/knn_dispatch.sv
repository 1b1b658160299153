// Query dispatcher
// Accepted queries wait in a four-entry queue, and each cycle the head goes
// to the lowest lane of the dispatch mask whose descent stage is free, leaving
// out the lane served in the cycle before. The hand-over register holds the
// query for the one cycle that the lane's root gate needs to open. We also
// keep the count of queries in flight here, since it shares the port flops.
module knn_dispatch #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_n,

  input  logic [63:0]      query_tdata,
  input  logic             query_tvalid,
  output logic             query_tready,
  output logic             ready_now,

  input  logic [LANES-1:0] dispatch_mask,
  input  logic             mask_open,
  input  logic             cfg_loaded,
  input  logic             tile_valid,
  input  logic             loader_idle,
  input  logic             load_seen,
  input  logic [LANES-1:0] descent_free,
  input  logic             result_taken,

  output logic [LANES-1:0] handover,
  output logic [LANES-1:0] handover_next,
  output logic [63:0]      handover_query,
  output logic             query_accepted,
  output logic             in_flight,
  output logic             busy
);

  // A lane holds at most three queries, and the port, queue, hand-over and
  // output registers hold seven more.
  localparam int FLIGHT_WIDTH = $clog2(3 * LANES + 8);

  // Port flops
  logic [63:0] query_port;
  logic        valid_port;
  logic        ready_copy;

  always_ff @(posedge clk) begin
    query_port <= query_tdata;
    valid_port <= query_tvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= ready_now;
    end
  end

  assign query_accepted = valid_port & ready_copy;

  // Queue
  logic [3:0][63:0] queue_data;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             pop;

  // Lane choice
  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] vector);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] | vector[lane-1];
    end
    return vector & ~below;
  endfunction

  logic [LANES-1:0] candidates;

  assign candidates = dispatch_mask & descent_free & ~handover & {LANES{queue_count != '0}};
  assign handover_next = lowest_set(candidates);
  assign pop = |candidates;

  always_ff @(posedge clk) begin
    if (query_accepted) begin
      queue_data[queue_tail] <= query_port;
    end
  end

  // The lane choice arrives late, so it only selects between counts that
  // are ready beforehand.
  logic [2:0] queue_added;

  assign queue_added = queue_count + 3'(query_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_head <= queue_head + 2'd1;
        queue_count <= queue_added - 3'd1;
      end else begin
        queue_count <= queue_added;
      end
      if (query_accepted) begin
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  // Hand-over register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover <= '0;
    end else begin
      handover <= handover_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      handover_query <= queue_data[queue_head];
    end
  end

  // Ready
  // The count includes the query that may be transferred at the next edge,
  // so the queue has room for it whatever the lanes do. The query_tready
  // flop drives only its pin and ready_now is its twin for the logic, so the
  // port flop can sit at the boundary. The port flop clears on clear_n, which
  // falls as soon as rst_n is asserted, so no query is taken at the first
  // edge in reset; the twin resets at that edge with the rest of the logic.
  logic [2:0] queue_claimed;
  logic       ready_allowed;
  logic       ready_next;

  assign queue_claimed = queue_added + 3'(ready_now);
  assign ready_allowed = tile_valid & cfg_loaded & loader_idle & ~load_seen & mask_open;
  assign ready_next = ready_allowed & (pop ? queue_claimed <= 3'd4 : queue_claimed <= 3'd3);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      query_tready <= 1'b0;
    end else begin
      query_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_now <= 1'b0;
    end else begin
      ready_now <= ready_next;
    end
  end

  // Queries in flight
  // The count leaves out a query transferred at this cycle's edge, which
  // query_accepted adds. result_taken comes from the result_tready pin and
  // only selects the sum.
  logic [FLIGHT_WIDTH-1:0] flight_count;
  logic [FLIGHT_WIDTH-1:0] flight_added;

  assign flight_added = flight_count + FLIGHT_WIDTH'(query_accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else if (result_taken) begin
      flight_count <= flight_added - FLIGHT_WIDTH'(1);
    end else begin
      flight_count <= flight_added;
    end
  end

  assign in_flight = (flight_count != '0) | query_accepted;

  // Busy, registered for the status synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_flight | ~loader_idle;
    end
  end

endmodule
