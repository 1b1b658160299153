// Behavioural model of the 64x28 node bank
// A write replaces the word. Read data change only on a read (ce high, we
// low) and hold their last value through writes and cycles with ce low.
module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [27:0] rd_out;
  input  wire [5:0]  addr_in;
  input  wire        we_in;
  input  wire [27:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [27:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
