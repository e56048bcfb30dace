// Self-checking bench of the block: stream driver, output scoreboard, reset and error checks
`timescale 1ns/1ps

module kab_top_tb;
  import kab_pkg::*;

  localparam int POOL_ENTRIES = 4096;
  localparam int EXPECT_ENTRIES = 16384;
  localparam int TEMPLATE_ENTRIES = 64;
  localparam int OP_ENTRIES = 2048;
  localparam int MAGIC = 32'h4B41_4243;
  localparam int MESSAGE_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 400000;

  // minimum reset lengths of the interface, and the time a request may take
  // to reach the fabric side before s_axis_tready must be low
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 24;
  localparam int READY_FALL_CYCLES = 12;

  // op codes and fields of the case files
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_KV = 4'd2;
  localparam logic [3:0] OP_GROUP = 4'd3;
  localparam logic [3:0] OP_BEAT = 4'd4;
  localparam logic [3:0] OP_GAP = 4'd5;
  localparam logic [3:0] OP_JOB = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] OP_READY = 4'd8;
  localparam logic [3:0] OP_DRAIN = 4'd9;
  localparam logic [3:0] OP_CHECK_CLEAR = 4'd10;
  localparam logic [3:0] OP_CASES = 4'd11;
  localparam logic [3:0] OP_END = 4'd15;

  localparam int TLAST_EARLY = 1;
  localparam int TLAST_LATE = 2;
  localparam int TLAST_MISSING = 3;
  localparam int HEADER_ERROR = 4;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_IDLE = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_DROPS = 2;
  localparam int READY_LOW = 3;

  // case files
  logic [255:0] pool [0:POOL_ENTRIES-1];
  logic [63:0]  expect_beats [0:EXPECT_ENTRIES-1];
  logic [63:0]  templates [0:TEMPLATE_ENTRIES-1];
  logic [63:0]  ops [0:OP_ENTRIES-1];

  // run settings
  string test;
  int    seed;

  // block ports
  logic                   core_clk;
  logic                   fabric_clk;
  logic                   core_rst_n;
  logic                   fabric_rst_n;
  logic [255:0]           s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tready;
  logic [63:0]            out_data;
  logic                   out_valid;
  logic                   out_ready;
  logic                   out_first;
  logic                   out_error;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  kamsack_abe dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_first     (out_first),
    .out_error     (out_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $error("%s", message);
  endfunction

  // clocks, the core clock at the run's period and the fabric clock at a random phase
  real core_period;
  real fabric_period = 1.25;
  int  core_cycle = 0;
  int  fabric_cycle = 0;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9009;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    fabric_clk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(fabric_period * real'((phase_seed * 7919) % 1000) / 1000.0);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // reset state, edges counted while a pin is low
  bit reset_held = 1'b0;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  bit outputs_known = 1'b0;

  always @(posedge core_clk) if (reset_held) core_reset_edges <= core_reset_edges + 1;
  always @(posedge fabric_clk) if (reset_held) fabric_reset_edges <= fabric_reset_edges + 1;

  // jobs in stream order, as the scoreboard expects their beats
  typedef struct {
    int instance_id;
    int start;
    int count;
    bit optional;
    bit after_abort;
    bit measured;
    bit clears_error;
    int aborts_before;
  } job_t;

  job_t job_queue [$];
  job_t current;
  bit   current_valid = 1'b0;
  int   current_index = 0;

  // out_error may be high only while an abort sent on the stream waits for
  // the first beat of a job whose CONFIG followed it
  int aborts_sent = 0;
  int aborts_cleared = 0;
  int clear_error_next = -1;

  // pair rate of the measured job
  int measured_first_cycle = -1;
  int measured_last_cycle = -1;
  int measured_beats = 0;

  function automatic bit job_done();
    return !current_valid || current.optional || current_index == current.count;
  endfunction

  function automatic bit required_outstanding();
    if (!job_done()) return 1'b1;
    foreach (job_queue[i]) if (!job_queue[i].optional && job_queue[i].count > 0) return 1'b1;
    return 1'b0;
  endfunction

  // a job may also end with an abort, after whole keys of four beats
  function automatic void close_current();
    if (!current_valid) return;
    if (current_index != current.count) begin
      if (!current.optional)
        fail($sformatf("job %0d ended after %0d of its %0d beats", current.instance_id,
                       current_index, current.count));
      else if (current_index % 4 != 0)
        fail($sformatf("aborted job %0d ended inside a key, after %0d beats",
                       current.instance_id, current_index));
    end
    current_valid = 1'b0;
  endfunction

  function automatic void take_beat(logic [63:0] data, logic first, logic error);
    if (first === 1'b1) begin
      close_current();
      while (job_queue.size() > 0) begin
        job_t candidate = job_queue.pop_front();
        if (candidate.count > 0 &&
            (!candidate.optional || expect_beats[1 + candidate.start] === data)) begin
          current = candidate;
          current_valid = 1'b1;
          current_index = 0;
          break;
        end
        if (!candidate.optional)
          fail($sformatf("job %0d gave no beats", candidate.instance_id));
      end
      if (!current_valid) begin
        fail($sformatf("core cycle %0d: out_first with no job left to start", core_cycle));
        return;
      end
      if (current.after_abort && error !== 1'b1)
        fail($sformatf("out_error is low at the first beat of job %0d after an abort",
                       current.instance_id));
      if (current.clears_error) clear_error_next = current.aborts_before;
      if (current.measured) measured_first_cycle = core_cycle;
    end else if (first !== 1'b0) begin
      fail($sformatf("core cycle %0d: out_first is unknown", core_cycle));
      return;
    end else if (!current_valid || current_index >= current.count) begin
      fail($sformatf("core cycle %0d: beat %h without out_first after the end of a job",
                     core_cycle, data));
      return;
    end
    if (data !== expect_beats[1 + current.start + current_index])
      fail($sformatf("core cycle %0d: job %0d beat %0d is %h, model %h", core_cycle,
                     current.instance_id, current_index, data,
                     expect_beats[1 + current.start + current_index]));
    current_index++;
    if (current.measured) begin
      measured_last_cycle = core_cycle;
      measured_beats++;
    end
  endfunction

  // output side, on the core clock's falling edge: out_ready for the next
  // rising edge, and the beat that this edge will take
  int          ready_mode = READY_HIGH;
  int          drop_left = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_first;

  always @(negedge core_clk) begin
    if (clear_error_next >= 0) begin
      aborts_cleared = clear_error_next;
      clear_error_next = -1;
    end

    case (ready_mode)
      READY_RANDOM: out_ready = $urandom_range(99) >= 30;
      READY_LONG_DROPS: begin
        if (drop_left == 0 && $urandom_range(999) < 4) drop_left = $urandom_range(400, 40);
        if (drop_left > 0) begin
          drop_left--;
          out_ready = 1'b0;
        end else begin
          out_ready = $urandom_range(9) != 0;
        end
      end
      READY_LOW: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase

    if (outputs_known) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail($sformatf("core cycle %0d: out_valid is unknown", core_cycle));
      if (out_error !== 1'b0 && out_error !== 1'b1)
        fail($sformatf("core cycle %0d: out_error is unknown", core_cycle));
      if (out_error === 1'b1 && aborts_sent == aborts_cleared)
        fail($sformatf("core cycle %0d: out_error is high with no abort sent", core_cycle));
      if (held_valid && !reset_held &&
          (out_valid !== 1'b1 || out_data !== held_data || out_first !== held_first))
        fail($sformatf("core cycle %0d: a beat changed or left before it was taken", core_cycle));
      if (out_valid === 1'b1 && !out_ready) ready_drops++;
      if (out_valid === 1'b1 && out_ready) take_beat(out_data, out_first, out_error);
      held_valid = out_valid === 1'b1 && !out_ready;
      held_data = out_data;
      held_first = out_first;
    end
  end

  // stream side, on the fabric clock's falling edge
  bit discarding = 1'b0;
  int discard_stalls = 0;
  int beats_sent = 0;
  int stream_stalls = 0;
  int ready_drops = 0;

  always @(negedge fabric_clk) begin
    if (outputs_known && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
      fail($sformatf("fabric cycle %0d: s_axis_tready is unknown", fabric_cycle));
    if (reset_held && fabric_reset_edges >= READY_FALL_CYCLES && s_axis_tready !== 1'b0)
      fail($sformatf("fabric cycle %0d: s_axis_tready is high during reset", fabric_cycle));
  end

  task automatic idle_stream();
    @(negedge fabric_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = {8{$urandom}};
  endtask

  // present one beat and return in the falling edge before the rising edge that takes it
  task automatic send_beat(logic [255:0] data, bit last);
    @(negedge fabric_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    while (s_axis_tready !== 1'b1) begin
      stream_stalls++;
      if (discarding && !reset_held) begin
        discard_stalls++;
        if (discard_stalls == 2)
          fail($sformatf("fabric cycle %0d: s_axis_tready low for more than one cycle while discarding",
                         fabric_cycle));
      end
      @(negedge fabric_clk);
    end
    beats_sent++;
  endtask

  // Hold the pins for the interface's minimum length from a random point in
  // the cycle, then release at a random point; the stream stays idle meanwhile.
  task automatic apply_reset(int kind);
    fork
      begin
        @(negedge fabric_clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    join_none
    #(fabric_period / 2.0 + fabric_period * real'($urandom_range(999)) / 1000.0);
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    reset_held = 1'b1;
    if (kind & RESET_CORE) core_rst_n = 1'b0;
    if (kind & RESET_FABRIC) fabric_rst_n = 1'b0;
    wait (core_reset_edges >= CORE_RESET_CYCLES && fabric_reset_edges >= FABRIC_RESET_CYCLES);
    #(core_period * real'($urandom_range(999)) / 1000.0);
    if (outputs_known) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low at the end of a reset");
      if (out_valid !== 1'b0) fail("out_valid is not low at the end of a reset");
      if (out_error !== 1'b0) fail("out_error is not low at the end of a reset");
    end
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    reset_held = 1'b0;
    outputs_known = 1'b1;

    // no beat of a job sent before the reset may follow it
    current_valid = 1'b0;
    job_queue.delete();
    aborts_cleared = aborts_sent;
    clear_error_next = -1;
    discarding = 1'b0;
    held_valid = 1'b0;
  endtask

  // a packet op: header, data beats and TLAST as its mode says
  int reset_at_beat = -1;
  int pending_reset_kind = 0;
  bit skip_to_next_job = 1'b0;
  bit config_aborts_next = 1'b0;

  task automatic send_packet(logic [63:0] op);
    logic [255:0] beats [$];
    int mode = int'(op[59:56]);
    int parameter_value = int'(op[55:48]);
    int last;
    int length;
    int error_beat = -1;
    bit abandon = 1'b0;

    case (op[63:60])
      OP_CONFIG: beats.push_back(pool[1 + op[15:0]]);
      OP_KV: begin
        beats.push_back({208'(0), op[31:16], 13'(0), op[34:32], 12'(0), PKT_KV_CHUNK});
        for (int i = 0; i < 64; i++) beats.push_back(pool[1 + op[15:0] + i]);
      end
      default: begin
        beats.push_back({208'(0), op[47:32], 28'(0), PKT_Q_GROUP});
        beats.push_back(pool[1 + op[15:0]]);
        beats.push_back(pool[2 + op[15:0]]);
        for (int i = 0; i < 64; i++) beats.push_back(pool[1 + op[31:16] + i]);
      end
    endcase

    last = beats.size() - 1;
    length = beats.size();
    case (mode)
      TLAST_EARLY: begin
        length = parameter_value + 1;
        last = parameter_value;
        error_beat = parameter_value;
      end
      TLAST_LATE: begin
        error_beat = last;
        for (int i = 0; i < parameter_value; i++) beats.push_back(beats[last]);
        length = beats.size();
        last = length - 1;
      end
      TLAST_MISSING: begin
        error_beat = last;
        last = -1;
      end
      HEADER_ERROR: error_beat = 0;
      default: ;
    endcase

    for (int i = 0; i < length; i++) begin
      if (abandon) break;
      send_beat(beats[i], i == last);
      if (op[63:60] == OP_CONFIG) begin
        discarding = 1'b0;
        if (config_aborts_next) aborts_sent++;
        config_aborts_next = 1'b0;
      end
      if (i == error_beat) begin
        aborts_sent++;
        discarding = 1'b1;
        discard_stalls = 0;
      end
      if (i == reset_at_beat) begin
        reset_at_beat = -1;
        apply_reset(pending_reset_kind);
        // after a fabric reset the unpacker starts over, so the packet is dropped
        if (pending_reset_kind & RESET_FABRIC) abandon = 1'b1;
        skip_to_next_job = 1'b1;
      end
    end
  endtask

  // run the op stream
  task automatic run_ops();
    int index = 1;
    while (ops[index][63:60] != OP_END) begin
      logic [63:0] op = ops[index];
      index++;
      if (skip_to_next_job && op[63:60] != OP_JOB) continue;
      skip_to_next_job = 1'b0;
      case (op[63:60])
        OP_CONFIG, OP_KV, OP_GROUP: send_packet(op);
        OP_BEAT: begin
          send_beat(pool[1 + op[15:0]], op[16]);
          if (op[17]) begin
            aborts_sent++;
            discarding = 1'b1;
            discard_stalls = 0;
          end
        end
        OP_GAP: repeat (int'(op[15:0])) idle_stream();
        OP_JOB: begin
          job_t job;
          job.instance_id = int'(op[15:0]);
          job.start = int'(templates[1 + op[31:16]][31:0]);
          job.count = int'(templates[1 + op[31:16]][63:32]);
          job.optional = op[32];
          job.after_abort = op[33];
          job.measured = op[34];
          job.clears_error = op[35];
          job.aborts_before = aborts_sent + int'(op[36]);
          config_aborts_next = op[36];
          job_queue.push_back(job);
        end
        OP_RESET: begin
          if (op[15:8] == RESET_IDLE) begin
            idle_stream();
            apply_reset(int'(op[1:0]));
          end else begin
            reset_at_beat = int'(op[15:8]);
            pending_reset_kind = int'(op[1:0]);
          end
        end
        OP_READY: ready_mode = int'(op[3:0]);
        OP_DRAIN: drain();
        OP_CHECK_CLEAR: begin
          idle_stream();
          repeat (int'(op[15:0])) @(negedge core_clk);
          if (out_error !== 1'b0)
            fail($sformatf("core cycle %0d: out_error is set after the CONFIG that followed a reset",
                           core_cycle));
        end
        OP_CASES: check_main_cases(op);
        default: fail($sformatf("unknown op %h in the case file", op));
      endcase
    end
    idle_stream();
  endtask

  // The further case files are placed after the main files' entries, so
  // they hold only while the main files are the ones they were made from.
  task automatic check_main_cases(logic [63:0] op);
    int          pool_count = int'(op[15:0]);
    int          template_count = int'(op[23:16]);
    logic [31:0] checksum = '0;
    for (int i = 1; i <= pool_count; i++) checksum ^= pool[i][31:0];
    if (checksum !== op[55:24] || templates[1 + template_count][31:0] !==
        templates[template_count][31:0] + templates[template_count][63:32]) begin
      $error("further case files for test %s are stale: run tests/cases/top/more_cases.py", test);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // wait for every required beat, then watch the idle link a while
  task automatic drain();
    int waited = 0;
    idle_stream();
    while (required_outstanding() && waited < 50000) begin
      @(negedge core_clk);
      waited++;
    end
    if (required_outstanding())
      fail($sformatf("core cycle %0d: expected beats still missing after %0d cycles", core_cycle, waited));
    repeat (50) @(negedge core_clk);
  endtask

  initial begin
    int    rate;
    string more_ops;
    int    more_file;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    $readmemh("tests/cases/top/pool.hex", pool);
    $readmemh("tests/cases/top/expect.hex", expect_beats);
    $readmemh("tests/cases/top/templates.hex", templates);
    $readmemh({"tests/cases/top/", test, ".hex"}, ops);
    if (pool[0] !== 256'(MAGIC) || expect_beats[0] !== 64'(MAGIC) ||
        templates[0] !== 64'(MAGIC) || ops[0] !== 64'(MAGIC)) begin
      $error("case files for test %s are missing or stale: run tests/gen_cases.py", test);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh("tests/cases/top/more_pool.hex", pool);
    $readmemh("tests/cases/top/more_expect.hex", expect_beats);
    $readmemh("tests/cases/top/more_templates.hex", templates);

    // both resets from power-up
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_ready = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    idle_stream();
    apply_reset(RESET_CORE | RESET_FABRIC);

    run_ops();

    // further ops of some runs, from their own case file
    more_ops = {"tests/cases/top/more_", test, ".hex"};
    more_file = $fopen(more_ops, "r");
    if (more_file != 0) begin
      $fclose(more_file);
      $readmemh(more_ops, ops);
      if (ops[0] !== 64'(MAGIC) || ops[1][63:60] != OP_CASES) begin
        $error("%s does not begin with the check of the main case files", more_ops);
        $display("BENCH FAIL");
        $finish;
      end
      run_ops();
    end
    drain();

    close_current();
    foreach (job_queue[i])
      if (!job_queue[i].optional && job_queue[i].count > 0)
        fail($sformatf("job %0d never started", job_queue[i].instance_id));

    $display("top %s: %0d stream beats sent in %0d core cycles, %0d stream stalls, %0d beats held by out_ready",
             test, beats_sent, core_cycle, stream_stalls, ready_drops);
    if (measured_beats > 0) begin
      rate = (2 * measured_beats * 1000) / (measured_last_cycle - measured_first_cycle + 1);
      $display("top %s: %0d pairs in %0d core cycles", test, 2 * measured_beats,
               measured_last_cycle - measured_first_cycle + 1);
      if (test == "workload") $display("FIGURE pair_rate_milli %0d", rate);
      else $display("FIGURE pair_rate_%s_milli %0d", test, rate);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: the run did not end after %0d core cycles", core_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
