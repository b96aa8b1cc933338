{
  "top": "dsc_top",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_sram_256x64.sv",
    "rtl/dsc_sram_256x128.sv",
    "rtl/dsc_sram_64x256.sv",
    "rtl/dsc_sram_256x32.sv",
    "rtl/dsc_control.sv",
    "rtl/dsc_regs.sv",
    "rtl/dsc_node_fifo.sv",
    "rtl/dsc_prism_box.sv",
    "rtl/dsc_tri_loader.sv",
    "rtl/dsc_pyramid_walker.sv",
    "rtl/dsc_frustum_culler.sv",
    "rtl/dsc_prism_path.sv",
    "rtl/dsc_tile_ray_bank.sv",
    "rtl/dsc_slab_tester.sv",
    "rtl/dsc_tile.sv",
    "rtl/dsc_group_loader.sv",
    "rtl/dsc_tile_bus.sv",
    "rtl/dsc_mask_merge.sv",
    "rtl/dsc_cand_output.sv",
    "rtl/dsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/dsc_tb_source.sv",
      "tb/dsc_tb_candidates.sv",
      "tb/dsc_tb_axi.sv",
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=survivors",
      "+test=idle",
      "+test=stall_toggle",
      "+test=stall_phase",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=errors",
      "+test=groups",
      "+test=counters",
      "+test=basic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "dsc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsc_top/config.mk",
    "sdc": [
      "constraints/dsc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_survivor_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}