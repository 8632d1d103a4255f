{
  "top": "arauca_wfg",
  "files": [
    "rtl/wfg_pkg.sv",
    "rtl/wfg_clock_gate.sv",
    "rtl/wfg_sync_cell.sv",
    "rtl/wfg_reset_sync.sv",
    "rtl/tile_phase.sv",
    "rtl/tile_cordic.sv",
    "rtl/tile_cmul.sv",
    "rtl/tile_round.sv",
    "rtl/wfg_tile.sv",
    "rtl/wfg_mbist.sv",
    "rtl/wfg_mbist_collar.sv",
    "rtl/wfg_sram_256x64.sv",
    "rtl/wfg_sram_64x64.sv",
    "rtl/wfg_sram_256x32.sv",
    "rtl/wfg_table_port.sv",
    "rtl/wfg_sync.sv",
    "rtl/wfg_sequencer.sv",
    "rtl/wfg_nco.sv",
    "rtl/wfg_envelope.sv",
    "rtl/wfg_feeder.sv",
    "rtl/wfg_learner.sv",
    "rtl/wfg_regs.sv",
    "rtl/wfg_apb.sv",
    "rtl/arauca_wfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arauca_wfg_tb",
    "files": [
      "tb/arauca_wfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=straps",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cdc",
      "+test=learn_jumps",
      "+test=fullscale",
      "+test=wrap",
      "+test=apb_wait",
      "+test=status",
      "+test=mbist_faults",
      "+test=mbist_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wfg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "wfg_tile"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/arauca_wfg/settings.tcl",
    "sdc": [
      "constraints/arauca_wfg.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
