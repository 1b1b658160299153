// Point crossbar from the eight point banks to the lanes
module knn_point_xbar #(
  parameter int LANES = 8
) (
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic [LANES-1:0][7:0]  point_gnt_bank,
  input  logic [7:0][63:0]       point_rdata,
  output logic [LANES-1:0][63:0] point_word
);

  // Registered grants
  logic [LANES-1:0][7:0] bank_select;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= point_gnt_bank;
    end
  end

  // Bank select
  logic [LANES-1:0][63:0] selected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        selected[lane] |= {64{bank_select[lane][bank]}} & point_rdata[bank];
      end
    end
  end

  // Word register
  // A lane's register loads only after one of its reads, so it stays still
  // while the lane makes no point reads.
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (|bank_select[lane]) begin
        point_word[lane] <= selected[lane];
      end
    end
  end

endmodule
