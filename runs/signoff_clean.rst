Sign-off of a clean rebuild
===========================

This run copied the project's files, without ``build/``, into an empty folder and ran ``make THREADS=8
signoff`` there: synthesis through the GDS, the sign-off command with ``-j 8``, and the project's own checks
(clock report, physical report, scan shift and four-state simulation). Its figures equal those of the layout
from the same inputs in ``clock_sram_buffers.rst``, cell for cell, so the flow repeats at eight threads.
``runs/signoff.csv`` was recorded from that earlier layout with ``--record``.

Result
------

The sign-off command passed 27 checks and failed one::

  FAIL  gatesim      23 of 24 items passed
        fail final/test=core_reset,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors),
        after: ERROR 39841869 scan_out f7 in func mode

The bench lowers test_mode at a clock edge and checks scan_out at the same edge, while the netlist's
scan_out gates follow test_mode only after it. The RTL ties scan_out low, so its runs pass. The lock check was
not applicable in the copy, which has no locked files beside it; in the project it passes.

The project's own checks all passed. The clock report gave, at SS, an insertion of 255.7 ps and a skew of
26.5 ps over the 8,657 flops and 15 SRAM clock pins, the SRAMs 2 ps before to 11 ps after the mean arrival of
237.4 ps; pclk's tree had 91.5 ps and 2.6 ps.

==================================  ================  ===================
Figure                              Value             Limit or target
==================================  ================  ===================
setup slack, worst mode and corner  +30.5 ps (SS)     0
hold slack, worst mode and corner   +2.4 ps (FF)      0
clock insertion at SS               255.7 ps          350 ps
clock skew at SS                    26.5 ps           80 ps
clock-pin slew at TT                28.5 ps           60 ps
hold buffers                        4.75% of cells    under 10%
SLVT share of cells                 6.84%             32%
utilization, macros included        58.4%             54% at the start
static IR drop                      11.06 mV (1.76%)  2% (1.6% grid target)
power at SS                         104.7 mW
router violations, drc markers      0, 0
==================================  ================  ===================

The drop is taken at the bump plan's feed points (``signoff/teaberry_orx.power.toml``), with the VDD array at
the alignment that the floorplan's grid analysis found worst. It meets the limit and misses the grid's own
target of 1.6%. Of the 104.7 mW, 92.4 mW is the SRAMs': sign-off adds the 3 mW per macro of the limits to
the power that the macros' Liberty already gives, about 3.2 mW each, so the macros draw about twice the
plan's estimate, and the drop gathers at them.

Not checked
-----------

The drc deck ran on 74 of the die's 368 windows, as sign-off chooses on ASAP7, and 72,656 markers of rules
that stock blocks break too were not judged. The SRAMs are black boxes in drc and lvs, and their timing and
power rest on abstract, typical-only models.
