{
  "top": "parula_tsf",
  "files": [
    "rtl/tsf_pkg.sv",
    "rtl/parula_tsf.sv",
    "rtl/tsf_aligner.sv",
    "rtl/tsf_aligner_cal.sv",
    "rtl/tsf_aligner_control.sv",
    "rtl/tsf_aligner_counters.sv",
    "rtl/tsf_aligner_hit.sv",
    "rtl/tsf_aligner_maps.sv",
    "rtl/tsf_aligner_queue.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_ram_map.sv",
    "rtl/tsf_ram_mask.sv",
    "rtl/tsf_slice.sv",
    "rtl/tsf_slice_best_phase.sv",
    "rtl/tsf_slice_history.sv",
    "rtl/tsf_slice_mask_port.sv",
    "rtl/tsf_slice_pass.sv",
    "rtl/tsf_slice_phase_row.sv",
    "rtl/tsf_slice_unit.sv",
    "rtl/tsf_top_axi.sv",
    "rtl/tsf_top_base.sv",
    "rtl/tsf_top_capture.sv",
    "rtl/tsf_top_ghost.sv",
    "rtl/tsf_top_mask_writer.sv",
    "rtl/tsf_top_output.sv",
    "rtl/tsf_top_registers.sv",
    "rtl/tsf_top_repeater.sv",
    "rtl/tsf_top_reset.sv",
    "rtl/tsf_top_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.959,
      "target_ns": 0.959
    },
    {
      "port": "axi_clk",
      "period_ns": 1.918,
      "target_ns": 1.918
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "parula_tsf_tb",
    "files": [
      "model/tsf_model_pkg.sv",
      "tb/tsf_bench_if.sv",
      "tb/tsf_bench_pkg.sv",
      "tb/parula_tsf_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=queue",
      "+test=masks",
      "+test=strobes",
      "+test=orbit",
      "+test=ghosts",
      "+test=registers",
      "+test=resets_units",
      "+test=mask_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tsf_model_pkg.sv",
  "macros": [
    {
      "name": "tsf_slice"
    },
    {
      "name": "tsf_aligner"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "macros/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
