{
  "top": "kamsack_abe",
  "files": [
    "rtl/kab_pkg.sv",
    "rtl/kab_accumulator.sv",
    "rtl/kab_bf16_product.sv",
    "rtl/kab_bf16_round.sv",
    "rtl/kab_clock_gate.sv",
    "rtl/kab_collector.sv",
    "rtl/kab_cond_sum_adder.sv",
    "rtl/kab_dot_engine.sv",
    "rtl/kab_dot_max_exponent.sv",
    "rtl/kab_dot_shifter.sv",
    "rtl/kab_exp_table.sv",
    "rtl/kab_feeder.sv",
    "rtl/kab_fifo_ram.sv",
    "rtl/kab_fp32_div.sv",
    "rtl/kab_fp32_round.sv",
    "rtl/kab_kv_buffer.sv",
    "rtl/kab_qdo_buffer.sv",
    "rtl/kab_reset_ctrl.sv",
    "rtl/kab_row_store.sv",
    "rtl/kab_softcap.sv",
    "rtl/kab_softcap_argument.sv",
    "rtl/kab_softcap_delay.sv",
    "rtl/kab_softcap_difference.sv",
    "rtl/kab_softcap_exp.sv",
    "rtl/kab_softcap_exponent.sv",
    "rtl/kab_softcap_gradient.sv",
    "rtl/kab_softcap_scaled_difference.sv",
    "rtl/kab_softcap_slope.sv",
    "rtl/kab_softcap_tanh.sv",
    "rtl/kab_spine_stage.sv",
    "rtl/kab_sram_kv.sv",
    "rtl/kab_sram_qdo.sv",
    "rtl/kab_stager.sv",
    "rtl/kab_stream_fifo.sv",
    "rtl/kab_stream_in.sv",
    "rtl/kab_sync2.sv",
    "rtl/kab_tanh_table.sv",
    "rtl/kab_tile.sv",
    "rtl/kab_unpacker.sv",
    "rtl/kamsack_abe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kab_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/kab_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_groups",
      "+test=backpressure",
      "+test=jobs",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_reset",
      "+test=tlast_errors",
      "+test=order_errors",
      "+test=abort_waiting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kab_model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "kab_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/kamsack_abe_func.sdc",
      "constraints/kamsack_abe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
