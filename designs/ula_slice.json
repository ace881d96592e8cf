{
  "top": "ula_slice",
  "files": [
    "rtl/alloc_lookup.sv",
    "rtl/bin_capture.sv",
    "rtl/bin_store.sv",
    "rtl/booth_mul.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul_stage.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_store.sv",
    "rtl/csa_tree.sv",
    "rtl/div_radix4.sv",
    "rtl/lsq_accum.sv",
    "rtl/recip_rom.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_report.sv",
    "rtl/solver_booth_tree.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sums_queue.sv",
    "rtl/sums_store.sv",
    "rtl/trig_rom.sv",
    "rtl/ula_slice.sv",
    "rtl/user_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ula_slice_tb",
    "files": [
      "tb/ula_bench_pkg.sv",
      "tb/ula_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=images",
      "+test=special +verilator+rand+reset+2",
      "+test=faults",
      "+test=backpressure",
      "+test=jobs",
      "+test=tag_job",
      "+test=reset",
      "+test=saturation",
      "+test=image_keys",
      "+test=missed_queue"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ula_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ula_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_analysis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
