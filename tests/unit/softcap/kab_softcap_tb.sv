// Soft-cap unit against the model's vectors, every pair compared bit for bit
`timescale 1ns/1ps

module kab_softcap_tb;
  import kab_pkg::*;

  localparam int VECTOR_BITS = 7 * 32 + 2 * 16 + 4 + 2 * 16;
  localparam int MAX_VECTORS = 8192;
  localparam int WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = ~clk;

  // dut
  logic        in_valid = 1'b0;
  logic [31:0] in_s = '0;
  logic [31:0] in_dp = '0;
  logic [31:0] in_l = '0;
  logic [31:0] in_d = '0;
  logic [31:0] in_c = '0;
  logic [31:0] in_k = '0;
  logic [31:0] in_scale = '0;
  logic [15:0] in_query_pos = '0;
  logic [15:0] in_key_pos = '0;
  logic        in_causal = 1'b0;
  logic        out_valid;
  logic [15:0] out_p;
  logic [15:0] out_ds;

  kab_softcap dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_s(in_s),
    .in_dp(in_dp),
    .in_l(in_l),
    .in_d(in_d),
    .in_c(in_c),
    .in_k(in_k),
    .in_scale(in_scale),
    .in_query_pos(in_query_pos),
    .in_key_pos(in_key_pos),
    .in_causal(in_causal),
    .out_valid(out_valid),
    .out_p(out_p),
    .out_ds(out_ds)
  );

  // vectors
  // Word 0 of a case file holds the number of vectors that follow it.
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS+1];
  string path;
  int count;
  int gap_percent;
  int reset_at;
  int seed;

  // expected pairs in issue order
  int     expected_index [$];
  longint issue_cycle [$];
  longint cycle = 0;
  int     checked = 0;
  int     dropped = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown(out_valid)) begin
      $error("out_valid unknown at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && out_valid) begin
      if (expected_index.size() == 0) begin
        $error("pair with no score in flight at cycle %0d", cycle);
        errors++;
      end else begin
        int          index;
        longint      issued;
        logic [15:0] want_p;
        logic [15:0] want_ds;

        index = expected_index.pop_front();
        issued = issue_cycle.pop_front();
        want_p = vectors[index][31:16];
        want_ds = vectors[index][15:0];
        if (cycle - issued != longint'(SOFTCAP_LATENCY)) begin
          $error("vector %0d: latency %0d, expected %0d", index, cycle - issued, SOFTCAP_LATENCY);
          errors++;
        end
        if (out_p !== want_p || out_ds !== want_ds) begin
          $error("vector %0d: P %h dS %h, expected P %h dS %h", index, out_p, out_ds, want_p, want_ds);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic drive(int index);
    {in_s, in_dp, in_l, in_d, in_c, in_k, in_scale, in_query_pos, in_key_pos} = vectors[index][VECTOR_BITS-1 -: 256];
    in_causal = vectors[index][32];
    in_valid = 1'b1;
    expected_index.push_back(index);
    issue_cycle.push_back(cycle);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/softcap/random.hex";
    end
    if (!$value$plusargs("gap_percent=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    vectors[0] = '0;
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL: %s holds no usable vector count", path);
    end

    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int index = 1; index <= count; index++) begin
      @(posedge clk);
      #0.1;
      in_valid = 1'b0;
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
        #0.1;
      end
      if (index == reset_at) begin
        // A reset drops every score in flight, and none of their pairs may appear.
        rst_n = 1'b0;
        dropped = expected_index.size();
        expected_index.delete();
        issue_cycle.delete();
        repeat (2) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      drive(index);
    end
    @(posedge clk);
    #0.1 in_valid = 1'b0;

    repeat (SOFTCAP_LATENCY + 4) @(posedge clk);
    if (expected_index.size() != 0) begin
      $error("%0d pairs never appeared", expected_index.size());
      errors++;
    end
    $display("FIGURE softcap_pairs %0d", checked);
    if (errors == 0 && checked + dropped == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d pairs checked, %0d dropped by the reset", errors, checked, count, dropped);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

endmodule
