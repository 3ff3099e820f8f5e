{
  "top": "velella_tex",
  "files": [
    "rtl/vtex_pkg.sv",
    "rtl/vtex_clock_gate.sv",
    "rtl/vtex_bank_ram.sv",
    "rtl/vtex_tag_ram.sv",
    "rtl/vtex_meta_ram.sv",
    "rtl/vtex_fifo_ram.sv",
    "rtl/vtex_regfile.sv",
    "rtl/vtex_core_ctrl.sv",
    "rtl/vtex_addr_gen.sv",
    "rtl/vtex_meta_cache.sv",
    "rtl/vtex_sector_tags.sv",
    "rtl/vtex_pending_fifo.sv",
    "rtl/vtex_l2_port.sv",
    "rtl/vtex_decoder.sv",
    "rtl/vtex_filter.sv",
    "rtl/vtex_result_queue.sv",
    "rtl/velella_tex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "velella_tex_tb",
    "files": [
      "tb/vtex_tb_pkg.sv",
      "tb/vtex_tb_l2.sv",
      "tb/velella_tex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=misses",
      "+test=format",
      "+test=edges",
      "+test=descriptors",
      "+test=invalidate",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vtex_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/velella_tex_func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_samples_per_pass_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
