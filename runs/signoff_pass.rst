Whole sign-off pass
===================

This run took the layout from synthesis to GDS again with ``make BUILD=build/backend THREADS=8 signoff``,
after the testbench stopped changing reset, test and APB inputs at sampling edges. The stages reran from
synthesis because the tool layer had changed since ``grid_m7.rst``; the layout came out with the same
figures as that run. The command then ran the whole sign-off and the project's own checks.

Sign-off
--------

Excerpt of ``build/backend/reports/signoff.log``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       19 of 19 items passed
  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100
    synth_cells=50167 core_area_um2=32774 cell_area_um2=8335.3 power_mw=104.86 period_ns=0.889
    setup_slack_ns=0.021894 hold_slack_ns=0.004275 ir_drop_pct=1.46 ir_drop_mv=9.22 clock_slew_ps=30.0
  SIGNOFF PASS teaberry_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The gatesim run that failed before (``core_reset`` on the final netlist, ``scan_out f7 in func mode``) now
passes from all four start states.

Own checks
----------

The clock report (``flow/clock_report.tcl``) gave, over 8,657 flops and 15 SRAM clock pins::

  clk: 8672 sinks, 15 of them SRAM clock pins
    insertion   261.6 ps at u_cap_obs3.rdata[12]$_DFFE_PP_/CLK (latest)
    skew         29.9 ps (spread of early arrivals 28.5 ps)
    mean arrival 242.6 ps
  pclk: 84 sinks
    insertion    93.4 ps, skew 3.3 ps

at SS, and an insertion of 155.0 ps and a skew of 20.0 ps at FF. Every SRAM clock pin arrives between 6.0 ps
before and 14.7 ps after the mean. The physical report gave 4,494 hold buffers (381.6 um2, 4.58% of the
standard-cell area), 9.77% SLVT cells, 58.4% utilization and all 203 ports on their edges. The scan shift
passed all eight chains (1,236 or 1,237 flops on chains 0 to 6, 84 on chain 7) and the four-state reset
simulation found no unknown control output in 30,110 clk and 2,679 pclk edges.

Clean rebuild
-------------

A fresh clone of commit ``88a733b``, with the locked files beside it and no build folder, then ran
``make THREADS=8 signoff``. It gave ``SIGNOFF PASS teaberry_orx: 29 passed`` (lock included) and ``signoff:
SIGNOFF PASS and every own check passed``, with the same figures to the last digit: setup +21.9 ps, hold
+4.3 ps, drop 1.46%, insertion 261.6 ps, skew 29.9 ps, hold buffers 4.58%, SLVT 9.77%.

Not checked
-----------

The drc deck ran on 74 of the die's 368
windows, as the sign-off command chooses on ASAP7, and markers of rules that stock blocks break too were not
judged. The SRAM timing and power rest on the kit's abstract, typical-only models and are estimates.
