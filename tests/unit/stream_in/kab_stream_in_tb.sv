// Unit bench of the stream input
`timescale 1ns / 10fs

module kab_stream_in_tb;
  import kab_pkg::*;

  // clocks
  // Core edges fall on multiples of 50 fs and fabric edges on whole
  // picoseconds, so reset pins move 30 fs past a picosecond and never race
  // an edge.
  localparam real FABRIC_HALF = 0.625;
  localparam real CORE_HALF = 0.45045;
  localparam real PIN_OFFSET = 0.00003;

  // reset lengths: the interface's, and the shortest that the design takes
  localparam real SPEC_RESET_NS = 30.0;
  localparam real SHORT_FABRIC_RESET_NS = 2.5;
  localparam real SHORT_CORE_RESET_NS = 1.8018;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int unsigned seed = 1;
  bit wrong_expectation = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    wrong_expectation = $test$plusargs("wrong_expectation");
    if ($test$plusargs("power_up_fabric_only")) begin
      core_rst_n = 1'b1;
    end
    $timeformat(-9, 3, " ns", 12);
    void'($urandom(seed));
  end

  initial begin
    #(0.001 * $urandom_range(1249));
    forever #(FABRIC_HALF) fabric_clk = !fabric_clk;
  end

  initial begin
    #(0.001 * $urandom_range(900));
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  // device
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         core_reset_n;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic [255:0] rd_data;
  logic [1:0]   rd_tag;
  logic         rd_last;

  kab_stream_in dut (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .core_reset_n(core_reset_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_tag(rd_tag),
    .rd_last(rd_last)
  );

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "BENCH FAIL: too many errors");
    end
  endfunction

  // expected FIFO entries
  typedef struct {
    logic [1:0]   tag;
    logic         last;
    logic [255:0] data;
  } entry_t;

  entry_t expected[$];
  int markers_expected = 0;
  int cut_beats = 0;
  int markers_read = 0;
  int entries_read = 0;

  // reference unpacker
  // It takes each accepted beat at the port and appends the FIFO entries
  // that the interface page calls for.
  bit m_port_open = 0;
  bit m_drop_rest = 0;
  bit m_discard = 0;
  bit m_in_packet = 0;
  bit m_is_group = 0;
  bit m_job_active = 0;
  bit m_marker_last = 0;
  int m_beat_count = 0;
  int m_kv_blocks = 0;
  int m_groups = 0;
  int m_block_next = 0;
  int m_chunk_next = 0;
  int m_group_pass = 0;
  int m_group_index = 0;
  int m_groups_taken = 0;
  int m_abort_groups = 0;
  int m_pass_back1 = 0;
  int m_pass_back2 = 0;

  function automatic void push_entry(logic [1:0] tag, logic last, logic [255:0] data);
    entry_t entry;
    entry.tag = tag;
    entry.last = last;
    entry.data = data;
    expected.push_back(entry);
    m_marker_last = (tag == TAG_ABORT);
  endfunction

  function automatic void push_marker();
    if (!m_marker_last) begin
      push_entry(TAG_ABORT, 1'b1, '0);
      markers_expected++;
    end
  endfunction

  function automatic void model_error();
    m_abort_groups = m_groups_taken;
    push_marker();
    m_discard = 1;
    m_in_packet = 0;
    m_job_active = 0;
  endfunction

  function automatic bit config_fields_ok(logic [255:0] data);
    logic [7:0] cap_exponent;
    logic [7:0] scale_exponent;
    cap_exponent = data[62:55];
    scale_exponent = data[94:87];
    return !data[63] && cap_exponent != 8'd0 && cap_exponent < 8'd139 && scale_exponent != 8'hFF
        && data[143:128] != 16'd0 && data[159:144] != 16'd0;
  endfunction

  function automatic void model_beat(logic [255:0] data, logic last);
    bit is_config;
    bit job_open;
    int last_index;
    is_config = data[3:0] == PKT_CONFIG && data[255:224] == CONFIG_SIGNATURE;

    if (m_discard && !(is_config && last)) begin
      return;
    end

    // data beats
    if (m_in_packet) begin
      last_index = m_is_group ? Q_GROUP_BEATS - 2 : KV_CHUNK_BEATS - 2;
      if (last != (m_beat_count == last_index)) begin
        model_error();
        return;
      end
      push_entry(TAG_DATA, last, data);
      m_beat_count++;
      if (last) begin
        m_in_packet = 0;
      end
      return;
    end

    // headers
    job_open = m_job_active && !(m_block_next == m_kv_blocks && m_group_pass == m_kv_blocks);
    case (data[3:0])
      PKT_CONFIG: begin
        if (!is_config || !last || !config_fields_ok(data)) begin
          model_error();
        end else begin
          if (job_open) begin
            push_marker();
          end
          push_entry(TAG_HEADER, 1'b1, data);
          m_discard = 0;
          m_job_active = 1;
          m_kv_blocks = int'(data[143:128]);
          m_groups = int'(data[159:144]);
          m_block_next = 0;
          m_chunk_next = 0;
          m_group_pass = 0;
          m_group_index = 0;
          m_groups_taken = 0;
        end
      end
      PKT_KV_CHUNK: begin
        if (last || !job_open || m_block_next == m_kv_blocks || int'(data[47:32]) != m_block_next
            || int'(data[18:16]) != m_chunk_next || m_block_next > m_group_pass + 1) begin
          model_error();
        end else begin
          push_entry(TAG_HEADER, 1'b0, data);
          m_in_packet = 1;
          m_is_group = 0;
          m_beat_count = 0;
          m_chunk_next++;
          if (m_chunk_next == 8) begin
            m_chunk_next = 0;
            m_block_next++;
          end
        end
      end
      PKT_Q_GROUP: begin
        if (last || !job_open || m_group_pass == m_kv_blocks
            || (m_groups_taken >= 2 && m_block_next <= m_pass_back2)) begin
          model_error();
        end else begin
          push_entry(TAG_HEADER, 1'b0, data);
          m_in_packet = 1;
          m_is_group = 1;
          m_beat_count = 0;
          m_pass_back2 = m_pass_back1;
          m_pass_back1 = m_group_pass;
          m_groups_taken++;
          m_group_index++;
          if (m_group_index == m_groups) begin
            m_group_index = 0;
            m_group_pass++;
          end
        end
      end
      default: begin
        model_error();
      end
    endcase
  endfunction

  function automatic void model_accept(logic [255:0] data, logic last);
    bit dropped;
    dropped = m_drop_rest;
    m_port_open = !last;
    if (dropped) begin
      if (last) begin
        m_drop_rest = 0;
      end
    end else begin
      model_beat(data, last);
    end
  endfunction

  // Applied in every core cycle of core_reset_n low. The wrong expectation
  // forgets the packet position, as if a core reset also reset the port.
  function automatic void model_reset();
    foreach (expected[i]) begin
      if (expected[i].tag == TAG_ABORT) begin
        markers_expected--;
      end
    end
    expected.delete();
    m_discard = 0;
    m_in_packet = 0;
    m_job_active = 0;
    m_marker_last = 0;
    if (wrong_expectation) begin
      m_port_open = 0;
    end
    m_drop_rest = m_port_open;
  endfunction

  // stream driver
  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  beat_t send_queue[$];
  int valid_percent = 100;
  int accepted = 0;
  bit [3:0] fabric_pin_history = '0;
  longint ready_low_cycles = 0;

  always @(posedge fabric_clk) begin
    beat_t beat;
    fabric_pin_history = {fabric_pin_history[2:0], !fabric_rst_n};

    if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
      model_accept(s_axis_tdata, s_axis_tlast);
      if (!core_reset_n) begin
        fail("beat accepted while the core side is in reset");
      end
      if (fabric_pin_history[3]) begin
        fail("beat accepted while the fabric side is in reset");
      end
    end

    // The synchronizer and the position register take three edges.
    if (fabric_pin_history[3]) begin
      m_port_open = 0;
    end

    if (s_axis_tvalid && !s_axis_tready && core_reset_n && fabric_rst_n) begin
      ready_low_cycles++;
    end
    if (reset_seen && !core_reset_n && s_axis_tready) begin
      fail("s_axis_tready high while the core side is in reset");
    end

    if (!s_axis_tvalid || s_axis_tready) begin
      if (send_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
        beat = send_queue.pop_front();
        s_axis_tdata <= beat.data;
        s_axis_tlast <= beat.last;
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {8{$urandom}};
        s_axis_tlast <= 1'($urandom);
      end
    end
  end

  // read port
  int ready_percent = 100;
  bit expect_config_first = 0;
  bit reset_seen = 0;

  always @(posedge core_clk) begin
    entry_t entry;
    if (!reset_seen) begin
      // nothing is judged before the power-up reset has acted
    end else if (!core_reset_n) begin
      if (rd_valid) begin
        fail("rd_valid high while core_reset_n is low");
      end
      model_reset();
    end else if ($isunknown({rd_valid, s_axis_tready})) begin
      fail("control output unknown after reset");
    end else if (rd_valid && rd_ready) begin
      entries_read++;
      if ($isunknown({rd_tag, rd_last})) begin
        fail("unknown tag or last on the read port");
      end
      if (rd_tag == TAG_ABORT) begin
        markers_read++;
      end
      if (expect_config_first) begin
        expect_config_first = 0;
        if (rd_tag != TAG_HEADER || rd_data[3:0] != PKT_CONFIG) begin
          fail("first packet after the core reset was not kept");
        end
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected entry, tag %0d", rd_tag));
      end else begin
        // With the FIFO full, the unpacker may drop the one data beat that
        // waits ahead of the offending beat, so the marker comes a beat early.
        if (rd_tag == TAG_ABORT && expected.size() >= 2 && expected[0].tag == TAG_DATA
            && expected[1].tag == TAG_ABORT) begin
          void'(expected.pop_front());
          cut_beats++;
        end
        entry = expected.pop_front();
        if (rd_tag != entry.tag || rd_last != entry.last) begin
          fail($sformatf("entry %0d: tag %0d last %0d, expected tag %0d last %0d",
                         entries_read, rd_tag, rd_last, entry.tag, entry.last));
        end else if (entry.tag != TAG_ABORT && rd_data != entry.data) begin
          fail($sformatf("entry %0d: data differs", entries_read));
        end
      end
    end
    rd_ready <= $urandom_range(99) < ready_percent;
  end

  // packets
  function automatic logic [255:0] random_beat();
    return {8{$urandom}};
  endfunction

  function automatic logic [255:0] config_header(int kv_blocks, int groups,
                                                 logic [31:0] cap = 32'h4000_0000,
                                                 logic [31:0] scale = 32'h3E00_0000,
                                                 logic [31:0] signature = CONFIG_SIGNATURE);
    logic [255:0] beat;
    beat = random_beat();
    beat[3:0] = PKT_CONFIG;
    beat[63:32] = cap;
    beat[95:64] = scale;
    beat[143:128] = 16'(kv_blocks);
    beat[159:144] = 16'(groups);
    beat[255:224] = signature;
    return beat;
  endfunction

  function automatic logic [255:0] chunk_header(int block, int chunk);
    logic [255:0] beat;
    beat = random_beat();
    beat[3:0] = PKT_KV_CHUNK;
    beat[18:16] = 3'(chunk);
    beat[47:32] = 16'(block);
    return beat;
  endfunction

  function automatic logic [255:0] group_header(int query_position);
    logic [255:0] beat;
    beat = random_beat();
    beat[3:0] = PKT_Q_GROUP;
    beat[47:32] = 16'(query_position);
    return beat;
  endfunction

  // A packet of count beats, with TLAST on beat last_at (-1 for none).
  task automatic send_packet(logic [255:0] header, int count, int last_at);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = (i == 0) ? header : random_beat();
      beat.last = (i == last_at);
      send_queue.push_back(beat);
    end
  endtask

  task automatic send_config(int kv_blocks, int groups, logic [31:0] cap = 32'h4000_0000);
    send_packet(config_header(kv_blocks, groups, cap), 1, 0);
  endtask

  task automatic send_chunk(int block, int chunk);
    send_packet(chunk_header(block, chunk), KV_CHUNK_BEATS, KV_CHUNK_BEATS - 1);
  endtask

  task automatic send_group();
    send_packet(group_header($urandom_range(65535)), Q_GROUP_BEATS, Q_GROUP_BEATS - 1);
  endtask

  task automatic send_garbage(int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = random_beat();
      beat.data[3:0] = 4'($urandom_range(2, 15));
      beat.last = $urandom_range(3) == 0;
      send_queue.push_back(beat);
    end
  endtask

  // job order
  // kind 0 is a chunk and 1 a group. The random order picks among the
  // packets that rules 3 and 4 allow next, and the other is the sustained
  // order of the interface page.
  typedef struct {
    int kind;
    int block;
    int chunk;
  } packet_t;

  function automatic packet_t chunk_packet(int block, int chunk);
    packet_t packet;
    packet.kind = 0;
    packet.block = block;
    packet.chunk = chunk;
    return packet;
  endfunction

  function automatic packet_t group_packet();
    packet_t packet;
    packet.kind = 1;
    packet.block = 0;
    packet.chunk = 0;
    return packet;
  endfunction

  function automatic void job_order(int kv_blocks, int groups, bit random_order, ref packet_t order[$]);
    int block_next = 0;
    int chunk_next = 0;
    int group_pass = 0;
    int group_index = 0;
    int pass_of_group[$];
    bit chunk_allowed;
    bit group_allowed;
    order.delete();

    if (!random_order) begin
      for (int chunk = 0; chunk < 8; chunk++) order.push_back(chunk_packet(0, chunk));
      for (int group = 0; group < groups; group++) order.push_back(group_packet());
      for (int block = 1; block < kv_blocks; block++) begin
        for (int chunk = 0; chunk < 4; chunk++) order.push_back(chunk_packet(block, chunk));
        order.push_back(group_packet());
        for (int chunk = 4; chunk < 8; chunk++) order.push_back(chunk_packet(block, chunk));
        for (int group = 1; group < groups; group++) order.push_back(group_packet());
      end
      return;
    end

    while (block_next < kv_blocks || group_pass < kv_blocks) begin
      chunk_allowed = block_next < kv_blocks && block_next <= group_pass + 1;
      group_allowed = group_pass < kv_blocks
                   && (pass_of_group.size() < 2 || block_next > pass_of_group[pass_of_group.size() - 2]);
      if (chunk_allowed && (!group_allowed || $urandom_range(1) == 0)) begin
        order.push_back(chunk_packet(block_next, chunk_next));
        chunk_next++;
        if (chunk_next == 8) begin
          chunk_next = 0;
          block_next++;
        end
      end else begin
        order.push_back(group_packet());
        pass_of_group.push_back(group_pass);
        group_index++;
        if (group_index == groups) begin
          group_index = 0;
          group_pass++;
        end
      end
    end
  endfunction

  task automatic send_order(packet_t order[$], int first, int last);
    for (int i = first; i <= last && i < order.size(); i++) begin
      if (order[i].kind == 0) begin
        send_chunk(order[i].block, order[i].chunk);
      end else begin
        send_group();
      end
    end
  endtask

  task automatic send_job(int kv_blocks, int groups, bit random_order, logic [31:0] cap = 32'h4000_0000);
    packet_t order[$];
    job_order(kv_blocks, groups, random_order, order);
    send_config(kv_blocks, groups, cap);
    send_order(order, 0, order.size() - 1);
  endtask

  // waits
  task automatic wait_sent(int limit_ns = 200000);
    int waited = 0;
    while ((send_queue.size() != 0 || s_axis_tvalid) && waited < limit_ns) begin
      #1;
      waited++;
    end
    if (waited >= limit_ns) begin
      fail("stream stalled");
    end
  endtask

  task automatic wait_drained(int limit_ns = 200000);
    int waited = 0;
    wait_sent(limit_ns);
    while (expected.size() != 0 && waited < limit_ns) begin
      #1;
      waited++;
    end
    repeat (20) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected entries never read", expected.size()));
    end
  endtask

  task automatic wait_accepted(int count);
    int target;
    target = accepted + count;
    while (accepted < target) begin
      @(posedge fabric_clk);
    end
  endtask

  // resets
  task automatic pulse_reset(bit fabric, bit core, real length_ns);
    #(PIN_OFFSET);
    if (fabric) fabric_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    #(length_ns);
    if (fabric) fabric_rst_n = 1'b1;
    if (core) core_rst_n = 1'b1;
  endtask

  // Every pulse at least one clock long must start the sequence, and the
  // core side must come out of it.
  task automatic wait_reset_done();
    int waited = 0;
    while (core_reset_n !== 1'b0 && waited < 200) begin
      #1;
      waited++;
    end
    if (core_reset_n !== 1'b0) begin
      fail("reset request not taken");
    end
    waited = 0;
    while (core_reset_n !== 1'b1 && waited < 1000) begin
      #1;
      waited++;
    end
    if (core_reset_n !== 1'b1) begin
      fail("core side never left reset");
    end
  endtask

  function automatic real random_phase();
    return 0.001 * $urandom_range(1249);
  endfunction

  // error classes
  int marker_mark;

  task automatic begin_case();
    marker_mark = markers_expected;
  endtask

  task automatic end_case(string name);
    send_job(1, 2, 1);
    wait_drained();
    if (markers_expected == marker_mark) begin
      fail($sformatf("error case %s raised no abort", name));
    end
  endtask

  task automatic end_legal_case(string name);
    wait_drained();
    if (markers_expected != marker_mark) begin
      fail($sformatf("legal case %s raised an abort", name));
    end
  endtask

  task automatic run_error_cases();
    packet_t order[$];
    int cut;

    // unknown type and missing signature
    begin_case();
    send_packet(chunk_header(0, 0) ^ 256'h6, 3, 2);
    end_case("unknown type");

    begin_case();
    send_packet(config_header(1, 2, 32'h4000_0000, 32'h3E00_0000, 32'h4B41_4244), 1, 0);
    end_case("signature");

    // CONFIG fields
    begin_case();
    send_packet(config_header(0, 2), 1, 0);
    end_case("zero kv_blocks");

    begin_case();
    send_packet(config_header(1, 0), 1, 0);
    end_case("zero groups");

    begin_case();
    send_packet(config_header(1, 2, 32'hC000_0000), 1, 0);
    end_case("negative cap");

    begin_case();
    send_packet(config_header(1, 2, 32'h0040_0000), 1, 0);
    end_case("subnormal cap");

    begin_case();
    send_packet(config_header(1, 2, 32'h7F80_0000), 1, 0);
    end_case("infinite cap");

    begin_case();
    send_packet(config_header(1, 2, 32'h4580_0000), 1, 0);
    end_case("cap 4096");

    // 4095.99 is the largest cap tried that must be kept
    begin_case();
    send_job(1, 2, 1, 32'h457F_FFD7);
    end_legal_case("cap 4095.99");

    begin_case();
    send_packet(config_header(1, 2, 32'h4000_0000, 32'h7FC0_0000), 1, 0);
    end_case("scale exponent 255");

    // TLAST early, late and missing
    begin_case();
    send_config(2, 2);
    send_packet(chunk_header(0, 0), KV_CHUNK_BEATS, 0);
    end_case("TLAST on a chunk header");

    begin_case();
    send_config(2, 2);
    send_chunk(0, 0);
    send_packet(chunk_header(0, 1), KV_CHUNK_BEATS, $urandom_range(1, KV_CHUNK_BEATS - 2));
    end_case("chunk TLAST early");

    begin_case();
    send_config(1, 2);
    send_packet(group_header(0), Q_GROUP_BEATS, $urandom_range(1, Q_GROUP_BEATS - 2));
    end_case("group TLAST early");

    begin_case();
    send_config(1, 2);
    send_packet(chunk_header(0, 0), KV_CHUNK_BEATS + 3, KV_CHUNK_BEATS + 2);
    end_case("chunk TLAST late");

    begin_case();
    send_config(1, 2);
    send_packet(group_header(0), Q_GROUP_BEATS, -1);
    send_config(1, 2);
    end_case("group TLAST missing");

    begin_case();
    send_packet(config_header(1, 2), 1, -1);
    send_packet(config_header(1, 2), 1, -1);
    end_case("CONFIG TLAST missing");

    // no job open
    begin_case();
    send_job(1, 2, 1);
    send_group();
    end_case("group after the job");

    begin_case();
    send_job(1, 1, 0);
    send_chunk(1, 0);
    end_case("chunk after the job");

    // indexes
    begin_case();
    send_config(2, 2);
    send_chunk(0, 0);
    send_chunk(0, 2);
    end_case("chunk index");

    begin_case();
    send_config(2, 2);
    for (int chunk = 0; chunk < 8; chunk++) begin
      send_chunk(0, chunk);
    end
    send_chunk(2, 0);
    end_case("block index");

    // rules 3 and 4
    begin_case();
    send_config(3, 2);
    for (int block = 0; block < 2; block++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        send_chunk(block, chunk);
      end
    end
    send_group();
    send_chunk(2, 0);
    end_case("rule 3");

    begin_case();
    send_config(1, 3);
    for (int chunk = 0; chunk < 7; chunk++) begin
      send_chunk(0, chunk);
    end
    send_group();
    send_group();
    send_group();
    end_case("rule 4");

    // All four groups ahead of both blocks would hold both Q/dO buffers
    // while pass 0 still waits for block 0, so the third group aborts.
    begin_case();
    send_config(2, 2);
    send_group();
    send_group();
    send_group();
    for (int block = 0; block < 2; block++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        send_chunk(block, chunk);
      end
    end
    end_case("rule 4 with the groups first");
    if (m_abort_groups != 2) begin
      fail($sformatf("rule 4 with the groups first aborted after %0d groups", m_abort_groups));
    end

    // One group a pass gets no slack from the pass boundary.
    begin_case();
    send_config(3, 1);
    for (int chunk = 0; chunk < 7; chunk++) begin
      send_chunk(0, chunk);
    end
    send_group();
    send_group();
    send_group();
    end_case("rule 4 with one group a pass");

    // Groups 2 and 3 wait only for block 0, which pass 0 uses.
    begin_case();
    send_config(2, 2);
    for (int chunk = 0; chunk < 8; chunk++) begin
      send_chunk(0, chunk);
    end
    repeat (4) send_group();
    for (int chunk = 0; chunk < 8; chunk++) begin
      send_chunk(1, chunk);
    end
    end_legal_case("rule 4 met");

    begin_case();
    send_config(3, 1);
    for (int chunk = 0; chunk < 8; chunk++) begin
      send_chunk(0, chunk);
    end
    repeat (3) send_group();
    for (int block = 1; block < 3; block++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        send_chunk(block, chunk);
      end
    end
    end_legal_case("rule 4 met with one group a pass");

    // CONFIG inside an open job
    begin_case();
    job_order(2, 2, 1, order);
    cut = $urandom_range(1, order.size() - 1);
    send_config(2, 2);
    send_order(order, 0, cut - 1);
    send_config(1, 2);
    send_order(order, cut, order.size() - 1);
    end_case("CONFIG inside a job");

    // abort in mid-stream, then the rest of the job
    for (int trial = 0; trial < 4; trial++) begin
      begin_case();
      job_order(2, 2, 1, order);
      cut = $urandom_range(0, order.size() - 1);
      send_config(2, 2);
      send_order(order, 0, cut - 1);
      send_packet(group_header(0), Q_GROUP_BEATS, $urandom_range(0, Q_GROUP_BEATS - 2));
      send_order(order, cut, order.size() - 1);
      end_case("abort in mid-stream");
    end
  endtask

  // While it discards, the port stays ready even with the FIFO full.
  task automatic run_discard_full();
    longint low_before;
    longint count;
    ready_percent = 0;
    valid_percent = 100;
    repeat (20) @(posedge core_clk);
    send_config(1, 2);
    send_packet(chunk_header(0, 0), KV_CHUNK_BEATS, -1);
    wait_accepted(KV_CHUNK_BEATS + 1);
    send_garbage(200);
    repeat (4) @(posedge fabric_clk);
    low_before = ready_low_cycles;
    wait_sent();
    count = ready_low_cycles - low_before;
    if (count > 1) begin
      fail($sformatf("s_axis_tready low for %0d cycles while discarding", count));
    end
    $display("discard with the FIFO full: %0d cycles of s_axis_tready low over 200 beats", count);
    send_job(1, 2, 1);
    repeat (50) @(posedge fabric_clk);
    ready_percent = 70;
    wait_drained();

    // The error comes behind a legal beat that waits for the full FIFO,
    // which holds 65 entries with its output register.
    ready_percent = 0;
    repeat (20) @(posedge core_clk);
    send_config(1, 2);
    send_packet(group_header(0), Q_GROUP_BEATS - 1, Q_GROUP_BEATS - 2);
    wait_accepted(Q_GROUP_BEATS);
    low_before = ready_low_cycles;
    send_garbage(200);
    wait_sent();
    count = ready_low_cycles - low_before;
    if (count > 1) begin
      fail($sformatf("s_axis_tready low for %0d cycles after an error behind a waiting beat", count));
    end
    $display("abort behind a waiting beat: %0d cycles of s_axis_tready low over 200 beats", count);
    send_config(1, 2);
    repeat (50) @(posedge fabric_clk);
    ready_percent = 70;
    wait_drained();
    if (cut_beats == 0) begin
      fail("the waiting beat was not dropped");
    end
  endtask

  // reset timing
  // Per reset kind (1 core, 2 fabric, 3 both) and length (0 the interface's,
  // 1 the shortest): the pin to s_axis_tready low, core_reset_n low in core
  // cycles, and the pin's release to s_axis_tready high.
  int measured_kind = 0;
  int measured_length = 0;
  int episodes[4][2];
  real stop_max[4][2];
  int hold_min[4][2];
  int hold_max[4][2];
  real resume_min[4][2];
  real resume_max[4][2];
  int hold_cycles = 0;

  initial begin
    foreach (episodes[kind, length]) begin
      episodes[kind][length] = 0;
      stop_max[kind][length] = 0.0;
      hold_min[kind][length] = 1000000;
      hold_max[kind][length] = 0;
      resume_min[kind][length] = 1000000.0;
      resume_max[kind][length] = 0.0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b0) begin
      hold_cycles++;
    end else if (hold_cycles != 0) begin
      if (measured_kind != 0) begin
        if (hold_cycles < hold_min[measured_kind][measured_length]) begin
          hold_min[measured_kind][measured_length] = hold_cycles;
        end
        if (hold_cycles > hold_max[measured_kind][measured_length]) begin
          hold_max[measured_kind][measured_length] = hold_cycles;
        end
      end
      hold_cycles = 0;
    end
  end

  task automatic report_reset_timing();
    string kinds[4] = '{"", "core", "fabric", "both"};
    for (int kind = 1; kind < 4; kind++) begin
      for (int length = 0; length < 2; length++) begin
        if (episodes[kind][length] != 0) begin
          $display("reset %s %s: %0d resets, s_axis_tready low within %.3f ns, %s",
                   kinds[kind], length ? "shortest" : "30 ns", episodes[kind][length], stop_max[kind][length],
                   $sformatf("core_reset_n low %0d to %0d cycles, s_axis_tready high %.3f to %.3f ns after release",
                             hold_min[kind][length], hold_max[kind][length],
                             resume_min[kind][length], resume_max[kind][length]));
        end
      end
    end
  endtask

  // A reset at beat `at` of a chunk, or with the stream idle when `at` is
  // the chunk's length. The sender either goes on with the packet or drops
  // it, and then sends a new job.
  task automatic run_reset_at(bit fabric, bit core, int at, real length_ns, bit continue_packet);
    real start;
    real stopped;
    real resumed;
    int kind;
    int length;
    kind = 2 * int'(fabric) + int'(core);
    length = (length_ns < 10.0) ? 1 : 0;
    send_config(1, 1);
    send_chunk(0, 0);
    if (at < KV_CHUNK_BEATS) begin
      wait_accepted(1 + at);
    end else begin
      wait_drained();
      repeat (8) @(posedge fabric_clk);
    end
    #(random_phase());
    if (!continue_packet) begin
      send_queue.delete();
    end
    measured_kind = kind;
    measured_length = length;
    start = $realtime + PIN_OFFSET;

    // The next packet waits at the port through the reset.
    fork
      pulse_reset(fabric, core, length_ns);
      begin
        while (s_axis_tready) begin
          @(posedge fabric_clk);
        end
        stopped = $realtime - start;
        if (at >= KV_CHUNK_BEATS && core && !fabric) begin
          expect_config_first = 1;
        end
        send_config(1, 1);
      end
    join
    wait_reset_done();
    while (!s_axis_tready) begin
      @(posedge fabric_clk);
    end
    episodes[kind][length]++;
    if (stopped > stop_max[kind][length]) stop_max[kind][length] = stopped;
    resumed = $realtime - start - length_ns;
    if (resumed < resume_min[kind][length]) resume_min[kind][length] = resumed;
    if (resumed > resume_max[kind][length]) resume_max[kind][length] = resumed;
    repeat (2) @(posedge core_clk);
    measured_kind = 0;
    send_job(1, 2, 1);
    wait_drained();
    if (expect_config_first) begin
      fail("no entry read after the core reset");
      expect_config_first = 0;
    end
  endtask

  task automatic run_resets();
    real length;
    int delay_ps;

    // each beat of a packet, the TLAST beat and the idle stream
    for (int at = 0; at <= KV_CHUNK_BEATS; at++) begin
      run_reset_at(0, 1, at, SPEC_RESET_NS, 1);
    end
    for (int at = 0; at <= KV_CHUNK_BEATS; at += 4) begin
      run_reset_at(0, 1, at, SPEC_RESET_NS, 0);
      run_reset_at(1, 0, at, SPEC_RESET_NS, $urandom_range(1));
      run_reset_at(1, 1, at, SPEC_RESET_NS, $urandom_range(1));
    end

    // shortest lengths, alone and together
    for (int trial = 0; trial < 12; trial++) begin
      run_reset_at(0, 1, $urandom_range(KV_CHUNK_BEATS), SHORT_CORE_RESET_NS, 1);
      run_reset_at(1, 0, $urandom_range(KV_CHUNK_BEATS), SHORT_FABRIC_RESET_NS, 1);
      run_reset_at(1, 1, $urandom_range(KV_CHUNK_BEATS), SHORT_FABRIC_RESET_NS, 1);
    end

    // overlapping resets in mid-traffic, with backpressure
    ready_percent = 40;
    valid_percent = 80;
    for (int trial = 0; trial < 12; trial++) begin
      send_job(2, 2, 1);
      wait_accepted($urandom_range(1, 600));
      #(random_phase());
      length = ($urandom_range(1) == 1) ? SPEC_RESET_NS : SHORT_FABRIC_RESET_NS;
      case ($urandom_range(3))
        0: pulse_reset(1, 0, length);
        1: pulse_reset(0, 1, length);
        2: pulse_reset(1, 1, length);
        default: begin
          fork
            pulse_reset(1, 0, length);
            begin
              #(0.001 * $urandom_range(20000));
              pulse_reset(0, 1, length);
            end
          join
        end
      endcase
      wait_reset_done();
      send_queue.delete();
      send_packet(256'h0, 1, 0);
      send_job(1, 2, 1);
      wait_drained();
    end
    ready_percent = 100;
    valid_percent = 100;

    // a second reset in every cycle of the first one's handshake
    for (int trial = 0; trial < 60; trial++) begin
      send_job(1, 1, 1);
      wait_accepted($urandom_range(1, 400));
      delay_ps = 250 * trial + $urandom_range(249);
      fork
        pulse_reset($urandom_range(1), 1, SHORT_FABRIC_RESET_NS);
        begin
          #(0.001 * delay_ps);
          case ($urandom_range(2))
            0: pulse_reset(1, 0, SHORT_FABRIC_RESET_NS);
            1: pulse_reset(0, 1, SHORT_CORE_RESET_NS);
            default: pulse_reset(1, 1, SHORT_FABRIC_RESET_NS);
          endcase
        end
      join
      wait_reset_done();
      send_queue.delete();
      send_packet(256'h0, 1, 0);
      send_job(1, 2, 1);
      wait_drained();
    end
  endtask

  // sequence
  initial begin
    longint low_before;
    #(SPEC_RESET_NS + random_phase() + PIN_OFFSET);
    core_rst_n = 1'b1;
    #(random_phase());
    fabric_rst_n = 1'b1;
    while (core_reset_n !== 1'b0) begin
      @(posedge core_clk);
    end
    model_reset();
    reset_seen = 1;
    wait_reset_done();

    // legal jobs at the full rate, then with backpressure
    while (!s_axis_tready) begin
      @(posedge fabric_clk);
    end
    low_before = ready_low_cycles;
    send_job(2, 2, 0);
    send_job(3, 3, 0);
    wait_drained();
    if (ready_low_cycles != low_before) begin
      fail($sformatf("s_axis_tready low for %0d cycles at the full rate", ready_low_cycles - low_before));
    end
    valid_percent = 70;
    ready_percent = 30;
    send_job(3, 2, 1);
    send_job(1, 5, 1);
    send_job(4, 2, 1);
    wait_drained();
    valid_percent = 100;
    ready_percent = 0;
    send_job(1, 2, 0);
    repeat (400) @(posedge fabric_clk);
    ready_percent = 100;
    wait_drained();
    $display("legal jobs: %0d entries read, s_axis_tready low for %0d cycles under backpressure",
             entries_read, ready_low_cycles);

    run_error_cases();
    run_discard_full();
    $display("abort cases: %0d aborts expected, %0d read", markers_expected, markers_read);

    run_resets();
    wait_drained();
    report_reset_timing();

    if (markers_read != markers_expected) begin
      fail($sformatf("%0d aborts read, %0d expected", markers_read, markers_expected));
    end
    $display("%0d beats accepted, %0d entries read, %0d aborts", accepted, entries_read, markers_read);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(3000000.0);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
