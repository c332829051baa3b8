{
  "top": "stonefish_btb",
  "files": [
    "rtl/common/btb_pkg.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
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
    "rtl/bank/btb_bank.sv",
    "rtl/top/fill_pipe.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/update_ctrl.sv",
    "rtl/top/fetch_addr.sv",
    "rtl/top/micro_btb.sv",
    "rtl/top/lookup_pipe.sv",
    "rtl/top/result_bus.sv",
    "rtl/top/override.sv",
    "rtl/top/ftq.sv",
    "rtl/top/stonefish_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stonefish_btb_tb",
    "files": [
      "tb/btb_model.sv",
      "tb/stonefish_btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=override",
      "+test=direction",
      "+test=update",
      "+test=far",
      "+test=mbist",
      "+test=reset",
      "+test=handshake",
      "+test=replace",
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
    },
    {
      "name": "btb_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stonefish_btb/config.mk",
    "sdc": [
      "constraints/stonefish_btb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}