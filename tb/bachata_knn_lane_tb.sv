// Directed testbench for the lane field of the result word and the INFO register
`timescale 1ns/1ps

module bachata_knn_lane_tb;

  localparam int LANES = 8;
  localparam logic [31:0] INFO_VALUE = 32'h0000_1408;
  localparam int TILE_BEATS = 1088;
  localparam string TILE_FILE = "tests/cases/workload/load.hex";

  // Register addresses
  localparam logic [11:0] LANE_ENABLE = 12'h000;
  localparam logic [11:0] DEFER_LIMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] INFO = 12'h014;

  // Clock start times (ps), apart so that the two clocks rarely share an edge
  localparam longint CLK_FIRST = 500;
  localparam longint HCLK_FIRST = 1300;

  // A query on one lane with no bank conflict needs about 20 cycles of
  // descent, 24 reads and 10 cycles to the result register. The waits below
  // allow several times that.
  localparam int QUERY_CYCLES = 200;
  localparam int BATCH_CYCLES = 1500;
  localparam int LOAD_CYCLES = 1300;
  localparam int STATUS_POLLS = 40;
  localparam longint WATCHDOG_NS = 60000;

  localparam int ERROR_LIMIT = 5;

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

  // Run state
  string test_name;
  real clk_period_ns = 0.7407;
  real hclk_period_ns = 2.222;
  longint clk_period_ps;
  longint hclk_period_ps;
  bit clocks_on = 1'b0;
  int error_count = 0;
  bit run_ended = 1'b0;

  task automatic fail(input string message);
    if (run_ended)
      return;
    error_count++;
    $display("BENCH FAIL: %0t: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      end_run();
  endtask

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, WATCHDOG_NS));
    end_run();
  end

  // Clocks
  // Each process keeps its own time in whole picoseconds, because $realtime
  // can come back rounded to the time unit inside an expression.
  longint hclk_fall_time = 0;
  longint clk_rise_time = 0;

  task automatic pause(inout longint now, input longint target);
    if (target > now)
      #((target - now) * 1ps);
    now = target;
  endtask

  function automatic longint clk_rise(input longint n);
    return CLK_FIRST + longint'(real'(n) * clk_period_ns * 1000.0);
  endfunction

  function automatic bit on_clock_edge(input longint time_ps);
    longint n;
    if (time_ps >= HCLK_FIRST && (time_ps - HCLK_FIRST) % hclk_period_ps == 0)
      return 1'b1;
    n = longint'(real'(time_ps - CLK_FIRST) / (clk_period_ns * 1000.0));
    for (longint k = n - 1; k <= n + 1; k++)
      if (k >= 0 && clk_rise(k) == time_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    longint now;
    clk = 1'b0;
    wait (clocks_on);
    now = 0;
    for (longint n = 0; ; n++) begin
      pause(now, clk_rise(n));
      clk_rise_time = now;
      clk = 1'b1;
      pause(now, clk_rise(n) + clk_period_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin
    longint now;
    hclk = 1'b0;
    wait (clocks_on);
    now = 0;
    for (longint n = 0; ; n++) begin
      pause(now, HCLK_FIRST + n * hclk_period_ps);
      hclk = 1'b1;
      pause(now, HCLK_FIRST + n * hclk_period_ps + hclk_period_ps / 2);
      hclk_fall_time = now;
      hclk = 1'b0;
    end
  end

  task automatic clk_step();
    @(posedge clk);
    #1ps;
  endtask

  task automatic clk_steps(input int count);
    repeat (count)
      clk_step();
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #1ps;
  endtask

  // A falling edge of hclk, moved off any rising edge of clk, since a reset
  // must not change on a clock edge
  task automatic quiet_moment(inout longint now);
    while (on_clock_edge(now))
      pause(now, now + 3);
  endtask

  task automatic reset_moment(output longint now);
    @(negedge hclk);
    now = hclk_fall_time;
    quiet_moment(now);
  endtask

  // Tile, taken from the workload case
  logic [163:0] tile [0:TILE_BEATS-1];

  task automatic read_tile();
    $readmemh(TILE_FILE, tile);
    for (int beat = 0; beat < TILE_BEATS; beat++)
      if ($isunknown(tile[beat]) || tile[beat][131:128] != ((beat == TILE_BEATS - 1) ? 4'd1 : 4'd0))
        fail($sformatf("%s: beat %0d is not a beat of one whole tile", TILE_FILE, beat));
  endtask

  // Compute side state
  typedef struct {
    logic [63:0] data;
    logic [LANES-1:0] lanes;
  } query_item;

  query_item query_queue[$];
  bit query_presented = 1'b0;
  logic [LANES-1:0] allowed_lanes [int];
  int result_order[$];
  int results_taken = 0;
  int approximate_taken = 0;
  logic [LANES-1:0] lanes_seen = '0;
  logic [15:0] next_id = 16'h0100;

  int load_next = TILE_BEATS;
  bit load_presented = 1'b0;

  typedef enum {READY_ALWAYS, READY_HELD, READY_SOMETIMES} ready_mode_type;
  ready_mode_type ready_mode = READY_ALWAYS;
  bit port_closed = 1'b0;
  string port_closed_reason;

  longint cycle = 0;
  bit rst_n_at_edge;
  int reset_edges = 0;
  // What the parent samples at an edge is the value in front of it. Once
  // rst_n has been released, no stream output may be high in front of an
  // edge at which rst_n is low, or a transfer is taken in reset.
  logic [2:0] ports_before_edge;
  bit compute_released = 1'b0;
  bit result_stalled = 1'b0;
  logic [255:0] result_held;

  task automatic take_result(input logic [255:0] word);
    int id;
    logic [3:0] lane;
    id = int'(word[15:0]);
    lane = word[45:42];
    results_taken++;
    if (!allowed_lanes.exists(id)) begin
      fail($sformatf("cycle %0d: result for query 0x%h, which is not in flight", cycle, word[15:0]));
    end else begin
      if (lane >= LANES || !allowed_lanes[id][lane])
        fail($sformatf("cycle %0d: query 0x%h served by lane %0d, expected a lane of mask 0x%h",
                       cycle, word[15:0], lane, allowed_lanes[id]));
      allowed_lanes.delete(id);
    end
    if (lane < LANES)
      lanes_seen[lane] = 1'b1;
    if (word[39:37] != 3'd0 || word[47] != 1'b0)
      fail($sformatf("cycle %0d: query 0x%h has bits 39:37 = %b and 47 = %b, not zero",
                     cycle, word[15:0], word[39:37], word[47]));
    if (word[46] !== (|word[28:24]))
      fail($sformatf("cycle %0d: query 0x%h has the approximate flag %b with %0d elided reads",
                     cycle, word[15:0], word[46], word[28:24]));
    if (word[46] === 1'b1)
      approximate_taken++;
    if (result_order.size() > 0) begin
      if (id != result_order[0])
        fail($sformatf("cycle %0d: result of query 0x%h taken where query 0x%h was due", cycle, word[15:0],
                       16'(result_order[0])));
      void'(result_order.pop_front());
    end
  endtask

  // Compute side, 1 ps after each rising edge of clk
  task automatic compute_cycle();
    logic [63:0] query;
    bit ready;

    if (!rst_n_at_edge && compute_released && ports_before_edge !== 3'b000)
      fail($sformatf("cycle %0d: rst_n low at the edge, yet query_tready %b, load_tready %b, result_tvalid %b in front of it",
                     cycle, ports_before_edge[2], ports_before_edge[1], ports_before_edge[0]));
    if (rst_n_at_edge) begin
      reset_edges = 0;
      compute_released = 1'b1;
    end else begin
      reset_edges++;
    end

    // Stream ports in reset, after the synchronizer and the gate enable have acted
    if (reset_edges >= 3 && (query_tready !== 1'b0 || load_tready !== 1'b0 || result_tvalid !== 1'b0))
      fail($sformatf("cycle %0d: rst_n low, yet query_tready %b, load_tready %b, result_tvalid %b",
                     cycle, query_tready, load_tready, result_tvalid));
    if (port_closed && query_tready !== 1'b0)
      fail($sformatf("cycle %0d: query_tready %b while %s", cycle, query_tready, port_closed_reason));

    // Queries
    if (!query_presented && query_queue.size() > 0) begin
      query = query_queue[0].data;
      query_tdata = query;
      query_presented = 1'b1;
    end
    query_tvalid = query_presented;
    if (query_presented && rst_n_at_edge && rst_n && query_tready === 1'b1) begin
      allowed_lanes[int'(query_queue[0].data[15:0])] = query_queue[0].lanes;
      void'(query_queue.pop_front());
      query_presented = 1'b0;
    end

    // Tile beats
    if (!load_presented && load_next < TILE_BEATS) begin
      load_tdata = tile[load_next][127:0];
      load_tlast = tile[load_next][128];
      load_presented = 1'b1;
    end
    load_tvalid = load_presented;
    if (load_presented && rst_n_at_edge && rst_n && load_tready === 1'b1) begin
      load_presented = 1'b0;
      load_next++;
    end

    // Results
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_HELD: ready = 1'b0;
      default: ready = cycle % 3 == 0;
    endcase
    result_tready = ready;
    if (rst_n_at_edge && rst_n) begin
      if ($isunknown(result_tvalid))
        fail($sformatf("cycle %0d: result_tvalid is %b", cycle, result_tvalid));
      if (result_stalled && (result_tvalid !== 1'b1 || result_tdata !== result_held))
        fail($sformatf("cycle %0d: result word changed while result_tready was low (query 0x%h held, 0x%h now)",
                       cycle, result_held[15:0], result_tdata[15:0]));
      if (result_tvalid === 1'b1 && ready)
        take_result(result_tdata);
      result_stalled = result_tvalid === 1'b1 && !ready;
      result_held = result_tdata;
    end else begin
      result_stalled = 1'b0;
    end
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge clk);
      rst_n_at_edge = rst_n;
      ports_before_edge = {query_tready, load_tready, result_tvalid};
      #1ps;
      cycle++;
      if (!run_ended)
        compute_cycle();
    end
  end

  // Queries take their coordinates from points of the tile
  task automatic send_query(input logic [LANES-1:0] lanes);
    query_item item;
    int beat;
    beat = 64 + (int'(next_id) * 97) % (TILE_BEATS - 64);
    item.data = {tile[beat][63:16], next_id};
    item.lanes = lanes;
    query_queue.push_back(item);
    next_id++;
  endtask

  // One query per enabled lane, lowest first: an idle engine hands a run of
  // queries out in that order, because a lane's descent stage stays full for
  // more than 16 cycles and the lane served last is left out.
  task automatic send_batch(input logic [LANES-1:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        send_query(LANES'(1) << lane);
  endtask

  task automatic wait_accepted();
    for (int count = 0; query_queue.size() > 0 || query_presented; count++) begin
      if (count == BATCH_CYCLES) begin
        fail($sformatf("%0d queries not accepted after %0d cycles", query_queue.size(), BATCH_CYCLES));
        return;
      end
      clk_step();
    end
  endtask

  task automatic wait_results();
    wait_accepted();
    for (int count = 0; allowed_lanes.num() > 0; count++) begin
      if (count == BATCH_CYCLES) begin
        fail($sformatf("%0d results missing after %0d cycles", allowed_lanes.num(), BATCH_CYCLES));
        return;
      end
      clk_step();
    end
  endtask

  task automatic check_lanes_seen(input logic [LANES-1:0] expected);
    if (lanes_seen != expected)
      fail($sformatf("results came from lanes 0x%h, expected 0x%h", lanes_seen, expected));
    lanes_seen = '0;
  endtask

  task automatic finish_load();
    for (int count = 0; load_next < TILE_BEATS; count++) begin
      if (count == LOAD_CYCLES) begin
        fail($sformatf("tile load stopped at beat %0d", load_next));
        return;
      end
      clk_step();
    end
  endtask

  task automatic load_tile();
    load_next = 0;
    finish_load();
  endtask

  // AHB-Lite master. Transfers go out back to back, and a read whose address
  // phase follows a write's must see exactly one wait state.
  typedef struct {
    bit write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
    bit check;
  } bus_transfer;

  logic [31:0] last_read;

  task automatic bus_run(input bus_transfer transfers[$]);
    int next;
    int data_phase;
    int waits;
    int expected_waits;
    bit previous_write;
    bit ready;
    next = 0;
    data_phase = -1;
    waits = 0;
    expected_waits = 0;
    previous_write = 1'b0;
    while (next < transfers.size() || data_phase >= 0) begin
      if (data_phase >= 0 && transfers[data_phase].write)
        ahb_hwdata = transfers[data_phase].data;
      if (next < transfers.size()) begin
        ahb_hsel = 1'b1;
        ahb_haddr = transfers[next].address;
        ahb_htrans = 2'b10;
        ahb_hwrite = transfers[next].write;
        ahb_hsize = transfers[next].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
      end

      ready = ahb_hreadyout === 1'b1;
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp is %b, not OKAY", ahb_hresp));
      if (data_phase >= 0) begin
        if (ready) begin
          if (waits != expected_waits)
            fail($sformatf("%s of 0x%h took %0d wait states, expected %0d",
                           transfers[data_phase].write ? "write" : "read", transfers[data_phase].address,
                           waits, expected_waits));
          if (!transfers[data_phase].write) begin
            last_read = ahb_hrdata;
            if (transfers[data_phase].check && ahb_hrdata !== transfers[data_phase].data)
              fail($sformatf("read of 0x%h returned 0x%h, expected 0x%h", transfers[data_phase].address,
                             ahb_hrdata, transfers[data_phase].data));
          end
          data_phase = -1;
        end else begin
          waits++;
        end
      end else if (!ready) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end

      if (ready) begin
        if (next < transfers.size()) begin
          data_phase = next;
          waits = 0;
          expected_waits = (previous_write && !transfers[next].write) ? 1 : 0;
          previous_write = transfers[next].write;
          next++;
        end else begin
          previous_write = 1'b0;
        end
      end
      hclk_step();
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  function automatic bus_transfer read_of(input logic [11:0] address, input logic [31:0] expected);
    bus_transfer transfer;
    transfer.write = 1'b0;
    transfer.size = 3'd2;
    transfer.address = address;
    transfer.data = expected;
    transfer.check = 1'b1;
    return transfer;
  endfunction

  function automatic bus_transfer write_of(input logic [11:0] address, input logic [31:0] data,
                                           input logic [2:0] size = 3'd2);
    bus_transfer transfer;
    transfer.write = 1'b1;
    transfer.size = size;
    transfer.address = address;
    transfer.data = data;
    transfer.check = 1'b0;
    return transfer;
  endfunction

  task automatic bus_read(input logic [11:0] address, input logic [31:0] expected);
    bus_run('{read_of(address, expected)});
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_run('{write_of(address, data)});
  endtask

  task automatic bus_peek(input logic [11:0] address, output logic [31:0] value);
    bus_transfer transfer;
    transfer = read_of(address, '0);
    transfer.check = 1'b0;
    bus_run('{transfer});
    value = last_read;
  endtask

  // Configuration transfer. STATUS bit 4 is set from the edge after the
  // write lands until the compute side has taken the word, so it is first
  // read three cycles after the write.
  task automatic wait_configuration();
    logic [31:0] status;
    hclk_step();
    hclk_step();
    hclk_step();
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      bus_peek(STATUS, status);
      if (!status[4])
        return;
    end
    fail($sformatf("configuration transfer still pending after %0d reads of STATUS", STATUS_POLLS));
  endtask

  task automatic set_lanes(input logic [LANES-1:0] mask);
    bus_write(LANE_ENABLE, 32'(mask));
    wait_configuration();
    bus_read(LANE_ENABLE, 32'(mask));
  endtask

  // Resets at their minimum lengths, changed away from clock edges
  function automatic longint compute_reset_ps();
    longint hclk_part;
    longint clk_part;
    hclk_part = 4 * hclk_period_ps;
    clk_part = 8 * clk_period_ps;
    return (hclk_part > clk_part ? hclk_part : clk_part) + 2;
  endfunction

  task automatic compute_reset_pulse();
    longint now;
    reset_moment(now);
    rst_n = 1'b0;
    query_queue.delete();
    allowed_lanes.delete();
    result_order.delete();
    pause(now, now + compute_reset_ps());
    quiet_moment(now);
    rst_n = 1'b1;
  endtask

  // hresetn is low at exactly two rising edges of hclk
  task automatic fabric_reset_pulse();
    longint now;
    reset_moment(now);
    hresetn = 1'b0;
    pause(now, now + 2 * hclk_period_ps);
    quiet_moment(now);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse();
    longint now;
    reset_moment(now);
    rst_n = 1'b0;
    hresetn = 1'b0;
    query_queue.delete();
    allowed_lanes.delete();
    result_order.delete();
    pause(now, now + compute_reset_ps());
    quiet_moment(now);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // Both resets are low from time zero for the length of rst_n
  task automatic start_run();
    longint now;
    do
      reset_moment(now);
    while (now < CLK_FIRST + compute_reset_ps());
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic start_with_tile();
    start_run();
    hclk_step();
    bus_read(LANE_ENABLE, 32'hFF);
    wait_configuration();
    load_tile();
  endtask

  // Runs

  task automatic run_info();
    bus_transfer transfers[$];

    // First cycle after hresetn
    start_run();
    bus_read(INFO, INFO_VALUE);

    transfers = '{read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'hFF), read_of(INFO, INFO_VALUE)};
    bus_run(transfers);

    // Writes to a read-only register, each followed directly by a read
    transfers = '{write_of(INFO, 32'hFFFF_FFFF), read_of(INFO, INFO_VALUE),
                  write_of(INFO, 32'h0000_0000, 3'd0), read_of(INFO, INFO_VALUE),
                  write_of(LANE_ENABLE, 32'h0000_0081), read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'h81)};
    bus_run(transfers);

    // Byte lanes of the address are not decoded, and the neighbouring words are not INFO
    transfers = '{read_of(12'h017, INFO_VALUE), read_of(12'h114, 32'h0), read_of(12'h018, 32'h0),
                  read_of(12'h814, 32'h0), read_of(INFO, INFO_VALUE)};
    bus_run(transfers);

    clk_steps(20);
    hclk_step();
    bus_read(INFO, INFO_VALUE);
    fabric_reset_pulse();
    bus_run('{read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'hFF)});
    compute_reset_pulse();
    bus_run('{read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'hFF)});
  endtask

  task automatic run_single_lane();
    start_with_tile();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lanes(LANES'(1) << lane);
      repeat (5)
        send_query(LANES'(1) << lane);
      wait_results();
      check_lanes_seen(LANES'(1) << lane);
    end
  endtask

  task automatic run_reenable();
    start_with_tile();

    send_batch('1);
    wait_results();
    check_lanes_seen('1);

    set_lanes(8'hA5);
    send_batch(8'hA5);
    wait_results();
    set_lanes(8'h5A);
    send_batch(8'h5A);
    wait_results();
    check_lanes_seen('1);

    // Mask of zero with queries waiting, which stay with the last mask
    set_lanes(8'h02);
    repeat (3)
      send_query(8'h02);
    wait_accepted();
    bus_write(LANE_ENABLE, 32'h0);
    wait_configuration();
    port_closed_reason = "the lane enable mask is zero";
    port_closed = 1'b1;
    wait_results();
    check_lanes_seen(8'h02);

    send_query(8'h01);
    send_query(8'h80);
    clk_steps(40);
    if (query_queue.size() != 2)
      fail("a query was taken while the lane enable mask was zero");
    port_closed = 1'b0;
    set_lanes(8'h81);
    wait_results();
    check_lanes_seen(8'h81);

    set_lanes('1);
    send_batch('1);
    wait_results();
    check_lanes_seen('1);
  endtask

  task automatic run_backpressure();
    int order[LANES] = '{6, 1, 4, 7, 0, 3, 5, 2};

    start_with_tile();

    // One lane at a time finishes while the stream is held, so the words
    // must leave in the order in which the lanes were used.
    ready_mode = READY_HELD;
    foreach (order[position]) begin
      set_lanes(LANES'(1) << order[position]);
      result_order.push_back(int'(next_id));
      send_query(LANES'(1) << order[position]);
      wait_accepted();
      clk_steps(QUERY_CYCLES);
    end
    if (results_taken != 0)
      fail($sformatf("%0d results taken while result_tready was low", results_taken));
    ready_mode = READY_SOMETIMES;
    wait_results();
    check_lanes_seen('1);
    if (result_order.size() != 0)
      fail($sformatf("%0d results missing from the ordered run", result_order.size()));

    // All lanes at once, held until every lane has finished. With a deferral
    // limit of 0 every lost bank conflict elides a read, so approximate words
    // come out as well.
    bus_write(DEFER_LIMIT, 32'h0);
    wait_configuration();
    set_lanes('1);
    ready_mode = READY_HELD;
    send_batch('1);
    wait_accepted();
    clk_steps(2 * QUERY_CYCLES);
    ready_mode = READY_SOMETIMES;
    wait_results();
    check_lanes_seen('1);
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_compute_reset();
    start_with_tile();
    set_lanes(8'h20);
    repeat (3)
      send_query(8'h20);
    wait_accepted();
    clk_steps(10);

    // Queries in flight are lost and the tile becomes invalid, while the
    // registers keep their values and are sent again.
    compute_reset_pulse();
    load_next = 0;
    port_closed_reason = "the tile is invalid after rst_n";
    port_closed = 1'b1;
    bus_read(LANE_ENABLE, 32'h20);
    finish_load();
    port_closed = 1'b0;
    repeat (4)
      send_query(8'h20);
    wait_results();
    check_lanes_seen(8'h20);

    set_lanes('1);
    send_batch('1);
    wait_results();
    check_lanes_seen('1);
  endtask

  task automatic run_fabric_reset();
    start_with_tile();
    set_lanes(8'h3C);
    send_batch(8'h3C);
    wait_accepted();
    clk_steps(6);

    // The lanes already served go on, and the reset value of the mask follows
    fabric_reset_pulse();
    bus_run('{read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'hFF)});
    bus_peek(STATUS, last_read);
    if (!last_read[4])
      fail("STATUS bit 4 reads 0 right after hresetn");
    wait_results();
    check_lanes_seen(8'h3C);
    wait_configuration();
    send_batch('1);
    wait_results();
    check_lanes_seen('1);
  endtask

  task automatic run_both_resets();
    start_with_tile();
    set_lanes(8'h18);
    send_batch(8'h18);
    wait_accepted();
    clk_steps(6);

    both_reset_pulse();
    load_next = 0;
    port_closed_reason = "the tile is invalid after rst_n";
    port_closed = 1'b1;
    bus_run('{read_of(INFO, INFO_VALUE), read_of(LANE_ENABLE, 32'hFF)});
    finish_load();
    port_closed = 1'b0;
    send_batch('1);
    wait_results();
    check_lanes_seen('1);
  endtask

  // Sequence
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
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = longint'(clk_period_ns * 1000.0);
    hclk_period_ps = longint'(hclk_period_ns * 1000.0);
    if (clk_period_ps < 100 || hclk_period_ps < 100) begin
      fail($sformatf("clock periods %0d ps and %0d ps", clk_period_ps, hclk_period_ps));
      end_run();
    end
    if (test_name != "info")
      read_tile();
    clocks_on = 1'b1;

    case (test_name)
      "info": run_info();
      "single_lane": run_single_lane();
      "reenable": run_reenable();
      "backpressure": run_backpressure();
      "compute_reset": run_compute_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Every run ends with a read of INFO
    hclk_step();
    bus_read(INFO, INFO_VALUE);
    $display("Test %s: %0d results (%0d approximate) in %0d clk cycles, the last rising edge at %0d ps", test_name,
             results_taken, approximate_taken, cycle, clk_rise_time);
    end_run();
  end

endmodule
