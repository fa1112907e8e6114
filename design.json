{
  "top": "anatase_ltc",
  "files": [
    "rtl/ltc_sync.v",
    "rtl/ltc_reset_sync.v",
    "rtl/ltc_clock_gate.v",
    "rtl/ltc_select.v",
    "rtl/ltc_sram_256x128.v",
    "rtl/ltc_regfile_128x64.v",
    "rtl/ltc_rx_fifo.v",
    "rtl/ltc_os_decoder.v",
    "rtl/ltc_history_former.v",
    "rtl/ltc_lane_group.v",
    "rtl/ltc_rule_engine.v",
    "rtl/ltc_rule_lane.v",
    "rtl/ltc_ltssm.v",
    "rtl/ltc_cross_lane.v",
    "rtl/ltc_summary_former.v",
    "rtl/ltc_rule_region.v",
    "rtl/ltc_history_bank.v",
    "rtl/ltc_event_unit.v",
    "rtl/ltc_apb_if.v",
    "rtl/ltc_registers.v",
    "rtl/anatase_ltc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rxa_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anatase_ltc_tb",
    "files": [
      "model/ltc_model.sv",
      "tb/anatase_ltc_tb.sv"
    ],
    "inc": [
      ".",
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation,run_exact +saturate",
      "+test=reset_core,reset_short",
      "+test=reset_rxa,reset_rx_short",
      "+test=reset_rxb",
      "+test=reset_apb",
      "+test=equalization +apb_ns=4",
      "+test=cross_lane +apb_ns=4",
      "+test=timeouts,summary_merge +apb_ns=4",
      "+test=history,record_pair,record_skew,cut_short,rearm_flush +apb_ns=4",
      "+test=backpressure +apb_ns=4",
      "+test=skp,burst +apb_ns=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ltc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}