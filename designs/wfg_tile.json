{
  "top": "wfg_tile",
  "files": [
    "rtl/wfg_pkg.sv",
    "rtl/wfg_clock_gate.sv",
    "rtl/tile_phase.sv",
    "rtl/tile_cordic.sv",
    "rtl/tile_cmul.sv",
    "rtl/tile_round.sv",
    "rtl/wfg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfg_tile_tb",
    "files": [
      "tb/wfg_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=random",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wfg_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wfg_tile/settings.tcl",
    "sdc": [
      "constraints/wfg_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
