Release 1.5
===========

This run built all six releases from a clean clone of commit ``748fff4``, with the locked files beside it and
an empty build folder, on 8 threads::

  make SIGNOFF_JOBS=8 RECORD=1 signoff
  signoff run signoff/teaberry_orx_lowpower.toml --release -j 8 -D build=build --out build/signoff_release_lowpower
  make GRADE=lowpower handoff handoff-fails
  make GRADE=compact handoff
  make lowpower-lef-pins lowpower-lef-pins-fails

The first command rebuilt release 1.0's layout from the frozen RTL and scripts, checked its checksum against
``runs/release_1_0.sha256``, made release 1.1's functional ECO on it, built the speed grade of release 1.2,
made release 1.3's metal-only ECO on the grade, and built release 1.4, the compact derivative, and release 1.5,
the low-power build, from synthesis in their own folders. It signed each layout off with its own
configuration and ran the own checks on each. It took 2 hours 15 minutes (11:24 to 13:39) and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  SIGNOFF PASS teaberry_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  verdict: teaberry_orx-fast SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  verdict: teaberry_orx-fast-eco SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  SIGNOFF PASS teaberry_orx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  lowpower-source-check: the build's rtl equals release 1.4's with lowpower/rtl.patch, and its formal files release 1.4's
  lowpower-power-check: signoff/teaberry_orx_lowpower.power.toml equals the rebuilt floorplan's
  SIGNOFF PASS teaberry_orx-lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ram_clock: PASS, 15 RAMs, 88582 macro edges, each in a cycle with the macro's chip enable high, and the bench passed
  signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)

Releases 1.0, 1.1 and 1.4 signed off again, and releases 1.2 and 1.3 repeated their verdicts, with the 'tool:'
rows retried and failing in the same way. ``RECORD=1`` wrote the figures of ``teaberry_orx-lowpower`` to
``runs/signoff.csv`` as new rows; the rows of the other five configurations are unchanged.

Release 1.5's sign-off
----------------------

Every check of ``signoff/teaberry_orx_lowpower.toml`` ran, in functional and shift modes at SS, TT and FF, and
all but the four that do not apply passed. Its figures::

  figures: bench_update_cycles=25769 bench_update_register_cycles=25755 bench_stream_latency_cycles=8
    bench_stream_rate_pct=100 synth_cells=49860 die_area_um2=28814 core_area_um2=27338 cell_area_um2=8497.6
    wire_length_um=3.5006e+05 power_mw=66.064 period_ns=0.889 setup_slack_ns=0.024704 hold_slack_ns=0.007492

The power at the workload is 66.06 mW against the limit of 72 mW. The worst setup path at SS is the
cross-spectrum multiply (``u_xspec.operand_b[0][9]`` into ``product_high[0][16]``), hold at FF is +7.5 ps on
a scan hop inside ``u_spec_ref1``'s wrapper, the IR drop is 0.78% on VDD and 0.58% on VSS, and port registers
stand within 29.5 ps of the mean clock arrival (limit 44.45 ps). The mutant check caught 27 of 30 and 18 of 20,
with the five survivors of release 1.4's draw. The frozen check found release 1.4's ports, pins, pin order and
outline. The figures equal those of the working build's sign-off (run B1 of ``lowpower.rst``), to the last
digit.

The own checks passed on release 1.5's final layout and netlist:

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
clock report                insertion 252.3 ps, skew 49.8 ps at SS over 8,744 sinks; each SRAM clock pin
                            behind an ICGx8DC gate, whose clock pin arrives 31.9 to 35.2 ps ahead of it
physical report             starting utilization 64.7%, final 70.4%; hold buffers 5.69%, SLVT 5.26%, no
                            clock-class cell, 603 spare cells in 67 groups, all free
scan shift                  eight chains, 1,247 flops on each of chains 0 to 6 and 84 on chain 7,
                            0 mismatches
four-state                  no output unknown after reset, RTL and netlist
floorplan check             every check of release 1.4's plan on the final layout
RAM clock check             88,582 macro edges on the RTL, each in a cycle with its chip enable high
==========================  ===========================================================================

Release run and hand-off
------------------------

``signoff run --release`` on the same build took 16 minutes and gave::

  PASS  frozen       4 of 4 items passed, 167 s
  PASS  power        4 of 4 items passed, 545 s
  PASS  gatesim      24 of 24 items passed, 780 s
  PASS  drc          3 of 3 items passed, 802 s
  PASS  mutants      2 of 2 items passed, 902 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx-lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true: nothing is open, and the record check found the
figures equal to the rows that the first command wrote.

``make GRADE=lowpower handoff handoff-fails`` built release 1.5's views into ``build/handoff_lowpower/``
(GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty in both modes at three corners with the clock latency at
each port, and the stand-alone constraints of each mode at 889 ps). The abstract is 139.32 by 206.82 um with
the 205 pins. The mean clock arrival at the clk registers is 199.5 ps at SS and 126.8 ps at FF, and at the
pclk registers 89.2 ps and 59.4 ps; in shift the arrival leaves out the 15 SRAM clock pins, which the closed
gates stop. Every check passed on the views and failed on its bad copy. ``make lowpower-lef-pins`` then found
release 1.5's abstract equal in size, pins and pin order to release 1.4's, which ``make GRADE=compact handoff``
wrote on the same build, and failed on a copy with ``cor_i[3]`` moved by a track.

What was not run
----------------

DRC ran on the sign-off's sample of windows, and no DRC or LVS ran on the hand-off's copy of the GDS. The SRAM
timing and power rest on the kit's abstract, typical-only models. The bad copies of the own checks were run on
the working build's layout (``lowpower.rst``), which the clean clone rebuilt to the same figures, and not in
this run. The commits after ``748fff4`` change the documents, the run records and the recorded rows of
``runs/signoff.csv``, and no input of a layout stage or of any other check.
