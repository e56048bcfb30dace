package kab_pkg;

  // sizes
  localparam int W = 8;
  localparam int HEAD_DIM = 64;
  localparam int KEYS = 64;
  localparam int ROWS = 8;
  localparam int SLICES = HEAD_DIM / W;
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int NTILES = 8;

  // row set on the load lane
  localparam int ROW_WORDS = 35;
  localparam int ROW_ADDR_BITS = 6;

  // pipeline and flow control
  localparam int SOFTCAP_LATENCY = 15;
  localparam int COLLECTOR_KEYS = 8;

  // scan chains
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int SCAN_CHAINS = NTILES * TILE_CHAINS + TOP_CORE_CHAINS + 1;

  // stream packets
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_KV_CHUNK = 4'd2;
  localparam logic [3:0] PKT_Q_GROUP = 4'd3;
  localparam logic [31:0] CONFIG_SIGNATURE = 32'h4B41_4243;
  localparam int KV_CHUNK_BEATS = 65;
  localparam int Q_GROUP_BEATS = 67;

  // stream FIFO entry tags
  localparam logic [1:0] TAG_DATA = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_ABORT = 2'd2;

endpackage
