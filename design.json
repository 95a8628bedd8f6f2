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
  "bench": {
    "top": "teaberry_orx_tb",
    "files": [
      "tb/orx_tb_pkg.sv",
      "tb/orx_apb_master.sv",
      "tb/orx_stream_driver.sv",
      "tb/orx_stream_checker.sv",
      "tb/teaberry_orx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=swaps +seed=6",
      "+test=capture_delay +seed=7",
      "+test=solver +seed=8",
      "+test=identity +seed=9",
      "+test=periodic +seed=10",
      "+test=flatgain +seed=11",
      "+test=random +seed=12"
    ],
    "defines": [],
    "timescale": "1ns/1ps"
  },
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
