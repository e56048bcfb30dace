// Stream FIFO between the fabric and core clocks, 64 entries
//
// The 256-bit beat goes into four 64x64 register file macros and its tag and
// last flag into flops, at the write pointer. Both pointers cross as Gray
// codes through two-flop synchronizers. The read side fetches an entry into
// the macros' output registers and its own tag register whenever the output
// is free and the synchronized write pointer shows data, so every read of
// the flops and macros is qualified by a synchronized pointer.
module kab_stream_fifo (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_tag,
  input  logic         write_last,
  output logic         write_full,
  input  logic         read_clk,
  input  logic         read_reset,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [255:0] read_data,
  output logic [1:0]   read_tag,
  output logic         read_last,
  input  logic         test_enable
);

  localparam int DEPTH = 64;
  localparam int ADDR_BITS = 6;
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam int MACROS = 4;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;

  // write pointer
  logic write_pointer_clk;

  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  kab_clock_gate u_write_pointer_gate (
    .clk(write_clk),
    .enable(write_enable || write_reset),
    .test_enable(test_enable),
    .gated_clk(write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  kab_sync2 #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Full when the pointers differ only in the wrap bit, which in Gray code
  // flips the two top bits.
  assign write_full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};

  // tag and last flags
  logic [DEPTH-1:0][2:0] entry_flags;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic [2:0] flags;

    kab_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_enable && (write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flags <= {write_tag, write_last};
    end

    assign entry_flags[entry] = flags;
  end

  // read pointer
  logic empty;
  logic fetch;
  logic output_valid;
  logic read_pointer_clk;

  kab_sync2 #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign fetch = !read_reset && !empty && (!output_valid || read_ready);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  kab_clock_gate u_read_pointer_gate (
    .clk(read_clk),
    .enable(fetch || read_reset),
    .test_enable(test_enable),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // output entry
  logic output_clk;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      output_valid <= 1'b0;
    end else if (fetch) begin
      output_valid <= 1'b1;
    end else if (read_ready) begin
      output_valid <= 1'b0;
    end
  end

  // The register clears one cycle into the reset, so the reset masks it.
  assign read_valid = output_valid && !read_reset;

  kab_clock_gate u_output_gate (
    .clk(read_clk),
    .enable(fetch),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {read_tag, read_last} <= entry_flags[read_pointer[ADDR_BITS-1:0]];
  end

  // data macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    kab_fifo_ram u_ram (
      .wclk(write_clk),
      .wen(write_enable),
      .waddr(write_pointer[ADDR_BITS-1:0]),
      .wdata(write_data[64*macro +: 64]),
      .rclk(read_clk),
      .ren(fetch),
      .raddr(read_pointer[ADDR_BITS-1:0]),
      .rdata(read_data[64*macro +: 64])
    );
  end

endmodule
