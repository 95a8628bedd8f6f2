Release 1.4
===========

This run built all five releases from a clean clone of commit ``0839a72``, with the locked files beside it and
an empty build folder, on 8 threads::

  make SIGNOFF_JOBS=8 RECORD=1 signoff
  signoff run signoff/teaberry_orx_compact.toml --release -j 8 -D build=build --out build/signoff_release_compact
  make GRADE=compact handoff handoff-fails

The first command rebuilt release 1.0's layout from the frozen RTL and scripts, checked its checksum against
``runs/release_1_0.sha256``, made release 1.1's functional ECO on it, built the speed grade of release 1.2,
made release 1.3's metal-only ECO on the grade and built release 1.4, the compact derivative, from synthesis in
its own folder. It signed each layout off with its own configuration and ran the own checks on each. It took 1
hour 48 minutes (05:06 to 06:54) and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  SIGNOFF PASS teaberry_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  verdict: teaberry_orx-fast SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  verdict: teaberry_orx-fast-eco SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  compact-source-check: the derivative's rtl and formal files equal release 1.3's
  compact-power-check: signoff/teaberry_orx_compact.power.toml equals the rebuilt floorplan's
  SIGNOFF PASS teaberry_orx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)

Releases 1.0 and 1.1 signed off again, and releases 1.2 and 1.3 repeated their verdicts and figures of the
clean-clone run of ``66ad0b2`` (``release_1_3.rst``). ``RECORD=1`` wrote the figures of ``teaberry_orx-compact``
to ``runs/signoff.csv`` as new rows; the rows of the other four configurations are unchanged.

Release 1.4's sign-off
----------------------

Every check of ``signoff/teaberry_orx_compact.toml`` ran, in functional and shift modes at SS, TT and FF, and
all but the four that do not apply passed. Its figures::

  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100 synth_cells=49847
    die_area_um2=28814 core_area_um2=27338 cell_area_um2=8348.6 wire_length_um=3.3867e+05 power_mw=104.84
    period_ns=0.889 setup_slack_ns=0.023291 hold_slack_ns=0.003028 timed_endpoints=37491

The worst setup path at SS is the cross-spectrum multiply (``u_xspec.operand_b[1][11]`` into
``product_high[1][19]``), hold at FF is +3.0 ps on the scan hop into ``u_xspec.operand_b[1][16]``, the IR drop
is 1.10% on VDD and 0.82% on VSS, and port registers stand within 15.4 ps of the mean clock arrival (limit
44.45 ps). The mutant check caught 27 of 30 and 18 of 20 with the bench of ``compact/tb.patch``. The frozen
check found release 1.3's ports, and the goals the die at 28,814 um2 against at most 28,900. The figures equal
those of the working build's sign-off (``compact.rst``), to the last digit.

The own checks passed on release 1.4's final layout and netlist:

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
clock report                insertion 236.6 ps, skew 25.7 ps at SS over 8,744 sinks, the arrival at each
                            of the 15 SRAM clock pins within 9.9 ps of the mean
physical report             starting utilization 64.7%, final 69.9%; hold buffers 4.39%, SLVT 3.54%, no
                            clock-class cell, 603 spare cells in 67 groups, all free
scan shift                  eight chains, 1,247 flops on each of chains 0 to 6 and 84 on chain 7,
                            0 mismatches
four-state                  no output unknown after reset, RTL and netlist
floorplan check             every check of the plan on the final layout, channels at 40 to 60%
==========================  ===========================================================================

Release run and hand-off
------------------------

``signoff run --release`` on the same build took 14 minutes and gave::

  PASS  slack        36 of 36 items passed, 165 s
  PASS  gatesim      24 of 24 items passed, 768 s
  PASS  drc          3 of 3 items passed, 790 s
  PASS  mutants      2 of 2 items passed, 885 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true: nothing is open, and the record check found the
figures equal to the rows that the first command wrote.

``make GRADE=compact handoff handoff-fails`` built release 1.4's views into ``build/handoff_compact/`` (GDS,
LEF, netlist, SPEF at SS, TT and FF, Liberty in both modes at three corners with the clock latency at each
port, and the stand-alone constraints of each mode at 889 ps). The abstract is 139.32 by 206.82 um with the
205 pins. The mean clock arrival at the clk registers is 204.3 ps at SS and 131.3 ps at FF, and at the pclk
registers 78.6 ps and 52.4 ps. Every check passed on the views and failed on its bad copy, the stand-alone
constraints naming no setting of the flow among them.

What was not run
----------------

DRC ran on the sign-off's sample of windows, and no DRC or LVS ran on the hand-off's copy of the GDS. The SRAM
timing and power rest on the kit's abstract, typical-only models. The commits after ``0839a72`` change the
documents, the run records and the timing-correlation record, and no input of a layout stage or a check.
