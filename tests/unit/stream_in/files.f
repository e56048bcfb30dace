rtl/kab_pkg.sv
rtl/kab_sync2.sv
rtl/kab_clock_gate.sv
rtl/kab_fifo_ram.sv
rtl/kab_reset_ctrl.sv
rtl/kab_stream_fifo.sv
rtl/kab_unpacker.sv
rtl/kab_stream_in.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeregfile_64x64.v
tests/unit/stream_in/kab_stream_in_tb.sv
