// Four-phase handshake with held data between hclk and clk
// The request is raised on hclk and the acknowledge answers on clk, each seen
// by the other side through two-flop synchronizers. With FORWARD set the held
// word is captured on hclk as the request rises (configuration), otherwise on
// clk as the acknowledge rises (counter snapshot). The reading side samples
// the word only after the synchronized handshake has moved on, and the word
// holds still until the handshake is back at rest.
module knn_cdc_handshake #(
  parameter int WIDTH   = 1,
  parameter bit FORWARD = 1'b1
) (
  input  logic             req_clk,
  input  logic             req_rst_n,
  input  logic             req_start,
  input  logic             req_abort,
  output logic             req_launch,
  output logic             req_done,
  output logic             request,

  input  logic             ack_clk,
  input  logic             ack_rst_n,
  output logic             ack_take,

  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] held,

  input  logic             test_en
);

  // Request side
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  knn_sync u_acknowledge_sync (
    .clk (req_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign req_launch = req_start & ~req_abort & ~request & ~acknowledge_seen;
  assign req_done = ~req_abort & request & acknowledge_seen;

  always_ff @(posedge req_clk) begin
    if (!req_rst_n) begin
      request <= 1'b0;
    end else if (req_abort | req_done) begin
      request <= 1'b0;
    end else if (req_launch) begin
      request <= 1'b1;
    end
  end

  // Acknowledge side
  knn_sync u_request_sync (
    .clk (ack_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign ack_take = ack_rst_n & request_seen & ~acknowledge;

  always_ff @(posedge ack_clk) begin
    if (!ack_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Held word, never reset
  // It has a clock gate of its own that passes only the capturing edge.
  logic held_clk;

  if (FORWARD) begin : g_forward
    knn_clock_gate u_held_gate (
      .clk     (req_clk),
      .en      (req_launch),
      .test_en (test_en),
      .gclk    (held_clk)
    );
  end else begin : g_backward
    knn_clock_gate u_held_gate (
      .clk     (ack_clk),
      .en      (ack_take),
      .test_en (test_en),
      .gclk    (held_clk)
    );
  end

  always_ff @(posedge held_clk) begin
    held <= data;
  end

endmodule
