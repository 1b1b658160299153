// Reset synchronizer, asserted asynchronously and released on clk
module knn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Beside these, only the three stream port flops that must be low in
  // reset (query_tready, load_tready, result_tvalid) clear asynchronously,
  // on this synchronizer's output.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan tests drive the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
