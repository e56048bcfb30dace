// Feeder: sequences passes and groups, broadcasts K/V slices and loads the tiles
//
// Two job slots, indexed by the job bit, hold the constants of the running
// job and of the next one, and the divider fills in k once a job. The loader
// copies the next ready Q group into every tile's shadow row set while the
// current group computes. The issuer sends one slice a cycle, starting a key
// only with a collector credit in hand, and swaps in the loaded group with
// slice 0 of its first key, so groups, passes and jobs follow without a gap.
module kab_feeder
  import kab_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // job constants
  input  logic                     config_valid,
  input  logic                     config_job,
  input  logic [31:0]              config_c,
  input  logic [31:0]              config_scale,
  input  logic                     config_causal,
  input  logic [15:0]              config_kv_blocks,
  input  logic [15:0]              config_groups,
  input  logic                     config_clear_error,
  output logic [1:0]               job_busy,
  input  logic                     abort_kill,
  input  logic                     abort_job,
  input  logic                     abort_seen,

  // K/V halves
  input  logic                     kv_ready,
  output logic                     kv_reading,
  output logic                     kv_release,
  output logic                     kv_read_enable,
  output logic [5:0]               kv_read_key,
  output logic [SLICE_BITS-1:0]    kv_read_slice,
  input  logic [W*16-1:0]          kv_read_k,
  input  logic [W*16-1:0]          kv_read_v,

  // Q groups
  input  logic                     q_ready,
  input  logic                     q_job,
  output logic                     q_release,
  output logic                     q_read_enable,
  output logic [5:0]               q_read_address,
  input  logic [255:0]             q_read_data,
  output logic [2:0]               q_row,
  input  logic [31:0]              q_row_l,
  input  logic [31:0]              q_row_d,
  input  logic [15:0]              q_position,

  // broadcast
  output logic                     bc_valid,
  output logic [2:0]               bc_slice,
  output logic [W*16-1:0]          bc_k,
  output logic [W*16-1:0]          bc_v,
  output logic [15:0]              bc_key,
  output logic                     bc_swap,

  // load lane
  output logic [NTILES-1:0]        ld_valid,
  output logic [ROW_ADDR_BITS-1:0] ld_addr,
  output logic [63:0]              ld_data,

  // key records
  output logic                     key_valid,
  output logic                     key_first,
  output logic                     key_clear_error,
  input  logic                     key_credit
);

  localparam int CREDIT_BITS = $clog2(COLLECTOR_KEYS + 1);
  localparam int LAST_WORD = ROW_WORDS - 1;

  // job slots
  logic [1:0]        slot_valid;
  logic [1:0]        slot_k_valid;
  logic [1:0][31:0]  slot_c;
  logic [1:0][31:0]  slot_scale;
  logic [1:0]        slot_causal;
  logic [1:0][15:0]  slot_kv_blocks;
  logic [1:0][15:0]  slot_groups;
  logic [1:0]        slot_clear_error;
  logic [1:0][31:0]  slot_k;
  logic              job_done;
  logic              done_job;

  // divider
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic        divide_slot;
  logic        divide_next_slot;
  logic        divide_rst_n;
  logic [31:0] divide_result;
  logic [1:0]  slot_needs_k;

  assign slot_needs_k = slot_valid & ~slot_k_valid;
  assign divide_next_slot = !slot_needs_k[0];
  assign divide_start = !divide_busy && !divide_done && slot_needs_k != '0 && !abort_kill;

  // A kill of the slot being divided restarts the divider for the next job.
  assign divide_rst_n = rst_n && !(abort_kill && abort_job == divide_slot);

  kab_fp32_div u_divider (
    .clk(clk),
    .rst_n(divide_rst_n),
    .test_enable(test_enable),
    .start(divide_start),
    .scale(slot_scale[divide_next_slot]),
    .cap(slot_c[divide_next_slot]),
    .busy(divide_busy),
    .done(divide_done),
    .result(divide_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_k_valid <= '0;
      divide_slot <= 1'b0;
    end else begin
      if (divide_start) begin
        divide_slot <= divide_next_slot;
      end
      if (divide_done) begin
        slot_k_valid[divide_slot] <= 1'b1;
      end
      if (config_valid) begin
        slot_valid[config_job] <= 1'b1;
        slot_k_valid[config_job] <= 1'b0;
      end
      if (job_done) begin
        slot_valid[done_job] <= 1'b0;
      end
      if (abort_kill) begin
        slot_valid[abort_job] <= 1'b0;
        slot_k_valid[abort_job] <= 1'b0;
      end
    end
  end

  // Only a job whose CONFIG came after the latest abort may clear out_error,
  // so every abort, with or without an open job, drops the flag of the jobs
  // already in the slots. A CONFIG in the same cycle is newer and keeps its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_clear_error <= '0;
    end else begin
      if (abort_seen) begin
        slot_clear_error <= '0;
      end
      if (config_valid) begin
        slot_clear_error[config_job] <= config_clear_error;
      end
    end
  end

  assign job_busy = slot_valid;

  for (genvar j = 0; j < 2; j++) begin : g_slot
    logic        config_clk;
    logic        k_clk;
    logic [31:0] c_bits;
    logic [31:0] scale_bits;
    logic        causal_bit;
    logic [15:0] kv_blocks_bits;
    logic [15:0] groups_bits;
    logic [31:0] k_bits;

    kab_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_valid && config_job == 1'(j)),
      .test_enable(test_enable),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      c_bits <= config_c;
      scale_bits <= config_scale;
      causal_bit <= config_causal;
      kv_blocks_bits <= config_kv_blocks;
      groups_bits <= config_groups;
    end

    kab_clock_gate u_k_gate (
      .clk(clk),
      .enable(divide_done && divide_slot == 1'(j)),
      .test_enable(test_enable),
      .gated_clk(k_clk)
    );

    always_ff @(posedge k_clk) begin
      k_bits <= divide_result;
    end

    assign slot_c[j] = c_bits;
    assign slot_scale[j] = scale_bits;
    assign slot_causal[j] = causal_bit;
    assign slot_kv_blocks[j] = kv_blocks_bits;
    assign slot_groups[j] = groups_bits;
    assign slot_k[j] = k_bits;
  end

  // loader control
  logic       load_active;
  logic [2:0] load_tile;
  logic [5:0] load_word;
  logic       load_job;
  logic       load_kill;
  logic       load_start;
  logic       load_done;
  logic       stage1_valid;
  logic [2:0] stage1_tile;
  logic [5:0] stage1_word;
  logic       stage2_valid;
  logic [2:0] stage2_tile;
  logic [5:0] stage2_word;
  logic       next_valid;
  logic       next_job;
  logic       next_kill;
  logic       group_start;

  assign load_kill = abort_kill && load_job == abort_job;
  assign load_start = !load_active && !stage1_valid && !stage2_valid && !next_valid
                      && q_ready && slot_valid[q_job] && slot_k_valid[q_job] && !abort_kill;
  assign load_done = stage2_valid && stage2_tile == 3'(NTILES - 1) && stage2_word == 6'(LAST_WORD)
                     && !load_kill;
  assign next_kill = abort_kill && next_job == abort_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_tile <= '0;
      load_word <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        load_tile <= '0;
        load_word <= '0;
      end else if (load_active) begin
        if (load_word == 6'(LAST_WORD)) begin
          load_word <= '0;
          load_tile <= load_tile + 3'd1;
          if (load_tile == 3'(NTILES - 1)) begin
            load_active <= 1'b0;
          end
        end else begin
          load_word <= load_word + 6'd1;
        end
      end
      stage1_valid <= load_active;
      stage2_valid <= stage1_valid;
      if (load_kill) begin
        load_active <= 1'b0;
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end

      if (load_done) begin
        next_valid <= 1'b1;
      end else if (group_start || next_kill) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Q/dO reads, one 256-bit word for every four load words
  assign q_read_enable = load_active && load_word < 6'd32 && load_word[1:0] == 2'd0 && !load_kill;
  assign q_read_address = {load_tile, load_word[4:2]};
  assign q_release = load_done;

  // loader position in its job
  logic [15:0] load_pass;
  logic [15:0] load_group;
  logic        load_last_in_pass;
  logic        load_last_in_job;

  assign load_last_in_pass = load_group == slot_groups[load_job] - 16'd1;
  assign load_last_in_job = load_last_in_pass && load_pass == slot_kv_blocks[load_job] - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || load_kill) begin
      load_pass <= '0;
      load_group <= '0;
    end else if (load_done) begin
      if (load_last_in_job) begin
        load_pass <= '0;
        load_group <= '0;
      end else if (load_last_in_pass) begin
        load_pass <= load_pass + 16'd1;
        load_group <= '0;
      end else begin
        load_group <= load_group + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_job <= 1'b0;
    end else if (load_start) begin
      load_job <= q_job;
    end
  end

  // loader pipeline
  logic pipe_clk;

  kab_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(load_active || stage1_valid),
    .test_enable(test_enable),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage1_tile <= load_tile;
    stage1_word <= load_word;
    stage2_tile <= stage1_tile;
    stage2_word <= stage1_word;
  end

  // row set words
  logic [63:0] word_value;
  logic [15:0] query_position;

  assign q_row = stage2_tile;
  assign query_position = q_position + 16'(stage2_tile);

  always_comb begin
    if (stage2_word < 6'd32) begin
      word_value = q_read_data[64*stage2_word[1:0] +: 64];
    end else if (stage2_word == 6'd32) begin
      word_value = {q_row_d, q_row_l};
    end else if (stage2_word == 6'd33) begin
      word_value = {slot_k[load_job], slot_c[load_job]};
    end else begin
      word_value = {15'd0, slot_causal[load_job], query_position, slot_scale[load_job]};
    end
  end

  // load lane outputs
  logic lane_clk;
  logic load_word_valid;

  assign load_word_valid = stage2_valid && !load_kill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= load_word_valid ? NTILES'(1) << stage2_tile : '0;
    end
  end

  kab_clock_gate u_lane_gate (
    .clk(clk),
    .enable(load_word_valid),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    ld_addr <= stage2_word;
    ld_data <= word_value;
  end

  // next group, ready to swap in; key positions need only the pass modulo 1024
  logic        next_clk;
  logic [9:0]  next_pass;
  logic        next_first;
  logic        next_last_in_pass;
  logic        next_last_in_job;

  kab_clock_gate u_next_gate (
    .clk(clk),
    .enable(load_done),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_job <= load_job;
    next_pass <= load_pass[9:0];
    next_first <= load_pass == '0 && load_group == '0;
    next_last_in_pass <= load_last_in_pass;
    next_last_in_job <= load_last_in_job;
  end

  // issuer
  logic                    cur_active;
  logic                    cur_aborted;
  logic                    cur_job;
  logic [9:0]              cur_pass;
  logic                    cur_last_in_pass;
  logic                    cur_last_in_job;
  logic [5:0]              key;
  logic [SLICE_BITS-1:0]   slice;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    cur_kill;
  logic                    in_key;
  logic                    key_start;
  logic                    key_end;
  logic                    group_end;
  logic                    stop;
  logic                    issue;
  logic                    credit_taken;

  assign cur_kill = abort_kill && cur_active && cur_job == abort_job;
  assign in_key = slice != '0;
  assign stop = cur_active && !in_key && cur_kill;
  assign group_start = !cur_active && next_valid && kv_ready && credits != '0 && !next_kill;
  assign key_start = group_start || (cur_active && !in_key && !cur_kill && credits != '0);
  assign issue = in_key || key_start;
  assign key_end = in_key && slice == SLICE_BITS'(SLICES - 1);
  assign group_end = key_end && (key == 6'(KEYS - 1) || cur_aborted || cur_kill);
  assign kv_release = (group_end && (cur_last_in_pass || cur_aborted || cur_kill)) || stop;
  assign job_done = group_end && cur_last_in_job && !cur_aborted && !cur_kill;
  assign done_job = cur_job;
  assign credit_taken = key_start;
  assign kv_reading = cur_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      cur_aborted <= 1'b0;
      key <= '0;
      slice <= '0;
      credits <= CREDIT_BITS'(COLLECTOR_KEYS);
    end else begin
      if (group_start) begin
        cur_active <= 1'b1;
        key <= '0;
      end else if (group_end || stop) begin
        cur_active <= 1'b0;
        cur_aborted <= 1'b0;
      end else if (in_key && cur_kill) begin
        cur_aborted <= 1'b1;
      end
      if (key_end) begin
        key <= key + 6'd1;
      end
      if (issue) begin
        slice <= slice + SLICE_BITS'(1);
      end
      credits <= credits - CREDIT_BITS'(credit_taken) + CREDIT_BITS'(key_credit);
    end
  end

  // current group
  logic group_clk;

  kab_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_start),
    .test_enable(test_enable),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    cur_job <= next_job;
    cur_pass <= next_pass;
    cur_last_in_pass <= next_last_in_pass;
    cur_last_in_job <= next_last_in_job;
  end

  // slice reads
  logic [9:0]  issue_pass;
  logic [5:0]  issue_key;
  logic        issue_job;

  assign issue_pass = group_start ? next_pass : cur_pass;
  assign issue_key = group_start ? '0 : key;
  assign issue_job = group_start ? next_job : cur_job;
  assign kv_read_enable = issue;
  assign kv_read_key = issue_key;
  assign kv_read_slice = slice;

  // broadcast pipeline, matched to the buffer's two read cycles
  logic        issue_valid;
  logic        issue_record;
  logic [2:0]  issue_slice;
  logic [15:0] issue_position;
  logic        issue_swap;
  logic        issue_first;
  logic        issue_clear;
  logic        issue_clk;
  logic        broadcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_record <= 1'b0;
      bc_valid <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_record <= key_start;
      bc_valid <= issue_valid;
      key_valid <= issue_record;
    end
  end

  // A key still in this pipeline when an abort is seen loses its clear flag
  // as well, because the collector cancels only keys recorded up to the abort.
  kab_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slice <= 3'(slice);
    issue_position <= {issue_pass, issue_key};
    issue_swap <= group_start;
    issue_first <= group_start && next_first;
    issue_clear <= slot_clear_error[issue_job] && !abort_seen;
  end

  kab_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_enable),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_slice <= issue_slice;
    bc_key <= issue_position;
    bc_swap <= issue_swap;
    key_first <= issue_first;
    key_clear_error <= issue_clear && !abort_seen;
  end

  assign bc_k = kv_read_k;
  assign bc_v = kv_read_v;

endmodule
