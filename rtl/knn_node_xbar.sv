// Node crossbar from the four node banks to the lanes
module knn_node_xbar #(
  parameter int LANES = 8
) (
  input  logic                   gclk,
  input  logic                   rst_n,
  input  logic [LANES-1:0][3:0]  node_gnt_bank,
  input  logic [3:0][27:0]       node_rdata,
  output logic [LANES-1:0][27:0] node_word
);

  // Registered grants
  logic [LANES-1:0][3:0] bank_select;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= node_gnt_bank;
    end
  end

  // Bank select, in the cycle after the grant
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      node_word[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        node_word[lane] |= {28{bank_select[lane][bank]}} & node_rdata[bank];
      end
    end
  end

endmodule
