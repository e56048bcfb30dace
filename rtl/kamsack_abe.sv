// Kamsack-ABE top level
//
// The stream enters through the unpacker and the two-clock FIFO, the stager
// writes the K/V and Q/dO buffers, and the feeder broadcasts slices and loads
// row sets to the eight tiles through the spine. Results come back through the
// same spine stages to the collector, which drives the output link.
module kamsack_abe
  import kab_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fabric_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_rst_n,
  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,
  output logic [63:0]            out_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_first,
  output logic                   out_error,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // stream in and FIFO
  logic         core_reset_n;
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic [1:0]   rd_tag;
  logic         rd_last;

  kab_stream_in u_stream_in (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .core_reset_n(core_reset_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last)
  );

  // stager, with the K/V and Q/dO buffers
  logic                  abort_seen;
  logic                  abort_kill;
  logic                  abort_job;
  logic                  config_valid;
  logic                  config_job;
  logic [31:0]           config_c;
  logic [31:0]           config_scale;
  logic                  config_causal;
  logic [15:0]           config_kv_blocks;
  logic [15:0]           config_groups;
  logic                  config_clear_error;
  logic [1:0]            job_busy;
  logic                  kv_ready;
  logic                  kv_reading;
  logic                  kv_release;
  logic                  kv_read_enable;
  logic [5:0]            kv_read_key;
  logic [SLICE_BITS-1:0] kv_read_slice;
  logic [W*16-1:0]       kv_read_k;
  logic [W*16-1:0]       kv_read_v;
  logic                  q_ready;
  logic                  q_job;
  logic                  q_release;
  logic                  q_read_enable;
  logic [5:0]            q_read_address;
  logic [255:0]          q_read_data;
  logic [2:0]            q_row;
  logic [31:0]           q_row_l;
  logic [31:0]           q_row_d;
  logic [15:0]           q_position;

  kab_stager u_stager (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last),
    .abort_seen(abort_seen),
    .abort_kill(abort_kill),
    .abort_job(abort_job),
    .config_valid(config_valid),
    .config_job(config_job),
    .config_c(config_c),
    .config_scale(config_scale),
    .config_causal(config_causal),
    .config_kv_blocks(config_kv_blocks),
    .config_groups(config_groups),
    .config_clear_error(config_clear_error),
    .job_busy(job_busy),
    .kv_ready(kv_ready),
    .kv_reading(kv_reading),
    .kv_release(kv_release),
    .kv_read_enable(kv_read_enable),
    .kv_read_key(kv_read_key),
    .kv_read_slice(kv_read_slice),
    .kv_read_k(kv_read_k),
    .kv_read_v(kv_read_v),
    .q_ready(q_ready),
    .q_job(q_job),
    .q_release(q_release),
    .q_read_enable(q_read_enable),
    .q_read_address(q_read_address),
    .q_read_data(q_read_data),
    .q_row(q_row),
    .q_row_l(q_row_l),
    .q_row_d(q_row_d),
    .q_position(q_position)
  );

  // feeder
  logic                     bc_valid;
  logic [2:0]               bc_slice;
  logic [W*16-1:0]          bc_k;
  logic [W*16-1:0]          bc_v;
  logic [15:0]              bc_key;
  logic                     bc_swap;
  logic [NTILES-1:0]        ld_valid;
  logic [ROW_ADDR_BITS-1:0] ld_addr;
  logic [63:0]              ld_data;
  logic                     key_valid;
  logic                     key_first;
  logic                     key_clear_error;
  logic                     key_credit;

  kab_feeder u_feeder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .config_valid(config_valid),
    .config_job(config_job),
    .config_c(config_c),
    .config_scale(config_scale),
    .config_causal(config_causal),
    .config_kv_blocks(config_kv_blocks),
    .config_groups(config_groups),
    .config_clear_error(config_clear_error),
    .job_busy(job_busy),
    .abort_seen(abort_seen),
    .abort_kill(abort_kill),
    .abort_job(abort_job),
    .kv_ready(kv_ready),
    .kv_reading(kv_reading),
    .kv_release(kv_release),
    .kv_read_enable(kv_read_enable),
    .kv_read_key(kv_read_key),
    .kv_read_slice(kv_read_slice),
    .kv_read_k(kv_read_k),
    .kv_read_v(kv_read_v),
    .q_ready(q_ready),
    .q_job(q_job),
    .q_release(q_release),
    .q_read_enable(q_read_enable),
    .q_read_address(q_read_address),
    .q_read_data(q_read_data),
    .q_row(q_row),
    .q_row_l(q_row_l),
    .q_row_d(q_row_d),
    .q_position(q_position),
    .bc_valid(bc_valid),
    .bc_slice(bc_slice),
    .bc_k(bc_k),
    .bc_v(bc_v),
    .bc_key(bc_key),
    .bc_swap(bc_swap),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .key_valid(key_valid),
    .key_first(key_first),
    .key_clear_error(key_clear_error),
    .key_credit(key_credit)
  );

  // Spine. Stage s taps tile s and carries the lanes of tiles s to
  // s + LANES[s] - 1. Stages 0 to 3 climb the vertical leg, stage 4 feeds
  // the horizontal leg, stage 5 its upper-left tile and stages 6 and 7 its
  // right column, which gives tiles 0 to 7 depths of 1, 2, 3, 4, 1, 2, 2, 3.
  localparam int STAGES = NTILES;
  localparam int PARENT [STAGES] = '{-1, 0, 1, 2, -1, 4, 4, 6};
  localparam int LANES [STAGES] = '{4, 3, 2, 1, 4, 1, 2, 1};

  // the stage next to parent on the way out to tile
  function automatic int child_toward(int parent, int tile);
    int stage;
    stage = tile;
    while (PARENT[stage] != parent) begin
      stage = PARENT[stage];
    end
    return stage;
  endfunction

  // Arrays are indexed by stage and then by tile, and a stage drives only
  // the tiles it carries.
  logic [STAGES-1:0]                        stage_reset_n;
  logic [STAGES-1:0]                        stage_bc_valid;
  logic [STAGES-1:0][2:0]                   stage_bc_slice;
  logic [STAGES-1:0][W*16-1:0]              stage_bc_k;
  logic [STAGES-1:0][W*16-1:0]              stage_bc_v;
  logic [STAGES-1:0][15:0]                  stage_bc_key;
  logic [STAGES-1:0]                        stage_bc_swap;
  logic [STAGES-1:0][NTILES-1:0]            stage_ld_valid;
  logic [STAGES-1:0][ROW_ADDR_BITS-1:0]     stage_ld_addr;
  logic [STAGES-1:0][63:0]                  stage_ld_data;
  logic [STAGES-1:0][NTILES-1:0]            stage_res_valid;
  logic [STAGES-1:0][NTILES-1:0][15:0]      stage_res_p;
  logic [STAGES-1:0][NTILES-1:0][15:0]      stage_res_ds;

  logic [NTILES-1:0]                        tile_res_valid;
  logic [NTILES-1:0][15:0]                  tile_res_p;
  logic [NTILES-1:0][15:0]                  tile_res_ds;

  for (genvar s = 0; s < STAGES; s++) begin : g_spine
    localparam int FIRST = s;
    localparam int COUNT = LANES[s];

    logic                     reset_in_n;
    logic                     bc_valid_in;
    logic [2:0]               bc_slice_in;
    logic [W*16-1:0]          bc_k_in;
    logic [W*16-1:0]          bc_v_in;
    logic [15:0]              bc_key_in;
    logic                     bc_swap_in;
    logic [COUNT-1:0]         ld_valid_in;
    logic [ROW_ADDR_BITS-1:0] ld_addr_in;
    logic [63:0]              ld_data_in;
    logic [COUNT-1:0]         res_valid_in;
    logic [COUNT-1:0][15:0]   res_p_in;
    logic [COUNT-1:0][15:0]   res_ds_in;
    logic [COUNT-1:0]         ld_valid_out;
    logic [COUNT-1:0]         res_valid_out;
    logic [COUNT-1:0][15:0]   res_p_out;
    logic [COUNT-1:0][15:0]   res_ds_out;

    // outward, from the feeder or the parent stage
    if (PARENT[s] < 0) begin : g_root
      assign reset_in_n = core_reset_n;
      assign bc_valid_in = bc_valid;
      assign bc_slice_in = bc_slice;
      assign bc_k_in = bc_k;
      assign bc_v_in = bc_v;
      assign bc_key_in = bc_key;
      assign bc_swap_in = bc_swap;
      assign ld_valid_in = ld_valid[FIRST +: COUNT];
      assign ld_addr_in = ld_addr;
      assign ld_data_in = ld_data;
    end else begin : g_branch
      assign reset_in_n = stage_reset_n[PARENT[s]];
      assign bc_valid_in = stage_bc_valid[PARENT[s]];
      assign bc_slice_in = stage_bc_slice[PARENT[s]];
      assign bc_k_in = stage_bc_k[PARENT[s]];
      assign bc_v_in = stage_bc_v[PARENT[s]];
      assign bc_key_in = stage_bc_key[PARENT[s]];
      assign bc_swap_in = stage_bc_swap[PARENT[s]];
      assign ld_valid_in = stage_ld_valid[PARENT[s]][FIRST +: COUNT];
      assign ld_addr_in = stage_ld_addr[PARENT[s]];
      assign ld_data_in = stage_ld_data[PARENT[s]];
    end

    // back, from the own tile and the child stages
    for (genvar lane = 0; lane < COUNT; lane++) begin : g_lane
      if (lane == 0) begin : g_tap
        assign res_valid_in[lane] = tile_res_valid[FIRST];
        assign res_p_in[lane] = tile_res_p[FIRST];
        assign res_ds_in[lane] = tile_res_ds[FIRST];
      end else begin : g_child
        localparam int CHILD = child_toward(s, FIRST + lane);
        assign res_valid_in[lane] = stage_res_valid[CHILD][FIRST + lane];
        assign res_p_in[lane] = stage_res_p[CHILD][FIRST + lane];
        assign res_ds_in[lane] = stage_res_ds[CHILD][FIRST + lane];
      end
    end

    kab_spine_stage #(
      .LANES(COUNT)
    ) u_stage (
      .clk(core_clk),
      .test_enable(scan_en),
      .reset_in_n(reset_in_n),
      .reset_out_n(stage_reset_n[s]),
      .bc_valid_in(bc_valid_in),
      .bc_slice_in(bc_slice_in),
      .bc_k_in(bc_k_in),
      .bc_v_in(bc_v_in),
      .bc_key_in(bc_key_in),
      .bc_swap_in(bc_swap_in),
      .bc_valid_out(stage_bc_valid[s]),
      .bc_slice_out(stage_bc_slice[s]),
      .bc_k_out(stage_bc_k[s]),
      .bc_v_out(stage_bc_v[s]),
      .bc_key_out(stage_bc_key[s]),
      .bc_swap_out(stage_bc_swap[s]),
      .ld_valid_in(ld_valid_in),
      .ld_addr_in(ld_addr_in),
      .ld_data_in(ld_data_in),
      .ld_valid_out(ld_valid_out),
      .ld_addr_out(stage_ld_addr[s]),
      .ld_data_out(stage_ld_data[s]),
      .res_valid_in(res_valid_in),
      .res_p_in(res_p_in),
      .res_ds_in(res_ds_in),
      .res_valid_out(res_valid_out),
      .res_p_out(res_p_out),
      .res_ds_out(res_ds_out)
    );

    // tile-indexed views, low outside the stage's own tiles
    always_comb begin
      stage_ld_valid[s] = '0;
      stage_res_valid[s] = '0;
      stage_res_p[s] = '0;
      stage_res_ds[s] = '0;
      stage_ld_valid[s][FIRST +: COUNT] = ld_valid_out;
      stage_res_valid[s][FIRST +: COUNT] = res_valid_out;
      stage_res_p[s][FIRST +: COUNT] = res_p_out;
      stage_res_ds[s][FIRST +: COUNT] = res_ds_out;
    end
  end

  // tiles
  for (genvar t = 0; t < NTILES; t++) begin : g_tile
    kab_tile u_tile (
      .clk(core_clk),
      .rst_n(stage_reset_n[t]),
      .bc_valid(stage_bc_valid[t]),
      .bc_slice(stage_bc_slice[t]),
      .bc_k(stage_bc_k[t]),
      .bc_v(stage_bc_v[t]),
      .bc_key(stage_bc_key[t]),
      .bc_swap(stage_bc_swap[t]),
      .ld_valid(stage_ld_valid[t][t]),
      .ld_addr(stage_ld_addr[t]),
      .ld_data(stage_ld_data[t]),
      .res_valid(tile_res_valid[t]),
      .res_p(tile_res_p[t]),
      .res_ds(tile_res_ds[t]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out(scan_out[TILE_CHAINS*t +: TILE_CHAINS])
    );
  end

  // collector and output link, fed by the two legs' first stages
  kab_collector u_collector (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .res_valid({stage_res_valid[4][7:4], stage_res_valid[0][3:0]}),
    .res_p({stage_res_p[4][7:4], stage_res_p[0][3:0]}),
    .res_ds({stage_res_ds[4][7:4], stage_res_ds[0][3:0]}),
    .key_valid(key_valid),
    .key_first(key_first),
    .key_clear_error(key_clear_error),
    .key_credit(key_credit),
    .abort_seen(abort_seen),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_ready(out_ready),
    .out_error(out_error)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:NTILES*TILE_CHAINS] = '0;

endmodule
