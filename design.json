{
  "top": "icic",
  "files": [
    "rtl/icic_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/cfg_regs.sv",
    "rtl/cmac.sv",
    "rtl/crc16.sv",
    "rtl/eq_feed.sv",
    "rtl/eq_mac.sv",
    "rtl/equalizer.sv",
    "rtl/icic.sv",
    "rtl/ingest.sv",
    "rtl/lnk_rx.sv",
    "rtl/lnk_tx.sv",
    "rtl/out_port.sv",
    "rtl/solver.sv",
    "rtl/solver_recip.sv",
    "rtl/solver_setup.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/tracker.sv",
    "rtl/tracker_update.sv",
    "rtl/window.sv",
    "rtl/window_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "lnk_rx_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icic_tb",
    "files": [
      "tb/link_partner.sv",
      "tb/link_monitor.sv",
      "tb/icic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=link_reset",
      "+test=tx_clk_stop",
      "+test=crc_injection",
      "+test=partner_stop",
      "+test=pairing",
      "+test=config",
      "+test=window_static",
      "+test=backpressure",
      "+test=headers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icic_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/icic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
