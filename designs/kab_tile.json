{
  "top": "kab_tile",
  "files": [
    "rtl/kab_pkg.sv",
    "rtl/kab_accumulator.sv",
    "rtl/kab_bf16_product.sv",
    "rtl/kab_bf16_round.sv",
    "rtl/kab_clock_gate.sv",
    "rtl/kab_cond_sum_adder.sv",
    "rtl/kab_dot_engine.sv",
    "rtl/kab_dot_max_exponent.sv",
    "rtl/kab_dot_shifter.sv",
    "rtl/kab_exp_table.sv",
    "rtl/kab_fp32_round.sv",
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
    "rtl/kab_tanh_table.sv",
    "rtl/kab_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kab_tile_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/kab_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=special",
      "+test=gaps",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kab_model/numerics.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/kab_tile_func.sdc",
      "constraints/kab_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
