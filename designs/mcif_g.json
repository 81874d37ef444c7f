{
  "top": "mcif",
  "files": [
    "build/rev_g/rtl/mcif_pkg.sv",
    "build/rev_g/rtl/mcif_sync.sv",
    "build/rev_g/rtl/mcif_clock_gate.sv",
    "build/rev_g/rtl/mcif_ram_256x128.sv",
    "build/rev_g/rtl/mcif_ram_256x64.sv",
    "build/rev_g/rtl/mcif_regs.sv",
    "build/rev_g/rtl/mcif_frame_ctrl.sv",
    "build/rev_g/rtl/mcif_line_store.sv",
    "build/rev_g/rtl/mcif_vector_store.sv",
    "build/rev_g/rtl/mcif_window.sv",
    "build/rev_g/rtl/mcif_vector_stage.sv",
    "build/rev_g/rtl/mcif_csa.sv",
    "build/rev_g/rtl/mcif_resampler.sv",
    "build/rev_g/rtl/mcif_boost.sv",
    "build/rev_g/rtl/mcif_filter.sv",
    "build/rev_g/rtl/mcif_output.sv",
    "build/rev_g/rtl/mcif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.7014,
      "target_ns": 0.7014
    },
    {
      "port": "clk_reg",
      "period_ns": 1.4028,
      "target_ns": 1.4028
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcif_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/icg_cell.v",
      "tb/mcif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=g_workload",
      "+test=g_min_blank",
      "+test=g_width_change",
      "+test=g_underrun",
      "+test=g_odd_blocks",
      "+test=g_reach",
      "+test=g_reset_pix",
      "+test=g_reset_reg",
      "+test=g_rel_min",
      "+test=g_errors",
      "+test=g_swap_edges",
      "+test=g_full_width"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcif_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mcif_f_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
