{
  "top": "teaberry_orx",
  "files": [
    "rtl/orx_clock_gate.sv",
    "rtl/orx_sync.sv",
    "rtl/orx_sram_256x64.sv",
    "rtl/orx_sram_256x34.sv",
    "rtl/orx_sram_256x128.sv",
    "rtl/orx_capture.sv",
    "rtl/orx_twiddle_rom.sv",
    "rtl/orx_fft_butterfly.sv",
    "rtl/orx_fft.sv",
    "rtl/orx_xspec.sv",
    "rtl/orx_solver_normalize.sv",
    "rtl/orx_solver_mac.sv",
    "rtl/orx_solver_reciprocal.sv",
    "rtl/orx_solver_round.sv",
    "rtl/orx_solver.sv",
    "rtl/orx_fir.sv",
    "rtl/orx_regs_apb.sv",
    "rtl/orx_regs_core.sv",
    "rtl/orx_regs.sv",
    "rtl/orx_sequencer.sv",
    "rtl/teaberry_orx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/orx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/teaberry_orx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
