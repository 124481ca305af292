{
  "top": "scamander_l4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ecc_enc.sv",
    "rtl/ecc_dec.sv",
    "rtl/sram_256x64.sv",
    "rtl/seq_ctrl.sv",
    "rtl/wload.sv",
    "rtl/wstore.sv",
    "rtl/dpred.sv",
    "rtl/epoch_ctrl.sv",
    "rtl/cordic.sv",
    "rtl/wprep.sv",
    "rtl/wbank.sv",
    "rtl/lane.sv",
    "rtl/cascade.sv",
    "rtl/ring_node.sv",
    "rtl/cdc_handshake.sv",
    "rtl/csr.sv",
    "rtl/l4/scamander_l4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "scamander_tb",
    "files": [
      "tb/scamander_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SCAMANDER_LANES=4",
      "SCAMANDER_TOP=scamander_l4",
      "SCAMANDER_CASES=\"tests/cases_l4\""
    ],
    "data": [
      "tests/cases_l4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=epochs",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=roles",
      "+test=port_rule",
      "+test=reset_assert",
      "+test=strobe_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scamander.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_l4.mk",
    "sdc": [
      "sdc/scamander_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
