// Bachata-KNN approximate k-nearest-neighbour search engine
module bachata_knn #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [63:0]  query_tdata,
  input  logic         query_tvalid,
  output logic         query_tready,

  output logic [255:0] result_tdata,
  output logic         result_tvalid,
  input  logic         result_tready,

  input  logic [127:0] load_tdata,
  input  logic         load_tvalid,
  input  logic         load_tlast,
  output logic         load_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CONFIG_WIDTH = LANES + 6;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Compute reset
  logic rst_n_sync;
  logic port_clear_n;

  knn_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .rst_n_out    (rst_n_sync),
    .port_clear_n (port_clear_n)
  );

  // Unit wires
  logic [LANES-1:0]             handover;
  logic [LANES-1:0]             handover_next;
  logic [63:0]                  handover_query;
  logic                         query_ready_now;
  logic                         query_accepted;
  logic                         in_flight;
  logic                         busy;

  logic                         tile_valid;
  logic                         load_error;
  logic                         load_error_event;
  logic                         loader_idle;
  logic                         load_seen;
  logic                         load_active;
  logic [3*28-1:0]              root_nodes;
  logic [7:0]                   load_point_we;
  logic [7:0]                   load_point_addr;
  logic [7:0][63:0]             load_point_wdata;
  logic [3:0]                   load_node_we;
  logic [5:0]                   load_node_addr;
  logic [3:0][27:0]             load_node_wdata;
  logic                         loader_wake;

  logic [LANES-1:0]             descent_free;
  logic [LANES-1:0]             lane_wake;
  logic [LANES-1:0][3:0]        node_req;
  logic [LANES-1:0][5:0]        node_addr;
  logic [LANES-1:0]             node_gnt;
  logic [LANES-1:0][27:0]       node_word;
  logic [LANES-1:0][7:0]        point_req;
  logic [LANES-1:0][7:0]        point_addr;
  logic [LANES-1:0]             point_gnt;
  logic [LANES-1:0][63:0]       point_word;
  logic [LANES-1:0]             ev_granted;
  logic [LANES-1:0]             ev_point_lost;
  logic [LANES-1:0]             ev_elided;
  logic [LANES-1:0]             ev_node_lost;
  logic [LANES-1:0]             result_valid;
  logic [LANES-1:0][255:0]      result_word;
  logic [LANES-1:0]             result_loaded;
  logic [LANES-1:0]             result_take;

  logic [LANES-1:0][7:0]        point_gnt_bank;
  logic [LANES-1:0][3:0]        node_gnt_bank;
  logic [7:0]                   point_ce;
  logic [7:0]                   point_we;
  logic [7:0][7:0]              point_bank_addr;
  logic [7:0][63:0]             point_bank_wdata;
  logic [7:0][63:0]             point_rdata;
  logic [3:0]                   node_ce;
  logic [3:0]                   node_we;
  logic [3:0][5:0]              node_bank_addr;
  logic [3:0][27:0]             node_bank_wdata;
  logic [3:0][27:0]             node_rdata;
  logic                         arbiter_wake;

  logic                         result_taken;
  logic                         output_valid;
  logic                         results_wake;
  logic [7:0][31:0]             counts;
  logic                         counters_wake;

  // Root clock gates
  // Each enable flop sits beside its gate on the free clock. The synchronized
  // reset also drives the gates' test enable, so every gate opens as soon as
  // rst_n is asserted and the synchronous resets reach its flops on the next
  // edge, whatever state the enable flop was left in.
  logic [LANES-1:0] lane_gate_enable;
  logic             arb_gate_enable;
  logic             load_gate_enable;
  logic             res_gate_enable;
  logic             cnt_gate_enable;
  logic [LANES-1:0] lane_gclk;
  logic             arb_gclk;
  logic             load_gclk;
  logic             res_gclk;
  logic             cnt_gclk;

  logic gate_test_enable;

  assign gate_test_enable = scan_en | ~rst_n_sync;

  always_ff @(posedge clk) begin
    lane_gate_enable <= lane_wake | handover_next;
    arb_gate_enable <= (|lane_wake) | (|handover_next) | loader_wake | arbiter_wake;
    load_gate_enable <= loader_wake;
    res_gate_enable <= results_wake;
    cnt_gate_enable <= counters_wake;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    knn_clock_gate u_gate (
      .clk     (clk),
      .en      (lane_gate_enable[lane]),
      .test_en (gate_test_enable),
      .gclk    (lane_gclk[lane])
    );
  end

  knn_clock_gate u_arb_gate (
    .clk     (clk),
    .en      (arb_gate_enable),
    .test_en (gate_test_enable),
    .gclk    (arb_gclk)
  );

  knn_clock_gate u_load_gate (
    .clk     (clk),
    .en      (load_gate_enable),
    .test_en (gate_test_enable),
    .gclk    (load_gclk)
  );

  knn_clock_gate u_res_gate (
    .clk     (clk),
    .en      (res_gate_enable),
    .test_en (gate_test_enable),
    .gclk    (res_gclk)
  );

  knn_clock_gate u_cnt_gate (
    .clk     (clk),
    .en      (cnt_gate_enable),
    .test_en (gate_test_enable),
    .gclk    (cnt_gclk)
  );

  // Registers
  logic [LANES-1:0] lane_enable;
  logic [1:0]       backtrack;
  logic [3:0]       defer_limit;
  logic             compute_in_reset;
  logic             config_dirty;
  logic             config_launch;
  logic             config_request;
  logic             snapshot_pending;
  logic             snapshot_done;
  logic [7:0][31:0] snapshot_counts;

  knn_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .tile_valid       (tile_valid),
    .busy             (busy),
    .load_error       (load_error),
    .compute_rst_n    (rst_n_sync),
    .compute_in_reset (compute_in_reset),
    .lane_enable      (lane_enable),
    .backtrack        (backtrack),
    .defer_limit      (defer_limit),
    .config_dirty     (config_dirty),
    .config_launch    (config_launch),
    .config_request   (config_request),
    .snapshot_pending (snapshot_pending),
    .snapshot_done    (snapshot_done),
    .snapshot_counts  (snapshot_counts)
  );

  // Configuration crossing
  logic [CONFIG_WIDTH-1:0] config_held;
  logic                    config_take;

  knn_cdc_handshake #(
    .WIDTH   (CONFIG_WIDTH),
    .FORWARD (1'b1)
  ) u_config_cdc (
    .req_clk    (hclk),
    .req_rst_n  (hresetn),
    .req_start  (config_dirty),
    .req_abort  (compute_in_reset),
    .req_launch (config_launch),
    .req_done   (),
    .request    (config_request),
    .ack_clk    (clk),
    .ack_rst_n  (rst_n_sync),
    .ack_take   (config_take),
    .data       ({lane_enable, backtrack, defer_limit}),
    .held       (config_held),
    .test_en    (scan_en)
  );

  // Active configuration
  // The lane mask is kept as the dispatch mask, the last non-zero mask that
  // arrived, and a flag that the last one was not zero. A zero mask closes
  // the query port while queued queries still go to the lanes of the mask
  // before it.
  logic [LANES-1:0] held_mask;
  logic [LANES-1:0] dispatch_mask;
  logic             mask_open;
  logic [1:0]       cfg_bound;
  logic [3:0]       cfg_limit;
  logic             cfg_loaded;

  assign held_mask = config_held[CONFIG_WIDTH-1:6];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dispatch_mask <= '1;
      mask_open <= 1'b1;
      cfg_bound <= 2'd2;
      cfg_limit <= 4'd15;
      cfg_loaded <= 1'b0;
    end else if (config_take) begin
      if (|held_mask) begin
        dispatch_mask <= held_mask;
      end
      mask_open <= |held_mask;
      cfg_bound <= (config_held[5:4] == 2'd3) ? 2'd2 : config_held[5:4];
      cfg_limit <= config_held[3:0];
      cfg_loaded <= 1'b1;
    end
  end

  // Snapshot crossing
  knn_cdc_handshake #(
    .WIDTH   (256),
    .FORWARD (1'b0)
  ) u_snapshot_cdc (
    .req_clk    (hclk),
    .req_rst_n  (hresetn),
    .req_start  (snapshot_pending),
    .req_abort  (compute_in_reset),
    .req_launch (),
    .req_done   (snapshot_done),
    .request    (),
    .ack_clk    (clk),
    .ack_rst_n  (rst_n_sync),
    .ack_take   (),
    .data       (counts),
    .held       (snapshot_counts),
    .test_en    (scan_en)
  );

  // Dispatcher
  knn_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .clear_n        (port_clear_n),
    .query_tdata    (query_tdata),
    .query_tvalid   (query_tvalid),
    .query_tready   (query_tready),
    .ready_now      (query_ready_now),
    .dispatch_mask  (dispatch_mask),
    .mask_open      (mask_open),
    .cfg_loaded     (cfg_loaded),
    .tile_valid     (tile_valid),
    .loader_idle    (loader_idle),
    .load_seen      (load_seen),
    .descent_free   (descent_free),
    .result_taken   (result_taken),
    .handover       (handover),
    .handover_next  (handover_next),
    .handover_query (handover_query),
    .query_accepted (query_accepted),
    .in_flight      (in_flight),
    .busy           (busy)
  );

  // Loader
  knn_loader u_loader (
    .clk                (clk),
    .gclk               (load_gclk),
    .rst_n              (rst_n_sync),
    .clear_n            (port_clear_n),
    .load_tdata         (load_tdata),
    .load_tvalid        (load_tvalid),
    .load_tlast         (load_tlast),
    .load_tready        (load_tready),
    .query_tready_now   (query_ready_now),
    .no_query_in_flight (~in_flight),
    .query_accepted     (query_accepted),
    .tile_valid         (tile_valid),
    .load_error         (load_error),
    .load_error_event   (load_error_event),
    .loader_idle        (loader_idle),
    .load_seen          (load_seen),
    .load_active        (load_active),
    .root_nodes         (root_nodes),
    .load_point_we      (load_point_we),
    .load_point_addr    (load_point_addr),
    .load_point_wdata   (load_point_wdata),
    .load_node_we       (load_node_we),
    .load_node_addr     (load_node_addr),
    .load_node_wdata    (load_node_wdata),
    .wake               (loader_wake)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    knn_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk),
      .gclk           (lane_gclk[lane]),
      .rst_n          (rst_n_sync),
      .scan_en        (scan_en),
      .handover       (handover[lane]),
      .handover_query (handover_query),
      .cfg_bound      (cfg_bound),
      .cfg_limit      (cfg_limit),
      .root_nodes     (root_nodes),
      .descent_free   (descent_free[lane]),
      .wake           (lane_wake[lane]),
      .node_req       (node_req[lane]),
      .node_addr      (node_addr[lane]),
      .node_gnt       (node_gnt[lane]),
      .node_rdata     (node_word[lane]),
      .point_req      (point_req[lane]),
      .point_addr     (point_addr[lane]),
      .point_gnt      (point_gnt[lane]),
      .point_word     (point_word[lane]),
      .ev_granted     (ev_granted[lane]),
      .ev_point_lost  (ev_point_lost[lane]),
      .ev_elided      (ev_elided[lane]),
      .ev_node_lost   (ev_node_lost[lane]),
      .result_valid   (result_valid[lane]),
      .result_word    (result_word[lane]),
      .result_loaded  (result_loaded[lane]),
      .result_take    (result_take[lane])
    );
  end

  // Arbiter and crossbars
  knn_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .gclk             (arb_gclk),
    .rst_n            (rst_n_sync),
    .point_req        (point_req),
    .point_addr       (point_addr),
    .node_req         (node_req),
    .node_addr        (node_addr),
    .point_gnt        (point_gnt),
    .node_gnt         (node_gnt),
    .point_gnt_bank   (point_gnt_bank),
    .node_gnt_bank    (node_gnt_bank),
    .load_active      (load_active),
    .load_point_we    (load_point_we),
    .load_point_addr  (load_point_addr),
    .load_point_wdata (load_point_wdata),
    .load_node_we     (load_node_we),
    .load_node_addr   (load_node_addr),
    .load_node_wdata  (load_node_wdata),
    .point_ce         (point_ce),
    .point_we         (point_we),
    .point_bank_addr  (point_bank_addr),
    .point_bank_wdata (point_bank_wdata),
    .node_ce          (node_ce),
    .node_we          (node_we),
    .node_bank_addr   (node_bank_addr),
    .node_bank_wdata  (node_bank_wdata),
    .wake             (arbiter_wake)
  );

  knn_point_xbar #(
    .LANES (LANES)
  ) u_point_xbar (
    .gclk           (arb_gclk),
    .rst_n          (rst_n_sync),
    .point_gnt_bank (point_gnt_bank),
    .point_rdata    (point_rdata),
    .point_word     (point_word)
  );

  knn_node_xbar #(
    .LANES (LANES)
  ) u_node_xbar (
    .gclk          (arb_gclk),
    .rst_n         (rst_n_sync),
    .node_gnt_bank (node_gnt_bank),
    .node_rdata    (node_rdata),
    .node_word     (node_word)
  );

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_point_bank
    knn_point_ram u_ram (
      .clk   (arb_gclk),
      .ce    (point_ce[bank]),
      .we    (point_we[bank]),
      .addr  (point_bank_addr[bank]),
      .wdata (point_bank_wdata[bank]),
      .rdata (point_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_node_bank
    knn_node_ram u_ram (
      .clk   (arb_gclk),
      .ce    (node_ce[bank]),
      .we    (node_we[bank]),
      .addr  (node_bank_addr[bank]),
      .wdata (node_bank_wdata[bank]),
      .rdata (node_rdata[bank])
    );
  end

  // Result collector
  knn_results #(
    .LANES (LANES)
  ) u_results (
    .gclk          (res_gclk),
    .rst_n         (rst_n_sync),
    .clear_n       (port_clear_n),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .result_loaded (result_loaded),
    .lane_wake     (lane_wake),
    .result_take   (result_take),
    .result_tdata  (result_tdata),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_taken  (result_taken),
    .output_valid  (output_valid),
    .wake          (results_wake)
  );

  // Counters
  knn_counters #(
    .LANES (LANES)
  ) u_counters (
    .gclk             (cnt_gclk),
    .rst_n            (rst_n_sync),
    .query_accepted   (query_accepted),
    .result_taken     (result_taken),
    .in_flight        (in_flight),
    .load_error_event (load_error_event),
    .ev_granted       (ev_granted),
    .ev_elided        (ev_elided),
    .ev_point_lost    (ev_point_lost),
    .ev_node_lost     (ev_node_lost),
    .query_tready     (query_ready_now),
    .result_tvalid    (output_valid),
    .loader_wake      (loader_wake),
    .counts           (counts),
    .wake             (counters_wake)
  );

endmodule
