// Result collector and output link
//
// Every tile returns its pairs in key order at its own fixed latency, so we
// keep one queue a tile and a common read pointer, and a key is ready once
// all eight queues hold it. A ready key leaves as four beats of two rows
// each, and a credit goes back to the feeder when its fourth beat is taken.
// The feeder's key records, queued in issue order, give out_first and the
// clearing of out_error.
module kab_collector
  import kab_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [NTILES-1:0]       res_valid,
  input  logic [NTILES-1:0][15:0] res_p,
  input  logic [NTILES-1:0][15:0] res_ds,

  input  logic                    key_valid,
  input  logic                    key_first,
  input  logic                    key_clear_error,
  output logic                    key_credit,
  input  logic                    abort_seen,

  output logic                    out_valid,
  output logic [63:0]             out_data,
  output logic                    out_first,
  input  logic                    out_ready,
  output logic                    out_error
);

  localparam int INDEX_BITS = $clog2(COLLECTOR_KEYS);
  localparam int BEATS = NTILES / 2;
  localparam int BEAT_BITS = $clog2(BEATS);

  // Pointers carry one bit above the index, so a full queue differs from an
  // empty one. The feeder's credits keep every queue at or below
  // COLLECTOR_KEYS entries.
  logic [NTILES-1:0][INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0]             read_pointer;
  logic [INDEX_BITS-1:0]           record_pointer;
  logic [BEAT_BITS-1:0]            beat;
  logic [INDEX_BITS-1:0]           read_index;

  assign read_index = read_pointer[INDEX_BITS-1:0];

  // result queues
  logic [NTILES-1:0][COLLECTOR_KEYS-1:0][31:0] queue;

  for (genvar tile = 0; tile < NTILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[tile] <= '0;
      end else if (res_valid[tile]) begin
        write_pointer[tile] <= write_pointer[tile] + 1'b1;
      end
    end

    for (genvar entry = 0; entry < COLLECTOR_KEYS; entry++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [31:0] pair;

      assign entry_write = res_valid[tile] && (write_pointer[tile][INDEX_BITS-1:0] == entry);

      kab_clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_write),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        pair <= {res_ds[tile], res_p[tile]};
      end

      assign queue[tile][entry] = pair;
    end
  end

  // key records
  logic [COLLECTOR_KEYS-1:0] record_first;
  logic [COLLECTOR_KEYS-1:0] record_clear;
  logic                      record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pointer <= '0;
    end else if (key_valid) begin
      record_pointer <= record_pointer + 1'b1;
    end
  end

  kab_clock_gate u_record_gate (
    .clk(clk),
    .enable(key_valid || abort_seen),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  // An abort cancels the clear of every key issued up to it, because
  // out_error must then wait for a job that began after this abort.
  always_ff @(posedge record_clk) begin
    if (abort_seen) begin
      record_clear <= '0;
    end
    if (key_valid) begin
      record_first[record_pointer] <= key_first;
      record_clear[record_pointer] <= key_clear_error && !abort_seen;
    end
  end

  // next beat
  logic [NTILES-1:0] key_present;
  logic              key_ready;
  logic              load;
  logic              taken;
  logic              last_beat;
  logic [63:0]       next_data;

  for (genvar tile = 0; tile < NTILES; tile++) begin : g_present
    assign key_present[tile] = write_pointer[tile] != read_pointer;
  end

  assign key_ready = &key_present;
  assign last_beat = beat == BEAT_BITS'(BEATS - 1);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      next_data[32*half +: 32] = queue[2*beat + half][read_index];
    end
  end

  // out_ready goes straight into the load enable. Registering it would
  // either lose or repeat a beat, or halve the link rate.
  assign load = key_ready && (out_ready || !out_valid);
  assign taken = out_valid && out_ready;

  // beat order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      read_pointer <= '0;
    end else if (load) begin
      beat <= beat + 1'b1;
      if (last_beat) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // output register
  logic out_last;
  logic out_clear;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_clear <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_first <= record_first[read_index] && (beat == '0);
      out_last <= last_beat;
      out_clear <= record_clear[read_index] && (beat == '0) && !abort_seen;
    end else begin
      if (taken) begin
        out_valid <= 1'b0;
      end
      if (abort_seen) begin
        out_clear <= 1'b0;
      end
    end
  end

  kab_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= next_data;
  end

  // credits and error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_credit <= 1'b0;
      out_error <= 1'b0;
    end else begin
      key_credit <= taken && out_last;
      if (abort_seen) begin
        out_error <= 1'b1;
      end else if (taken && out_clear) begin
        out_error <= 1'b0;
      end
    end
  end

endmodule
