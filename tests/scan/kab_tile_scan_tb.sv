// Scan shift through every chain of the tile's placed netlist
`timescale 1ns/1ps

module kab_tile_scan_tb;
  import kab_pkg::*;
  import scan_check_pkg::*;

  localparam int CHAINS = TILE_CHAINS;
  localparam real PERIOD_NS = 10.0;

  int cycles = 2 * MAX_LENGTH + 200;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              res_valid;
  logic [15:0]       res_p;
  logic [15:0]       res_ds;

  kab_tile dut (
    .clk(clk),
    .rst_n(1'b0),
    .bc_valid(1'b0),
    .bc_slice(3'd0),
    .bc_k('0),
    .bc_v('0),
    .bc_key(16'd0),
    .bc_swap(1'b0),
    .ld_valid(1'b0),
    .ld_addr(6'd0),
    .ld_data(64'd0),
    .res_valid(res_valid),
    .res_p(res_p),
    .res_ds(res_ds),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    logic  seen [CHAINS][];
    string problem;
    int    length;
    int    failures;

    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < MAX_LENGTH + MARKER + 64) $fatal(1, "kab_tile_scan_tb: +cycles=%0d is too short", cycles);
    if ($bits(dut.scan_out) != CHAINS) $fatal(1, "kab_tile_scan_tb: the netlist has %0d chains", $bits(dut.scan_out));
    foreach (seen[chain]) seen[chain] = new[cycles];

    // shift, sampling each output before the edge that moves it
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern_bit(cycle)}};
      #1;
      foreach (seen[chain]) seen[chain][cycle] = scan_out[chain];
      @(negedge clk);
    end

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
