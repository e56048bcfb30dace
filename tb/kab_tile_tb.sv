// Self-checking bench of one tile against the reference model's pairs
`timescale 1ns/1ps

module kab_tile_tb;
  import kab_pkg::*;

  localparam int KEY_ENTRIES = 1 + 256 * SLICES;
  localparam int ROW_ENTRIES = 1 + 64 * ROW_WORDS;
  localparam int SCHEDULE_ENTRIES = 2048;
  localparam int LATENCY_LIMIT = 25;
  localparam int MAGIC = 32'h4B41_4243;
  localparam int MESSAGE_LIMIT = 10;

  // case files
  logic [255:0] key_pool [0:KEY_ENTRIES-1];
  logic [63:0]  row_pool [0:ROW_ENTRIES-1];
  logic [95:0]  schedule [0:SCHEDULE_ENTRIES-1];

  // run settings
  string  test;
  real    period_ns;
  int     seed;
  bit     shuffle_loads;

  // tile ports
  logic                     clk;
  logic                     rst_n;
  logic                     bc_valid;
  logic [2:0]               bc_slice;
  logic [W*16-1:0]          bc_k;
  logic [W*16-1:0]          bc_v;
  logic [15:0]              bc_key;
  logic                     bc_swap;
  logic                     ld_valid;
  logic [ROW_ADDR_BITS-1:0] ld_addr;
  logic [63:0]              ld_data;
  logic                     res_valid;
  logic [15:0]              res_p;
  logic [15:0]              res_ds;
  logic                     scan_en;
  logic [TILE_CHAINS-1:0]   scan_in;
  logic [TILE_CHAINS-1:0]   scan_out;

  kab_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_slice  (bc_slice),
    .bc_k      (bc_k),
    .bc_v      (bc_v),
    .bc_key    (bc_key),
    .bc_swap   (bc_swap),
    .ld_valid  (ld_valid),
    .ld_addr   (ld_addr),
    .ld_data   (ld_data),
    .res_valid (res_valid),
    .res_p     (res_p),
    .res_ds    (res_ds),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $error("%s", message);
  endfunction

  // clock
  int cycle = 0;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9009;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // expected pairs in key order
  logic [31:0] expected_pair [$];
  int          slice7_cycle [$];
  int          pairs_checked = 0;
  int          latency_max = 0;
  int          latency_min = 1 << 30;
  int          flush_cycle = -1;
  bit          outputs_known = 1'b0;

  // Outputs are sampled on the falling edge; what is seen there is taken by
  // a receiver at the next rising edge, as are the inputs driven there, so
  // both sides count in the same cycle numbers.
  always @(negedge clk) begin
    if (flush_cycle == cycle) begin
      expected_pair.delete();
      slice7_cycle.delete();
    end
    if (outputs_known && res_valid !== 1'b0 && res_valid !== 1'b1)
      fail($sformatf("cycle %0d: res_valid is unknown", cycle));
    if (outputs_known && res_valid === 1'b1) begin
      if (expected_pair.size() == 0) begin
        fail($sformatf("cycle %0d: pair %h %h with no key outstanding", cycle, res_ds, res_p));
      end else begin
        automatic logic [31:0] expected = expected_pair.pop_front();
        automatic int latency = cycle - slice7_cycle.pop_front();
        if ({res_ds, res_p} !== expected)
          fail($sformatf("cycle %0d: pair %0d is ds %h p %h, model ds %h p %h", cycle,
                         pairs_checked, res_ds, res_p, expected[31:16], expected[15:0]));
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        pairs_checked++;
      end
    end
  end

  // row loader, stepped by the key driver
  int  load_group = -1;
  int  load_count = 0;
  int  loaded_group = -1;
  int  load_order [$];
  bit  load_hold = 1'b1;
  bit  load_now = 1'b0;

  task automatic start_load(int group);
    load_group = group;
    load_count = 0;
    loaded_group = -1;
    load_order.delete();
    for (int i = 0; i < ROW_WORDS; i++) load_order.push_back(i);
    if (shuffle_loads) load_order.shuffle();
  endtask

  function automatic void load_step();
    ld_valid = 1'b0;
    ld_addr = ROW_ADDR_BITS'($urandom);
    ld_data = {$urandom, $urandom};
    if (!load_hold && load_group >= 0 && load_count < ROW_WORDS &&
        (load_now || !shuffle_loads || $urandom_range(3) != 0)) begin
      ld_valid = 1'b1;
      ld_addr = ROW_ADDR_BITS'(load_order[load_count]);
      ld_data = row_pool[1 + load_group * ROW_WORDS + load_order[load_count]];
      load_count++;
      if (load_count == ROW_WORDS) loaded_group = load_group;
    end
    load_now = 1'b0;
  endfunction

  // input drive, one call a cycle
  task automatic next_cycle();
    @(negedge clk);
    bc_valid = 1'b0;
    bc_swap = 1'b0;
    bc_slice = 3'($urandom);
    bc_key = 16'($urandom);
    for (int i = 0; i < W; i++) begin
      bc_k[16*i +: 16] = 16'($urandom);
      bc_v[16*i +: 16] = 16'($urandom);
    end
    load_step();
  endtask

  // next group after schedule entry index, or -1
  function automatic int next_swap_group(int index);
    for (int i = index; i < SCHEDULE_ENTRIES; i++) begin
      if (schedule[i][95]) return -1;
      if (schedule[i][80]) return int'(schedule[i][63:56]);
    end
    return -1;
  endfunction

  // key driver
  task automatic send_key(int index);
    logic [95:0] entry = schedule[index];
    int key = int'(entry[55:48]);
    int slices = (entry[83:81] == 0) ? SLICES : int'(entry[83:81]);
    for (int s = 0; s < slices; s++) begin
      next_cycle();
      bc_valid = 1'b1;
      bc_slice = 3'(s);
      bc_key = entry[47:32];
      bc_swap = entry[80] && s == 0;
      bc_k = key_pool[1 + key * SLICES + s][127:0];
      bc_v = key_pool[1 + key * SLICES + s][255:128];
      // the next group's words may follow from the next cycle
      if (bc_swap) start_load(next_swap_group(index + 1));
      if (s == SLICES - 1) begin
        expected_pair.push_back(entry[31:0]);
        slice7_cycle.push_back(cycle);
      end
    end
  endtask

  // Slices and row words keep coming during the reset, and the tile must take none of them.
  task automatic hold_reset(int cycles);
    load_hold = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      rst_n = 1'b0;
      bc_valid = 1'b1;
      bc_slice = 3'(i);
      bc_swap = i % SLICES == 0;
      ld_valid = 1'b1;
      // A pair already on the outputs, or one cycle behind them if the tile
      // registers its reset, may still be taken; nothing later may come out.
      if (i == 0) flush_cycle = cycle + 2;
    end
  endtask

  // leave reset with a row word in the first cycle after it
  task automatic release_reset(int group);
    start_load(group);
    load_hold = 1'b0;
    load_now = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    if (group >= 0 && ld_valid !== 1'b1) fail("no row word in the first cycle after reset");
  endtask

  initial begin
    int index;
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    shuffle_loads = (test == "gaps");

    $readmemh("tests/cases/tile/keys.hex", key_pool);
    $readmemh("tests/cases/tile/rows.hex", row_pool);
    $readmemh({"tests/cases/tile/", test, ".hex"}, schedule);
    if (key_pool[0] !== 256'(MAGIC) || row_pool[0] !== 64'(MAGIC) || schedule[0] !== 96'(MAGIC)) begin
      $error("case files for test %s are missing or stale: run tests/gen_cases.py", test);
      $display("BENCH FAIL");
      $finish;
    end

    // reset from power-up
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bc_valid = 1'b0;
    bc_swap = 1'b0;
    repeat (8) next_cycle();
    outputs_known = 1'b1;
    release_reset(next_swap_group(1));

    // schedule
    index = 1;
    while (!schedule[index][95]) begin
      automatic logic [95:0] entry = schedule[index];
      if (entry[79:72] != 0) begin
        hold_reset(int'(entry[79:72]));
        release_reset(entry[80] ? int'(entry[63:56]) : -1);
      end
      repeat (int'(entry[71:64])) next_cycle();
      if (entry[80]) begin
        while (loaded_group != int'(entry[63:56])) next_cycle();
      end
      send_key(index);
      index++;
    end

    // drain
    repeat (4 * LATENCY_LIMIT) next_cycle();
    if (expected_pair.size() != 0)
      fail($sformatf("%0d pairs never came out", expected_pair.size()));
    if (pairs_checked == 0)
      fail("no pair was checked");
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, LATENCY_LIMIT));
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("tile %s: %0d pairs checked, latency %0d cycles", test, pairs_checked, latency_max);
    if (test == "workload") $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == 60000) begin
      $error("watchdog: the run did not end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
