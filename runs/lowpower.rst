Low-power build
===============

Release 1.5 is release 1.4 with a clock gate in front of each of the 15 SRAMs, built again from synthesis in
release 1.4's outline and pins (*TEABERRY-ORX specification*, section Low-power build). This record follows the
working build from commit ``50a14f0`` to ``a64cda9``, run by run, up to its first whole sign-off. Every run was
made with ``make GRADE=lowpower`` on 8 threads, and each stage restarted from the one whose inputs changed.
The plan was read as design review cases 40 to 46 before the RTL change, and release 1.4's power as the run
record *Power recovery*.

Runs
----

=====  ==============================================  ==============  ========  =========  ============  =========
Run    Change                                          Stage reached   WNS (ps)  Hold (ps)  Overflow      Power
=====  ==============================================  ==============  ========  =========  ============  =========
A1     RAM gates, release 1.4's scripts and hooks      placement       -5.5      +14.3      n/a           n/a
A1     the same                                        global route    met       +5.5       1 edge, 1     9.05 mW
                                                                                            track
A1     the same                                        final layout    +17.65    +3.80      0 markers     n/a
A1     the same                                        sign-off        +18.2     +3.8       0 markers     66.25 mW
B1     release 1.4's pins from a table of its DEF      placement       +5.5      +14.7      n/a           n/a
B1     the same                                        global route    met       +5.2       2 edges, 2    9.05 mW
                                                                                            tracks
B1     the same                                        final layout    +24.65    -5.31      0 markers     n/a
B1     the post-route ECO stage                        final layout    +24.65    +7.49      0 markers     n/a
B1     the same                                        sign-off        +24.7     +7.5       0 markers     66.06 mW
=====  ==============================================  ==============  ========  =========  ============  =========

Placed runs are timed at SS with ideal clocks (``flow/report_place.tcl``), global-routed runs by the flow's
timer after the tree, and the final layout's rows by the post-route stage with the sign-off constraints and
extracted parasitics. Overflow is the global router's count of gcell edges over their adjusted capacity after
its last round, or the detailed router's markers. Power at global route is the macro group of the flow's
estimate (``make GRADE=lowpower power-estimate``, ``flow/power_estimate.tcl``), which sets each gated clock
to its RAM's share of access cycles; on release 1.4's global-routed layout the same script gives 47.50 mW for
that group. The estimate's other groups take a flat input activity and read 3 to 40 times sign-off's, so they
steer nothing, and before the tree is built its clocks are ideal. Only the sign-off's figure counts.

A1 synthesized 49,875 cells, 8,746 of them registers, with the 15 gates as ICGx1. Its placement missed by 5.5
ps on nine endpoints of the FIR's multiplier tree (``u_fir.im_b_high``), with ideal clocks; the tree stage's
repair closed them. Before the tree the 15 gates came off the clock, and after it each went beside its macro's
clock pin, 5.1 to 34.4 um from the leaf buffer whose input net drives it (``u_weight``'s the farthest, as its
buffer was in release 1.4), and became an ICGx8DC. Global route ended with one gcell edge one track over the
adjusted capacity, with free tracks, and the post-route stage changed nothing (setup +17.65 ps, hold +3.80 ps
at FF). Sign-off read 66.25 mW and passed every check but two. The frozen check found 130 pins moved and 92
out of order against release 1.4, all on the south edge, where the pin placer, given only a span, placed the
APB, interrupt and scan pins for the new placement. The record check failed because no row of the build had
been recorded.

B1 places every signal pin from ``flow/pins_release_1_4.txt``, the table that ``scripts/pin_table.py`` writes
from release 1.4's final DEF, as release 1.2 took release 1.1's pins (``make lowpower-pin-table-check``
compares the committed table with one written afresh). The placement and the tree moved with the pins. Global
route ended with two gcell edges two tracks over the adjusted capacity, at (76.4 to 78.7, 0.0 to 2.3) um, the
margin under ``corr_ref`` where release 1.4's A2 had its two, and with free tracks; detailed routing reached no
violation. The final layout missed hold by 5.31 ps at FF on one endpoint, a scan hop from ``spare_10_flop``
on the free tree to ``u_sequencer.solver_lambda[8]`` behind the sequencer's gate. The post-route ECO stage
added 450 hold buffers and resized 119 cells at its 2 ps margins, which left setup at +24.65 ps and hold at
+7.49 ps at FF.

Sign-off of B1 (``signoff run signoff/teaberry_orx_lowpower.toml``, not recorded) passed every check but the
record, which needs a recorded row: 29 checks, frozen included (ports, pins, pin order and outline of release
1.4), and the bench with the gated-clock checks on the synthesized and final netlists from four starts each.

::

   PASS  frozen       4 of 4 items passed, 185 s
   PASS  power        4 of 4 items passed, 999 s
   PASS  gatesim      24 of 24 items passed, 1893 s
   PASS  mutants      2 of 2 items passed, 2234 s
   figures: ... power_mw=66.064 period_ns=0.889 setup_slack_ns=0.024704 hold_slack_ns=0.007492 ...

The mutant draw left the five survivors of release 1.4's draw, in the same lines (``tb/pending`` argues each),
and set 13 aside by rule. The clock report puts the insertion at 252.3 ps and the skew at 49.8 ps at SS (release
1.4: 236.6 and 25.7 ps), the latest sinks being the reference capture wrappers' registers and the earliest
the correlation RAMs' read registers; sign-off's own skew is 40.9 ps. Each gate's clock pin arrives 31.9 to 35.2
ps ahead of its macro's at SS (17.8 to 19.7 ps at FF). The own checks passed on B1's final layout and netlist,
and each failed on its bad copy: clock report (a macro moved to the clock port, also reported as not behind a
gate), physical report, scan shift, four-state reset, floorplan check, placed density by plan region, RAM
clock check, pin table and source check. The hand-off views passed their checks, and release 1.5's abstract
has release 1.4's size and pins in the same order (``make lowpower-lef-pins``, which fails on one pin moved
by a track).

What was not done: the skew rose by 24 ps, and its cause was not traced beyond the latest and earliest sinks;
the post-route stage's 450 hold buffers were taken as they came, though one endpoint needed repair; no second
floorplan or gate size was tried, since the first met every target.
