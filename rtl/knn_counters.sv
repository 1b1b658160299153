// Performance counters
// Events of cycle c are registered at edge c+1 and added at edge c+2, which
// keeps the lanes' late event signals away from the adders.
module knn_counters #(
  parameter int LANES = 8
) (
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             query_accepted,
  input  logic             result_taken,
  input  logic             in_flight,
  input  logic             load_error_event,
  input  logic [LANES-1:0] ev_granted,
  input  logic [LANES-1:0] ev_elided,
  input  logic [LANES-1:0] ev_point_lost,
  input  logic [LANES-1:0] ev_node_lost,

  input  logic             query_tready,
  input  logic             result_tvalid,
  input  logic             loader_wake,

  output logic [7:0][31:0] counts,
  output logic             wake
);

  localparam int SUM_WIDTH = $clog2(LANES + 1);

  // Event registers
  logic             accepted_event;
  logic             taken_event;
  logic             active_event;
  logic             error_event;
  logic [LANES-1:0] granted_events;
  logic [LANES-1:0] elided_events;
  logic [LANES-1:0] point_lost_events;
  logic [LANES-1:0] node_lost_events;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      taken_event <= 1'b0;
      active_event <= 1'b0;
      error_event <= 1'b0;
      granted_events <= '0;
      elided_events <= '0;
      point_lost_events <= '0;
      node_lost_events <= '0;
    end else begin
      accepted_event <= query_accepted;
      taken_event <= result_taken;
      active_event <= in_flight;
      error_event <= load_error_event;
      granted_events <= ev_granted;
      elided_events <= ev_elided;
      point_lost_events <= ev_point_lost;
      node_lost_events <= ev_node_lost;
    end
  end

  // Lane event sums
  function automatic logic [SUM_WIDTH-1:0] ones(input logic [LANES-1:0] events);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + SUM_WIDTH'(events[lane]);
    end
    return total;
  endfunction

  // Counters, in register order
  // The low bits take the increment and their carry selects the upper bits,
  // incremented beforehand, so no carry runs through all 32 bits in the
  // cycle of the event.
  localparam int HIGH_WIDTH = 32 - SUM_WIDTH;

  logic [7:0][SUM_WIDTH-1:0] increment;

  always_comb begin
    increment[0] = SUM_WIDTH'(accepted_event);
    increment[1] = SUM_WIDTH'(taken_event);
    increment[2] = ones(granted_events);
    increment[3] = ones(elided_events);
    increment[4] = ones(point_lost_events);
    increment[5] = ones(node_lost_events);
    increment[6] = SUM_WIDTH'(active_event);
    increment[7] = SUM_WIDTH'(error_event);
  end

  function automatic logic [HIGH_WIDTH-1:0] plus_one(input logic [HIGH_WIDTH-1:0] value);
    logic [HIGH_WIDTH-1:0] below;
    logic [HIGH_WIDTH-1:0] result;
    for (int bit_index = 0; bit_index < HIGH_WIDTH; bit_index++) begin
      below = HIGH_WIDTH'((33'd1 << bit_index) - 33'd1);
      result[bit_index] = value[bit_index] ^ ((value & below) == below);
    end
    return result;
  endfunction

  logic [7:0][SUM_WIDTH:0]    low_sum;
  logic [7:0][HIGH_WIDTH-1:0] high_next;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      low_sum[index] = {1'b0, counts[index][SUM_WIDTH-1:0]} + {1'b0, increment[index]};
      high_next[index] = plus_one(counts[index][31:SUM_WIDTH]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        counts[index] <= '0;
      end else begin
        counts[index][SUM_WIDTH-1:0] <= low_sum[index][SUM_WIDTH-1:0];
        if (low_sum[index][SUM_WIDTH]) begin
          counts[index][31:SUM_WIDTH] <= high_next[index];
        end
      end
    end
  end

  // Root gate enable
  // Events only come with a query in flight, an open query port or a load,
  // so those start the clock one cycle ahead of the event registers.
  assign wake = query_tready | in_flight | result_tvalid | loader_wake | accepted_event | taken_event | active_event
              | error_event | (|granted_events) | (|elided_events) | (|point_lost_events) | (|node_lost_events);

endmodule
