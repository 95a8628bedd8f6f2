Compact derivative
==================

Release 1.4 is revision 0x03 at 889 ps in a die of 28,814 um2, 16.3% under release 1.1's 34,420 um2
(*TEABERRY-ORX specification*, section Compact derivative). This record follows the working build of the
commits from ``a00919c`` to ``aea8bd1``, floorplan by floorplan, up to its first whole sign-off. Every run was
made with ``make GRADE=compact`` on 8 threads, and each stage restarted from the one whose inputs changed.

The floorplan that was not placed
---------------------------------

Release 1.1's floorplan was judged first from its own routed layout, with the cells counted by unit and by
region (a scratch script on ``build/functional_eco/repair/results/6_final.odb``). Its two tiers keep their
86 um at any width, so in a 202.5 um core the band would fall from 49.7 to 30.5 um. Release 1.1's band holds
3,390 um2 of cells (1,546 of the FIR, 1,106 of the accumulator and the rest of capture, registers, sequencer and
top level), which would be 82% of a 30.5 um band. That plan was not placed. The plan that was placed moves
both observation capture stacks to the north tier, so that the south tier is 84 um and the band 32.5 um, and
gives the accumulator its own channel between the correlation RAMs. Design review cases 31 to 39 were worked
on that plan before the first placement; case 34 put spectra RAM B next to the band.

Runs
----

=====  ==================================================  ==============  ========  =========  ==============
Run    Change                                              Stage reached   WNS (ps)  Hold (ps)  Overflow
=====  ==================================================  ==============  ========  =========  ==============
A1     plan A, clock inverters not yet barred              placement       -16.9     +3.3       n/a
A1     the same                                            clock tree      met       +5.1       n/a
A2     clock inverters barred, resynthesized               placement       +27.9     +3.5       n/a
A2     the same                                            global route    met       n/a        2 edges, 1
                                                                                                track each
A3     half of M2 and M4 held back under corr_ref          global route    met       n/a        10 edges, 12
                                                                                                tracks
A2     A3 taken back, the same layout as A2                detailed route  n/a       n/a        123 markers
A4     M8 and M9 straps at 6.0 um instead of 5.4           final layout    +23.2     +2.95      1 edge, 1
                                                                                                track
A4     the same                                            sign-off        +23.3     +3.0       0 markers
=====  ==================================================  ==============  ========  =========  ==============

Placed runs are timed at SS with ideal clocks (``flow/report_place.tcl``). The final layout's row is the
post-route stage's own timing with the sign-off constraints and extracted parasitics, and the sign-off row is
sign-off's. Overflow is the global router's count of gcell edges over their adjusted capacity after its last
round, or the detailed router's markers.

A1 placed at 68.5% utilization with every channel at or under 55.6%. Its one failing endpoint was the FFT's
``difference_hold[16]``, a chain of LVT full adders that the tree stage's repair closed. The clock inverters
were meant to be barred from synthesis and repair, but the Makefile added them to the list before the
libraries' file set it, so the list was lost; nothing in the netlist used one, but repair could. A2 fixed that
and made the stages' stamps carry the list, which resynthesized revision 0x03 (52,369 cells after placement
against 53,322).

A2's global route left two gcell edges one track over the adjusted capacity, at (77.5 to 78.7, 1.7 to 2.3) um.
That is the 2.16 um margin under ``corr_ref``, where the solver's normalizer, which the placer put partly in
the accumulator channel beside the correlation RAMs that it reads, crosses to the rest of the solver. The
router reported free tracks on both. A3 held back half of the margin's M2 and M4 tracks to move that crossing
onto M6 over the macro; the global router then overfilled the held-back strips instead (10 edges, 12 tracks),
so A3 was taken back and A2's layout, rebuilt the same to the byte at 8 threads, went on to detailed routing.

The detailed route of A2 reached no signal violation after five iterations (4,009, 889, 250, 53, 29, 0) but
left 123 spacing markers on M8 and M9 between the power straps. Straps of 1 um or more need 1 um of spacing
there, and the 2 um straps at 5.4 um a net stood 0.7 um apart. A4 sets the mesh at 6.0 um a net. The
floorplan's grid analysis then read 3.80 mV (0.60%) on VDD and 4.35 mV (0.69%) on VSS, and the worst VDD
alignment of the bump arrays moved to (0.0, 25.0) um, which the sign-off's feed points now take.

A4 routed with no violation (4,299, 994, 287, 72, 29, 0) and 338,665 um of wire, and the post-route stage found
every endpoint within its margins and changed nothing::

  before: setup 23.24 ps at SS, hold 17.58 ps at SS and 2.95 ps at FF
  changed: nothing, every endpoint meets the margins

The layout
----------

From the final layout's own checks (``make GRADE=compact clock-report physical-report check-floorplan-final
scan-shift four-state``)::

  clk: 8744 sinks, 15 of them SRAM clock pins
    insertion   236.6 ps at u_cap_ref3.we_q$_DFF_P_/CLK (latest)
    skew         25.7 ps (spread of early arrivals 23.3 ps)
  standard cells        57148, 8348.6 um2 without fill, decap and taps
  hold buffers          4492, 366.7 um2, 4.39% of the standard-cell area (limit under 10%)
  clock-class cells     0
  SLVT cells            2021, 3.54% of the standard cells (limit 32%)
  spare cells           603 in 67 groups, 78.1 um2, 0.94% of the standard-cell area
  utilization           69.9% (cells, taps and macros over the core); standard cells alone 30.5% of the core
  starting utilization  64.7% (49862 cells and macros of the synthesized netlist, 17700 um2, over the core)

The floorplan check passed on the final layout, and on an earlier placement; it was not run on the placement
that the build holds. Cell density over each region's rows:

==============================  ==========  ==========
Region                          Placed      Final
==============================  ==========  ==========
observation capture channel     44.8%       55.0%
FFT channel                     52.0%       54.9%
reference capture channel       46.8%       59.8%
solver channel                  57.9%       59.1%
accumulator channel             50.5%       53.7%
stream band                     53.7%       55.2%
under ``weight``                39.6%       39.8%
==============================  ==========  ==========

Both columns are of the layout that the build folder holds for release 1.4, from the sign-off build of commit
``748fff4``: the placed column is its placement (``build/compact/place/results/3_place.odb``, by region of the
plan with ``make GRADE=compact place-regions``, ``flow/density_plan.tcl``), and the final column its final
layout's floorplan check. The placed column once gave an earlier placement's floorplan check (45.9% to 55.6%),
from before the placement that the build holds. Neither the band nor a capture channel came near the review's
70%, so the capture channels kept their width. The FIR did not stay in the band: in A2's global route 950 um2
of it lay in the band and 919 um2 in the solver channel, with the solver partly under ``weight`` and partly in
the accumulator channel. Timing did not suffer from it. The scan shift passed through all eight chains, and the
four-state check passed on the RTL and on the final netlist.

Sign-off of the working build
-----------------------------

``signoff run signoff/teaberry_orx_compact.toml -j 8`` on the A4 layout passed 29 checks and failed one,
``record``, because ``runs/signoff.csv`` had no row for the configuration yet::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL teaberry_orx-compact (not signed off): 29 passed; failed: record; not applicable: antenna,
    rebuilt, levels, faults

Its figures: setup +23.3 ps at SS (``u_xspec.operand_b[1][11]`` into ``product_high[1][19]``), hold +3.0 ps,
IR drop 1.10% on VDD and 0.82% on VSS, 104.8 mW, die 28,814 um2, 8,348.6 um2 of cells, port registers within
15.4 ps of the mean clock arrival (limit 44.45 ps). The record and the release run belong to the clean-clone
run (*Release 1.4*).

Not checked here
----------------

Only one floorplan was placed, since it met every target at its first placement; the review's fallback of
wider capture channels was not needed and not tried. The drc deck ran on 59 of the die's 294 windows, as the
sign-off chooses. The mutant check of this run read the bench while its new checks were being written, so its
figures are superseded by the clean-clone run.
