// Conditional-sum adder against the + operator
`timescale 1ns/1ps

module kab_cond_sum_adder_tb;

  localparam int RANDOM_TRIALS = 200000;

  int errors = 0;
  int seed;

  // every operand pair at 8 bits
  logic [7:0] small_a;
  logic [7:0] small_b;
  logic [7:0] small_sum;

  kab_cond_sum_adder #(.WIDTH(8)) u_small (
    .a(small_a),
    .b(small_b),
    .sum(small_sum)
  );

  // the accumulator width, and an odd width whose top block is partial
  logic [39:0] wide_a;
  logic [39:0] wide_b;
  logic [39:0] wide_sum;
  logic [12:0] odd_a;
  logic [12:0] odd_b;
  logic [12:0] odd_sum;

  kab_cond_sum_adder #(.WIDTH(40)) u_wide (
    .a(wide_a),
    .b(wide_b),
    .sum(wide_sum)
  );

  kab_cond_sum_adder #(.WIDTH(13)) u_odd (
    .a(odd_a),
    .b(odd_b),
    .sum(odd_sum)
  );

  task automatic check_wide(logic [39:0] a, logic [39:0] b);
    wide_a = a;
    wide_b = b;
    odd_a = a[12:0];
    odd_b = b[12:0];
    #1;
    if (wide_sum !== a + b) begin
      $error("40 bits: %h + %h gave %h", a, b, wide_sum);
      errors++;
    end
    if (odd_sum !== 13'(a[12:0] + b[12:0])) begin
      $error("13 bits: %h + %h gave %h", a[12:0], b[12:0], odd_sum);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        small_a = 8'(a);
        small_b = 8'(b);
        #1;
        if (small_sum !== 8'(a + b)) begin
          $error("8 bits: %0d + %0d gave %0d", a, b, small_sum);
          errors++;
        end
      end
    end

    // carries through every block boundary
    check_wide('1, 40'd1);
    check_wide('1, '1);
    check_wide(40'h80_0000_0000, 40'h80_0000_0000);
    check_wide(40'h7F_FFFF_FFFF, 40'd1);
    for (int i = 0; i < 40; i++) begin
      check_wide((40'd1 << i) - 40'd1, 40'd1);
      check_wide(~(40'd1 << i), 40'd1 << i);
    end

    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
      check_wide({$urandom, $urandom} & 40'hFF_FFFF_FFFF, {$urandom, $urandom} & 40'hFF_FFFF_FFFF);
    end

    $display("conditional-sum adder: %0d mismatches", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
