// Self-checking top-level testbench, one case of tests/cases per run
`timescale 1ns/1ps

module bachata_knn_tb;

  // Case capacities
  localparam int MAX_QUERIES = 65536;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_BUS_RECORDS = 4096;
  localparam int MAX_RESETS = 256;
  localparam int MAX_READY_WORDS = 65536;
  localparam int MAX_RESULTS = 65536;

  // The run stops at this many errors.
  localparam int ERROR_LIMIT = 5;

  // Edges with a reset low after which its outputs are judged. The compute
  // side needs the root gate's enable and one gated edge. A reset asserted
  // after a release is also judged in front of its first edge.
  localparam int RESET_SETTLE_CYCLES = 3;
  localparam int BUS_RESET_SETTLE_CYCLES = 2;

  // AHB record kinds
  localparam logic [7:0] KIND_READ = 8'd0;
  localparam logic [7:0] KIND_WRITE = 8'd1;
  localparam logic [7:0] KIND_IDLE = 8'd2;
  localparam logic [7:0] KIND_BYTE_WRITE = 8'd3;

  // Ports
  logic clk;
  logic hclk;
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

  assign ahb_hready = ahb_hreadyout;

  // Case files
  logic [31:0] case_words [0:13];
  logic [95:0] query_records [0:MAX_QUERIES-1];
  logic [163:0] load_records [0:MAX_BEATS-1];
  logic [151:0] bus_records [0:MAX_BUS_RECORDS-1];
  logic [71:0] reset_records [0:MAX_RESETS-1];
  logic [31:0] ready_words [0:MAX_READY_WORDS-1];
  logic [287:0] expected_results [0:MAX_RESULTS-1];

  string test_name;
  string case_dir;
  longint clk_period;
  longint clk_first;
  longint hclk_period;
  longint hclk_first;
  longint run_length;
  int query_count;
  int load_count;
  int bus_count;
  int reset_count;
  int result_count;
  int ready_count;
  longint window_first;
  longint window_end;
  int window_lanes;

  // Run state, set at declaration so that a random start cannot release the clocks early
  bit case_loaded = 1'b0;
  bit case_failed = 1'b0;
  int error_count = 0;
  bit run_ending = 1'b0;
  bit run_ended = 1'b0;

  // Error reporting
  task automatic report_error(input string message);
    if (run_ended)
      return;
    error_count++;
    $display("ERROR: %s", message);
  endtask

  task automatic stop_if_over_limit();
    if (error_count >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", error_count);
      end_run(1'b0);
    end
  endtask

  // Each process keeps its own time in whole picoseconds. Some simulators
  // round $realtime to the time unit when it is used inside an expression.
  task automatic pause(inout longint now, input longint target);
    if (target > now)
      #((target - now) * 1ps);
    now = target;
  endtask

  task automatic case_error(input string message);
    report_error(message);
    case_failed = 1'b1;
  endtask

  task automatic check_count(input string file, input int count, input int capacity);
    if (count > capacity)
      case_error($sformatf("%s: %0d records, the testbench holds %0d", file, count, capacity));
  endtask

  task automatic check_file(input string file, input int count);
    int descriptor;
    if (count > 0) begin
      descriptor = $fopen({case_dir, "/", file}, "r");
      if (descriptor == 0)
        case_error($sformatf("%s/%s is missing", case_dir, file));
      else
        $fclose(descriptor);
    end
  endtask

  // A record of all ones never occurs in a file with a cycle or time
  // field, so it marks entries that the file did not fill.
  function automatic bit record_missing(input logic [287:0] record, input int width);
    logic [287:0] ones;
    ones = '1;
    ones = ones >> (288 - width);
    return record === ones;
  endfunction

  task automatic check_filled(input string file, input int count, input int capacity, input int width,
                              input logic [287:0] last, input logic [287:0] beyond);
    if (count > 0 && record_missing(last, width))
      case_error($sformatf("%s: fewer than %0d records", file, count));
    if (count < capacity && !record_missing(beyond, width))
      case_error($sformatf("%s: more than %0d records", file, count));
  endtask

  function automatic bit on_clock_edge(input longint time_ps);
    return (time_ps >= clk_first && (time_ps - clk_first) % clk_period == 0) ||
           (time_ps >= hclk_first && (time_ps - hclk_first) % hclk_period == 0);
  endfunction

  task automatic load_case();
    case_failed = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      case_error("no +test=NAME given");
      return;
    end
    case_dir = {"tests/cases/", test_name};

    check_file("case.hex", 1);
    if (case_failed)
      return;
    for (int i = 0; i < 14; i++)
      case_words[i] = '1;
    $readmemh({case_dir, "/case.hex"}, case_words);
    if (case_words[13] === '1 || case_words[0] === '1) begin
      case_error("case.hex: fewer than 14 words");
      return;
    end

    clk_period = longint'(case_words[0]);
    clk_first = longint'(case_words[1]);
    hclk_period = longint'(case_words[2]);
    hclk_first = longint'(case_words[3]);
    run_length = longint'(case_words[4]);
    query_count = case_words[5];
    load_count = case_words[6];
    bus_count = case_words[7];
    reset_count = case_words[8];
    result_count = case_words[9];
    ready_count = case_words[10];
    window_first = longint'(case_words[11]);
    window_end = longint'(case_words[12]);
    window_lanes = case_words[13];

    if (clk_period < 4 || hclk_period < 4)
      case_error($sformatf("case.hex: clock periods %0d ps and %0d ps", clk_period, hclk_period));
    if (reset_count == 0)
      case_error("case.hex: no reset record, so the resets are never released");
    if (window_end != 0 && (window_end <= window_first || window_lanes == 0))
      case_error($sformatf("case.hex: throughput window [%0d, %0d) with %0d lanes", window_first, window_end, window_lanes));
    check_count("query.hex", query_count, MAX_QUERIES);
    check_count("load.hex", load_count, MAX_BEATS);
    check_count("ahb.hex", bus_count, MAX_BUS_RECORDS);
    check_count("reset.hex", reset_count, MAX_RESETS);
    check_count("expect.hex", result_count, MAX_RESULTS);
    check_count("ready.hex", ready_count, MAX_READY_WORDS);
    check_file("query.hex", query_count);
    check_file("load.hex", load_count);
    check_file("ahb.hex", bus_count);
    check_file("reset.hex", reset_count);
    check_file("expect.hex", result_count);
    check_file("ready.hex", ready_count);
    if (case_failed)
      return;

    // Fill markers
    query_records[query_count == 0 ? 0 : query_count-1] = '1;
    load_records[load_count == 0 ? 0 : load_count-1] = '1;
    bus_records[bus_count == 0 ? 0 : bus_count-1] = '1;
    reset_records[reset_count-1] = '1;
    expected_results[result_count == 0 ? 0 : result_count-1] = '1;
    if (query_count < MAX_QUERIES)
      query_records[query_count] = '1;
    if (load_count < MAX_BEATS)
      load_records[load_count] = '1;
    if (bus_count < MAX_BUS_RECORDS)
      bus_records[bus_count] = '1;
    if (reset_count < MAX_RESETS)
      reset_records[reset_count] = '1;
    if (result_count < MAX_RESULTS)
      expected_results[result_count] = '1;

    if (query_count > 0)
      $readmemh({case_dir, "/query.hex"}, query_records);
    if (load_count > 0)
      $readmemh({case_dir, "/load.hex"}, load_records);
    if (bus_count > 0)
      $readmemh({case_dir, "/ahb.hex"}, bus_records);
    $readmemh({case_dir, "/reset.hex"}, reset_records);
    if (result_count > 0)
      $readmemh({case_dir, "/expect.hex"}, expected_results);
    if (ready_count > 0)
      $readmemh({case_dir, "/ready.hex"}, ready_words);

    // Every word of ready.hex can be all ones, so only its count is taken on trust.
    check_filled("query.hex", query_count, MAX_QUERIES, 96,
                 288'(query_records[query_count == 0 ? 0 : query_count-1]),
                 query_count < MAX_QUERIES ? 288'(query_records[query_count]) : '0);
    check_filled("load.hex", load_count, MAX_BEATS, 164,
                 288'(load_records[load_count == 0 ? 0 : load_count-1]),
                 load_count < MAX_BEATS ? 288'(load_records[load_count]) : '0);
    check_filled("ahb.hex", bus_count, MAX_BUS_RECORDS, 152,
                 288'(bus_records[bus_count == 0 ? 0 : bus_count-1]),
                 bus_count < MAX_BUS_RECORDS ? 288'(bus_records[bus_count]) : '0);
    check_filled("reset.hex", reset_count, MAX_RESETS, 72,
                 288'(reset_records[reset_count-1]),
                 reset_count < MAX_RESETS ? 288'(reset_records[reset_count]) : '0);
    check_filled("expect.hex", result_count, MAX_RESULTS, 288,
                 expected_results[result_count == 0 ? 0 : result_count-1],
                 result_count < MAX_RESULTS ? expected_results[result_count] : '0);

    for (int i = 0; i < load_count; i++)
      if (load_records[i][131:129] != 3'b000)
        case_error($sformatf("load.hex: record %0d has load_tlast field %0h", i, load_records[i][131:128]));
    for (int i = 0; i < bus_count; i++) begin
      if (bus_records[i][119:112] > KIND_BYTE_WRITE)
        case_error($sformatf("ahb.hex: record %0d has kind %0d", i, bus_records[i][119:112]));
      if (bus_records[i][111:108] != 4'd0)
        case_error($sformatf("ahb.hex: record %0d has address 0x%h, beyond the 12 bits of ahb_haddr", i, bus_records[i][111:96]));
    end
    for (int i = 0; i < reset_count; i++) begin
      if (reset_records[i][7:0] == 8'd0 || reset_records[i][7:0] > 8'd3)
        case_error($sformatf("reset.hex: record %0d resets %0d", i, reset_records[i][7:0]));
      if (reset_records[i][39:8] <= reset_records[i][71:40])
        case_error($sformatf("reset.hex: record %0d is released before it is asserted", i));
      if ((reset_records[i][71:40] != 0 && on_clock_edge(longint'(reset_records[i][71:40]))) ||
          on_clock_edge(longint'(reset_records[i][39:8])))
        case_error($sformatf("reset.hex: record %0d has an edge on a clock edge", i));
    end

    $display("Case %s: %0d clk cycles, %0d queries, %0d beats, %0d AHB records, %0d resets, %0d results",
             test_name, run_length, query_count, load_count, bus_count, reset_count, result_count);
  endtask

  // Period given by sign-off
  task automatic check_period_plusarg();
    real period_ns;
    real difference;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      difference = period_ns * 1000.0 - real'(clk_period);
      if (difference < 0.0)
        difference = -difference;
      if (difference > 0.01 * real'(clk_period))
        report_error($sformatf("+period_ns=%f differs from the case's clk period of %0d ps by more than 1%%",
                               period_ns, clk_period));
    end
  endtask

  // Idle inputs
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    query_tdata = '0;
    query_tvalid = 1'b0;
    result_tready = 1'b0;
    load_tdata = '0;
    load_tvalid = 1'b0;
    load_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $timeformat(-12, 0, " ps", 12);
    load_case();
    if (case_failed) begin
      end_run(1'b0);
    end else begin
      check_period_plusarg();
      case_loaded = 1'b1;
    end
  end

  // Resets

  task automatic apply_resets(input int which_bit);
    longint now;
    longint assertion;
    longint release_time;
    now = 0;
    for (int i = 0; i < reset_count; i++) begin
      if (reset_records[i][which_bit]) begin
        assertion = longint'(reset_records[i][71:40]);
        release_time = longint'(reset_records[i][39:8]);
        if (assertion < now)
          report_error($sformatf("reset.hex: record %0d is asserted at %0d ps, before the previous release", i, assertion));
        pause(now, assertion);
        if (which_bit == 0)
          rst_n = 1'b0;
        else
          hresetn = 1'b0;
        pause(now, release_time);
        if (which_bit == 0)
          rst_n = 1'b1;
        else
          hresetn = 1'b1;
      end
    end
  endtask

  initial begin
    wait (case_loaded);
    apply_resets(0);
  end

  initial begin
    wait (case_loaded);
    apply_resets(1);
  end

  // Compute side state
  bit compute_reset_acted;
  int compute_reset_cycles;
  bit rst_n_at_edge;
  // What the parent samples at an edge is the value in front of it. Once
  // rst_n has been released, no stream output may be high in front of an
  // edge at which rst_n is low, or a transfer is taken in reset.
  logic [2:0] ports_before_edge;
  bit compute_released;
  int query_next;
  bit query_presented;
  int load_next;
  bit load_presented;
  int results_seen;
  bit result_stalled;
  logic [255:0] result_held;
  longint window_points;
  int approximate_words;
  int approximate_held_cycles;
  logic [31:0] elided_counts_seen;

  function automatic bit ready_in_cycle(input longint cycle);
    logic [15:0] index;
    logic [4:0] position;
    logic [31:0] bits;
    if (cycle / 32 >= longint'(ready_count))
      return 1'b1;
    index = 16'(cycle / 32);
    position = 5'(cycle);
    bits = ready_words[index];
    return bits[position];
  endfunction

  // Result word fields
  task automatic show_field(input string name, input logic [35:0] expected, input logic [35:0] actual, input bit hex);
    string label;
    label = {(expected === actual) ? "  " : "* ", name};
    while (label.len() < 25)
      label = {label, " "};
    if (hex)
      $display("  %s expected 0x%h  got 0x%h", label, expected[15:0], actual[15:0]);
    else
      $display("  %s expected %0d  got %0d", label, expected, actual);
  endtask

  task automatic show_result_fields(input logic [255:0] expected, input logic [255:0] actual);
    logic [255:0] reserved;
    reserved = '0;
    reserved[23:19] = '1;
    reserved[31:29] = '1;
    reserved[39:37] = '1;
    reserved[47] = 1'b1;
    show_field("query ID", 36'(expected[15:0]), 36'(actual[15:0]), 1'b1);
    show_field("neighbours", 36'(expected[18:16]), 36'(actual[18:16]), 1'b0);
    show_field("elided", 36'(expected[28:24]), 36'(actual[28:24]), 1'b0);
    show_field("evaluated", 36'(expected[36:32]), 36'(actual[36:32]), 1'b0);
    show_field("visited", 36'(expected[41:40]), 36'(actual[41:40]), 1'b0);
    show_field("lane", 36'(expected[45:42]), 36'(actual[45:42]), 1'b0);
    show_field("approximate", 36'(expected[46]), 36'(actual[46]), 1'b0);
    for (int i = 0; i < 4; i++) begin
      show_field($sformatf("neighbour %0d point ID", i), 36'(expected[52*i+48 +: 16]), 36'(actual[52*i+48 +: 16]), 1'b1);
      show_field($sformatf("neighbour %0d distance", i), expected[52*i+64 +: 36], actual[52*i+64 +: 36], 1'b0);
    end
    if ((expected & reserved) !== (actual & reserved))
      $display("  * zero bits               expected 0x%h  got 0x%h", expected & reserved, actual & reserved);
  endtask

  // The flag and the zero bits are judged on the word alone as well, so that
  // an expected word with the same mistake cannot hide them.
  task automatic check_word_fields(input longint cycle, input logic [255:0] word);
    if (word[46] !== (|word[28:24]))
      report_error($sformatf("result %0d (query ID 0x%h) taken in cycle %0d has the approximate flag %b with %0d elided reads",
                             results_seen, word[15:0], cycle, word[46], word[28:24]));
    if (word[47] !== 1'b0 || word[39:37] !== 3'b000)
      report_error($sformatf("result %0d (query ID 0x%h) taken in cycle %0d has bit 47 %b and bits 39:37 %b, not zero",
                             results_seen, word[15:0], cycle, word[47], word[39:37]));
    if (word[46] === 1'b1)
      approximate_words++;
    if (!$isunknown(word[28:24]))
      elided_counts_seen[word[28:24]] = 1'b1;
  endtask

  task automatic take_result(input longint cycle, input logic [255:0] word);
    logic [287:0] record;
    longint expected_cycle;
    check_word_fields(cycle, word);
    if (results_seen >= result_count) begin
      report_error($sformatf("result taken in cycle %0d (query ID 0x%h) beyond the %0d expected", cycle, word[15:0], result_count));
    end else begin
      record = expected_results[results_seen];
      expected_cycle = longint'(record[287:256]);
      if (record[255:0] !== word) begin
        report_error($sformatf("result %0d taken in cycle %0d differs from the expected word (expected cycle %0d)",
                               results_seen, cycle, expected_cycle));
        show_result_fields(record[255:0], word);
      end else if (expected_cycle != cycle) begin
        report_error($sformatf("result %0d (query ID 0x%h) taken in cycle %0d, expected in cycle %0d",
                               results_seen, word[15:0], cycle, expected_cycle));
      end
    end
    results_seen++;
    if (window_end != 0 && cycle >= window_first && cycle < window_end)
      window_points += longint'(word[36:32]);
  endtask

  // Compute clock cycle, run 1 ps after its rising edge
  task automatic compute_cycle(input longint cycle);
    bit result_ready;

    // Stream outputs in front of an edge in reset
    if (!rst_n_at_edge && compute_released && ports_before_edge !== 3'b000)
      report_error($sformatf("cycle %0d: rst_n low at the edge, yet query_tready %b, load_tready %b, result_tvalid %b in front of it",
                             cycle, ports_before_edge[2], ports_before_edge[1], ports_before_edge[0]));

    // Reset seen at the edge
    if (rst_n_at_edge) begin
      compute_reset_cycles = 0;
      compute_released = 1'b1;
    end else begin
      compute_reset_cycles++;
      if (compute_reset_cycles >= RESET_SETTLE_CYCLES)
        compute_reset_acted = 1'b1;
    end

    // Stream outputs
    if (compute_reset_acted) begin
      if ($isunknown({query_tready, load_tready, result_tvalid}))
        report_error($sformatf("cycle %0d: query_tready %b, load_tready %b, result_tvalid %b",
                               cycle, query_tready, load_tready, result_tvalid));
      if (compute_reset_cycles >= RESET_SETTLE_CYCLES && (query_tready || load_tready || result_tvalid))
        report_error($sformatf("cycle %0d: rst_n low, yet query_tready %b, load_tready %b, result_tvalid %b",
                               cycle, query_tready, load_tready, result_tvalid));
    end

    // Queries
    if (!query_presented && query_next < query_count && longint'(query_records[query_next][95:64]) <= cycle) begin
      query_presented = 1'b1;
      query_tdata = query_records[query_next][63:0];
    end
    query_tvalid = query_presented;
    if (query_presented && compute_reset_acted && query_tready === 1'b1) begin
      query_presented = 1'b0;
      query_next++;
    end

    // Tile beats
    if (!load_presented && load_next < load_count && longint'(load_records[load_next][163:132]) <= cycle) begin
      load_presented = 1'b1;
      load_tdata = load_records[load_next][127:0];
      load_tlast = load_records[load_next][128];
    end
    load_tvalid = load_presented;
    if (load_presented && compute_reset_acted && load_tready === 1'b1) begin
      load_presented = 1'b0;
      load_next++;
    end

    // Results
    result_ready = ready_in_cycle(cycle);
    result_tready = result_ready;
    if (compute_reset_acted) begin
      if (result_stalled && rst_n_at_edge && (result_tvalid !== 1'b1 || result_tdata !== result_held))
        report_error($sformatf("cycle %0d: result_tvalid or result_tdata changed before the word was taken", cycle));
      if (result_tvalid === 1'b1 && result_ready)
        take_result(cycle, result_tdata);
      if (result_tvalid === 1'b1 && !result_ready && result_tdata[46] === 1'b1)
        approximate_held_cycles++;
      result_stalled = result_tvalid === 1'b1 && !result_ready;
      result_held = result_tdata;
    end
  endtask

  // Compute clock
  initial begin
    longint now;
    longint edge_time;
    compute_reset_acted = 1'b0;
    compute_reset_cycles = 0;
    compute_released = 1'b0;
    query_next = 0;
    query_presented = 1'b0;
    load_next = 0;
    load_presented = 1'b0;
    results_seen = 0;
    result_stalled = 1'b0;
    result_held = '0;
    window_points = 0;
    approximate_words = 0;
    approximate_held_cycles = 0;
    elided_counts_seen = '0;
    wait (case_loaded);
    now = 0;
    edge_time = clk_first;
    for (longint cycle = 0; ; cycle++) begin
      pause(now, edge_time);
      rst_n_at_edge = rst_n;
      ports_before_edge = {query_tready, load_tready, result_tvalid};
      clk = 1'b1;
      pause(now, edge_time + 1);
      if (cycle == run_length)
        end_run(1'b1);
      if (run_ended)
        break;
      compute_cycle(cycle);
      stop_if_over_limit();
      if (run_ended)
        break;
      pause(now, edge_time + clk_period / 2);
      clk = 1'b0;
      edge_time += clk_period;
    end
  end

  // Bus side state
  bit bus_reset_acted;
  int bus_reset_cycles;
  bit hresetn_at_edge;
  int bus_next;
  int bus_done;
  longint bus_free_cycle;
  bit address_active;
  int address_record;
  bit data_active;
  int data_record;
  bit data_first;
  bit data_after_write;
  longint last_write_cycle;

  function automatic string bus_record_text(input int index);
    logic [151:0] record;
    record = bus_records[index];
    case (record[119:112])
      KIND_READ: return $sformatf("AHB record %0d (read of 0x%h)", index, record[111:96]);
      KIND_WRITE: return $sformatf("AHB record %0d (write of 0x%h to 0x%h)", index, record[95:64], record[111:96]);
      KIND_IDLE: return $sformatf("AHB record %0d (idle)", index);
      default: return $sformatf("AHB record %0d (byte write of 0x%h to 0x%h)", index, record[95:64], record[111:96]);
    endcase
  endfunction

  // Fabric clock cycle, run 1 ps after its rising edge
  task automatic bus_cycle(input longint cycle);
    logic [151:0] record;
    logic [7:0] kind;
    logic [31:0] expected;
    logic [31:0] mask;
    bit ready;

    if (hresetn_at_edge) begin
      bus_reset_cycles = 0;
    end else begin
      bus_reset_cycles++;
      if (bus_reset_cycles >= BUS_RESET_SETTLE_CYCLES)
        bus_reset_acted = 1'b1;
    end
    ready = ahb_hreadyout === 1'b1;

    // Response
    if (bus_reset_acted) begin
      if ($isunknown(ahb_hreadyout))
        report_error($sformatf("hclk cycle %0d: ahb_hreadyout is %b", cycle, ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        report_error($sformatf("hclk cycle %0d: ahb_hresp is %b, not OKAY", cycle, ahb_hresp));
    end

    // Data phase
    if (data_active) begin
      record = bus_records[data_record];
      kind = record[119:112];
      if (kind == KIND_WRITE || kind == KIND_BYTE_WRITE)
        ahb_hwdata = record[95:64];
      if (ready) begin
        if (kind == KIND_READ && data_first && data_after_write && hresetn_at_edge)
          report_error($sformatf("hclk cycle %0d: %s directly after a write got no wait state", cycle, bus_record_text(data_record)));
        if (kind == KIND_READ) begin
          expected = record[63:32];
          mask = record[31:0];
          if ((ahb_hrdata & mask) !== (expected & mask))
            report_error($sformatf("hclk cycle %0d: %s returned 0x%h, expected 0x%h under mask 0x%h",
                                   cycle, bus_record_text(data_record), ahb_hrdata, expected, mask));
        end
        data_active = 1'b0;
        bus_done++;
      end else if (bus_reset_acted && hresetn_at_edge && !(kind == KIND_READ && data_first && data_after_write)) begin
        report_error($sformatf("hclk cycle %0d: wait state in the data phase of %s", cycle, bus_record_text(data_record)));
      end
      data_first = 1'b0;
    end else if (bus_reset_acted && hresetn_at_edge && !ready) begin
      report_error($sformatf("hclk cycle %0d: ahb_hreadyout low with no transfer in its data phase", cycle));
    end

    // Address phase
    if (!address_active && bus_next < bus_count && longint'(bus_records[bus_next][151:120]) <= cycle && bus_free_cycle <= cycle) begin
      address_active = 1'b1;
      address_record = bus_next;
      bus_next++;
    end
    if (address_active) begin
      record = bus_records[address_record];
      kind = record[119:112];
      ahb_hsel = 1'b1;
      ahb_haddr = record[107:96];
      ahb_htrans = (kind == KIND_IDLE) ? 2'b00 : 2'b10;
      ahb_hwrite = kind == KIND_WRITE || kind == KIND_BYTE_WRITE;
      ahb_hsize = (kind == KIND_BYTE_WRITE) ? 3'd0 : 3'd2;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end

    // Address phase taken at the next edge
    if (address_active && ready) begin
      record = bus_records[address_record];
      kind = record[119:112];
      address_active = 1'b0;
      bus_free_cycle = cycle + 1;
      if (kind == KIND_IDLE) begin
        bus_done++;
      end else begin
        data_active = 1'b1;
        data_record = address_record;
        data_first = 1'b1;
        data_after_write = last_write_cycle == cycle - 1;
        if (kind != KIND_READ)
          last_write_cycle = cycle;
      end
    end
  endtask

  // Fabric clock
  initial begin
    longint now;
    longint edge_time;
    bus_reset_acted = 1'b0;
    bus_reset_cycles = 0;
    bus_next = 0;
    bus_done = 0;
    bus_free_cycle = 0;
    address_active = 1'b0;
    address_record = 0;
    data_active = 1'b0;
    data_record = 0;
    data_first = 1'b0;
    data_after_write = 1'b0;
    last_write_cycle = -2;
    wait (case_loaded);
    now = 0;
    edge_time = hclk_first;
    for (longint cycle = 0; ; cycle++) begin
      pause(now, edge_time);
      hresetn_at_edge = hresetn;
      hclk = 1'b1;
      pause(now, edge_time + 1);
      if (run_ended)
        break;
      bus_cycle(cycle);
      stop_if_over_limit();
      if (run_ended)
        break;
      pause(now, edge_time + hclk_period / 2);
      hclk = 1'b0;
      edge_time += hclk_period;
    end
  end

  function automatic string count_list(input logic [31:0] seen);
    string text;
    text = "";
    for (int count = 0; count < 32; count++)
      if (seen[count])
        text = {text, (text.len() == 0) ? "" : " ", $sformatf("%0d", count)};
    return (text.len() == 0) ? "none" : text;
  endfunction

  // End of run
  task automatic end_run(input bit completed);
    real figure;
    logic [287:0] record;
    if (run_ending)
      return;
    run_ending = 1'b1;

    if (completed) begin
      if (results_seen < result_count) begin
        record = expected_results[results_seen];
        report_error($sformatf("watchdog: %0d of %0d results taken by cycle %0d, the next expected in cycle %0d with query ID 0x%h",
                               results_seen, result_count, run_length, record[287:256], record[15:0]));
      end
      if (bus_done < bus_count)
        report_error($sformatf("%0d of %0d AHB records finished by the end of the run", bus_done, bus_count));
    end

    $display("Taken: %0d of %0d queries, %0d of %0d beats, %0d of %0d results, %0d of %0d AHB records",
             query_next, query_count, load_next, load_count, results_seen, result_count, bus_done, bus_count);
    $display("Approximate: %0d of %0d results, held %0d cycles by result_tready, elided counts %s",
             approximate_words, results_seen, approximate_held_cycles, count_list(elided_counts_seen));

    if (completed && window_end != 0) begin
      figure = real'(window_points) / (real'(window_lanes) * real'(window_end - window_first));
      $display("FIGURE lane_evals_per_cycle %.6f", figure);
    end

    run_ended = 1'b1;
    if (error_count > 0) begin
      $error("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
