// Collector bench: credits, beat order, out_ready drops and out_error
`timescale 1ns/1ps

module collector_tb;
  import kab_pkg::*;

  localparam int KEYS_TO_SEND = 400;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [NTILES-1:0]         res_valid = '0;
  logic [NTILES-1:0][15:0]   res_p = '0;
  logic [NTILES-1:0][15:0]   res_ds = '0;
  logic                      key_valid = 1'b0;
  logic                      key_first = 1'b0;
  logic                      key_clear_error = 1'b0;
  logic                      key_credit;
  logic                      abort_seen = 1'b0;
  logic                      out_valid;
  logic [63:0]               out_data;
  logic                      out_first;
  logic                      out_ready = 1'b0;
  logic                      out_error;

  kab_collector dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .res_valid(res_valid),
    .res_p(res_p),
    .res_ds(res_ds),
    .key_valid(key_valid),
    .key_first(key_first),
    .key_clear_error(key_clear_error),
    .key_credit(key_credit),
    .abort_seen(abort_seen),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_ready(out_ready),
    .out_error(out_error)
  );

  always #0.45 clk = ~clk;

  // test selection
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // tile latencies, round trip through the spine included
  int latency [NTILES] = '{29, 31, 33, 35, 29, 31, 31, 33};

  // expected beats
  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        clear;
    logic        last;
  } beat_t;

  beat_t expected [$];

  typedef struct {
    int          due;
    logic [15:0] p;
    logic [15:0] ds;
  } result_t;

  result_t pending [NTILES][$];

  function automatic logic [15:0] pair_p(int key, int tile);
    return 16'(key * 8 + tile) ^ 16'h5A00;
  endfunction

  function automatic logic [15:0] pair_ds(int key, int tile);
    return 16'(key * 131 + tile * 17) ^ 16'hA5A5;
  endfunction

  // bench state
  int   cycle = 0;
  int   credits = COLLECTOR_KEYS;
  int   keys_sent = 0;
  int   keys_done = 0;
  int   beats_taken = 0;
  int   job_keys_left = 0;
  logic clear_next_job = 1'b0;
  logic abort_now = 1'b0;
  logic expected_error = 1'b0;
  logic credit_due = 1'b0;
  logic held = 1'b0;
  logic [63:0] held_data;
  logic held_first;
  int   drop_left = 0;
  int   keys_lost = 0;
  int   reset_left = 0;
  logic in_reset = 1'b0;
  int   errors = 0;

  task automatic fail(string message);
    $display("collector_tb: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // A reset drops every key in flight, as it does in the tiles.
    if (!rst_n) begin
      if (in_reset && (out_valid !== 1'b0 || key_credit !== 1'b0 || out_error !== 1'b0)) begin
        fail("outputs not cleared in reset");
      end
      in_reset = 1'b1;
      expected.delete();
      foreach (pending[tile]) pending[tile].delete();
      credits = COLLECTOR_KEYS;
      keys_lost += keys_sent - keys_done;
      keys_done = keys_sent;
      job_keys_left = 0;
      clear_next_job = 1'b0;
      expected_error = 1'b0;
      credit_due = 1'b0;
      held = 1'b0;
    end else begin
      in_reset = 1'b0;
    end

    if (rst_n) begin
      // a waiting beat stays unchanged
      if (held) begin
        if (!out_valid) fail("out_valid fell before the beat was taken");
        else if (out_data !== held_data || out_first !== held_first) fail("waiting beat changed");
      end

      // credits
      if (key_credit !== credit_due) fail($sformatf("key_credit %b, expected %b", key_credit, credit_due));
      if (key_credit) begin
        credits = credits + 1;
        keys_done++;
      end
      credit_due = 1'b0;

      // error flag
      if (out_error !== expected_error) fail($sformatf("out_error %b, expected %b", out_error, expected_error));

      // taken beats
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          beat_t beat;
          beat = expected.pop_front();
          if (out_data !== beat.data) fail($sformatf("out_data %h, expected %h", out_data, beat.data));
          if (out_first !== beat.first) fail($sformatf("out_first %b, expected %b", out_first, beat.first));
          if (beat.clear && !abort_seen) expected_error = 1'b0;
          credit_due = beat.last;
          beats_taken++;
        end
      end
      held = out_valid && !out_ready;
      held_data = out_data;
      held_first = out_first;

      // An abort sets the error and cancels the clear of every key already issued.
      if (abort_seen) begin
        expected_error = 1'b1;
        foreach (expected[i]) expected[i].clear = 1'b0;
      end
    end

    // tile results
    for (int tile = 0; tile < NTILES; tile++) begin
      if (pending[tile].size() > 0 && pending[tile][0].due == cycle + 1) begin
        result_t result;
        result = pending[tile].pop_front();
        res_valid[tile] <= 1'b1;
        res_p[tile] <= result.p;
        res_ds[tile] <= result.ds;
      end else begin
        res_valid[tile] <= 1'b0;
        res_p[tile] <= 16'($urandom);
        res_ds[tile] <= 16'($urandom);
      end
    end

    // abort pulses, some in the cycle of a job's first key
    abort_seen <= 1'b0;
    if (rst_n && test_name == "abort") begin
      if (($urandom % 97) == 0 || (job_keys_left == 0 && ($urandom % 5) == 0)) begin
        abort_seen <= 1'b1;
        abort_now = 1'b1;
      end
    end

    // key issue
    key_valid <= 1'b0;
    key_first <= 1'($urandom);
    key_clear_error <= 1'($urandom);
    if (rst_n && credits > 0 && keys_sent < KEYS_TO_SEND && ($urandom % 4) != 0) begin
      logic first;
      logic clear;
      first = job_keys_left == 0;
      if (first) job_keys_left = 1 + $urandom % 12;
      job_keys_left--;
      clear = first && clear_next_job;
      if (first) clear_next_job = 1'b0;
      key_valid <= 1'b1;
      key_first <= first;
      key_clear_error <= clear;
      credits = credits - 1;
      for (int beat = 0; beat < NTILES / 2; beat++) begin
        beat_t entry;
        entry.data = {pair_ds(keys_sent, 2 * beat + 1), pair_p(keys_sent, 2 * beat + 1),
                      pair_ds(keys_sent, 2 * beat), pair_p(keys_sent, 2 * beat)};
        entry.first = first && beat == 0;
        entry.clear = clear && beat == 0;
        entry.last = beat == NTILES / 2 - 1;
        expected.push_back(entry);
      end
      for (int tile = 0; tile < NTILES; tile++) begin
        result_t result;
        result.due = cycle + 1 + latency[tile];
        result.p = pair_p(keys_sent, tile);
        result.ds = pair_ds(keys_sent, tile);
        pending[tile].push_back(result);
      end
      keys_sent++;
    end

    if (abort_now) clear_next_job = 1'b1;
    abort_now = 1'b0;

    // out_ready patterns
    if (test_name == "stream") begin
      out_ready <= 1'b1;
    end else if (drop_left > 0) begin
      out_ready <= 1'b0;
      drop_left--;
    end else if (($urandom % 50) == 0) begin
      drop_left = 1 + $urandom % 60;
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom % 3) != 0;
    end
  end

  // resets, the first one and then some in mid-traffic
  always @(posedge clk) begin
    if (cycle < 5) begin
      rst_n <= 1'b0;
    end else if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else if (test_name == "reset" && rst_n && keys_sent < KEYS_TO_SEND && ($urandom % 300) == 0) begin
      rst_n <= 1'b0;
      reset_left = $urandom % 6;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // drain and verdict
  initial begin
    fork
      wait (keys_sent == KEYS_TO_SEND && keys_done == KEYS_TO_SEND);
      begin
        repeat (200000) @(posedge clk);
        fail("watchdog: keys still in flight");
      end
    join_any
    repeat (10) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d beats never sent", expected.size()));
    if (credits != COLLECTOR_KEYS) fail($sformatf("%0d credits at the end", credits));
    if (test_name == "reset" && keys_lost == 0) fail("no key was in flight at a reset");
    $display("collector_tb: %s, %0d keys, %0d lost in resets, %0d beats, %0d cycles",
             test_name, keys_done, keys_lost, beats_taken, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
