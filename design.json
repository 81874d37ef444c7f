{
  "top": "mcif",
  "files": [
    "rtl/mcif_pkg.sv",
    "rtl/mcif_sync.sv",
    "rtl/mcif_clock_gate.sv",
    "rtl/mcif_ram_256x128.sv",
    "rtl/mcif_ram_256x64.sv",
    "rtl/mcif_regs.sv",
    "rtl/mcif_frame_ctrl.sv",
    "rtl/mcif_line_store.sv",
    "rtl/mcif_vector_store.sv",
    "rtl/mcif_window.sv",
    "rtl/mcif_vector_stage.sv",
    "rtl/mcif_csa.sv",
    "rtl/mcif_resampler.sv",
    "rtl/mcif_boost.sv",
    "rtl/mcif_filter.sv",
    "rtl/mcif_output.sv",
    "rtl/mcif.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "clk_reg",
      "period_ns": 1.684,
      "target_ns": 1.684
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
      "+test=workload",
      "+test=min_blank",
      "+test=width_change",
      "+test=underrun",
      "+test=odd_blocks",
      "+test=reach",
      "+test=reset_pix",
      "+test=reset_reg",
      "+test=reg_midframe",
      "+test=errors",
      "+test=swap_edges",
      "+test=full_width"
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
      "constraints/mcif_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
