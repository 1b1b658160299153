// Tree descent of one query.
// The query takes levels 0 and 1 from the root node flops in its first cycle
// and then reads one node a level from the node banks, two cycles a level
// without conflicts. The cycle in which a node word arrives only decides the
// next node. The plane difference of each level follows two cycles behind,
// through one squarer, and the two smallest give candidates 1 and 2, whose
// bottom nodes are read for their fill counts. The descended query waits here
// until the scanner takes it.
module knn_descent (
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             handover,
  input  logic [63:0]      handover_query,
  input  logic [1:0]       cfg_bound,
  input  logic [3*28-1:0]  root_nodes,
  input  logic             start,

  output logic             descent_free,
  output logic [3:0]       node_req,
  output logic [5:0]       node_addr,
  input  logic             node_gnt,
  input  logic [27:0]      node_rdata,
  output logic             ev_node_lost,

  output logic             done,
  output logic [63:0]      query,
  output logic [1:0]       bound,
  output logic [7:0]       home_bucket,
  output logic [3:0]       home_fill,
  output logic [1:0][7:0]  cand_bucket,
  output logic [1:0][3:0]  cand_fill,
  output logic [1:0][31:0] cand_plane
);

  // Node word fields
  function automatic logic [15:0] coordinate(input logic [63:0] word, input logic [1:0] dimension);
    case (dimension)
      2'd0:    return word[31:16];
      2'd1:    return word[47:32];
      default: return word[63:48];
    endcase
  endfunction

  function automatic logic [3:0] fill_count(input logic [3:0] field);
    return (field > 4'd8) ? 4'd8 : field;
  endfunction

  function automatic logic at_or_above(input logic [15:0] value, input logic [15:0] split);
    return $signed(value) >= $signed(split);
  endfunction

  // Both differences are formed at once, and the sign picks the magnitude.
  function automatic logic [15:0] magnitude(input logic [15:0] value, input logic [15:0] split);
    logic [16:0] forward;
    logic [16:0] backward;
    forward = {value[15], value} - {split[15], split};
    backward = {split[15], split} - {value[15], value};
    return forward[16] ? backward[15:0] : forward[15:0];
  endfunction

  // Query register
  logic valid;
  logic first;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      first <= 1'b0;
    end else begin
      valid <= handover | (valid & ~start);
      first <= handover;
    end
  end

  always_ff @(posedge gclk) begin
    if (handover) begin
      query <= handover_query;
      bound <= (cfg_bound == 2'd3) ? 2'd2 : cfg_bound;
    end
  end

  assign descent_free = ~valid;

  // Levels 0 and 1 from the root node flops
  logic [2:0][27:0] root;
  logic [2:0]       root_at_or_above;
  logic             root_right;
  logic             level1_right;
  logic [7:0]       level2_node;

  assign root = root_nodes;

  always_comb begin
    for (int node = 0; node < 3; node++) begin
      root_at_or_above[node] = at_or_above(coordinate(query, root[node][17:16]), root[node][15:0]);
    end
    root_right = root_at_or_above[0];
    level1_right = root_right ? root_at_or_above[2] : root_at_or_above[1];
    level2_node = 8'd3 + {6'd0, root_right, level1_right};
  end

  // Decision on an arriving node word
  // Only the compare sits between the bank and the next node register. The
  // three dimensions are compared at once and the word's dimension picks one.
  logic [1:0] word_dimension;
  logic [2:0] word_at_or_above;
  logic       word_right;

  always_comb begin
    word_dimension = (node_rdata[17:16] == 2'd3) ? 2'd2 : node_rdata[17:16];
    for (int dimension = 0; dimension < 3; dimension++) begin
      word_at_or_above[dimension] = at_or_above(coordinate(query, 2'(dimension)), node_rdata[15:0]);
    end
    word_right = word_at_or_above[word_dimension];
  end

  // Node read register
  // One node read is outstanding at a time: a level read, or one of the two
  // fill-count reads after level 7. The request holds until it is granted.
  logic [7:0] node_index;
  logic [2:0] level;
  logic       fill_read;
  logic       fill_target;
  logic       second_pending;
  logic       level_arrival;
  logic       fill_arrival;
  logic       fill_arrival_target;
  logic [7:0] left_child;
  logic [7:0] right_child;

  assign left_child = {node_index[6:0], 1'b1};
  assign right_child = left_child + 8'd1;

  // Home bucket path, root decision in the top bit
  logic [7:0] path;

  // Level 7 fill fields
  logic [3:0] level7_left;
  logic [3:0] level7_right;
  logic [3:0] sibling_fill;

  assign home_fill = fill_count(path[0] ? level7_right : level7_left);
  assign sibling_fill = fill_count(path[0] ? level7_left : level7_right);

  // Candidate slots, kept in order of plane difference
  logic [1:0]       slot_valid;
  logic [1:0][15:0] slot_magnitude;
  logic [1:0][2:0]  slot_level;
  logic [1:0][31:0] slot_square;
  logic [1:0][3:0]  slot_fill;
  logic [1:0][7:0]  slot_bottom_node;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_bottom_node[slot] = 8'd127 + {1'b0, path[7:1] ^ (7'h40 >> slot_level[slot])};
    end
  end

  // Split of the level whose plane difference is formed in this cycle
  logic        raw_valid;
  logic [15:0] raw_split;
  logic [1:0]  raw_dimension;
  logic [2:0]  raw_level;
  logic [15:0] raw_magnitude;
  logic [15:0] level1_split;
  logic [1:0]  level1_dimension;
  logic        level1_pending;

  assign raw_magnitude = magnitude(coordinate(query, raw_dimension), raw_split);

  // Plane difference processed in this cycle
  logic        plane_valid;
  logic [15:0] plane_magnitude;
  logic [2:0]  plane_level;

  // Fill-count reads, planned while the level 7 split is in the raw register
  // and before level 7 takes its place among the candidates. The first read
  // always goes to the node of the slot that is first before level 7.
  logic raw_final;
  logic level7_first;
  logic level7_second;
  logic first_fill_needed;
  logic first_fill_target;
  logic second_fill_needed;

  always_comb begin
    raw_final = raw_valid & (raw_level == 3'd7);
    level7_first = raw_magnitude < slot_magnitude[0];
    level7_second = ~level7_first & (raw_magnitude < slot_magnitude[1]);
    if (level7_first) begin
      first_fill_needed = (bound == 2'd2);
      first_fill_target = 1'b1;
      second_fill_needed = 1'b0;
    end else begin
      first_fill_needed = (bound != 2'd0);
      first_fill_target = 1'b0;
      second_fill_needed = ~level7_second & (bound == 2'd2);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      node_req <= '0;
      level_arrival <= 1'b0;
      fill_arrival <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      level_arrival <= 1'b0;
      fill_arrival <= 1'b0;
      if (node_req != 4'd0) begin
        if (node_gnt) begin
          level_arrival <= ~fill_read;
          fill_arrival <= fill_read;
          if (fill_read && second_pending) begin
            node_req <= 4'd1 << slot_bottom_node[1][1:0];
            second_pending <= 1'b0;
          end else begin
            node_req <= '0;
          end
        end
      end else if (first) begin
        node_req <= 4'd1 << level2_node[1:0];
      end else if (level_arrival && level != 3'd7) begin
        node_req <= 4'd1 << (word_right ? right_child[1:0] : left_child[1:0]);
      end else if (raw_final && first_fill_needed) begin
        node_req <= 4'd1 << slot_bottom_node[0][1:0];
        second_pending <= second_fill_needed;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (node_req != 4'd0) begin
      if (node_gnt) begin
        fill_arrival_target <= fill_target;
        if (fill_read && second_pending) begin
          node_addr <= slot_bottom_node[1][7:2];
          fill_target <= 1'b1;
        end
      end
    end else if (first) begin
      node_index <= level2_node;
      node_addr <= level2_node[7:2];
      level <= 3'd2;
      fill_read <= 1'b0;
    end else if (level_arrival && level != 3'd7) begin
      node_index <= word_right ? right_child : left_child;
      node_addr <= word_right ? right_child[7:2] : left_child[7:2];
      level <= level + 3'd1;
    end else if (raw_final && first_fill_needed) begin
      node_addr <= slot_bottom_node[0][7:2];
      fill_read <= 1'b1;
      fill_target <= first_fill_target;
    end
  end

  assign ev_node_lost = (node_req != 4'd0) & ~node_gnt;

  // Home path and level 7 word
  always_ff @(posedge gclk) begin
    if (first) begin
      path <= {6'd0, root_right, level1_right};
    end else if (level_arrival) begin
      path <= {path[6:0], word_right};
    end
    if (level_arrival && level == 3'd7) begin
      level7_left <= node_rdata[21:18];
      level7_right <= node_rdata[25:22];
    end
  end

  // Raw splits, one level a cycle
  // Levels 0 and 1 are both known in the first cycle, so level 1 waits one
  // cycle. Level 2 cannot arrive before the third cycle.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      level1_pending <= 1'b0;
      plane_valid <= 1'b0;
    end else begin
      raw_valid <= first | level1_pending | level_arrival;
      level1_pending <= first;
      plane_valid <= raw_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (first) begin
      raw_split <= root[0][15:0];
      raw_dimension <= root[0][17:16];
      raw_level <= 3'd0;
      level1_split <= root_right ? root[2][15:0] : root[1][15:0];
      level1_dimension <= root_right ? root[2][17:16] : root[1][17:16];
    end else if (level1_pending) begin
      raw_split <= level1_split;
      raw_dimension <= level1_dimension;
      raw_level <= 3'd1;
    end else if (level_arrival) begin
      raw_split <= node_rdata[15:0];
      raw_dimension <= node_rdata[17:16];
      raw_level <= level;
    end
    if (raw_valid) begin
      plane_magnitude <= raw_magnitude;
      plane_level <= raw_level;
    end
  end

  // Insertion into the candidate slots
  logic             insert_first;
  logic             insert_second;
  logic [3:0]       plane_fill;
  logic [1:0]       slot_valid_next;
  logic [1:0][15:0] slot_magnitude_next;
  logic [1:0][2:0]  slot_level_next;
  logic [1:0][31:0] slot_square_next;
  logic [1:0][3:0]  slot_fill_next;

  // Squarer
  logic        square_valid;
  logic [2:0]  square_level;
  logic [15:0] square_low;
  logic [15:0] square_high;
  logic [15:0] square_cross;
  logic [31:0] square_result;

  always_comb begin
    insert_first = plane_valid & (~slot_valid[0] | (plane_magnitude < slot_magnitude[0]));
    insert_second = plane_valid & ~insert_first & (~slot_valid[1] | (plane_magnitude < slot_magnitude[1]));
    plane_fill = (plane_level == 3'd7) ? sibling_fill : 4'd0;

    slot_valid_next = slot_valid;
    slot_magnitude_next = slot_magnitude;
    slot_level_next = slot_level;
    slot_square_next = slot_square;
    slot_fill_next = slot_fill;
    if (insert_first) begin
      slot_valid_next[1] = slot_valid[0];
      slot_magnitude_next[1] = slot_magnitude[0];
      slot_level_next[1] = slot_level[0];
      slot_square_next[1] = slot_square[0];
      slot_fill_next[1] = slot_fill[0];
      slot_valid_next[0] = 1'b1;
      slot_magnitude_next[0] = plane_magnitude;
      slot_level_next[0] = plane_level;
      slot_fill_next[0] = plane_fill;
    end else if (insert_second) begin
      slot_valid_next[1] = 1'b1;
      slot_magnitude_next[1] = plane_magnitude;
      slot_level_next[1] = plane_level;
      slot_fill_next[1] = plane_fill;
    end

    // A square lands two cycles after its level was processed. It is written
    // after this cycle's insertion, so a slot that moved takes it too.
    for (int slot = 0; slot < 2; slot++) begin
      if (square_valid && slot_valid_next[slot] && slot_level_next[slot] == square_level) begin
        slot_square_next[slot] = square_result;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_arrival && fill_arrival_target == slot[0]) begin
        slot_fill_next[slot] = fill_count(path[0] ? node_rdata[25:22] : node_rdata[21:18]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (first) begin
      slot_valid <= '0;
    end else if (plane_valid || square_valid || fill_arrival) begin
      slot_valid <= slot_valid_next;
      slot_magnitude <= slot_magnitude_next;
      slot_level <= slot_level_next;
      slot_square <= slot_square_next;
      slot_fill <= slot_fill_next;
    end
  end

  // Squarer, two stages
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= plane_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (plane_valid) begin
      square_level <= plane_level;
      square_low <= plane_magnitude[7:0] * plane_magnitude[7:0];
      square_high <= plane_magnitude[15:8] * plane_magnitude[15:8];
      square_cross <= plane_magnitude[15:8] * plane_magnitude[7:0];
    end
  end

  assign square_result = {square_high, square_low} + {7'd0, square_cross, 9'd0};

  // Done, from the fourth cycle after the level 7 word and once every fill
  // count has arrived
  logic [1:0] settle;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      done <= 1'b0;
    end else if (handover) begin
      settle <= 2'd0;
      done <= 1'b0;
    end else begin
      if (level_arrival && level == 3'd7) begin
        settle <= 2'd1;
      end else if (settle != 2'd0 && settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (start) begin
        done <= 1'b0;
      end else if (valid && settle == 2'd3 && node_req == 4'd0 && !second_pending) begin
        done <= 1'b1;
      end
    end
  end

  // Descended query
  assign home_bucket = path;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      cand_bucket[slot] = path ^ (8'h80 >> slot_level[slot]);
      cand_fill[slot] = slot_fill[slot];
      cand_plane[slot] = slot_square[slot];
    end
  end

endmodule
