{
  "top": "btb_bank",
  "files": [
    "rtl/common/btb_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/bank/bank_way_compare.sv",
    "rtl/bank/bank_hit_fields.sv",
    "rtl/bank/bank_result.sv",
    "rtl/bank/bank_replacement.sv",
    "rtl/bank/bank_update_queue.sv",
    "rtl/bank/bank_merge.sv",
    "rtl/bank/bank_rmw.sv",
    "rtl/bank/bank_bist.sv",
    "rtl/bank/bank_sram_mux.sv",
    "rtl/bank/sram_clock_gate.sv",
    "rtl/bank/btb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btb_bank_tb",
    "files": [
      "tb/btb_model.sv",
      "tb/btb_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=merge",
      "+test=meet",
      "+test=drop",
      "+test=bist",
      "+test=reset",
      "+test=replace +seed=1",
      "+test=replace +seed=2",
      "+test=sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/btb_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_bank/config.mk",
    "sdc": [
      "constraints/btb_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}