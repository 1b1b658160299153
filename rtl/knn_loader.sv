// Tile loader
// Each beat of the load stream is written into the banks one edge after it
// is taken: node words from beats 0 to 63, two point slots a beat from beats
// 64 to 1087. load_tlast is checked against the beat count, and a tile
// missing it is dropped up to the next load_tlast. The state, load_tready and
// the load_tvalid port flop run on the free clock, because a load must start
// in the cycle after load_tvalid is seen, before the root gate can open.
module knn_loader (
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst_n,
  input  logic                clear_n,

  input  logic [127:0]        load_tdata,
  input  logic                load_tvalid,
  input  logic                load_tlast,
  output logic                load_tready,

  input  logic                query_tready_now,
  input  logic                no_query_in_flight,
  input  logic                query_accepted,

  output logic                tile_valid,
  output logic                load_error,
  output logic                load_error_event,
  output logic                loader_idle,
  output logic                load_seen,
  output logic                load_active,
  output logic [3*28-1:0]     root_nodes,

  output logic [7:0]          load_point_we,
  output logic [7:0]          load_point_addr,
  output logic [7:0][63:0]    load_point_wdata,
  output logic [3:0]          load_node_we,
  output logic [5:0]          load_node_addr,
  output logic [3:0][27:0]    load_node_wdata,

  output logic                wake
);

  localparam logic [10:0] LAST_BEAT = 11'd1087;

  // Port flops
  logic [127:0] data_port;
  logic         last_port;
  logic         ready_copy;

  always_ff @(posedge clk) begin
    load_seen <= load_tvalid;
  end

  // The port flop has no reset, so a load_tvalid sampled during reset is
  // ignored for the first cycle after it.
  logic released;

  always_ff @(posedge clk) begin
    released <= rst_n;
  end

  always_ff @(posedge gclk) begin
    data_port <= load_tdata;
    last_port <= load_tlast;
  end

  // State
  logic loading;
  logic dropping;
  logic beat_taken;
  logic start;

  assign loader_idle = ~loading & ~dropping;
  assign beat_taken = load_seen & ready_copy;
  assign start = released & loader_idle & ~beat_taken & load_seen & ~query_tready_now & no_query_in_flight
               & ~query_accepted;

  // Beat count
  logic [10:0] beat;
  logic        beat_is_last;
  logic        write_beat;
  logic        tile_done;
  logic        format_error;

  assign beat_is_last = beat == LAST_BEAT;
  assign write_beat = beat_taken & ~dropping;
  assign tile_done = write_beat & last_port & beat_is_last;
  assign format_error = write_beat & (last_port ^ beat_is_last);
  assign load_error_event = format_error;

  // Next state
  logic loading_next;
  logic dropping_next;

  always_comb begin
    loading_next = loading;
    dropping_next = dropping;
    if (write_beat) begin
      loading_next = ~last_port & ~beat_is_last;
      dropping_next = ~last_port & beat_is_last;
    end else if (beat_taken & last_port) begin
      dropping_next = 1'b0;
    end else if (start) begin
      loading_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      dropping <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      loading <= loading_next;
      dropping <= dropping_next;
      ready_copy <= load_tready;
    end
  end

  // The port flop clears on clear_n, which falls as soon as rst_n is
  // asserted, so no beat is taken at the first edge in reset.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      load_tready <= 1'b0;
    end else begin
      load_tready <= loading_next | dropping_next;
    end
  end

  // The count is zero whenever the loader is idle, so a beat taken while
  // idle is beat 0 of a new load.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (write_beat) begin
      if (loading_next) begin
        beat <= beat + 11'd1;
      end else begin
        beat <= '0;
      end
    end
  end

  // Status
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      load_error <= 1'b0;
    end else begin
      if (tile_done) begin
        tile_valid <= 1'b1;
      end else if (write_beat & (beat == '0)) begin
        tile_valid <= 1'b0;
      end
      if (tile_done) begin
        load_error <= 1'b0;
      end else if (format_error) begin
        load_error <= 1'b1;
      end
    end
  end

  // Bank writes
  // Beat 64+m holds slots 2i and 2i+1 of bucket b = m div 4, i = m mod 4.
  // Slot j sits in bank (b+j) mod 8, so a bank of the same parity as b takes
  // the low half and the other parity the high half.
  logic       node_beat;
  logic [9:0] point_beat;
  logic [7:0] bucket;
  logic [1:0] pair;
  logic [2:0] first_bank;
  logic [7:0] point_we_next;

  assign node_beat = beat < 11'd64;
  assign point_beat = beat[9:0] - 10'd64;
  assign bucket = point_beat[9:2];
  assign pair = point_beat[1:0];
  assign first_bank = bucket[2:0] + {pair, 1'b0};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      point_we_next[bank] = (3'(bank) == first_bank) || (3'(bank) == first_bank + 3'd1);
    end
  end

  logic [63:0] data_even;
  logic [63:0] data_odd;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      load_point_we <= '0;
      load_node_we <= '0;
      load_active <= 1'b0;
    end else begin
      load_point_we <= {8{write_beat & ~node_beat}} & point_we_next;
      load_node_we <= {4{write_beat & node_beat}};
      load_active <= loading_next | dropping_next | write_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_beat) begin
      load_point_addr <= bucket;
      load_node_addr <= beat[5:0];
      if (bucket[0]) begin
        data_even <= data_port[127:64];
        data_odd <= data_port[63:0];
      end else begin
        data_even <= data_port[63:0];
        data_odd <= data_port[127:64];
      end
      for (int bank = 0; bank < 4; bank++) begin
        load_node_wdata[bank] <= data_port[28*bank +: 28];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      load_point_wdata[bank] = bank[0] ? data_odd : data_even;
    end
  end

  // Nodes 0 to 2, held for the lanes' first descent cycle
  always_ff @(posedge gclk) begin
    if (write_beat & (beat == '0)) begin
      root_nodes <= data_port[83:0];
    end
  end

  // Root gate enable
  assign wake = loading | dropping | load_seen | load_active | (|load_point_we) | (|load_node_we);

endmodule
