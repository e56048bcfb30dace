// Top-level smoke run: one legal job through the stream to the output link
`timescale 1ns/1ps

module top_smoke_tb;
  import kab_pkg::*;

  localparam int KV_BLOCKS = 2;
  localparam int GROUPS = 2;
  localparam int EXPECTED_BEATS = KV_BLOCKS * GROUPS * KEYS * ROWS / 2;
  localparam logic [31:0] CAP = 32'h41F0_0000;
  localparam logic [31:0] SCALE = 32'h3E00_0000;

  logic                   core_clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic [255:0]           s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tready;
  logic [63:0]            out_data;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic                   out_first;
  logic                   out_error;
  logic [SCAN_CHAINS-1:0] scan_out;

  kamsack_abe dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_first(out_first),
    .out_error(out_error),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #0.45045 core_clk = ~core_clk;
  always #0.625 fabric_clk = ~fabric_clk;

  // stream
  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  beat_t stream [$];

  function automatic logic [15:0] random_element();
    logic [15:0] element;
    element = 16'($urandom);
    element[14:7] = 8'd120 + 8'($urandom % 8);
    return element;
  endfunction

  function automatic logic [255:0] random_row_beat();
    logic [255:0] beat;
    for (int e = 0; e < 16; e++) beat[16*e +: 16] = random_element();
    return beat;
  endfunction

  task automatic add_config();
    beat_t beat;
    beat.data = '0;
    beat.data[3:0] = PKT_CONFIG;
    beat.data[63:32] = CAP;
    beat.data[95:64] = SCALE;
    beat.data[143:128] = 16'(KV_BLOCKS);
    beat.data[159:144] = 16'(GROUPS);
    beat.data[255:224] = CONFIG_SIGNATURE;
    beat.last = 1'b1;
    stream.push_back(beat);
  endtask

  task automatic add_chunk(int block, int chunk);
    beat_t beat;
    beat.data = '0;
    beat.data[3:0] = PKT_KV_CHUNK;
    beat.data[18:16] = 3'(chunk);
    beat.data[47:32] = 16'(block);
    beat.last = 1'b0;
    stream.push_back(beat);
    for (int n = 1; n < KV_CHUNK_BEATS; n++) begin
      beat.data = random_row_beat();
      beat.last = n == KV_CHUNK_BEATS - 1;
      stream.push_back(beat);
    end
  endtask

  task automatic add_group(int pass, int group);
    beat_t beat;
    beat.data = '0;
    beat.data[3:0] = PKT_Q_GROUP;
    beat.data[47:32] = 16'(8 * (pass * GROUPS + group));
    beat.last = 1'b0;
    stream.push_back(beat);
    for (int n = 1; n < Q_GROUP_BEATS; n++) begin
      if (n <= 2) begin
        for (int r = 0; r < ROWS; r++) beat.data[32*r +: 32] = {1'b0, 8'd127, 23'($urandom)};
      end else begin
        beat.data = random_row_beat();
      end
      beat.last = n == Q_GROUP_BEATS - 1;
      stream.push_back(beat);
    end
  endtask

  // sustained order at two groups a pass
  initial begin
    add_config();
    for (int n = 0; n < 8; n++) add_chunk(0, n);
    for (int i = 0; i < GROUPS; i++) add_group(0, i);
    for (int p = 1; p < KV_BLOCKS; p++) begin
      for (int n = 0; n < 4; n++) add_chunk(p, n);
      add_group(p, 0);
      for (int n = 4; n < 8; n++) add_chunk(p, n);
      for (int i = 1; i < GROUPS; i++) add_group(p, i);
    end
  end

  int sent = 0;
  int errors = 0;

  always @(posedge fabric_clk) begin
    if (s_axis_tvalid && s_axis_tready) sent++;
    if (fabric_rst_n && sent < stream.size()) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= stream[sent].data;
      s_axis_tlast <= stream[sent].last;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // output link
  int taken = 0;
  int cycle = 0;
  int first_beat_cycle = -1;

  task automatic fail(string message);
    $display("top_smoke_tb: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    out_ready <= ($urandom % 10) != 0;
    if (core_rst_n) begin
      if ($isunknown(out_valid) || $isunknown(out_error)) fail("unknown output control");
      if (out_error) fail("out_error set in a legal job");
      if (out_valid && out_ready) begin
        if ($isunknown(out_data) || $isunknown(out_first)) fail("unknown beat");
        if (out_first !== (taken == 0)) fail($sformatf("out_first %b on beat %0d", out_first, taken));
        if (taken == 0) first_beat_cycle = cycle;
        taken++;
      end
    end
  end

  // reset, run, verdict
  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    fork
      wait (taken == EXPECTED_BEATS);
      begin
        repeat (40000) @(posedge core_clk);
        fail($sformatf("watchdog: %0d of %0d stream beats sent, %0d of %0d beats taken",
                       sent, stream.size(), taken, EXPECTED_BEATS));
      end
    join_any
    repeat (200) @(posedge core_clk);
    if (taken != EXPECTED_BEATS) fail($sformatf("%0d beats taken, expected %0d", taken, EXPECTED_BEATS));
    $display("top_smoke_tb: %0d stream beats, %0d output beats, first at cycle %0d, last at %0d",
             sent, taken, first_beat_cycle, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
