{
  "top": "kamsack_abe",
  "files": [
    "build/eco/src/rtl/kab_pkg.sv",
    "build/eco/src/rtl/kab_accumulator.sv",
    "build/eco/src/rtl/kab_bf16_product.sv",
    "build/eco/src/rtl/kab_bf16_round.sv",
    "build/eco/src/rtl/kab_clock_gate.sv",
    "build/eco/src/rtl/kab_collector.sv",
    "build/eco/src/rtl/kab_cond_sum_adder.sv",
    "build/eco/src/rtl/kab_dot_engine.sv",
    "build/eco/src/rtl/kab_dot_max_exponent.sv",
    "build/eco/src/rtl/kab_dot_shifter.sv",
    "build/eco/src/rtl/kab_exp_table.sv",
    "build/eco/src/rtl/kab_feeder.sv",
    "build/eco/src/rtl/kab_fifo_ram.sv",
    "build/eco/src/rtl/kab_fp32_div.sv",
    "build/eco/src/rtl/kab_fp32_round.sv",
    "build/eco/src/rtl/kab_kv_buffer.sv",
    "build/eco/src/rtl/kab_qdo_buffer.sv",
    "build/eco/src/rtl/kab_reset_ctrl.sv",
    "build/eco/src/rtl/kab_row_store.sv",
    "build/eco/src/rtl/kab_softcap.sv",
    "build/eco/src/rtl/kab_softcap_argument.sv",
    "build/eco/src/rtl/kab_softcap_delay.sv",
    "build/eco/src/rtl/kab_softcap_difference.sv",
    "build/eco/src/rtl/kab_softcap_exp.sv",
    "build/eco/src/rtl/kab_softcap_exponent.sv",
    "build/eco/src/rtl/kab_softcap_gradient.sv",
    "build/eco/src/rtl/kab_softcap_scaled_difference.sv",
    "build/eco/src/rtl/kab_softcap_slope.sv",
    "build/eco/src/rtl/kab_softcap_tanh.sv",
    "build/eco/src/rtl/kab_spine_stage.sv",
    "build/eco/src/rtl/kab_sram_kv.sv",
    "build/eco/src/rtl/kab_sram_qdo.sv",
    "build/eco/src/rtl/kab_stager.sv",
    "build/eco/src/rtl/kab_stream_fifo.sv",
    "build/eco/src/rtl/kab_stream_in.sv",
    "build/eco/src/rtl/kab_sync2.sv",
    "build/eco/src/rtl/kab_tanh_table.sv",
    "build/eco/src/rtl/kab_tile.sv",
    "build/eco/src/rtl/kab_unpacker.sv",
    "build/eco/src/rtl/kamsack_abe.sv"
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
      "build/eco/src/tb/kab_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/eco_top"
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
      "+test=abort_waiting",
      "+test=workload +cases=eco_top",
      "+test=windows +cases=eco_top"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kab_model/block.py",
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
