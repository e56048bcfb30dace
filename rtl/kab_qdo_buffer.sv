// Q/dO buffer: one 64 x 256 macro for each of the two groups in flight
//
// Word 8r + b holds beat b of the Q row of row r for b from 0 to 3, and word
// 8r + 4 + b the same beat of its dO row. The read word is registered.
module kab_qdo_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // macros
  logic [1:0][255:0] macro_rdata;

  for (genvar g = 0; g < 2; g++) begin : g_buffer
    logic write_this;
    logic read_this;

    assign write_this = write_enable && write_buffer == 1'(g);
    assign read_this = read_enable && read_buffer == 1'(g);

    kab_sram_qdo u_sram (
      .clk(clk),
      .ce(write_this || read_this),
      .we(write_this),
      .addr(write_this ? write_address : read_address),
      .wdata(write_data),
      .rdata(macro_rdata[g])
    );
  end

  // read select
  logic read_pending;
  logic pending_buffer;
  logic select_clk;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  kab_clock_gate u_select_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    pending_buffer <= read_buffer;
  end

  // output register
  logic output_clk;

  kab_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_rdata[pending_buffer];
  end

endmodule
