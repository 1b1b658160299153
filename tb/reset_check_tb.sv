// Control outputs after both resets, in four states from an unknown start
`timescale 1ns/1ps

module reset_check_tb;

  // Nominal clocks, with no edge of one on an edge of the other
  localparam realtime CLK_PERIOD = 0.741ns;
  localparam realtime CLK_FIRST = 0.370ns;
  localparam realtime HCLK_PERIOD = 2.222ns;
  localparam realtime HCLK_FIRST = 1.111ns;

  // Both resets are low from time 0 for the minimum length of the pair,
  // 4 hclk and 8 clk periods (8.9 ns), and are released between edges.
  localparam realtime RESET_LENGTH = 8.9ns;

  // Edges with the reset low after which the outputs are judged, as in the
  // bench, and the clk cycles watched after the release
  localparam int SETTLE_CLK_EDGES = 3;
  localparam int SETTLE_HCLK_EDGES = 2;
  localparam int WATCH_CYCLES = 400;
  localparam int ERRORS_SHOWN = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic [63:0] query_tdata;
  logic query_tvalid;
  logic query_tready;
  logic [255:0] result_tdata;
  logic result_tvalid;
  logic result_tready;
  logic [127:0] load_tdata;
  logic load_tvalid;
  logic load_tlast;
  logic load_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bachata_knn dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .query_tdata(query_tdata),
    .query_tvalid(query_tvalid),
    .query_tready(query_tready),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tready(result_tready),
    .load_tdata(load_tdata),
    .load_tvalid(load_tvalid),
    .load_tlast(load_tlast),
    .load_tready(load_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #(CLK_FIRST);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Idle inputs
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    query_tdata = '0;
    query_tvalid = 1'b0;
    result_tready = 1'b1;
    load_tdata = '0;
    load_tvalid = 1'b0;
    load_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // Checks at the falling edge, where every output has settled
  int clk_edges = 0;
  int hclk_edges = 0;
  int released_cycles = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge hclk)
    hclk_edges++;

  always @(negedge clk) begin
    if (clk_edges >= SETTLE_CLK_EDGES) begin
      checked++;
      if ($isunknown({query_tready, result_tvalid, load_tready})) begin
        errors++;
        if (errors <= ERRORS_SHOWN)
          $error("at %t: query_tready %b, result_tvalid %b, load_tready %b", $realtime,
               query_tready, result_tvalid, load_tready);
      end
    end
    if (rst_n === 1'b1)
      released_cycles++;
  end

  always @(negedge hclk) begin
    if (hclk_edges >= SETTLE_HCLK_EDGES) begin
      checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors <= ERRORS_SHOWN)
          $error("at %t: ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    wait (released_cycles == WATCH_CYCLES);
    $display("CHECKED %0d samples through %0d clk cycles after release, %0d unknown", checked, WATCH_CYCLES, errors);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

  initial begin
    #(RESET_LENGTH + WATCH_CYCLES * CLK_PERIOD * 2);
    $error("watchdog: the run did not end");
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
