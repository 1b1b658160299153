// Distance pipeline.
// A decided slot enters at the edge after its decision and reaches the top-four
// list seven edges later, carrying its point, its end flag or both. The data
// registers load only for a granted point, so the squarers hold still while
// the lane is idle or waits on a deferred read. Each square is built from the
// products of the 8-bit halves of the difference and added up in the next
// stage.
module knn_distance (
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             slot_point,
  input  logic             slot_end,
  input  logic             slot_context,
  input  logic [10:0]      slot_address,

  input  logic [63:0]      point_word,
  input  logic [1:0][47:0] context_coordinates,

  output logic             end_in_flight,
  output logic             busy,

  output logic             out_point,
  output logic             out_end,
  output logic             out_context,
  output logic [33:0]      out_distance,
  output logic [10:0]      out_address,
  output logic [15:0]      out_id
);

  // Slot flags, stage s holding the slot decided s cycles ago
  logic [7:1] point;
  logic [7:1] finish;
  logic [7:1] owner;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      point <= '0;
      finish <= '0;
    end else begin
      point <= {point[6:1], slot_point};
      finish <= {finish[6:1], slot_end};
    end
    owner <= {owner[6:1], slot_context};
  end

  assign end_in_flight = |finish;
  assign busy = (|point) | (|finish);

  // Point addresses while the bank is read and the word crosses
  // The first stage follows the request register without an enable, which
  // keeps the late grant off its load.
  logic [10:0] address_read;
  logic [10:0] address_crossing;

  always_ff @(posedge gclk) begin
    address_read <= slot_address;
    if (point[1]) begin
      address_crossing <= address_read;
    end
  end

  // Input register
  logic [63:0] word;
  logic [10:0] address_input;

  always_ff @(posedge gclk) begin
    if (point[2]) begin
      word <= point_word;
      address_input <= address_crossing;
    end
  end

  // Differences
  logic [47:0]      coordinates;
  logic [2:0][16:0] difference;
  logic [2:0][15:0] magnitude;
  logic [2:0][15:0] magnitude_q;
  logic [10:0]      address_difference;
  logic [15:0]      id_difference;

  always_comb begin
    coordinates = context_coordinates[owner[3]];
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] = $signed(word[16*axis+16 +: 16]) - $signed(coordinates[16*axis +: 16]);
      magnitude[axis] = difference[axis][16] ? 16'(-difference[axis]) : difference[axis][15:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (point[3]) begin
      magnitude_q <= magnitude;
      address_difference <= address_input;
      id_difference <= word[15:0];
    end
  end

  // Half products
  logic [2:0][15:0] product_low;
  logic [2:0][15:0] product_high;
  logic [2:0][15:0] product_cross;
  logic [10:0]      address_product;
  logic [15:0]      id_product;

  always_ff @(posedge gclk) begin
    if (point[4]) begin
      for (int axis = 0; axis < 3; axis++) begin
        product_low[axis] <= magnitude_q[axis][7:0] * magnitude_q[axis][7:0];
        product_high[axis] <= magnitude_q[axis][15:8] * magnitude_q[axis][15:8];
        product_cross[axis] <= magnitude_q[axis][15:8] * magnitude_q[axis][7:0];
      end
      address_product <= address_difference;
      id_product <= id_difference;
    end
  end

  // Squares
  logic [2:0][31:0] square;
  logic [10:0]      address_square;
  logic [15:0]      id_square;

  always_ff @(posedge gclk) begin
    if (point[5]) begin
      for (int axis = 0; axis < 3; axis++) begin
        square[axis] <= {product_high[axis], product_low[axis]} + {7'd0, product_cross[axis], 9'd0};
      end
      address_square <= address_product;
      id_square <= id_product;
    end
  end

  // Sum
  always_ff @(posedge gclk) begin
    if (point[6]) begin
      out_distance <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]};
      out_address <= address_square;
      out_id <= id_square;
    end
  end

  assign out_point = point[7];
  assign out_end = finish[7];
  assign out_context = owner[7];

endmodule
