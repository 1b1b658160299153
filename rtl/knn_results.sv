// Result collector
// A lane joins the completion queue in the cycle after its list moves into
// its result register, lanes of one cycle in ascending order. The head lane's
// word moves into the output register whenever that is empty or being taken.
// The queue order is kept as an age matrix, and the head is found a cycle
// early so that the 256-bit output multiplexer selects from a flop.
module knn_results #(
  parameter int LANES = 8
) (
  input  logic                    gclk,
  input  logic                    rst_n,
  input  logic                    clear_n,

  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES-1:0][255:0] result_word,
  input  logic [LANES-1:0]        result_loaded,
  input  logic [LANES-1:0]        lane_wake,
  output logic [LANES-1:0]        result_take,

  output logic [255:0]            result_tdata,
  output logic                    result_tvalid,
  input  logic                    result_tready,
  output logic                    result_taken,
  output logic                    output_valid,

  output logic                    wake
);

  // Queue state
  // older[i][j] is set when lane i joined before lane j.
  logic [LANES-1:0]            queued;
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0]            head;
  logic                        move;

  // output_valid is the logic's copy of result_tvalid, whose flop drives
  // only the pin.
  assign move = (|queued) & (~output_valid | result_tready);
  assign result_take = head & {LANES{move}};
  assign result_taken = output_valid & result_tready;

  // Lane choice
  function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] vector);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] | vector[lane-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [LANES-1:0] oldest(input logic [LANES-1:0] members,
                                              input logic [LANES-1:0][LANES-1:0] order);
    logic [LANES-1:0] first;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = members[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && members[other] && order[other][lane]) begin
          first[lane] = 1'b0;
        end
      end
    end
    return first;
  endfunction

  // Next order
  // A joining lane is younger than every lane already queued, and lanes that
  // join together are ordered by index.
  logic [LANES-1:0][LANES-1:0] older_next;

  always_comb begin
    older_next = older;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_loaded[lane]) begin
        for (int other = 0; other < LANES; other++) begin
          older_next[lane][other] = result_loaded[other] && lane < other;
          older_next[other][lane] = !result_loaded[other] || other < lane;
        end
      end
    end
  end

  // Next head
  // Since joining lanes are younger than every queued one, the late
  // result_loaded only matters when no queued lane is left, and the move,
  // which depends on result_tready, only selects between prepared heads.
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] second;
  logic [LANES-1:0] first_joined;
  logic [LANES-1:0] head_kept;
  logic [LANES-1:0] head_moved;

  assign remaining = queued & ~head;
  assign second = oldest(remaining, older);
  assign first_joined = lowest_set(result_loaded);
  assign head_kept = (|queued) ? head : first_joined;
  assign head_moved = (|remaining) ? second : first_joined;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queued <= '0;
      head <= '0;
      older <= '0;
    end else begin
      older <= older_next;
      if (move) begin
        queued <= remaining | result_loaded;
        head <= head_moved;
      end else begin
        queued <= queued | result_loaded;
        head <= head_kept;
      end
    end
  end

  // Output register
  logic [255:0] selected;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected |= {256{head[lane]}} & result_word[lane];
    end
  end

  logic valid_next;

  assign valid_next = move | (output_valid & ~result_tready);

  // The port flop clears on clear_n, which falls as soon as rst_n is
  // asserted, so no word is handed over at the first edge in reset;
  // output_valid, its twin for the logic, resets at that edge with the rest
  // of the logic.
  always_ff @(posedge gclk or negedge clear_n) begin
    if (!clear_n) begin
      result_tvalid <= 1'b0;
    end else begin
      result_tvalid <= valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= valid_next;
    end
  end

  // Bit 46 is the approximate flag: high when the word's elided count, bits
  // 28:24, is not zero. It is formed from the selected word and loads with
  // the rest of the output register, so a flop drives it like every other bit.
  always_ff @(posedge gclk) begin
    if (move) begin
      result_tdata <= {selected[255:47], |selected[28:24], selected[45:0]};
    end
  end

  // Root gate enable
  assign wake = (|lane_wake) | (|result_loaded) | (|result_valid) | (|queued) | output_valid;

endmodule
