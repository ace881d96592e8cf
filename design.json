{
  "top": "katla_ula",
  "files": [
    "rtl/alloc_lookup.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/bin_capture.sv",
    "rtl/bin_skid.sv",
    "rtl/bin_store.sv",
    "rtl/bit_sync.sv",
    "rtl/booth_mul.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul_stage.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_store.sv",
    "rtl/csa_tree.sv",
    "rtl/div_radix4.sv",
    "rtl/evm_divsqrt.sv",
    "rtl/job_sequencer.sv",
    "rtl/katla_ula.sv",
    "rtl/lsq_accum.sv",
    "rtl/recip_rom.sv",
    "rtl/report_collector.sv",
    "rtl/reset_sync.sv",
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
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "katla_ula_tb",
    "files": [
      "tb/ula_bench_pkg.sv",
      "tb/katla_ula_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 39,
    "plusargs": [
      "+test=workload",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ula_model.py",
  "macros": [
    "ula_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/katla_ula.sdc"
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
