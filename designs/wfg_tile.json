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
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "arauca_wfg_tb",
    "files": [
      "rtl/wfg_sync_cell.sv",
      "rtl/wfg_reset_sync.sv",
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
      "rtl/arauca_wfg.sv",
      "tb/arauca_wfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=strap1",
      "+test=strap2",
      "+test=strap3",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_cdc",
      "+test=learn",
      "+test=fullscale",
      "+test=wrap",
      "+test=apb_wait",
      "+test=status"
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
