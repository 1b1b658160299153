// Bank arbiters.
// Each of the twelve banks grants one lane a cycle in round-robin order.
// Requests come one-hot by bank, so nothing is decoded before the grant, and
// the winner's address is steered to the bank pins. While a load is active
// the loader drives every bank instead.
module knn_arbiter #(
  parameter int LANES = 8
) (
  input  logic                  gclk,
  input  logic                  rst_n,

  input  logic [LANES-1:0][7:0] point_req,
  input  logic [LANES-1:0][7:0] point_addr,
  input  logic [LANES-1:0][3:0] node_req,
  input  logic [LANES-1:0][5:0] node_addr,
  output logic [LANES-1:0]      point_gnt,
  output logic [LANES-1:0]      node_gnt,
  output logic [LANES-1:0][7:0] point_gnt_bank,
  output logic [LANES-1:0][3:0] node_gnt_bank,

  input  logic                  load_active,
  input  logic [7:0]            load_point_we,
  input  logic [7:0]            load_point_addr,
  input  logic [7:0][63:0]      load_point_wdata,
  input  logic [3:0]            load_node_we,
  input  logic [5:0]            load_node_addr,
  input  logic [3:0][27:0]      load_node_wdata,

  output logic [7:0]            point_ce,
  output logic [7:0]            point_we,
  output logic [7:0][7:0]       point_bank_addr,
  output logic [7:0][63:0]      point_bank_wdata,
  output logic [3:0]            node_ce,
  output logic [3:0]            node_we,
  output logic [3:0][5:0]       node_bank_addr,
  output logic [3:0][27:0]      node_bank_wdata,

  output logic                  wake
);

  // Lowest set bit of a request vector
  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] vector);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] | vector[lane-1];
    end
    return vector & ~below;
  endfunction

  // Lanes above a one-hot grant
  function automatic logic [LANES-1:0] lanes_above(input logic [LANES-1:0] grant);
    logic [LANES-1:0] above;
    above[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      above[lane] = above[lane-1] | grant[lane-1];
    end
    return above;
  endfunction

  // Requests by bank
  logic [7:0][LANES-1:0] point_bank_req;
  logic [3:0][LANES-1:0] node_bank_req;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        point_bank_req[bank][lane] = point_req[lane][bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        node_bank_req[bank][lane] = node_req[lane][bank];
      end
    end
  end

  // Round-robin grants
  // A pointer is kept as the mask of lanes at or after it. The mask is empty
  // after lane LANES-1 wins, which grants exactly like a pointer at lane 0.
  logic [7:0][LANES-1:0] point_mask;
  logic [7:0][LANES-1:0] point_grant;
  logic [3:0][LANES-1:0] node_mask;
  logic [3:0][LANES-1:0] node_grant;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (|(point_bank_req[bank] & point_mask[bank])) begin
        point_grant[bank] = lowest_set(point_bank_req[bank] & point_mask[bank]);
      end else begin
        point_grant[bank] = lowest_set(point_bank_req[bank]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (|(node_bank_req[bank] & node_mask[bank])) begin
        node_grant[bank] = lowest_set(node_bank_req[bank] & node_mask[bank]);
      end else begin
        node_grant[bank] = lowest_set(node_bank_req[bank]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        point_mask[bank] <= '1;
      end else if (|point_bank_req[bank]) begin
        point_mask[bank] <= lanes_above(point_grant[bank]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        node_mask[bank] <= '1;
      end else if (|node_bank_req[bank]) begin
        node_mask[bank] <= lanes_above(node_grant[bank]);
      end
    end
  end

  // Grants by lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        point_gnt_bank[lane][bank] = point_grant[bank][lane];
      end
      for (int bank = 0; bank < 4; bank++) begin
        node_gnt_bank[lane][bank] = node_grant[bank][lane];
      end
      point_gnt[lane] = |point_gnt_bank[lane];
      node_gnt[lane] = |node_gnt_bank[lane];
    end
  end

  // Granted addresses
  logic [7:0][7:0] point_lane_addr;
  logic [3:0][5:0] node_lane_addr;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      point_lane_addr[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        point_lane_addr[bank] |= {8{point_grant[bank][lane]}} & point_addr[lane];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      node_lane_addr[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        node_lane_addr[bank] |= {6{node_grant[bank][lane]}} & node_addr[lane];
      end
    end
  end

  // Bank pins
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (load_active) begin
        point_ce[bank] = load_point_we[bank];
        point_we[bank] = load_point_we[bank];
        point_bank_addr[bank] = load_point_addr;
      end else begin
        point_ce[bank] = |point_bank_req[bank];
        point_we[bank] = 1'b0;
        point_bank_addr[bank] = point_lane_addr[bank];
      end
      point_bank_wdata[bank] = load_point_wdata[bank];
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (load_active) begin
        node_ce[bank] = load_node_we[bank];
        node_we[bank] = load_node_we[bank];
        node_bank_addr[bank] = load_node_addr;
      end else begin
        node_ce[bank] = |node_bank_req[bank];
        node_we[bank] = 1'b0;
        node_bank_addr[bank] = node_lane_addr[bank];
      end
      node_bank_wdata[bank] = load_node_wdata[bank];
    end
  end

  assign wake = (|point_req) | (|node_req) | load_active;

endmodule
