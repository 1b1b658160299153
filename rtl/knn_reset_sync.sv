// Reset synchronizer, asserted asynchronously and released on clk
module knn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_clear_n
);

  logic stage1;
  logic stage2;

  // These and the three stream port flops (query_tready, load_tready,
  // result_tvalid), which clear on port_clear_n, are the only flops with an
  // asynchronous clear in the design.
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

  // Clear of the stream port flops
  // It equals rst_n_out, since stage2 is low whenever rst_n_in is, but it
  // falls straight from the pin rather than through stage2's clear and the
  // buffers of the synchronous resets, so that the three outputs are low
  // soon after rst_n is asserted. It rises with rst_n_out, on clk.
  assign port_clear_n = rst_n_in & rst_n_out;

endmodule
