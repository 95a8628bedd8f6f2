Release 1.7
===========

Release 1.7 mends a fault of the FIR's swap that releases 1.0 to 1.6 carry, and lays release 1.6 out again
with the mend. This record gives the fault, the runs of the working build and the clean-clone run from which
the README's figures come.

Fault and mend
--------------

The shadow set forms g and q in the cycle after a write of h1 or h2, and a swap copied h1, h2, g and q as the
shadow set held them. A swap that acts at the edge where g and q are formed therefore copied the written word's
h1 and h2 but the old g and q, into the active set and into the multiplier coefficients, and the FIR applied
other taps than those that ``ACTIVE`` read back until the next swap. With ``CTRL.auto_swap`` set, the automatic
swap is judged in the first cycle after the load phase ends, where ``STATUS.phase`` already reads 0, and an APB
shadow write whose core access falls in that cycle is taken and reaches the FIR one cycle before the swap. A
``CMD`` write of abort and swap judged in a load cycle in which the sequencer writes a tap word meets the
sequencer's write in the same way. No earlier test wrote the shadow set in that one cycle.

``swapfix/rtl.patch`` changes ``orx_fir`` alone: a swap in the cycle after a shadow write takes g and q formed
from the shadow set's h1 and h2, through the same adders that form them for the shadow set. Every other swap
copies the shadow set's g and q as before. ``make swapfix-fir-taps`` proves by induction from the core reset
that the active set's g and q always equal those formed from its h1 and h2, that the shadow set's do outside
the forming cycle and that the multiplier coefficients equal the active set's outside bypass (5 s). On release
1.6's FIR the bounded check fails at its fourth step on the active set's g::

  swapfix-fir-taps-fails: Assert failed in orx_fir: fir_taps_checker.sv:70.9-70.80 (_witness_.check_599)
  swapfix-fir-taps-fails: the tap sets failed on release 1.6's FIR, as it must

Shadow write sweep
------------------

``swapfix/tb.patch`` adds to run ``swaps`` a shadow write moved a clk cycle at a time against the end of an
update with ``CTRL`` = 0x3. Each step holds the last captured sample back by a valid gap of a chosen length,
writes one shadow word from a pclk edge, reads the registers and both windows, and checks the corrected stream
against the taps that ``ACTIVE`` reads back.

The first version started at a fixed offset, 25,746 cycles from the last captured sample to the write's setup
edge, found in the project's simulator, and walked at most eight steps. In the sign-off's own simulator every
step from 25,745 down to 25,738 was taken after the swap, and the run failed on release 1.7 in the bench,
coverage, mutant and gatesim checks::

  ERROR 342568203 shadow write sweep: 8 steps did not reach both a refused write and one after the swap

That simulator takes the APB setup phase one pclk edge later, so each write reaches the core about 11 clk
cycles later and the offset of the swap moves to about 25,734, and the offset also moves with the pclk phase
that the bench draws. The second version brackets the offset in steps of about a pclk period, bisects it and
then writes at the three offsets around it. It found the three outcomes in order at nine pclk phases in both
simulators, in 3 to 6 steps:

======================  ====================================  =====================================
Simulator, phase        Offsets (R refused, S swapped in,     Release 1.6 / 1.7
                        A after the swap)
======================  ====================================  =====================================
project's, 4.573 ns     25,744 R, 25,745 S, 25,746 A          S fails (106 of 106 samples differ) /
                                                              pass
sign-off's, 2.203 ns    25,733 R, 25,734 S, 25,735 A          S fails / pass
======================  ====================================  =====================================

Working build
-------------

``make GRADE=swapfix eco`` of commit ``f20ded9`` built release 1.7 from synthesis with release 1.6's scripts in
about three minutes on 8 threads. The global route ended without overflow and the detailed route without a
violation, and the post-route stage read +23.1 ps of setup at SS and +4.3 ps of hold at FF in shift mode, and
changed nothing. Its sign-off passed every check but five: bench, coverage, mutants and gatesim on the first
sweep, and record, which had no row yet. The function checks with the second sweep then passed (bench 16 of 16,
coverage, gatesim 24 of 24, mutants 2 of 2 with release 1.6's five survivors, all in ``tb/pending``). The other
checks gave::

  PASS  slack        33 of 33 items passed
  PASS  frozen       4 of 4 items passed
  PASS  ir           2 of 2 items passed
  figures: synth_cells=50737 die_area_um2=28814 cell_area_um2=8415.7 power_mw=43.402 period_ns=0.889
    setup_slack_ns=0.02493 hold_slack_ns=0.004586

=====================================  ==================  ==================
Figure                                 Release 1.6         Release 1.7
=====================================  ==================  ==================
setup slack at SS                      +27.8 ps            +24.9 ps
hold slack at FF                       +6.0 ps             +4.6 ps
insertion delay, skew at SS            221.0, 24.9 ps      212.6, 12.8 ps
hold buffers, SLVT share               3.65%, 6.41%        3.85%, 5.25%
static IR drop, VDD and VSS            0.53%, 0.55%        0.70%, 0.51%
power at the workload                  43.4 mW             43.4 mW
synthesized cells                      50,535              50,737
=====================================  ==================  ==================

The worst setup path is in the FFT's butterfly (``u_fft.twiddle_imag[3]`` to ``real_imag_low[19]``), and the
worst hold is the scan hop ``u_cap_ref.wdata_q[136]`` to ``wdata_q[152]`` at FF. The post-route stage reads its
setup 1.8 ps below sign-off's.

Clean clone
-----------

This run built all eight releases from a clean clone of commit ``e42050b``, with the locked files beside it and
an empty build folder, on 8 threads::

  make SIGNOFF_JOBS=8 RECORD=1 signoff
  signoff run signoff/teaberry_orx_wideram_swapfix.toml --release -j 8 -D build=build --out build/signoff_release_swapfix
  make GRADE=swapfix handoff handoff-fails
  make GRADE=wideram handoff
  make swapfix-lef-pins swapfix-lef-pins-fails

The first command took 2 hours 58 minutes (12:12 to 15:10), with other runs beside it, and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  SIGNOFF PASS teaberry_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  verdict: teaberry_orx-fast SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  verdict: teaberry_orx-fast-eco SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  SIGNOFF PASS teaberry_orx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-wideram: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  swapfix-source-check: the build's rtl equals release 1.6's with swapfix/rtl.patch, which changes orx_fir.sv
    alone, and its formal files release 1.6's
  wideram-power-check: signoff/teaberry_orx_wideram.power.toml equals the rebuilt floorplan's
  SIGNOFF PASS teaberry_orx-wideram-swapfix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ram_clock_netlist: PASS, 8 macros, 82694 edges at their clock pins, each in a cycle with the macro's chip
    enable high and one in each such cycle, and the bench passed
  signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)

Releases 1.0, 1.1 and 1.4 to 1.6 signed off again with their recorded figures, and every lock check passed.
The gatesim rows of releases 1.2 and 1.3 are keyed at item level, on run ``core_reset`` seed 3 of the
synthesized and the final netlist: 22 of 24 gatesim items passed on each, the two that failed are the two
that the rows name, and the verdict script accepted the run only on those and the mutants row.
``RECORD=1`` wrote the figures of ``teaberry_orx-wideram-swapfix`` to ``runs/signoff.csv`` as new rows, equal
to the working build's to the last digit; the clone's final DEF has the same checksum as the working build's.

Every check of ``signoff/teaberry_orx_wideram_swapfix.toml`` ran and all but the four that do not apply
passed, the frozen check finding release 1.6's ports, pins, pin order and outline. The mutant check caught the
same share as release 1.6's, with the same five survivors. The own checks passed on the final layout and
netlist:

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
clock report                insertion 212.6 ps, skew 12.8 ps at SS (137.9 ps and 14.9 ps at FF)
physical report             starting utilization 64.9%, final 69.9%; hold buffers 3.85%, SLVT 5.25%;
                            603 spare cells in 67 groups, none used
scan shift                  eight chains, 1,237 or 1,238 flops on chains 0 to 6 and 84 on chain 7,
                            0 mismatches
four-state                  no output unknown after reset, RTL and netlist
floorplan check             every check of release 1.6's plan on the final layout
RAM clock check, RTL        each RAM's accesses as the specification's schedule gives them
RAM clock check, netlist    82,694 edges at the eight macros' clock pins, each paired with an access
==========================  ===========================================================================

Release run and hand-off
------------------------

``signoff run --release`` on the same build took 29 minutes, beside a run of CI, and gave::

  PASS  frozen       4 of 4 items passed, 248 s
  PASS  power        4 of 4 items passed, 1253 s
  PASS  gatesim      24 of 24 items passed, 1543 s
  PASS  drc          3 of 3 items passed, 1604 s
  PASS  mutants      2 of 2 items passed, 1726 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx-wideram-swapfix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true: nothing is open, and the record check found the
figures equal to the rows that the first command wrote.

``make GRADE=swapfix handoff handoff-fails`` built release 1.7's views into ``build/handoff_swapfix/`` (GDS,
LEF, netlist, SPEF at SS, TT and FF, Liberty in both modes at three corners with the clock latency at each
port, and stand-alone constraints of each mode with the 256 x 256 macros' derate) and checked them; each check
failed on its bad copy. The mean clock arrival at the clk registers is 190.3 ps at SS and 119.9 ps at FF, and
at the pclk registers 69.9 ps and 44.8 ps. ``make swapfix-lef-pins`` found the abstract's size (139.32 by
206.82 um) and its 205 pins in the same order as release 1.6's, and failed on a copy with ``ref_i[3]`` moved
by one track.

Not checked: no bench run places an abort with a swap in a load cycle in which the sequencer writes a tap
word; the FIR property covers what the FIR does with such a swap, and the sequencer's part of that case was
traced by a throwaway simulation of the sequencer and the FIR on releases 1.6 and 1.7, which is not in the
project.
