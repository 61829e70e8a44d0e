{
  "top": "dda_cluster",
  "files": [
    "rtl/dda_pkg.sv",
    "rtl/dda_clock_gate.sv",
    "rtl/dda_check_enable.sv",
    "rtl/dda_sync.sv",
    "rtl/dda_reset_sync.sv",
    "rtl/dda_reset_stage.sv",
    "rtl/dda_late_set.sv",
    "rtl/dda_late_mask.sv",
    "rtl/dda_spine_stage.sv",
    "rtl/dda_sram_256x64.sv",
    "rtl/dda_sram_128x64.sv",
    "rtl/dda_sram_256x128.sv",
    "rtl/dda_float_to_fixed.sv",
    "rtl/dda_setup_multiplier.sv",
    "rtl/dda_setup_axis.sv",
    "rtl/dda_ray_setup.sv",
    "rtl/dda_context_file.sv",
    "rtl/dda_step_unit.sv",
    "rtl/dda_level_switch.sv",
    "rtl/dda_interval_merger.sv",
    "rtl/dda_macro_bitmap.sv",
    "rtl/dda_tile.sv",
    "rtl/dda_ray_dispatch.sv",
    "rtl/dda_mem_arbiter.sv",
    "rtl/dda_return_xbar.sv",
    "rtl/dda_interval_collector.sv",
    "rtl/dda_update_writer.sv",
    "rtl/dda_mbist.sv",
    "rtl/dda_apb_regs.sv",
    "rtl/dda_status_regs.sv",
    "rtl/dda_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dda_cluster_tb",
    "files": [
      "tb/dda_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=random",
      "+test=backpressure",
      "+test=flood",
      "+test=frames",
      "+test=resets",
      "+test=apb",
      "+test=bist",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dda_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "dda_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "flow/constraints/dda_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
