{
  "top": "deveron_tr",
  "files": [
    "rtl/deveron_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bcast_pipe.sv",
    "rtl/clk_unit.sv",
    "rtl/coef_bank.sv",
    "rtl/coef_ram.sv",
    "rtl/compactor.sv",
    "rtl/history.sv",
    "rtl/phase_ctrl.sv",
    "rtl/pilot_buf.sv",
    "rtl/ring_node.sv",
    "rtl/settings.sv",
    "rtl/smp_in.sv",
    "rtl/timing_det.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_tap.sv",
    "rtl/lane_adder_tree.sv",
    "rtl/deveron_lane.sv",
    "rtl/deveron_tr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "deveron_tr_tb",
    "files": [
      "tb/deveron_tb_pkg.sv",
      "tb/deveron_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ratio2_offsets",
      "+test=mid_ratio",
      "+test=gaps_corr_back",
      "+test=corr_extremes",
      "+test=bank_swap",
      "+test=ring_errors",
      "+test=rst_alone",
      "+test=ring_rst_alone",
      "+test=div_realign",
      "+test=corrections",
      "+test=random_lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "deveron_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deveron_tr/config.mk",
    "sdc": [
      "constraints/deveron_tr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Symbol Synchronization of Single-Carrier Signal with Ultra-Low Oversampling Rate Based on Polyphase Filter, sections 2 and 3"
    ]
  }
}
