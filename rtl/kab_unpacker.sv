// Stream unpacker: AXI4-Stream slave, packet and job checks, FIFO write
//
// Beats go from the port into a two-entry skid, and s_axis_tready is
// registered from the skid's fill, so a beat can still arrive in the cycle
// after the head stalls. The head beat is checked against its packet's
// length and against the open job's counts (legal order rules 1 to 4), and
// written to the stream FIFO as a header or data entry. An error writes one
// abort marker in place of the offending beat and drops every later beat up
// to a complete CONFIG, even while the FIFO is full.
module kab_unpacker
  import kab_pkg::*;
(
  input  logic         clk,
  input  logic         test_enable,
  input  logic         position_reset,
  input  logic         hold,
  input  logic         stream_enable,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         fifo_write,
  output logic [255:0] fifo_data,
  output logic [1:0]   fifo_tag,
  output logic         fifo_last,
  input  logic         fifo_full
);

  // port position
  // A core reset alone keeps this, so the rest of an open packet can be
  // dropped through its TLAST when the stream resumes.
  logic accept;
  logic port_open;
  logic drop_rest;
  logic take;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign take = accept && !drop_rest;

  always_ff @(posedge clk) begin
    if (position_reset) begin
      port_open <= 1'b0;
    end else if (accept) begin
      port_open <= !s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      drop_rest <= port_open;
    end else if (accept && s_axis_tlast) begin
      drop_rest <= 1'b0;
    end
  end

  // skid
  // The head entry is read by the checks straight from its flops. A beat
  // goes to the head when the head is free, else to the spare, and the spare
  // moves up when the head is taken.
  logic [255:0] head_data;
  logic         head_last;
  logic [255:0] spare_data;
  logic         spare_last;
  logic         head_valid;
  logic         spare_valid;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign skid_count = {1'b0, head_valid} + {1'b0, spare_valid};
  assign skid_count_next = skid_count + 2'(take) - 2'(pop);
  assign head_load = (!head_valid || pop) && (spare_valid || take);
  assign spare_load = take && (spare_valid || (head_valid && !pop));

  kab_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : s_axis_tdata;
    head_last <= spare_valid ? spare_last : s_axis_tlast;
  end

  kab_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= skid_count_next != 2'd0;
      spare_valid <= skid_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    s_axis_tready <= stream_enable && (skid_count_next <= 2'd1);
  end

  // parser state
  logic        discard;
  logic        in_packet;
  logic        packet_is_group;
  logic        job_active;
  logic        marker_pending;
  logic        marker_last;
  logic [6:0]  beat_count;
  logic [15:0] kv_blocks;
  logic [15:0] groups;
  logic [15:0] block_next;
  logic [2:0]  chunk_next;
  logic [15:0] group_pass;
  logic [15:0] group_index;
  logic [1:0]  groups_taken;
  logic [15:0] pass_back1;
  logic [15:0] pass_back2;

  // job counts
  // Rule 3 is block_next <= group_pass + 1, and rule 4 is that the job's
  // group before last has its block complete (block_next > pass_back2).
  // Both use the counts before this packet is taken.
  logic job_open;
  logic chunk_allowed;
  logic group_allowed;

  assign job_open = job_active && !((block_next == kv_blocks) && (group_pass == kv_blocks));
  assign chunk_allowed = job_open
                      && (block_next != kv_blocks)
                      && ({1'b0, block_next} <= {1'b0, group_pass} + 17'd1);
  assign group_allowed = job_open
                      && (group_pass != kv_blocks)
                      && (!groups_taken[1] || (block_next > pass_back2));

  // header checks
  // A cap of 4096 (2^12) has exponent field 139, the first one refused.
  localparam logic [7:0] CAP_EXPONENT_LIMIT = 8'd139;

  function automatic logic config_ok(logic [3:0] packet_type, logic [31:0] signature, logic cap_sign,
                                     logic [7:0] cap_exponent, logic [7:0] scale_exponent, logic [15:0] blocks,
                                     logic [15:0] group_count, logic last);
    return (packet_type == PKT_CONFIG)
        && (signature == CONFIG_SIGNATURE)
        && last
        && !cap_sign
        && (cap_exponent != 8'd0)
        && (cap_exponent < CAP_EXPONENT_LIMIT)
        && (scale_exponent != 8'hFF)
        && (blocks != 16'd0)
        && (group_count != 16'd0);
  endfunction

  function automatic logic header_bad(logic [3:0] packet_type, logic last, logic good_config,
                                      logic chunks_allowed, logic groups_allowed,
                                      logic [15:0] block_field, logic [2:0] chunk_field,
                                      logic [15:0] block, logic [2:0] chunk);
    case (packet_type)
      PKT_CONFIG:   return !good_config;
      PKT_KV_CHUNK: return last || !chunks_allowed || (block_field != block) || (chunk_field != chunk);
      PKT_Q_GROUP:  return last || !groups_allowed;
      default:      return 1'b1;
    endcase
  endfunction

  logic [3:0] head_type;
  logic       complete_config;
  logic       head_config_ok;
  logic       header_error;

  assign head_type = head_data[3:0];
  assign complete_config = (head_type == PKT_CONFIG) && (head_data[255:224] == CONFIG_SIGNATURE) && head_last;
  assign head_config_ok = config_ok(head_type, head_data[255:224], head_data[63], head_data[62:55],
                                    head_data[94:87], head_data[143:128], head_data[159:144], head_last);
  assign header_error = header_bad(head_type, head_last, head_config_ok, chunk_allowed, group_allowed,
                                   head_data[47:32], head_data[18:16], block_next, chunk_next);

  // beat classification
  logic [6:0] last_index;
  logic expected_last;
  logic length_error;
  logic head_drop;
  logic error;
  logic restart;
  logic beat_ok;
  logic beat_write;
  logic marker_request;
  logic marker_write;

  assign last_index = packet_is_group ? 7'(Q_GROUP_BEATS - 2) : 7'(KV_CHUNK_BEATS - 2);
  assign expected_last = beat_count == last_index;
  assign length_error = head_last != expected_last;

  // spare beat
  // With the FIFO full and a data beat of the open job waiting at the head,
  // an error in the beat behind it aborts the job at once. The waiting beat
  // is dropped and the port keeps moving while the marker waits for space.
  // The last beat of a complete job is never dropped.
  logic spare_config_ok;
  logic spare_header_error;
  logic spare_length_error;
  logic spare_error;
  logic cut_short;

  assign spare_config_ok = config_ok(spare_data[3:0], spare_data[255:224], spare_data[63], spare_data[62:55],
                                     spare_data[94:87], spare_data[143:128], spare_data[159:144], spare_last);
  assign spare_header_error = header_bad(spare_data[3:0], spare_last, spare_config_ok, chunk_allowed, group_allowed,
                                         spare_data[47:32], spare_data[18:16], block_next, chunk_next);
  assign spare_length_error = spare_last != ((beat_count + 7'd1) == last_index);
  assign spare_error = head_last ? (spare_header_error || spare_config_ok) : spare_length_error;
  assign cut_short = spare_valid && in_packet && fifo_full && !(head_last && !job_open) && spare_error;

  assign head_drop = head_valid && discard && !complete_config;
  assign error = head_valid && !head_drop && (in_packet ? (length_error || cut_short) : header_error);

  // A good CONFIG inside an open job aborts that job and then starts the
  // next one, so it stays at the head for one cycle behind the marker.
  assign restart = head_valid && !head_drop && !in_packet && !header_error && (head_type == PKT_CONFIG) && job_open;
  assign beat_ok = head_valid && !head_drop && !error && !restart;

  // Markers with nothing written between them are merged into one.
  assign marker_request = marker_pending || ((error || restart) && !marker_last);
  assign marker_write = marker_request && !fifo_full;
  assign beat_write = beat_ok && !marker_pending && !fifo_full;
  assign pop = head_drop || error || beat_write;

  // FIFO write
  assign fifo_write = marker_write || beat_write;
  assign fifo_data = head_data;
  assign fifo_tag = marker_write ? TAG_ABORT : (in_packet ? TAG_DATA : TAG_HEADER);
  assign fifo_last = marker_write || head_last;

  // parser control
  logic config_write;
  logic chunk_write;
  logic group_write;
  logic data_write;

  assign config_write = beat_write && !in_packet && (head_type == PKT_CONFIG);
  assign chunk_write = beat_write && !in_packet && (head_type == PKT_KV_CHUNK);
  assign group_write = beat_write && !in_packet && (head_type == PKT_Q_GROUP);
  assign data_write = beat_write && in_packet;

  always_ff @(posedge clk) begin
    if (hold) begin
      discard <= 1'b0;
      in_packet <= 1'b0;
      job_active <= 1'b0;
      marker_pending <= 1'b0;
      marker_last <= 1'b0;
    end else begin
      marker_pending <= marker_request && fifo_full;

      if (marker_write) begin
        marker_last <= 1'b1;
      end else if (beat_write) begin
        marker_last <= 1'b0;
      end

      if (error) begin
        discard <= 1'b1;
        in_packet <= 1'b0;
        job_active <= 1'b0;
      end else if (restart) begin
        job_active <= 1'b0;
      end else if (config_write) begin
        discard <= 1'b0;
        job_active <= 1'b1;
      end else if (chunk_write || group_write) begin
        in_packet <= 1'b1;
        packet_is_group <= group_write;
      end else if (data_write && head_last) begin
        in_packet <= 1'b0;
      end
    end
  end

  // job constants
  logic constants_clk;

  kab_clock_gate u_constants_gate (
    .clk(clk),
    .enable(config_write),
    .test_enable(test_enable),
    .gated_clk(constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    kv_blocks <= head_data[143:128];
    groups <= head_data[159:144];
  end

  // chunk count
  logic chunk_count_clk;

  kab_clock_gate u_chunk_count_gate (
    .clk(clk),
    .enable(config_write || chunk_write),
    .test_enable(test_enable),
    .gated_clk(chunk_count_clk)
  );

  always_ff @(posedge chunk_count_clk) begin
    if (config_write) begin
      block_next <= 16'd0;
      chunk_next <= 3'd0;
    end else begin
      chunk_next <= chunk_next + 3'd1;
      if (chunk_next == 3'd7) begin
        block_next <= block_next + 16'd1;
      end
    end
  end

  // group count
  logic group_count_clk;

  kab_clock_gate u_group_count_gate (
    .clk(clk),
    .enable(config_write || group_write),
    .test_enable(test_enable),
    .gated_clk(group_count_clk)
  );

  always_ff @(posedge group_count_clk) begin
    if (config_write) begin
      group_pass <= 16'd0;
      group_index <= 16'd0;
    end else if (group_index == groups - 16'd1) begin
      group_pass <= group_pass + 16'd1;
      group_index <= 16'd0;
    end else begin
      group_index <= group_index + 16'd1;
    end
  end

  // passes of the last two groups
  always_ff @(posedge group_count_clk) begin
    if (config_write) begin
      groups_taken <= 2'd0;
    end else begin
      if (!groups_taken[1]) begin
        groups_taken <= groups_taken + 2'd1;
      end
      pass_back2 <= pass_back1;
      pass_back1 <= group_pass;
    end
  end

  // beat count
  logic beat_count_clk;

  kab_clock_gate u_beat_count_gate (
    .clk(clk),
    .enable(chunk_write || group_write || data_write),
    .test_enable(test_enable),
    .gated_clk(beat_count_clk)
  );

  always_ff @(posedge beat_count_clk) begin
    if (data_write) begin
      beat_count <= beat_count + 7'd1;
    end else begin
      beat_count <= 7'd0;
    end
  end

endmodule
