// Four-state check of the tile: from unknown flops through the shortest reset
`timescale 1ns/1ps

module kab_tile_xcheck_tb;
  import kab_pkg::*;

  localparam real PERIOD_NS = 0.9009;

  // The tile sees core_reset_n through the spine, low for at least six
  // cycles however short the pin was (Kamsack-ABE resets, Length of the
  // core reset), so the check holds it for exactly six.
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 64;
  localparam int KEYS_SENT = 4;
  localparam int DRAIN_CYCLES = 64;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     bc_valid = 1'b0;
  logic [2:0]               bc_slice = 'x;
  logic [W*16-1:0]          bc_k = 'x;
  logic [W*16-1:0]          bc_v = 'x;
  logic [15:0]              bc_key = 'x;
  logic                     bc_swap = 1'b0;
  logic                     ld_valid = 1'b0;
  logic [ROW_ADDR_BITS-1:0] ld_addr = 'x;
  logic [63:0]              ld_data = 'x;
  logic                     res_valid;
  logic [15:0]              res_p;
  logic [15:0]              res_ds;
  logic [TILE_CHAINS-1:0]   scan_in = 'x;
  logic [TILE_CHAINS-1:0]   scan_out;

  kab_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_slice(bc_slice),
    .bc_k(bc_k),
    .bc_v(bc_v),
    .bc_key(bc_key),
    .bc_swap(bc_swap),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .res_valid(res_valid),
    .res_p(res_p),
    .res_ds(res_ds),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // control outputs, every cycle once the reset is released
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int pairs = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(res_valid)) begin
        unknown++;
        if (unknown <= 10) $error("kab_tile_xcheck_tb: cycle %0d after reset: res_valid is %b", checked, res_valid);
      end else if (res_valid) begin
        pairs++;
      end
    end
  end

  initial begin
    // reset, with every data input unknown
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle, then a few keys of known slices
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int key = 0; key < KEYS_SENT; key++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        #(PERIOD_NS / 4);
        bc_valid = 1'b1;
        bc_slice = 3'(slice);
        bc_key = 16'(key);
        bc_swap = 1'b0;
        bc_k = {W{16'h3F80}};
        bc_v = {W{16'h3F80}};
        @(posedge clk);
      end
    end
    #(PERIOD_NS / 4);
    bc_valid = 1'b0;
    bc_slice = 'x;
    bc_k = 'x;
    bc_v = 'x;
    bc_key = 'x;
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (pairs != KEYS_SENT) $error("kab_tile_xcheck_tb: %0d pairs for %0d keys", pairs, KEYS_SENT);
    $display("kab_tile_xcheck_tb: reset %0d cycles, %0d cycles checked, %0d unknown, %0d pairs", RESET_CYCLES,
             checked, unknown, pairs);
    if (unknown == 0 && pairs == KEYS_SENT) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
