First placement of the full design
===================================

This run took the RTL of ``design.json`` through synthesis, the floorplan, the scan swap, the power grid, the
first global placement, the scan stitch, pin placement and the placement stages, with ``bash scripts/ci_flow.sh``
(``make place flow-checks check-floorplan equivalence early`` at 4 threads) from an empty build. It is the first run at
full size and decides the outline, the macro places and the flow's settings for the stages up to placement.

Synthesis
---------

Synthesis at SS, LVT only, with every register kept, gave 49,229 cells, 8,273 of them registers, and met the
889 ps clock by its own estimate with 8 ps to spare. Its self-check simulated one of 285 word-level steps instead
of proving it. ``scripts/unit_cells.py`` counted the logic cells without buffers and ties by unit
(``build/synth/unit_cells.txt``):

=================================  ===========  =======  =======
Unit                               Logic cells  Flops    Buffers
=================================  ===========  =======  =======
u_solver                           13,517       1,757    73
u_fir                              12,265       1,773    22
u_xspec                            8,291        850      55
u_fft                              5,524        718      16
u_capture                          1,736        589      1
u_regs                             996          236      1
u_sequencer                        557          148      0
SRAM wrappers (15)                 5,053        2,101    2
top level and reset synchronizer   1,092        101      13
total                              49,031       8,273    183
=================================  ===========  =======  =======

The SRAM wrappers hold the registers in front of and behind each macro. The total is within 2% of the planned
50,000 cells, so the plan's outline holds.

Floorplan and placement
-----------------------

At 54% utilization of the synthesized netlist, SRAMs included, the core came out 147.10 x 220.59 um, against the
plan's 148 x 221 um. The macro columns landed within 0.3 um of the plan's x positions: spec_ref at 29.97 um from the
west edge, spec_obs at 79.73, cap_ref2 and 3 at 95.63, weight at 29.94 and corr_ref at 83.74. The reference pins
lie on the north edge between x 114.5 and 132.5 um, over the reference capture logic.

The scan swap turned all 8,273 flops into SDFH. The stitch put 8,189 flops on clk into chains 0 to 6 of 1,169 or
1,170 flops, and the 84 flops on pclk into chain 7, which ends on the second stage of a synchronizer.

``build/place/reports/place_summary.txt``:

=============================  =============
Figure                         Value
=============================  =============
setup WNS                      +0.8 ps
setup TNS                      0.0 ps
hold WNS                       +14.3 ps
cells                          51,606
cell area without taps         7,670.6 um2
utilization, SRAMs included    56.9%
SLVT share of cells            5.4%
final placement overflow       0.0997
=============================  =============

The target for this stage, a worst slack no worse than -45 ps, is met. Repair in placement moved 27,123 cells to
RVT and 2,808 to SLVT, with 21,675 left in LVT; the SLVT share is well under the 32% limit.

Worst path by unit
------------------

From ``build/place/reports/unit_paths.txt``, the worst setup path that ends in each unit, with ideal clocks:

=============  ==========  ================================================================================
Unit           Slack       Path
=============  ==========  ================================================================================
u_fir          +0.8 ps     ``bypass_q`` through the operand select and a partial-product adder into
                           ``re_b_high[1][21]``, 755 ps of logic after the clock-to-output
u_capture      +14.8 ps    ``u_sequencer.capture_delay[0]`` into ``gap[15]``
u_solver       +15.9 ps    ``u_normalize.shift[4]`` into ``u_normalize.s1_im[17]``
u_xspec        +17.1 ps    ``operand_a[0][1]`` into ``product[6][17]``
u_fft          +20.0 ps    ``butterfly_v[28]`` into ``u_butterfly.imag_imag_high[24]``
u_regs         +72.8 ps    ``u_core.saturation[0]`` into ``saturation[13]``
u_sequencer    +155.8 ps   ``u_xspec.count[0]`` into ``launch``
=============  ==========  ================================================================================

Synthesis sized every datapath to the clock, so the five datapath units have under 21 ps to spare before the
clock tree. The plan gives a stage 650 ps of logic to leave room for skew and clock OCV; these paths carry about
740 to 756 ps. The FIR's multiply stage, which also takes the bypass select, needs the most work in the RTL.

Density by region
-----------------

From ``build/place/reports/density.txt``, the cell area over the row area of each region:

===========================  ========
Region                       Density
===========================  ========
cross-spectrum accumulator   42.3%
solver                       46.4%
stream band                  45.0%
FFT engine                   38.0%
reference capture            28.6%
observation capture, north   25.9%
observation capture, south   14.8%
===========================  ========

The accumulator column sits at 42%, under the plan's 46%. ``make picture`` draws the placement and the
placement-density map from the placed DEF into ``build/picture/``.

Checks
------

``make flow-checks`` first failed on this design on two faults of the flow, which were fixed:

- The AND gates that end the scan chains had no supply connection, because the stitch added them after the
  grid's global connection. The stitch now connects them.
- The timer listed the first stages of the two reset synchronizers as unconstrained endpoints, although the
  set_max_delay from rst_n and presetn bounds them. The check now counts an endpoint as constrained when a path
  to it has a slack.

After the fixes the flow checks, the floorplan check and the equivalence check passed, and the early sign-off
checks (lock, placement taps, sdc, constrained, exceptions) passed in both modes. The equivalence check found the placed
netlist, with scan_en at 0 and the scan outputs taken off, equal to the RTL from a reset of both domains. Its
reference noted one constant x in the RTL, which the job's ``golden_x: free`` lets take any value.

``make check-floorplan-fails`` and ``make flow-checks-fails`` feed each check a bad input (a macro turned to MY
and signals allowed up to M9; constraints that drop the observation input delays and name a missing port), and
both checks failed on them as they must.

Not checked
-----------

Timing here has ideal clocks and placement parasitics; the clock tree, its skew and hold repair come later. Hold
at the fast corner, the shift mode's timing and the crossings were not judged. Nothing is routed, so there is no
DRC, antenna or routed-timing figure.
