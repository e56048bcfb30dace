// Stager and feeder bench: model-made FIFO entries in, slices, row sets and key records checked
`timescale 1ns/1ps

module core_tb;
  import kab_pkg::*;

  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_SLICES = 16384;
  localparam int MAX_WORDS = 8192;
  localparam int FIFO_DEPTH = 64;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = ~clk;

  // stream FIFO read port
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic [1:0]   rd_tag;
  logic         rd_last;

  // stager to feeder
  logic                  abort_seen;
  logic                  abort_kill;
  logic                  abort_job;
  logic                  config_valid;
  logic                  config_job;
  logic [31:0]           config_c;
  logic [31:0]           config_scale;
  logic                  config_causal;
  logic [15:0]           config_kv_blocks;
  logic [15:0]           config_groups;
  logic                  config_clear_error;
  logic [1:0]            job_busy;
  logic                  kv_ready;
  logic                  kv_reading;
  logic                  kv_release;
  logic                  kv_read_enable;
  logic [5:0]            kv_read_key;
  logic [SLICE_BITS-1:0] kv_read_slice;
  logic [W*16-1:0]       kv_read_k;
  logic [W*16-1:0]       kv_read_v;
  logic                  q_ready;
  logic                  q_job;
  logic                  q_release;
  logic                  q_read_enable;
  logic [5:0]            q_read_address;
  logic [255:0]          q_read_data;
  logic [2:0]            q_row;
  logic [31:0]           q_row_l;
  logic [31:0]           q_row_d;
  logic [15:0]           q_position;

  // feeder outputs
  logic                     bc_valid;
  logic [2:0]               bc_slice;
  logic [W*16-1:0]          bc_k;
  logic [W*16-1:0]          bc_v;
  logic [15:0]              bc_key;
  logic                     bc_swap;
  logic [NTILES-1:0]        ld_valid;
  logic [ROW_ADDR_BITS-1:0] ld_addr;
  logic [63:0]              ld_data;
  logic                     key_valid;
  logic                     key_first;
  logic                     key_clear_error;
  logic                     key_credit = 1'b0;

  kab_stager u_stager (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last),
    .abort_seen(abort_seen),
    .abort_kill(abort_kill),
    .abort_job(abort_job),
    .config_valid(config_valid),
    .config_job(config_job),
    .config_c(config_c),
    .config_scale(config_scale),
    .config_causal(config_causal),
    .config_kv_blocks(config_kv_blocks),
    .config_groups(config_groups),
    .config_clear_error(config_clear_error),
    .job_busy(job_busy),
    .kv_ready(kv_ready),
    .kv_reading(kv_reading),
    .kv_release(kv_release),
    .kv_read_enable(kv_read_enable),
    .kv_read_key(kv_read_key),
    .kv_read_slice(kv_read_slice),
    .kv_read_k(kv_read_k),
    .kv_read_v(kv_read_v),
    .q_ready(q_ready),
    .q_job(q_job),
    .q_release(q_release),
    .q_read_enable(q_read_enable),
    .q_read_address(q_read_address),
    .q_read_data(q_read_data),
    .q_row(q_row),
    .q_row_l(q_row_l),
    .q_row_d(q_row_d),
    .q_position(q_position)
  );

  kab_feeder u_feeder (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .config_valid(config_valid),
    .config_job(config_job),
    .config_c(config_c),
    .config_scale(config_scale),
    .config_causal(config_causal),
    .config_kv_blocks(config_kv_blocks),
    .config_groups(config_groups),
    .config_clear_error(config_clear_error),
    .job_busy(job_busy),
    .abort_kill(abort_kill),
    .abort_job(abort_job),
    .abort_seen(abort_seen),
    .kv_ready(kv_ready),
    .kv_reading(kv_reading),
    .kv_release(kv_release),
    .kv_read_enable(kv_read_enable),
    .kv_read_key(kv_read_key),
    .kv_read_slice(kv_read_slice),
    .kv_read_k(kv_read_k),
    .kv_read_v(kv_read_v),
    .q_ready(q_ready),
    .q_job(q_job),
    .q_release(q_release),
    .q_read_enable(q_read_enable),
    .q_read_address(q_read_address),
    .q_read_data(q_read_data),
    .q_row(q_row),
    .q_row_l(q_row_l),
    .q_row_d(q_row_d),
    .q_position(q_position),
    .bc_valid(bc_valid),
    .bc_slice(bc_slice),
    .bc_k(bc_k),
    .bc_v(bc_v),
    .bc_key(bc_key),
    .bc_swap(bc_swap),
    .ld_valid(ld_valid),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .key_valid(key_valid),
    .key_first(key_first),
    .key_clear_error(key_clear_error),
    .key_credit(key_credit)
  );

  // run options
  string test_name;
  string pace;
  string credit_mode;
  string case_dir;
  int    seed;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // case files
  logic [259:0] entries [MAX_ENTRIES + 1];
  logic [287:0] slices [MAX_SLICES + 1];
  logic [63:0]  rows [MAX_WORDS + 1];
  int           entry_count;
  int           slice_count;
  int           resume;
  int           reset_at;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("pace=%s", pace)) pace = "fabric";
    if (!$value$plusargs("credit=%s", credit_mode)) credit_mode = "fixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("cases=%s", case_dir)) $fatal(1, "no +cases=DIR");
    void'($urandom(seed));
    $readmemh({case_dir, "/", test_name, "_entries.hex"}, entries);
    $readmemh({case_dir, "/", test_name, "_slices.hex"}, slices);
    $readmemh({case_dir, "/", test_name, "_rows.hex"}, rows);
    entry_count = int'(entries[0][31:0]);
    resume = int'(entries[0][63:32]);
    slice_count = int'(slices[0]);
    if (entry_count < 1 || entry_count > MAX_ENTRIES) $fatal(1, "bad entry count %0d", entry_count);
    if (slice_count < 1 || slice_count > MAX_SLICES) $fatal(1, "bad slice count %0d", slice_count);
    $display("%s: %0d entries, %0d slices, pace %s, credits %s",
             test_name, entry_count, slice_count, pace, credit_mode);
  end

  // stream FIFO model: entries arrive at the pace chosen, at most FIFO_DEPTH
  // ahead, and a pause entry holds the stream back for the cycles it gives
  localparam logic [1:0] TAG_PAUSE = 2'd3;

  int   arrived = 0;
  int   taken = 0;
  int   fabric_phase = 0;
  int   pause_cycles = 0;
  logic at_pause;

  assign at_pause = taken < arrived && entries[taken + 1][258:257] == TAG_PAUSE;
  assign rd_valid = rst_n && taken < arrived && !at_pause;
  assign rd_tag = entries[taken + 1][258:257];
  assign rd_last = entries[taken + 1][256];
  assign rd_data = entries[taken + 1][255:0];

  always @(posedge clk) begin
    if (rst_n) begin
      if (at_pause) begin
        if (pause_cycles >= int'(entries[taken + 1][31:0])) begin
          taken <= taken + 1;
          pause_cycles <= 0;
        end else begin
          pause_cycles <= pause_cycles + 1;
        end
      end else if (rd_valid && rd_ready) begin
        taken <= taken + 1;
      end
      if (arrived < entry_count && arrived - taken < FIFO_DEPTH) begin
        case (pace)
          "full": arrived <= arrived + 1;
          "random": if ($urandom_range(1) == 1) arrived <= arrived + 1;
          default: begin
            // 800 MHz beats into a 1.11 GHz reader
            if (fabric_phase + 800 >= 1110) begin
              arrived <= arrived + 1;
              fabric_phase <= fabric_phase + 800 - 1110;
            end else begin
              fabric_phase <= fabric_phase + 800;
            end
          end
        endcase
      end
    end
  end

  // A CONFIG right after the abort of an open job takes the aborted job's
  // slot, so it must not wait for an earlier job to finish.
  localparam int PROMPT_STALLS = 2;

  logic prompt_held = 1'b0;
  int   prompt_stalls = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_valid && rd_ready) begin
        prompt_held <= entries[taken + 1][259];
        prompt_stalls <= 0;
      end else if (prompt_held && rd_valid) begin
        prompt_stalls <= prompt_stalls + 1;
        if (prompt_stalls == PROMPT_STALLS) fail("CONFIG after an abort waits for an earlier job");
      end
    end
  end

  // collector stub: a credit comes back some cycles after each key record
  int credit_due [$];
  int cycle = 0;
  int outstanding = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The credit is driven from a register, so that it changes only at the clock edge.
  always @(posedge clk) begin
    if (rst_n) begin
      if (key_credit) void'(credit_due.pop_front());
      if (key_valid) begin
        int delay;
        delay = credit_mode == "random" ? $urandom_range(160, 30) : 48;
        // the collector returns credits in key order
        if (credit_due.size() > 0 && credit_due[$] > cycle + delay) delay = credit_due[$] - cycle;
        credit_due.push_back(cycle + delay);
      end
      outstanding <= outstanding + int'(key_valid) - int'(key_credit);
      if (outstanding > COLLECTOR_KEYS) fail($sformatf("%0d keys outstanding", outstanding));
    end
    key_credit <= rst_n && credit_due.size() > 0 && credit_due[0] <= cycle + 1;
  end

  // Aborts seen. A key recorded after an abort pulse may clear out_error only
  // if its job's CONFIG was taken after that abort's marker; a key recorded
  // in the pulse's own cycle is cancelled by the collector and not judged.
  int abort_markers = 0;
  int abort_pulses = 0;
  int configs_taken = 0;
  int configs_before_marker [$];
  int cleared_jobs = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_valid && rd_ready && rd_tag == TAG_ABORT) begin
        abort_markers++;
        configs_before_marker.push_back(configs_taken);
      end
      if (rd_valid && rd_ready && rd_tag == TAG_HEADER && rd_data[3:0] == PKT_CONFIG) configs_taken++;
      if (abort_seen) begin
        abort_pulses++;
        if (configs_before_marker.size() > 0) cleared_jobs = configs_before_marker.pop_front();
      end
    end
  end

  // no control signal unknown once out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({rd_ready, abort_seen, abort_kill, config_valid, job_busy, kv_ready, kv_reading,
                             kv_release, kv_read_enable, q_ready, q_release, q_read_enable, bc_valid,
                             ld_valid, key_valid})) begin
      fail("control signal unknown");
    end
    if (rst_n && bc_valid && $isunknown({bc_slice, bc_key, bc_swap, bc_k, bc_v})) fail("broadcast unknown");
    if (rst_n && key_valid && $isunknown({key_first, key_clear_error})) fail("key record unknown");
    if (rst_n && ld_valid != '0 && $isunknown({ld_addr, ld_data})) fail("load word unknown");
  end

  // shadow row sets as the tiles would hold them
  logic [63:0] shadow [NTILES][ROW_WORDS];
  logic [ROW_WORDS-1:0] loaded [NTILES];
  int load_words = 0;

  always @(posedge clk) begin
    if (rst_n && ld_valid != '0) begin
      if (!$onehot(ld_valid)) fail($sformatf("ld_valid %b not one-hot", ld_valid));
      if (ld_addr >= ROW_ADDR_BITS'(ROW_WORDS)) fail($sformatf("ld_addr %0d", ld_addr));
      if (bc_valid && bc_swap) fail("load in the swap cycle");
      for (int t = 0; t < NTILES; t++) begin
        if (ld_valid[t] && ld_addr < ROW_ADDR_BITS'(ROW_WORDS)) begin
          shadow[t][ld_addr] <= ld_data;
          loaded[t][ld_addr] <= 1'b1;
        end
      end
      load_words++;
    end
  end

  // broadcast and key record check
  int   expected = 1;
  int   key_start = 1;
  int   slices_seen = 0;
  int   keys_skipped = 0;
  int   first_slice_cycle = -1;
  int   last_slice_cycle = -1;
  logic previous_valid = 1'b0;
  logic [2:0] previous_slice = 3'd7;

  function automatic logic [287:0] expected_slice(int index);
    return index <= slice_count ? slices[index] : '0;
  endfunction

  function automatic logic slice_matches(int index);
    logic [287:0] e;
    e = expected_slice(index);
    return e[127:0] == bc_k && e[255:128] == bc_v && e[271:256] == bc_key && e[284] == bc_swap;
  endfunction

  task automatic check_rows(int group_id);
    for (int t = 0; t < NTILES; t++) begin
      if (loaded[t] != '1) fail($sformatf("tile %0d swaps with words %b unloaded", t, ~loaded[t]));
      for (int w = 0; w < ROW_WORDS; w++) begin
        if (shadow[t][w] !== rows[1 + (group_id * NTILES + t) * ROW_WORDS + w]) begin
          fail($sformatf("group %0d tile %0d word %0d is %h, expected %h", group_id, t, w,
                         shadow[t][w], rows[1 + (group_id * NTILES + t) * ROW_WORDS + w]));
        end
      end
      loaded[t] = '0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (key_valid && !(bc_valid && bc_slice == 3'd0)) fail("key record without slice 0");
      if (bc_valid) begin
        logic [287:0] e;
        if (bc_slice == 3'd0) begin
          // an aborted job's keys are optional, and once one is missed all of them are
          while (expected <= slice_count && expected_slice(expected)[287] && !slice_matches(expected)) begin
            expected += SLICES;
            keys_skipped++;
          end
          key_start = expected;
          if (!key_valid) fail("slice 0 without a key record");
        end
        if (expected > slice_count) begin
          fail($sformatf("slice beyond the %0d expected", slice_count));
        end else begin
          e = expected_slice(expected);
          if (int'(bc_slice) != expected - key_start) fail($sformatf("slice %0d, expected %0d", bc_slice, expected - key_start));
          if (!slice_matches(expected)) begin
            fail($sformatf("slice %0d: key %h swap %b k %h v %h, expected key %h swap %b k %h v %h", expected,
                           bc_key, bc_swap, bc_k, bc_v, e[271:256], e[284], e[127:0], e[255:128]));
          end
          if (bc_slice == 3'd0) begin
            if (key_first !== e[286]) fail($sformatf("key_first %b, expected %b at slice %0d", key_first, e[286], expected));
            if (!abort_seen && key_clear_error !== (e[285] && int'(e[283:280]) >= cleared_jobs)) begin
              fail($sformatf("key_clear_error %b, expected %b at slice %0d", key_clear_error,
                             e[285] && int'(e[283:280]) >= cleared_jobs, expected));
            end
            if (bc_swap) check_rows(int'(e[279:272]));
          end
        end
        if (bc_slice != 3'd0 && !(previous_valid && previous_slice == bc_slice - 3'd1)) begin
          fail("slices of a key not in consecutive cycles");
        end
        expected++;
        slices_seen++;
        if (first_slice_cycle < 0) first_slice_cycle = cycle;
        last_slice_cycle = cycle;
      end else if (previous_valid && previous_slice != 3'(SLICES - 1)) begin
        fail("gap inside a key");
      end
      previous_valid = bc_valid;
      if (bc_valid) previous_slice = bc_slice;
    end
  end

  // Mandatory slices left once the stream is drained mean a hang.
  function automatic int mandatory_left();
    int count = 0;
    for (int i = expected; i <= slice_count; i++) begin
      if (!slices[i][287]) count++;
    end
    return count;
  endfunction

  // Core reset in mid-traffic: the cut job's keys are all optional, and the
  // stream resumes at the next job's first entry in the first cycle after it.
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (rd_ready || bc_valid || ld_valid != '0 || key_valid) fail("port active in reset");
    repeat (2) @(negedge clk);
    taken = resume;
    arrived = resume + 1;
    credit_due.delete();
    outstanding = 0;
    while (expected <= slice_count && slices[expected][287]) begin
      expected++;
    end
    key_start = expected;
    previous_valid = 1'b0;
    for (int t = 0; t < NTILES; t++) loaded[t] = '0;
    rst_n = 1'b1;
    $display("core reset at cycle %0d, stream resumes at entry %0d", reset_at, resume);
  endtask

  initial begin
    int idle;
    int gaps;

    for (int t = 0; t < NTILES; t++) loaded[t] = '0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    idle = 0;
    while (idle < 2000 && cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
      if (cycle == reset_at) core_reset();
      if (bc_valid || ld_valid != '0 || taken < entry_count) idle = 0;
      else idle++;
    end
    if (cycle >= WATCHDOG_CYCLES) fail("watchdog: the run did not drain");

    if (taken != entry_count) fail($sformatf("%0d of %0d entries taken", taken, entry_count));
    if (mandatory_left() != 0) fail($sformatf("%0d expected slices never sent", mandatory_left()));
    if (abort_pulses != abort_markers) fail($sformatf("%0d abort pulses for %0d markers", abort_pulses, abort_markers));
    if (outstanding != 0 || credit_due.size() != 0) fail("credits not all returned");

    gaps = last_slice_cycle - first_slice_cycle + 1 - slices_seen;
    $display("%0d slices, %0d optional keys not sent, %0d load words, %0d cycles from first to last slice, %0d idle",
             slices_seen, keys_skipped, load_words, last_slice_cycle - first_slice_cycle + 1, gaps);
    if (test_name == "sustained" && pace != "random" && credit_mode == "fixed") begin
      if (gaps != 0) fail($sformatf("%0d idle cycles in the sustained run", gaps));
    end

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
