// Top-four list.
// The list keeps up to four points in ascending order of (distance, memory
// address). A new point is compared with all four entries at once and goes in
// through one level of shift multiplexers. At a query's end the list, with
// the last point already in place, moves into the lane's result register, or
// is held until that register is empty.
module knn_top4 (
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             in_point,
  input  logic             in_end,
  input  logic             in_context,
  input  logic [33:0]      in_distance,
  input  logic [10:0]      in_address,
  input  logic [15:0]      in_id,

  input  logic             result_empty,

  output logic             fourth_valid,
  output logic [33:0]      fourth_distance,
  output logic             held,

  output logic             move,
  output logic             move_context,
  output logic [3:0]       move_valid,
  output logic [3:0][33:0] move_distance,
  output logic [3:0][15:0] move_id
);

  // Entries
  logic [3:0]       valid;
  logic [3:0][33:0] distance;
  logic [3:0][10:0] address;
  logic [3:0][15:0] id;
  logic             held_context;

  // Compare with every entry
  // Entries are filled from the front, so the compare results form a
  // thermometer and the first true one is the place of the new point.
  logic [3:0] below;
  logic [3:0] shift;
  logic [3:0] place;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      below[entry] = in_point & (~valid[entry] | ({in_distance, in_address} < {distance[entry], address[entry]}));
    end
    shift[0] = 1'b0;
    for (int entry = 1; entry < 4; entry++) begin
      shift[entry] = below[entry-1];
    end
    place = below & ~shift;
  end

  // Insert
  logic [3:0]       valid_next;
  logic [3:0][33:0] distance_next;
  logic [3:0][10:0] address_next;
  logic [3:0][15:0] id_next;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (place[entry]) begin
        valid_next[entry] = 1'b1;
        distance_next[entry] = in_distance;
        address_next[entry] = in_address;
        id_next[entry] = in_id;
      end else if (shift[entry]) begin
        valid_next[entry] = valid[entry-1];
        distance_next[entry] = distance[entry-1];
        address_next[entry] = address[entry-1];
        id_next[entry] = id[entry-1];
      end else begin
        valid_next[entry] = valid[entry];
        distance_next[entry] = distance[entry];
        address_next[entry] = address[entry];
        id_next[entry] = id[entry];
      end
    end
  end

  // Move into the result register
  assign move = (in_end | held) & result_empty;
  assign move_context = held ? held_context : in_context;
  assign move_valid = valid_next;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      move_distance[entry] = valid_next[entry] ? distance_next[entry] : 34'd0;
      move_id[entry] = valid_next[entry] ? id_next[entry] : 16'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
      held <= 1'b0;
    end else if (move) begin
      valid <= '0;
      held <= 1'b0;
    end else begin
      valid <= valid_next;
      held <= held | in_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_point) begin
      distance <= distance_next;
      address <= address_next;
      id <= id_next;
    end
    if (in_end) begin
      held_context <= in_context;
    end
  end

  // Fourth-best of the list, while the list is the scanned query's own
  assign fourth_valid = valid[3] & ~held;
  assign fourth_distance = distance[3];

endmodule
