{
  "top": "shuffle_txs",
  "files": [
    "rtl/txs_clock_gate.sv",
    "rtl/txs_cb_ram.sv",
    "rtl/txs_cal_ram.sv",
    "rtl/txs_cbrt_rom.sv",
    "rtl/txs_recip_rom.sv",
    "rtl/txs_cubic.sv",
    "rtl/txs_pacing.sv",
    "rtl/txs_cc_window.sv",
    "rtl/txs_slot_scan.sv",
    "rtl/txs_calendar.sv",
    "rtl/txs_intake.sv",
    "rtl/txs_update_ctl.sv",
    "rtl/txs_cand_queue.sv",
    "rtl/txs_slice.sv",
    "rtl/txs_reset_pipe.sv",
    "rtl/txs_cfg_copy.sv",
    "rtl/txs_status.sv",
    "rtl/txs_axil_regs.sv",
    "rtl/txs_distributor.sv",
    "rtl/txs_selector.sv",
    "rtl/shuffle_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shuffle_txs_tb",
    "files": [
      "tb/txs_tb_hold_check.sv",
      "tb/shuffle_txs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=ready_toggle",
      "+test=cases",
      "+test=windows",
      "+test=loss",
      "+test=pacing",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "txs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shuffle_txs/settings.tcl",
    "sdc": [
      "constraints/shuffle_txs.func.sdc"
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
