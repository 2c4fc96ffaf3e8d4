{
  "top": "deveron_lane",
  "files": [
    "rtl/deveron_pkg.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_tap.sv",
    "rtl/lane_adder_tree.sv",
    "rtl/deveron_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_div2",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "deveron_lane_tb",
    "files": [
      "tb/deveron_tb_pkg.sv",
      "tb/deveron_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturate +seed=3",
      "+test=rounding +seed=4",
      "+test=gaps +seed=5",
      "+test=offsets +seed=6",
      "+test=reset +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/deveron_lane/config.mk",
    "sdc": [
      "constraints/deveron_lane.func.sdc"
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
