// Dot engine against the numerics model's vectors
`timescale 1ns/1ps

module kab_dot_engine_tb;
  import kab_pkg::*;

  localparam int ROW_BITS = HEAD_DIM * 16;
  localparam int VECTOR_BITS = 2 * ROW_BITS + 4 + 12 + 40 + 32;
  localparam int MAX_VECTORS = 4096;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = ~clk;

  // dut
  logic            in_valid = 1'b0;
  logic            in_first = 1'b0;
  logic            in_last = 1'b0;
  logic [W*16-1:0] in_a = '0;
  logic [W*16-1:0] in_b = '0;
  logic            out_valid;
  logic [31:0]     out_value;

  kab_dot_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_a(in_a),
    .in_b(in_b),
    .out_valid(out_valid),
    .out_value(out_value)
  );

  // vectors
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  string path;
  int count;

  function automatic logic [ROW_BITS-1:0] row_a(int index);
    return vectors[index][VECTOR_BITS-1 -: ROW_BITS];
  endfunction

  function automatic logic [ROW_BITS-1:0] row_b(int index);
    return vectors[index][VECTOR_BITS-ROW_BITS-1 -: ROW_BITS];
  endfunction

  // accumulator checks
  int acc_index = 0;
  int out_index = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && dut.acc_valid) begin
      logic        live;
      logic [8:0]  exponent;
      logic [39:0] value;
      live = vectors[acc_index][84];
      exponent = vectors[acc_index][80:72];
      value = vectors[acc_index][71:32];
      if (dut.acc_live !== live || (live && (dut.acc_exponent !== exponent || dut.acc_value !== value))) begin
        $error("vector %0d: accumulator live %0d exponent %0d value %h, model live %0d exponent %0d value %h",
               acc_index, dut.acc_live, dut.acc_exponent, dut.acc_value, live, exponent, value);
        errors++;
      end
      acc_index++;
    end
  end

  // S checks
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [31:0] expected;
      expected = vectors[out_index][31:0];
      if (out_value !== expected) begin
        $error("vector %0d: S %h, model %h", out_index, out_value, expected);
        errors++;
      end
      out_index++;
    end
  end

  // stimulus
  int seed;
  int gap_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/tile_unit/dot_vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap_percent=%d", gap_percent)) begin
      gap_percent = 30;
    end
    void'($urandom(seed));

    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][87] === 1'b1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Keys follow back to back unless a gap is drawn, the case in which the
    // next key's first slice meets the previous key's result.
    for (int v = 0; v < count; v++) begin
      if (($urandom % 100) < gap_percent) begin
        in_valid = 1'b0;
        repeat (1 + $urandom % 3) @(negedge clk);
      end
      for (int s = 0; s < SLICES; s++) begin
        in_valid = 1'b1;
        in_first = s == 0;
        in_last = s == SLICES - 1;
        in_a = row_a(v)[s*W*16 +: W*16];
        in_b = row_b(v)[s*W*16 +: W*16];
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
  end

  // end of test
  initial begin
    int cycles;
    cycles = 0;
    wait (rst_n);
    while (out_index < count && cycles < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (10) @(posedge clk);
    if (out_index != count || acc_index != count) begin
      $error("%0d of %0d results and %0d accumulator states seen", out_index, count, acc_index);
      errors++;
    end
    $display("%0d vectors from %s, %0d mismatches", count, path, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
