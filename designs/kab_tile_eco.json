{
  "top": "kab_tile",
  "files": [
    "build/eco/src/rtl/kab_pkg.sv",
    "build/eco/src/rtl/kab_accumulator.sv",
    "build/eco/src/rtl/kab_bf16_product.sv",
    "build/eco/src/rtl/kab_bf16_round.sv",
    "build/eco/src/rtl/kab_clock_gate.sv",
    "build/eco/src/rtl/kab_cond_sum_adder.sv",
    "build/eco/src/rtl/kab_dot_engine.sv",
    "build/eco/src/rtl/kab_dot_max_exponent.sv",
    "build/eco/src/rtl/kab_dot_shifter.sv",
    "build/eco/src/rtl/kab_exp_table.sv",
    "build/eco/src/rtl/kab_fp32_round.sv",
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
    "build/eco/src/rtl/kab_tanh_table.sv",
    "build/eco/src/rtl/kab_tile.sv"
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
      "build/eco/src/tb/kab_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile",
      "tests/cases/eco_tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=special",
      "+test=gaps",
      "+test=reset",
      "+test=workload +cases=eco_tile",
      "+test=windows +cases=eco_tile",
      "+test=jobs +cases=eco_tile",
      "+test=reset +cases=eco_tile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kab_model/numerics.py",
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
