// K/V buffer: two halves, each with a K pair and a V pair of 256 x 128 macros
//
// A stream beat writes one pair of a half, its low 128 bits (the even slice)
// to macro 0 and its high 128 bits (the odd slice) to macro 1, both at word
// 4j + b for beat b of key j. A read takes slice s of key j from macro s mod
// 2 of both pairs at word 4j + s/2, and the two words are registered.
module kab_kv_buffer
  import kab_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  write_enable,
  input  logic                  write_half,
  input  logic                  write_v,
  input  logic [7:0]            write_address,
  input  logic [255:0]          write_data,
  input  logic                  read_enable,
  input  logic                  read_half,
  input  logic [5:0]            read_key,
  input  logic [SLICE_BITS-1:0] read_slice,
  output logic [W*16-1:0]       read_k,
  output logic [W*16-1:0]       read_v
);

  logic [7:0] read_address;

  assign read_address = {read_key, read_slice[2:1]};

  // macros, indexed by half, pair (0 for K, 1 for V) and slice parity
  logic [1:0][1:0][1:0][127:0] macro_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 2; p++) begin : g_pair
      for (genvar m = 0; m < 2; m++) begin : g_macro
        logic write_this;
        logic read_this;

        assign write_this = write_enable && write_half == 1'(h) && write_v == 1'(p);
        assign read_this = read_enable && read_half == 1'(h) && read_slice[0] == 1'(m);

        kab_sram_kv u_sram (
          .clk(clk),
          .ce(write_this || read_this),
          .we(write_this),
          .addr(write_this ? write_address : read_address),
          .wdata(write_data[128*m +: 128]),
          .rdata(macro_rdata[h][p][m])
        );
      end
    end
  end

  // read select
  logic read_pending;
  logic pending_half;
  logic pending_macro;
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
    pending_half <= read_half;
    pending_macro <= read_slice[0];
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
    read_k <= macro_rdata[pending_half][0][pending_macro];
    read_v <= macro_rdata[pending_half][1][pending_macro];
  end

endmodule
