Release 1.3
===========

This run built all four releases from a clean clone of commit ``66ad0b2``, with the locked files beside it and
an empty build folder, on 8 threads::

  make SIGNOFF_JOBS=6 RECORD=1 signoff
  signoff run signoff/teaberry_orx_fast_eco.toml --release -j 6 -D build=build --out build/signoff_release_metal
  make GRADE=fast LAYOUT=metal handoff handoff-fails

The first command rebuilt release 1.0's layout from the frozen RTL and scripts, checked its checksum against
``runs/release_1_0.sha256``, made release 1.1's functional ECO on it, built the speed grade of release 1.2 in
its own folder and made release 1.3's metal-only ECO on the grade. It signed each layout off with its own
configuration and ran the own checks on each. It took 1 hour 50 minutes and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  SIGNOFF PASS teaberry_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN teaberry_orx-fast (not signed off): 27 passed; open: mutants, gatesim; ...
  verdict: teaberry_orx-fast SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  SIGNOFF OPEN teaberry_orx-fast-eco (not signed off): 27 passed; open: mutants, gatesim; ...
  verdict: teaberry_orx-fast-eco SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)

Releases 1.0 and 1.1 signed off again, and release 1.2 repeated its verdict and figures of the clean-clone run
of ``adbd979`` (``speed_grade.rst``). ``RECORD=1`` wrote the figures of ``teaberry_orx-fast-eco`` to
``runs/signoff.csv`` as new rows; the rows of the other three configurations are unchanged.

Release 1.3's sign-off
----------------------

Excerpt of ``build/reports_metal/signoff.log``::

  PASS  frozen       11 of 11 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  electrical   13 of 13 items passed, 274 s
  PASS  slack        36 of 36 items passed, 276 s
  PASS  lvs          7 of 7 items passed, 278 s
  PASS  bench        16 of 16 items passed, 786 s
  PASS  rtl          7 of 7 items passed, 918 s
  OPEN  mutants      0 of 1 items passed, 935 s
  PASS  routing      6 of 6 items passed, 1005 s
  OPEN  gatesim      22 of 24 items passed, 1092 s
  PASS  drc          3 of 3 items passed, 1131 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF OPEN teaberry_orx-fast-eco (not signed off): 27 passed; open: mutants, gatesim; ...

The frozen check found no change to the ports, pins, pin order, outline, base layers or clock tree, nor on
V7, M8, V8, M9 and V9. Its goals: 0 cells added, removed, moved and resized, and 61 nets rerouted against at
most 114. The 61 are the stage's 57 and four neighbours that the router moved (``_0398_``,
``u_regs.u_core._0099_``, ``_0284_`` and ``_0417_``), none of them a clock net. Setup is +18.0 ps at SS
(the read of ``ID`` into ``response_rdata[8]``), hold +3.0 ps at FF, IR drop 1.54%, power 110.27 mW
(estimate), and the resynthesized RTL of revision 0x03 has 51,822 cells. Equivalence paired the three spare
flops with the RTL's new registers by function. The two open items are the 'tool:' rows of ``tb/pending``.

The own checks passed on release 1.3's final layout and netlist:

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
clock report                insertion 232.4 ps, skew 21.4 ps at SS over 8,742 sinks, SRAM clock pins
                            listed (release 1.2: 232.3 ps and 21.4 ps)
physical report             hold buffers 4.45%, SLVT 6.85%, spare cells 26 used and 518 free
scan shift                  eight chains, 1,246 or 1,247 flops on clk and 84 on pclk, 0 mismatches
metal-chain-order           the chains equal release 1.2's flop by flop
four-state                  no control output unknown after reset, RTL and netlist
mask list                   12 layers differ: M2 to M7 and V1 to V6, metal only
netlist-bench (stand-in)    24 of 24 runs passed on the synthesized and final netlists at 813.8 ps
metal-mutants (stand-in)    lock, design, bench, coverage and mutants pass at 889 ps
==========================  ===========================================================================

The insertion delay reads 0.1 ps more than release 1.2's, although the tree's cells and wires are the same:
the extraction sees the new signal wires beside the clock wires.

Release run and hand-off
------------------------

``signoff run --release`` on the same build took 23 minutes and gave::

  ERROR mutants      0 of 1 items passed, 816 s
  FAIL  gatesim      22 of 24 items passed, 1121 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL teaberry_orx-fast-eco (not signed off): 28 passed; failed: mutants, gatesim; not applicable:
    antenna, rebuilt, levels, faults

A release admits no open item, so the two 'tool:' rows fail it, as they fail release 1.2's. Every other check
passed, and the record check found the figures equal to the rows that the first command wrote.

``make GRADE=fast LAYOUT=metal handoff handoff-fails`` built release 1.3's views into ``build/handoff_metal/``
(GDS, LEF, netlist, SPEF at SS, TT and FF, Liberty in both modes at three corners with the clock latency at
each port, and the stand-alone constraints of each mode at 813.8 ps) in about 4 minutes. Every check passed
on them and failed on its bad copy. ``make GRADE=fast handoff`` then built release 1.2's views on the same
build, and ``make metal-lef-pins`` found release 1.3's abstract equal to release 1.2's: the same size, 152.203
by 226.145 um, and the same 205 pins in the same order; ``metal-lef-pins-fails`` saw it fail on a moved pin.
These two targets came with commit ``89f5d39`` and ran after a pull of the documentation commits, which change
no input of any layout stage.

What was not run
----------------

No mutant run at 813.8 ps exists, since the sign-off's simulator fails the bench's ``core_reset`` run on the RTL
as Yosys reads it. A run of the grade's gatesim at the start of this work, to try the 'tool:' rows again,
failed in the same way. DRC ran on the sign-off's sample of windows, and no DRC or LVS ran on the hand-off's
copy of the GDS.
