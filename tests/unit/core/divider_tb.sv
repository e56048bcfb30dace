// Divider bench: k = scale / c against the model's cases
`timescale 1ns/1ps

module divider_tb;

  localparam int MAX_CASES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] scale = '0;
  logic [31:0] cap = '0;
  logic        busy;
  logic        done;
  logic [31:0] result;

  kab_fp32_div dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .scale(scale),
    .cap(cap),
    .busy(busy),
    .done(done),
    .result(result)
  );

  always #0.45 clk = ~clk;

  logic [95:0] cases [MAX_CASES + 1];
  string       case_dir;
  int          errors = 0;

  task automatic divide(input logic [31:0] s, input logic [31:0] c, output logic [31:0] k);
    int cycles;
    @(negedge clk);
    scale = s;
    cap = c;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    scale = ~s;
    cap = ~c;
    cycles = 0;
    while (!done) begin
      if (!busy) begin
        $error("divider idle before done");
      end
      @(negedge clk);
      cycles++;
      if (cycles > 40) begin
        $fatal(1, "no done after 40 cycles");
      end
    end
    k = result;
  endtask

  initial begin
    int          count;
    logic [31:0] k;

    if (!$value$plusargs("cases=%s", case_dir)) $fatal(1, "no +cases=DIR");
    $readmemh({case_dir, "/divider.hex"}, cases);
    count = int'(cases[0]);
    if (count < 1 || count > MAX_CASES) $fatal(1, "bad case count %0d", count);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a start pulse while busy is ignored
    divide(32'h3F80_0000, 32'h4040_0000, k);

    for (int i = 1; i <= count; i++) begin
      divide(cases[i][95:64], cases[i][63:32], k);
      if (k !== cases[i][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR case %0d: %h / %h gave %h, expected %h",
                   i, cases[i][95:64], cases[i][63:32], k, cases[i][31:0]);
        end
      end
    end

    // reset in the middle of a division
    @(negedge clk);
    scale = 32'h3F80_0000;
    cap = 32'h4040_0000;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (busy || done) begin
      errors++;
      $display("ERROR divider still busy after reset");
    end
    divide(32'h3E00_0000, 32'h41F0_0000, k);
    if (k !== 32'h3B88_8889) begin
      errors++;
      $display("ERROR after reset: %h", k);
    end

    $display("%0d divisions, %0d mismatches", count, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
