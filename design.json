{
  "top": "crimper_sfc",
  "files": [
    "rtl/crimper_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_stage.sv",
    "rtl/feedthrough_stage.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/axil_chain.sv",
    "rtl/revision_ties.sv",
    "rtl/csr.sv",
    "rtl/mbist.sv",
    "rtl/continual_pilot_rom.sv",
    "rtl/pn_rom.sv",
    "rtl/pilot_map.sv",
    "rtl/carrier_in.sv",
    "rtl/pilot_unit.sv",
    "rtl/cordic.sv",
    "rtl/slicer.sv",
    "rtl/phase_tracker.sv",
    "rtl/combiner.sv",
    "rtl/interpolator.sv",
    "rtl/crimper_sfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "axil_clk",
      "period_ns": 22.856,
      "target_ns": 22.856
    }
  ],
  "reset": {
    "port": "w_core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "crimper_sfc_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/axil_neighbour.sv",
      "tb/carrier_source.sv",
      "tb/cell_sink.sv",
      "tb/cell_checker.sv",
      "tb/port_monitor.sv",
      "tb/carrier_monitor.sv",
      "tb/crimper_sfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns,phase",
      "+test=sink_wait,sink_toggle",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=config,short_clear",
      "+test=symbols,event_clear",
      "+test=axil,double_clear",
      "+test=bist +sram_fault=u_channel_bank1,1234,37,1",
      "+test=dd_threshold",
      "+test=dd_threshold_max,chained_clear",
      "+test=dd_threshold_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "combine_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
