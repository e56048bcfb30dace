// Stager: reads the stream FIFO and fills the K/V halves and the Q/dO buffers
//
// Every FIFO entry is taken into one register and decoded there. A CONFIG
// hands its constants to the feeder, a K/V chunk claims the next half and a
// Q group the next Q/dO buffer, and a packet's buffer is handed to the
// feeder at its rd_last entry. The fabric side has already checked every
// packet, and a broken one is cut off by an abort marker. Each buffer carries
// the bit of its job, so the marker empties only the open job's buffers while
// an earlier job finishes.
module kab_stager
  import kab_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // stream FIFO read port
  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [255:0]          rd_data,
  input  logic [1:0]            rd_tag,
  input  logic                  rd_last,

  // aborts
  output logic                  abort_seen,
  output logic                  abort_kill,
  output logic                  abort_job,

  // job constants
  output logic                  config_valid,
  output logic                  config_job,
  output logic [31:0]           config_c,
  output logic [31:0]           config_scale,
  output logic                  config_causal,
  output logic [15:0]           config_kv_blocks,
  output logic [15:0]           config_groups,
  output logic                  config_clear_error,
  input  logic [1:0]            job_busy,

  // K/V halves
  output logic                  kv_ready,
  input  logic                  kv_reading,
  input  logic                  kv_release,
  input  logic                  kv_read_enable,
  input  logic [5:0]            kv_read_key,
  input  logic [SLICE_BITS-1:0] kv_read_slice,
  output logic [W*16-1:0]       kv_read_k,
  output logic [W*16-1:0]       kv_read_v,

  // Q groups
  output logic                  q_ready,
  output logic                  q_job,
  input  logic                  q_release,
  input  logic                  q_read_enable,
  input  logic [5:0]            q_read_address,
  output logic [255:0]          q_read_data,
  input  logic [2:0]            q_row,
  output logic [31:0]           q_row_l,
  output logic [31:0]           q_row_d,
  output logic [15:0]           q_position
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL
  } buffer_state_t;

  typedef enum logic [1:0] {
    HEADER,
    CHUNK,
    GROUP
  } mode_t;

  // entry register
  logic         held_valid;
  logic [1:0]   held_tag;
  logic         held_last;
  logic [255:0] held_data;
  logic         consume;
  logic         take_entry;
  logic         entry_clk;

  assign rd_ready = rst_n && (!held_valid || consume);
  assign take_entry = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (take_entry) begin
      held_valid <= 1'b1;
    end else if (consume) begin
      held_valid <= 1'b0;
    end
  end

  kab_clock_gate u_entry_gate (
    .clk(clk),
    .enable(take_entry),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    held_tag <= rd_tag;
    held_last <= rd_last;
    held_data <= rd_data;
  end

  // entry decode
  logic        is_abort;
  logic        is_header;
  logic [3:0]  packet_type;
  logic [2:0]  header_chunk_index;
  logic [15:0] header_position;

  assign is_abort = held_tag == TAG_ABORT;
  assign is_header = held_tag == TAG_HEADER;
  assign packet_type = held_data[3:0];
  assign header_chunk_index = held_data[18:16];
  assign header_position = held_data[47:32];

  // parse state and job state
  mode_t                   mode;
  logic [6:0]              beat;
  logic [2:0]              chunk;
  logic                    job_bit;
  logic                    job_open;
  logic                    after_abort;
  logic                    abort_pending;
  buffer_state_t [1:0]     kv_state;
  logic [1:0]              kv_tag;
  logic                    kv_write;
  logic                    kv_read;
  buffer_state_t [1:0]     q_state;
  logic [1:0]              q_tag;
  logic                    q_write;
  logic                    q_read;

  mode_t                   mode_next;
  logic [6:0]              beat_next;
  logic                    job_bit_next;
  logic                    job_open_next;
  logic                    after_abort_next;
  buffer_state_t [1:0]     kv_state_next;
  logic [1:0]              kv_tag_next;
  logic                    kv_write_next;
  logic                    kv_read_next;
  buffer_state_t [1:0]     q_state_next;
  logic [1:0]              q_tag_next;
  logic                    q_write_next;
  logic                    q_read_next;

  // job counters
  logic [15:0] groups;
  logic [15:0] group_count;
  logic [15:0] blocks_left;
  logic [15:0] passes_left;

  // packet events
  logic header_config;
  logic header_chunk;
  logic header_chunk_claim;
  logic header_group;
  logic in_header;
  logic packet_end;
  logic block_done;
  logic group_done;
  logic last_group;
  logic pass_done;
  logic accept_config;
  logic claim_half;
  logic claim_buffer;
  logic take_abort;
  logic kv_write_enable;
  logic q_write_enable;
  logic l_write;
  logic d_write;

  assign in_header = mode == HEADER;
  assign header_config = is_header && packet_type == PKT_CONFIG;
  assign header_chunk = is_header && packet_type == PKT_KV_CHUNK;
  assign header_chunk_claim = header_chunk && header_chunk_index == 3'd0;
  assign header_group = is_header && packet_type == PKT_Q_GROUP;

  // A legal packet whose buffer is still in use waits in the entry register.
  always_comb begin
    if (!held_valid) begin
      consume = 1'b0;
    end else if (is_abort || !in_header) begin
      consume = 1'b1;
    end else if (header_config) begin
      consume = !job_busy[!job_bit];
    end else if (header_chunk_claim) begin
      consume = kv_state[kv_write] == EMPTY;
    end else if (header_group) begin
      consume = q_state[q_write] == EMPTY;
    end else begin
      consume = 1'b1;
    end
  end

  assign take_abort = consume && is_abort;
  assign accept_config = consume && !is_abort && in_header && header_config;
  assign claim_half = consume && !is_abort && in_header && header_chunk_claim;
  assign claim_buffer = consume && !is_abort && in_header && header_group;
  assign kv_write_enable = consume && !is_abort && mode == CHUNK;
  assign q_write_enable = consume && !is_abort && mode == GROUP && beat >= 7'd2;
  assign l_write = consume && !is_abort && mode == GROUP && beat == 7'd0;
  assign d_write = consume && !is_abort && mode == GROUP && beat == 7'd1;
  assign packet_end = consume && !is_abort && !in_header && held_last;
  assign block_done = packet_end && mode == CHUNK && chunk == 3'd7;
  assign group_done = packet_end && mode == GROUP;
  assign last_group = group_count == groups - 16'd1;
  assign pass_done = group_done && last_group;

  // next state
  logic kv_keep;
  logic kv_live_one;
  logic q_live_one;

  always_comb begin
    mode_next = mode;
    beat_next = beat;
    job_bit_next = job_bit;
    job_open_next = job_open;
    after_abort_next = after_abort;
    kv_state_next = kv_state;
    kv_tag_next = kv_tag;
    kv_write_next = kv_write;
    kv_read_next = kv_read;
    q_state_next = q_state;
    q_tag_next = q_tag;
    q_write_next = q_write;
    q_read_next = q_read;
    kv_keep = 1'b0;
    kv_live_one = 1'b0;
    q_live_one = 1'b0;

    // parse
    if (consume && !is_abort) begin
      if (!in_header) begin
        beat_next = beat + 7'd1;
        if (held_last) begin
          mode_next = HEADER;
        end
      end else begin
        beat_next = '0;
        if (header_chunk) begin
          mode_next = CHUNK;
        end else if (header_group) begin
          mode_next = GROUP;
        end
      end
    end

    // jobs
    if (accept_config) begin
      job_bit_next = !job_bit;
      job_open_next = 1'b1;
      after_abort_next = 1'b0;
    end
    if ((block_done && blocks_left == 16'd1 && passes_left == 16'd0)
        || (pass_done && passes_left == 16'd1 && blocks_left == 16'd0)) begin
      job_open_next = 1'b0;
    end

    // K/V halves
    if (claim_half) begin
      kv_state_next[kv_write] = FILLING;
      kv_tag_next[kv_write] = job_bit;
    end
    if (block_done) begin
      kv_state_next[kv_write] = FULL;
      kv_write_next = !kv_write;
    end
    if (kv_release) begin
      kv_state_next[kv_read] = EMPTY;
      kv_read_next = !kv_read;
    end

    // Q/dO buffers
    if (claim_buffer) begin
      q_state_next[q_write] = FILLING;
      q_tag_next[q_write] = job_bit;
    end
    if (group_done) begin
      q_state_next[q_write] = FULL;
      q_write_next = !q_write;
    end
    if (q_release) begin
      q_state_next[q_read] = EMPTY;
      q_read_next = !q_read;
    end

    // The half that the feeder is reading stays full until the feeder has
    // sent the rest of its current key and released it.
    if (take_abort) begin
      mode_next = HEADER;
      after_abort_next = 1'b1;
      if (job_open) begin
        job_open_next = 1'b0;
        job_bit_next = !job_bit;
        for (int h = 0; h < 2; h++) begin
          kv_keep = 1'(h) == kv_read && kv_reading && !kv_release;
          if (kv_tag[h] == job_bit && !kv_keep) begin
            kv_state_next[h] = EMPTY;
          end
          if (q_tag[h] == job_bit) begin
            q_state_next[h] = EMPTY;
          end
        end
        kv_live_one = (kv_state_next[0] != EMPTY) != (kv_state_next[1] != EMPTY);
        q_live_one = (q_state_next[0] != EMPTY) != (q_state_next[1] != EMPTY);
        kv_write_next = kv_read_next ^ kv_live_one;
        q_write_next = q_read_next ^ q_live_one;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= HEADER;
      beat <= '0;
      job_bit <= 1'b1;
      job_open <= 1'b0;
      after_abort <= 1'b0;
      abort_pending <= 1'b0;
      kv_state <= {EMPTY, EMPTY};
      kv_tag <= '0;
      kv_write <= 1'b0;
      kv_read <= 1'b0;
      q_state <= {EMPTY, EMPTY};
      q_tag <= '0;
      q_write <= 1'b0;
      q_read <= 1'b0;
    end else begin
      mode <= mode_next;
      beat <= beat_next;
      job_bit <= job_bit_next;
      job_open <= job_open_next;
      after_abort <= after_abort_next;
      abort_pending <= take_abort;
      kv_state <= kv_state_next;
      kv_tag <= kv_tag_next;
      kv_write <= kv_write_next;
      kv_read <= kv_read_next;
      q_state <= q_state_next;
      q_tag <= q_tag_next;
      q_write <= q_write_next;
      q_read <= q_read_next;
    end
  end

  assign abort_seen = abort_pending;
  assign abort_kill = take_abort && job_open;
  assign abort_job = job_bit;

  // job counters
  logic counter_clk;
  logic header_clk;

  kab_clock_gate u_counter_gate (
    .clk(clk),
    .enable(accept_config || block_done || group_done),
    .test_enable(test_enable),
    .gated_clk(counter_clk)
  );

  // The counter clock runs only for a CONFIG, a block's last chunk or a
  // group's last beat, so the mode alone selects the update and the wide
  // load select stays off the entry decode.
  always_ff @(posedge counter_clk) begin
    case (mode)
      CHUNK: begin
        blocks_left <= blocks_left - 16'd1;
      end
      GROUP: begin
        group_count <= last_group ? '0 : group_count + 16'd1;
        if (last_group) begin
          passes_left <= passes_left - 16'd1;
        end
      end
      default: begin
        groups <= held_data[159:144];
        group_count <= '0;
        blocks_left <= held_data[143:128];
        passes_left <= held_data[143:128];
      end
    endcase
  end

  kab_clock_gate u_header_gate (
    .clk(clk),
    .enable(consume && is_header && in_header),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    chunk <= header_chunk_index;
  end

  // job constants to the feeder
  assign config_valid = accept_config;
  assign config_job = !job_bit;
  assign config_c = held_data[63:32];
  assign config_scale = held_data[95:64];
  assign config_causal = held_data[96];
  assign config_kv_blocks = held_data[143:128];
  assign config_groups = held_data[159:144];
  assign config_clear_error = after_abort;

  // K/V writes
  kab_kv_buffer u_kv_buffer (
    .clk(clk),
    .test_enable(test_enable),
    .write_enable(kv_write_enable),
    .write_half(kv_write),
    .write_v(beat[2]),
    .write_address({chunk, beat[5:3], beat[1:0]}),
    .write_data(held_data),
    .read_enable(kv_read_enable),
    .read_half(kv_read),
    .read_key(kv_read_key),
    .read_slice(kv_read_slice),
    .read_k(kv_read_k),
    .read_v(kv_read_v)
  );

  assign kv_ready = kv_state[kv_read] == FULL;

  // Q/dO writes
  logic [5:0] q_write_address;

  assign q_write_address = 6'(beat - 7'd2);

  kab_qdo_buffer u_qdo_buffer (
    .clk(clk),
    .test_enable(test_enable),
    .write_enable(q_write_enable),
    .write_buffer(q_write),
    .write_address(q_write_address),
    .write_data(held_data),
    .read_enable(q_read_enable),
    .read_buffer(q_read),
    .read_address(q_read_address),
    .read_data(q_read_data)
  );

  assign q_ready = q_state[q_read] == FULL;
  assign q_job = q_tag[q_read];

  // L, D and query position of each buffer
  logic [1:0][255:0] row_l;
  logic [1:0][255:0] row_d;
  logic [1:0][15:0]  row_position;

  for (genvar g = 0; g < 2; g++) begin : g_rows
    logic         l_clk;
    logic         d_clk;
    logic         position_clk;
    logic [255:0] l_bits;
    logic [255:0] d_bits;
    logic [15:0]  position_bits;

    kab_clock_gate u_l_gate (
      .clk(clk),
      .enable(l_write && q_write == 1'(g)),
      .test_enable(test_enable),
      .gated_clk(l_clk)
    );

    always_ff @(posedge l_clk) begin
      l_bits <= held_data;
    end

    kab_clock_gate u_d_gate (
      .clk(clk),
      .enable(d_write && q_write == 1'(g)),
      .test_enable(test_enable),
      .gated_clk(d_clk)
    );

    always_ff @(posedge d_clk) begin
      d_bits <= held_data;
    end

    kab_clock_gate u_position_gate (
      .clk(clk),
      .enable(claim_buffer && q_write == 1'(g)),
      .test_enable(test_enable),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_bits <= header_position;
    end

    assign row_l[g] = l_bits;
    assign row_d[g] = d_bits;
    assign row_position[g] = position_bits;
  end

  assign q_row_l = row_l[q_read][32*q_row +: 32];
  assign q_row_d = row_d[q_read][32*q_row +: 32];
  assign q_position = row_position[q_read];

endmodule
