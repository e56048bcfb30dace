// Scan shift through every chain of the top's placed netlist, tiles included
`timescale 1ns/1ps

module kamsack_abe_scan_tb;
  import kab_pkg::*;
  import scan_check_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int FABRIC_CHAIN = SCAN_CHAINS - 1;
  localparam real PERIOD_NS = 10.0;

  int cycles = 2 * MAX_LENGTH + 200;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [63:0]       out_data;
  logic              out_valid;
  logic              out_first;
  logic              out_error;

  kamsack_abe dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(1'b0),
    .fabric_rst_n(1'b0),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_first(out_first),
    .out_error(out_error),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic  seen [CHAINS][];
  string problem;
  int    length;
  int    failures;

  // One clock shifts at a time while the other stands still, so a flop of
  // the wrong domain in a chain holds its bit and breaks the pattern.
  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == FABRIC_CHAIN) == fabric) scan_in[chain] = pattern_bit(cycle);
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == FABRIC_CHAIN) == fabric) seen[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS / 2 - 1);
      if (fabric) fabric_clk = 1'b1;
      else core_clk = 1'b1;
      #(PERIOD_NS / 2);
      fabric_clk = 1'b0;
      core_clk = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < MAX_LENGTH + MARKER + 64) $fatal(1, "kamsack_abe_scan_tb: +cycles=%0d is too short", cycles);
    if ($bits(dut.scan_out) != CHAINS) $fatal(1, "kamsack_abe_scan_tb: the netlist has %0d chains", $bits(dut.scan_out));
    foreach (seen[chain]) seen[chain] = new[cycles];

    // core chains, then the fabric chain
    #(PERIOD_NS);
    shift(1'b0);
    shift(1'b1);

    failures = 0;
    foreach (seen[chain]) begin
      length = chain_length(seen[chain], problem);
      if (problem == "") begin
        $display("chain %0d: %0d flops", chain, length);
      end else if (length < 0) begin
        $display("chain %0d: BROKEN, %s", chain, problem);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, BROKEN, %s", chain, length, problem);
        failures++;
      end
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
