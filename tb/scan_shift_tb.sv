// Shift harness for the sixteen scan chains of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 8192;
  localparam int LEAD_ZEROS = 16;
  localparam int MARGIN = 64;
  localparam int SETTLE_SHIFTS = 4;

  // Both clocks shift at 200 MHz. The fabric clock runs 1.2 ns behind so
  // that no edge of one clock meets an edge of the other.
  localparam realtime HALF_PERIOD = 2.5ns;
  localparam realtime FABRIC_OFFSET = 1.2ns;
  localparam realtime DRIVE_DELAY = 1ns;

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

  // Traced chains
  logic [31:0] chain_words [0:CHAINS-1];
  int length [CHAINS];
  bit parity [CHAINS];
  bit fabric [CHAINS];
  int shifts;

  // Stimulus and what came out, indexed by shift edge
  logic sent [CHAINS][MAX_SHIFTS+1];
  logic seen [CHAINS][MAX_SHIFTS+1];

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // A lone one after zeros marks the chain's delay, and a PRBS-31 sequence
  // after it has no repeat within the shift, so no other delay can match.
  task automatic make_pattern(input int chain);
    logic [30:0] state;
    state = 31'h1234567 ^ (31'(chain) << 20) ^ 31'(chain + 1);
    for (int shift = 1; shift <= shifts; shift++) begin
      if (shift <= LEAD_ZEROS)
        sent[chain][shift] = 1'b0;
      else if (shift == LEAD_ZEROS + 1)
        sent[chain][shift] = 1'b1;
      else if (shift <= 2 * LEAD_ZEROS + 1)
        sent[chain][shift] = 1'b0;
      else begin
        sent[chain][shift] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // Each clock shifts its own chains. Inputs change 1 ns after a rising
  // edge and outputs are read at the falling edge before the next one.
  task automatic shift_domain(input bit on_fabric);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (fabric[chain] == on_fabric)
          scan_in[chain] = sent[chain][shift];
      if (on_fabric)
        @(negedge hclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        if (fabric[chain] == on_fabric)
          seen[chain][shift] = scan_out[chain];
      if (on_fabric)
        @(posedge hclk);
      else
        @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  function automatic int mismatches_at(input int chain, input int delay, input bit invert);
    int count = 0;
    for (int shift = delay + 1; shift <= shifts; shift++)
      if (seen[chain][shift] !== (sent[chain][shift - delay] ^ invert))
        count++;
    return count;
  endfunction

  function automatic bit delivers_at(input int chain, input int delay, input bit invert);
    for (int shift = delay + 1; shift <= shifts; shift++)
      if (seen[chain][shift] !== (sent[chain][shift - delay] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string chain_file;
    int longest;
    bit failed;

    // Shift mode
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    query_tdata = '0;
    query_tvalid = 1'b0;
    result_tready = 1'b0;
    load_tdata = '0;
    load_tvalid = 1'b0;
    load_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $error("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_words[chain] = 'x;
    $readmemh(chain_file, chain_words);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain])) begin
        $error("%s holds no word for chain %0d", chain_file, chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = chain_words[chain][15:0];
      parity[chain] = chain_words[chain][16];
      fabric[chain] = chain_words[chain][17];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every chain sees more pattern bits than it holds flops
    shifts = 2 * longest + 2 * LEAD_ZEROS + MARGIN;
    if (shifts > MAX_SHIFTS) begin
      $error("a chain of %0d flops needs more than %0d shifts", longest, MAX_SHIFTS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain);

    repeat (SETTLE_SHIFTS) @(posedge clk);
    #(DRIVE_DELAY);
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Judge each chain at its traced length, then find where it really
    // delivered the pattern.
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      int mismatches;
      int unknown;
      int measured;
      int measured_parity;

      checked = shifts - length[chain];
      mismatches = mismatches_at(chain, length[chain], parity[chain]);
      unknown = 0;
      for (int shift = length[chain] + 1; shift <= shifts; shift++)
        if ($isunknown(seen[chain][shift]))
          unknown++;

      measured = -1;
      measured_parity = -1;
      for (int delay = 0; delay <= shifts - MARGIN && measured < 0; delay++)
        for (int invert = 0; invert < 2 && measured < 0; invert++)
          if (delivers_at(chain, delay, invert[0])) begin
            measured = delay;
            measured_parity = invert;
          end

      if (mismatches != 0 || length[chain] == 0)
        failed = 1'b1;
      $display("CHAIN %0d length %0d parity %0d measured %0d measured_parity %0d checked %0d mismatches %0d unknown %0d %s",
               chain, length[chain], parity[chain], measured, measured_parity, checked, mismatches, unknown,
               (mismatches == 0 && length[chain] != 0) ? "PASS" : "FAIL");
    end

    if (failed) begin
      $error("a chain did not deliver its pattern at its traced length");
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
