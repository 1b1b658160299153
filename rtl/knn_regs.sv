// AHB-Lite registers on hclk
// Write data are registered one edge after the address phase and the
// register changes one edge later. A read loads ahb_hrdata at the edge that
// takes its address phase, passing through a write that lands at that edge
// (the written register, and the pending flag that the write sets in STATUS),
// and a read right after a write waits one cycle so that it sees the write.
// The fabric side of the configuration and snapshot handshakes sits here too.
module knn_regs #(
  parameter int LANES = 8
) (
  input  logic             hclk,
  input  logic             hresetn,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  input  logic             tile_valid,
  input  logic             busy,
  input  logic             load_error,
  input  logic             compute_rst_n,
  output logic             compute_in_reset,

  output logic [LANES-1:0] lane_enable,
  output logic [1:0]       backtrack,
  output logic [3:0]       defer_limit,
  output logic             config_dirty,
  input  logic             config_launch,
  input  logic             config_request,

  output logic             snapshot_pending,
  input  logic             snapshot_done,
  input  logic [7:0][31:0] snapshot_counts
);

  localparam logic [9:0] LANE_ENABLE = 10'h000;
  localparam logic [9:0] BACKTRACK   = 10'h001;
  localparam logic [9:0] DEFER_LIMIT = 10'h002;
  localparam logic [9:0] STATUS      = 10'h003;
  localparam logic [9:0] SNAPSHOT    = 10'h004;
  localparam logic [9:0] INFO        = 10'h005;
  localparam logic [9:0] COUNTERS    = 10'h008;
  localparam int         DATA_WIDTH  = LANES > 4 ? LANES : 4;
  localparam logic [7:0] REVISION    = 8'h14;

  // Every transfer is answered OKAY
  assign ahb_hresp = 1'b0;

  // Status synchronizers
  logic tile_valid_seen;
  logic busy_seen;
  logic load_error_seen;
  logic compute_rst_n_seen;

  knn_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (hclk),
    .d   ({compute_rst_n, load_error, busy, tile_valid}),
    .q   ({compute_rst_n_seen, load_error_seen, busy_seen, tile_valid_seen})
  );

  assign compute_in_reset = ~compute_rst_n_seen;

  // Address phase
  logic transfer;
  logic write_transfer;
  logic read_transfer;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign write_transfer = transfer & ahb_hwrite;
  assign read_transfer = transfer & ~ahb_hwrite;

  // Write pipeline
  logic                  write_phase;
  logic                  write_word;
  logic [9:0]            write_address;
  logic                  commit;
  logic [9:0]            commit_address;
  logic [DATA_WIDTH-1:0] write_data;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_phase <= write_transfer;
      commit <= write_phase & write_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_transfer) begin
      write_word <= ahb_hsize == 3'd2;
      write_address <= ahb_haddr[11:2];
    end
    if (write_phase) begin
      commit_address <= write_address;
    end
  end

  // Only the bits that some register keeps
  always_ff @(posedge hclk) begin
    write_data <= ahb_hwdata[DATA_WIDTH-1:0];
  end

  // Register writes
  logic             lane_enable_write;
  logic             backtrack_write;
  logic             defer_limit_write;
  logic             snapshot_write;
  logic             config_write;
  logic [LANES-1:0] lane_enable_written;
  logic [1:0]       backtrack_written;
  logic [3:0]       defer_limit_written;
  logic             snapshot_written;

  assign lane_enable_write = commit & (commit_address == LANE_ENABLE);
  assign backtrack_write = commit & (commit_address == BACKTRACK);
  assign defer_limit_write = commit & (commit_address == DEFER_LIMIT);
  assign snapshot_write = commit & (commit_address == SNAPSHOT) & write_data[0];
  assign config_write = lane_enable_write | backtrack_write | defer_limit_write;

  assign lane_enable_written = write_data[LANES-1:0];
  assign backtrack_written = write_data[1:0];
  assign defer_limit_written = write_data[3:0];
  assign snapshot_written = snapshot_pending | write_data[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lane_enable <= '1;
      backtrack <= 2'd2;
      defer_limit <= 4'd15;
    end else begin
      if (lane_enable_write) begin
        lane_enable <= lane_enable_written;
      end
      if (backtrack_write) begin
        backtrack <= backtrack_written;
      end
      if (defer_limit_write) begin
        defer_limit <= defer_limit_written;
      end
    end
  end

  // Configuration transfer
  // Every reset of either side leaves the configuration dirty, so the whole
  // of it is sent again once the compute side is out of reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_dirty <= 1'b1;
    end else if (compute_in_reset) begin
      config_dirty <= 1'b1;
    end else if (config_launch) begin
      config_dirty <= config_write;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end
  end

  // Snapshot
  logic [7:0][31:0] snapshot;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_pending <= 1'b1;
    end else if (compute_in_reset | snapshot_done) begin
      snapshot_pending <= 1'b0;
    end
  end

  // The counter registers are not reset. They read as zero until the first
  // snapshot after hresetn, which keeps the reset off their held-data inputs.
  logic snapshot_taken;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_taken <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_taken <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_done) begin
      snapshot <= snapshot_counts;
    end
  end

  // Revision
  // Each bit of the revision comes from a tie cell of its own, so that a later
  // metal-only change can set or clear it by reconnecting that bit's net.
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    if (REVISION[b]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (revision[b])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (revision[b])
      );
    end
  end

  // Read data
  function automatic logic [31:0] read_value(input logic [9:0] address);
    logic [31:0] value;
    value = '0;
    if (address == LANE_ENABLE) begin
      value[LANES-1:0] = (commit && commit_address == LANE_ENABLE) ? lane_enable_written : lane_enable;
    end
    if (address == BACKTRACK) begin
      value[1:0] = (commit && commit_address == BACKTRACK) ? backtrack_written : backtrack;
    end
    if (address == DEFER_LIMIT) begin
      value[3:0] = (commit && commit_address == DEFER_LIMIT) ? defer_limit_written : defer_limit;
    end
    if (address == STATUS) begin
      value[5:0] = {snapshot_pending | snapshot_write, config_dirty | config_request | config_write, compute_in_reset,
                    load_error_seen, busy_seen, tile_valid_seen};
    end
    if (address == SNAPSHOT) begin
      value[0] = (commit && commit_address == SNAPSHOT) ? snapshot_written : snapshot_pending;
    end
    if (address == INFO) begin
      value[15:0] = {revision, 8'(LANES)};
    end
    if (address[9:3] == COUNTERS[9:3] && snapshot_taken) begin
      value = snapshot[address[2:0]];
    end
    return value;
  endfunction

  // Read wait state
  logic       read_waiting;
  logic [9:0] read_address;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_waiting <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hrdata <= '0;
    end else if (read_waiting) begin
      read_waiting <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hrdata <= read_value(read_address);
    end else if (read_transfer & write_phase) begin
      read_waiting <= 1'b1;
      ahb_hreadyout <= 1'b0;
    end else if (read_transfer) begin
      ahb_hrdata <= read_value(ahb_haddr[11:2]);
    end
  end

  always_ff @(posedge hclk) begin
    if (read_transfer) begin
      read_address <= ahb_haddr[11:2];
    end
  end

endmodule
