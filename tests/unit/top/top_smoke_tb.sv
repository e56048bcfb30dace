// Top smoke run: jobs around an aborted one, checked beat by beat against the model
`timescale 1ns/1ps

module top_smoke_tb;
  import kab_pkg::*;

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

  // stream and expected beats, from the model
  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  beat_t       stream [$];
  logic [63:0] expected [$];
  logic [2:0]  expected_flags [$];

  initial begin
    string        stream_file;
    string        beats_file;
    int           file;
    logic [256:0] word;
    logic [67:0]  beat;

    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "top_smoke_tb: no +stream file");
    if (!$value$plusargs("beats=%s", beats_file)) $fatal(1, "top_smoke_tb: no +beats file");
    file = $fopen(stream_file, "r");
    if (file == 0) $fatal(1, "top_smoke_tb: cannot read %s", stream_file);
    while ($fscanf(file, "%h\n", word) == 1) begin
      beat_t entry;
      entry.data = word[255:0];
      entry.last = word[256];
      stream.push_back(entry);
    end
    $fclose(file);
    file = $fopen(beats_file, "r");
    if (file == 0) $fatal(1, "top_smoke_tb: cannot read %s", beats_file);
    while ($fscanf(file, "%h\n", beat) == 1) begin
      expected.push_back(beat[63:0]);
      expected_flags.push_back(beat[66:64]);
    end
    $fclose(file);
    if (stream.size() == 0 || expected.size() == 0) $fatal(1, "top_smoke_tb: empty case files");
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
      if (out_valid && out_ready) begin
        if ($isunknown(out_data) || $isunknown(out_first)) fail("unknown beat");
        if (taken == 0) first_beat_cycle = cycle;
        if (taken >= expected.size()) fail("beat beyond the job");
        else if (out_data !== expected[taken]) fail($sformatf("beat %0d is %h, model %h", taken, out_data, expected[taken]));
        else if (out_first !== expected_flags[taken][0]) fail($sformatf("out_first %b on beat %0d", out_first, taken));
        else if (expected_flags[taken][1] && out_error !== 1'b1) fail($sformatf("out_error low on beat %0d", taken));
        else if (expected_flags[taken][2] && out_error !== 1'b0) fail($sformatf("out_error high on beat %0d", taken));
        taken++;
      end
    end
  end

  // Spine depths, out and back, for tiles 0 to 7. Each tile's broadcast,
  // load enable and reset must be the feeder's delayed by its depth, and
  // the collector must see the tile's result delayed by the same number.
  localparam int DEPTH [NTILES] = '{1, 2, 3, 4, 1, 2, 2, 3};

  logic [4:0]              bc_history = '0;
  logic [4:0]              reset_history = '0;
  logic [4:0][NTILES-1:0]  load_history = '0;
  logic [4:0][NTILES-1:0]  result_history = '0;

  always @(posedge core_clk) begin
    if (cycle > 40) begin
      for (int t = 0; t < NTILES; t++) begin
        if (dut.stage_bc_valid[t] !== bc_history[DEPTH[t] - 1]) fail($sformatf("tile %0d broadcast depth", t));
        if (dut.stage_reset_n[t] !== reset_history[DEPTH[t] - 1]) fail($sformatf("tile %0d reset depth", t));
        if (dut.stage_ld_valid[t][t] !== load_history[DEPTH[t] - 1][t]) fail($sformatf("tile %0d load depth", t));
        if (dut.u_collector.res_valid[t] !== result_history[DEPTH[t] - 1][t]) fail($sformatf("tile %0d result depth", t));
      end
    end
    bc_history <= {bc_history[3:0], dut.bc_valid};
    reset_history <= {reset_history[3:0], dut.core_reset_n};
    load_history <= {load_history[3:0], dut.ld_valid};
    result_history <= {result_history[3:0], dut.tile_res_valid};
  end

  // reset, run, verdict
  initial begin
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fork
      wait (taken == expected.size());
      begin
        repeat (40000) @(posedge core_clk);
        fail($sformatf("watchdog: %0d of %0d stream beats sent, %0d of %0d beats taken",
                       sent, stream.size(), taken, expected.size()));
      end
    join_any
    repeat (200) @(posedge core_clk);
    if (taken != expected.size()) fail($sformatf("%0d beats taken, expected %0d", taken, expected.size()));
    if (out_error !== 1'b0) fail("out_error still high at the end");
    $display("top_smoke_tb: %0d stream beats, %0d output beats, first at cycle %0d, last at %0d",
             sent, taken, first_beat_cycle, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
