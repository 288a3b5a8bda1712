{
  "top": "totana_psx",
  "files": [
    "rtl/lane_code_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sync_clear.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo_phase.sv",
    "rtl/fifo_wr_ctrl.sv",
    "rtl/fifo_rd_ctrl.sv",
    "rtl/desc_mem.sv",
    "rtl/body_mem.sv",
    "rtl/pattern_mem.sv",
    "rtl/tx_fifo_mem.sv",
    "rtl/rx_lane.sv",
    "rtl/deskew.sv",
    "rtl/rx_check.sv",
    "rtl/expander.sv",
    "rtl/distributor.sv",
    "rtl/tx_lane.sv",
    "rtl/trainer.sv",
    "rtl/tx_underflow_sync.sv",
    "rtl/ingress.sv",
    "rtl/status.sv",
    "rtl/totana_psx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tx_clk",
      "period_ns": 1.44,
      "target_ns": 1.44
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.43957,
      "target_ns": 1.43957
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.43957,
      "target_ns": 1.43957
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.43957,
      "target_ns": 1.43957
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.43957,
      "target_ns": 1.43957
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "totana_psx_tb",
    "files": [
      "tb/psx_tb_pkg.sv",
      "tb/totana_psx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=training +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=registers +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=ordering +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=rx_errors +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=lane_faults +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=backpressure +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=reset_core +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=reset_tx +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=reset_rx +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=reset_all +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44",
      "+test=reset_tx_stopped +seed=1 +tx_period_ns=1.44 +rx_period_ns=1.44"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psx_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
