// Bank of two-flop synchronizers
module knn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    knn_sync_cell u_cell (
      .clk (clk),
      .d   (d[bit_index]),
      .q   (q[bit_index])
    );
  end

endmodule
