// Stream input: unpacker, stream FIFO and the reset controller
module kab_stream_in (
  input  logic         fabric_clk,
  input  logic         core_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         core_reset_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [1:0]   rd_tag,
  output logic         rd_last
);

  // resets
  logic fabric_position_reset;
  logic fabric_hold;
  logic stream_enable;
  logic core_hold;

  kab_reset_ctrl u_reset_ctrl (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .fabric_position_reset(fabric_position_reset),
    .fabric_hold(fabric_hold),
    .stream_enable(stream_enable),
    .core_hold(core_hold)
  );

  assign core_reset_n = !core_hold;

  // unpacker
  logic         fifo_write;
  logic [255:0] fifo_data;
  logic [1:0]   fifo_tag;
  logic         fifo_last;
  logic         fifo_full;

  kab_unpacker u_unpacker (
    .clk(fabric_clk),
    .test_enable(scan_en),
    .position_reset(fabric_position_reset),
    .hold(fabric_hold),
    .stream_enable(stream_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_tag(fifo_tag),
    .fifo_last(fifo_last),
    .fifo_full(fifo_full)
  );

  // stream FIFO
  kab_stream_fifo u_fifo (
    .write_clk(fabric_clk),
    .write_reset(fabric_hold),
    .write_enable(fifo_write),
    .write_data(fifo_data),
    .write_tag(fifo_tag),
    .write_last(fifo_last),
    .write_full(fifo_full),
    .read_clk(core_clk),
    .read_reset(core_hold),
    .read_valid(rd_valid),
    .read_ready(rd_ready),
    .read_data(rd_data),
    .read_tag(rd_tag),
    .read_last(rd_last),
    .test_enable(scan_en)
  );

endmodule
