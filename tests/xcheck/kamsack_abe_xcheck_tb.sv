// Four-state check of the block: from unknown flops through a reset of the interface's minimum length
`timescale 1ns/1ps

module kamsack_abe_xcheck_tb;
  import kab_pkg::*;

  localparam real CORE_PERIOD_NS = 0.9009;
  localparam real FABRIC_PERIOD_NS = 1.25;

  // Kamsack-ABE interface, Resets
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 400;

  logic                   core_clk = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic [255:0]           s_axis_tdata = 'x;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tlast = 'x;
  logic                   s_axis_tready;
  logic [63:0]            out_data;
  logic                   out_valid;
  logic                   out_ready = 1'b1;
  logic                   out_first;
  logic                   out_error;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks at a phase drawn from the seed
  real fabric_phase_ns;

  initial begin
    fabric_phase_ns = ($urandom % 1000) * FABRIC_PERIOD_NS / 1000.0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_phase_ns);
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  // edges counted during the reset
  bit holding = 1'b1;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;

  always @(posedge core_clk) if (holding) core_reset_edges++;
  always @(posedge fabric_clk) if (holding) fabric_reset_edges++;

  // control outputs on their own clocks once the pins are released
  bit checking = 1'b0;
  int core_checked = 0;
  int fabric_checked = 0;
  int unknown = 0;
  int ready_cycle = -1;

  always @(posedge core_clk) begin
    if (checking) begin
      core_checked++;
      if ($isunknown({out_valid, out_first, out_error})) begin
        unknown++;
        if (unknown <= 10)
          $error("kamsack_abe_xcheck_tb: core cycle %0d: out_valid %b, out_first %b, out_error %b", core_checked,
                 out_valid, out_first, out_error);
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_checked++;
      if ($isunknown(s_axis_tready)) begin
        unknown++;
        if (unknown <= 10)
          $error("kamsack_abe_xcheck_tb: fabric cycle %0d: s_axis_tready %b", fabric_checked, s_axis_tready);
      end else if (s_axis_tready && ready_cycle < 0) begin
        ready_cycle = fabric_checked;
      end
    end
  end

  initial begin
    string pins;
    bit    core_pin;

    // Power-up must assert the fabric pin, with or without the core pin.
    if (!$value$plusargs("reset=%s", pins)) pins = "both";
    if (pins == "both") core_pin = 1'b1;
    else if (pins == "fabric") core_pin = 1'b0;
    else $fatal(1, "kamsack_abe_xcheck_tb: +reset=%s is neither both nor fabric", pins);
    core_rst_n = !core_pin;

    // The tiles' assertions are disabled by their reset, which is still
    // unknown until it has come through the synchronizers and the spine, so
    // they run only once the pins are released.
    $assertoff(0, dut);
    wait (core_reset_edges >= CORE_RESET_CYCLES && fabric_reset_edges >= FABRIC_RESET_CYCLES);
    $asserton(0, dut);
    holding = 1'b0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;

    // one CONFIG beat once the port opens, so the core side decodes a job
    wait (ready_cycle >= 0);
    @(negedge fabric_clk);
    s_axis_tdata = '0;
    s_axis_tdata[3:0] = PKT_CONFIG;
    s_axis_tdata[63:32] = 32'h3F80_0000;
    s_axis_tdata[95:64] = 32'h3E00_0000;
    s_axis_tdata[143:128] = 16'd1;
    s_axis_tdata[159:144] = 16'd1;
    s_axis_tdata[255:224] = CONFIG_SIGNATURE;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    do @(posedge fabric_clk); while (s_axis_tready !== 1'b1);
    #(FABRIC_PERIOD_NS / 4);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 'x;

    wait (core_checked >= CHECK_CYCLES);
    if (out_valid !== 1'b0 || out_error !== 1'b0)
      $error("kamsack_abe_xcheck_tb: out_valid %b and out_error %b with no data sent", out_valid, out_error);
    $display("kamsack_abe_xcheck_tb: %s pins, %0d core and %0d fabric cycles in reset, fabric phase %.3f ns",
             pins, core_reset_edges, fabric_reset_edges, fabric_phase_ns);
    $display("kamsack_abe_xcheck_tb: %0d core and %0d fabric cycles checked, %0d unknown, port open after %0d",
             core_checked, fabric_checked, unknown, ready_cycle);
    if (unknown == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2000);
    $fatal(1, "kamsack_abe_xcheck_tb: s_axis_tready never rose");
  end

endmodule
