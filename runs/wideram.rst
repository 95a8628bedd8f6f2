Wide-memory derivative
======================

Release 1.6 is revision 0x03 with eight SRAMs instead of fifteen, built again from synthesis in release 1.4's
outline and pins (*TEABERRY-ORX specification*, section Wide-memory derivative). This record follows the
working build of its layout, run by run, through the post-route ECO stage. Every run was made with ``make
GRADE=wideram`` on 8 threads, and each stage restarted from the one whose inputs changed; a change to any flow
script of the build restarts it from the floorplan, which rebuilt the same placement each time. Release 1.5's
skew was traced first (run record *Skew of the low-power build*), and its findings shaped the clock tree.

Runs
----

=====  ============================================  ==============  ========  ========  =========  ============  ======  =========
Run    Change                                        Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow      DRC     Area (um2)
=====  ============================================  ==============  ========  ========  =========  ============  ======  =========
A1     plan, reference regions, gates as tree        placement       -26.1     -96.6     +21.2      n/a           n/a     7,978
       sinks, one gate moved up per branch
A1     the same                                      clock tree      met       0         +5.7       n/a           n/a     n/a
A2     two gates moved up per branch                 global route    +11.9     0         met        0 edges       n/a     n/a
A2     the same                                      final layout    +20.0     0         -2.0 (FF)  n/a           0       n/a
A2     the post-route ECO stage                      final layout    +20.0     0         +7.5 (FF)  n/a           0       n/a
B1     chains stitched clock domain by domain        placement       +28.3     0         +7.3       n/a           n/a     7,970
B1     the same                                      global route    +23.9     0         met        0 edges       n/a     n/a
B2     branch drivers sized for their gates,         global route    +9.2      0         met        0 edges       n/a     n/a
       at most three gates a branch
B2     the same                                      final layout    +20.8     0         +3.5 (FF)  n/a           0       8,380
B2     the post-route ECO stage (no change)          final layout    +20.8     0         +3.5 (FF)  n/a           0       8,380
B2     sign-off, slack and electrical only           sign-off        +21.2     n/a       +3.5       n/a           n/a     n/a
C1     the 256 x 256 macros' 10% derate in the       placement       +31.1     0         +3.2       n/a           n/a     n/a
       layout constraints, from synthesis
C1     the same                                      global route    met       0         met        0 edges       n/a     n/a
C1     the same                                      final layout    +27.8     0         +6.0 (FF)  n/a           0       8,418
C1     the post-route ECO stage (no change)          final layout    +27.8     0         +6.0 (FF)  n/a           0       8,418
=====  ============================================  ==============  ========  ========  =========  ============  ======  =========

Placed runs are timed at SS with ideal clocks (``flow/wideram/report_place.tcl``), the tree and global-routed
runs by the flow's timer after its repair (met: no hold violation in its report), and the final layout's rows by the
post-route stage with the sign-off constraints and extracted parasitics. Overflow is the global router's count of
gcell edges over their adjusted capacity in its final report. DRC is the detailed router's markers. Area is the
standard-cell area without macros, taps, fill and decap: the placement report's at placement, the physical
report's on the final layout.

Floorplan and placement
-----------------------

``flow/wideram/macros.tcl`` places the eight macros from ``flow/wideram/plan.tcl`` as the specification's table
gives them: ``cap_obs`` (MY) at 2.16 um, ``spec_ref0`` and 1 (MY) at 48.38 um and ``spec_obs0`` and 1 (R0) at
82.08 um as in release 1.4, and ``cap_ref`` (R0) flush with the core's east edge at 103.91 um, all in the
north tier; ``weight`` (MY) hanging from the band at the west edge and ``corr`` (R0) flush with the east edge in
the south tier. The channels are 12.98 um (observation capture), 24.77 um (FFT) and 12.90 um (reference
capture), and the solver and accumulator share 85.03 um. Each 256 x 256 pin face, 266 inputs on 84 um, has a
keep-out 1.65 um deep.

The reference pins stand over ``cap_ref``, and in release 1.5's placement of release 1.4's floorplan, with the
pins over their own channel, the reference input registers still lay up to 56 um from their pins. So the
registers that each pin reaches through buffers and one gate get a placement region before the global placement
that follows the pins (``flow/wideram/reference_region.tcl``): two regions at the top of the reference capture
channel, one for the 17 pins from ``ref_i[0]`` to ``ref_valid`` (x 99.68 to 101.25 um) and one for the 16
``ref_q`` pins nearer the corner (x 101.25 to 102.82 um), both from y 196.29 um to the core's north edge. Every
point of a region lies within 19 um of its group's farthest pin. The first placement stopped (GPL-0303): the
placer found no free rows for a region under ``cap_ref``'s soft keep-out, so that keep-out now ends where the
regions begin, and the registers take the top of the face, in front of the macro's address and control pins.
The placed registers lay at most 18.0 um (A1) and 19.0 um (B1) from their pins in a straight line. A bound of
20 um in Manhattan distance could not be met by 33 registers of 1.35 um in that corner at any density (19.2 um
at best, packed solid), so the floorplan check measures the straight line.

A1 placed at 68.3% utilization. Its worst paths were the FIR's multiplier tree (``u_fir.line[2][15]`` into
``re_a_low[2][16]``, -26.1 ps) and the capture's delay count (``u_sequencer.capture_delay[0]`` into
``u_capture.gap[15]``, -25.0 ps), a ripple of 14 full adders, with ideal clocks; the tree stage's repair closed
both. B1 placed with setup met (+28.3 ps). Placed density by region (``make GRADE=wideram
wideram-place-regions``) and on the final layout (``check-floorplan-final``, B2):

==============================  ==========  ==========  ==========
Region                          A1 placed   B1 placed   B2 final
==============================  ==========  ==========  ==========
observation capture channel     42.8%       41.7%       49.3%
FFT channel                     50.8%       50.8%       53.7%
reference capture channel       40.1%       41.1%       50.2%
solver and accumulator channel  52.9%       52.7%       55.2%
stream band                     53.0%       53.1%       53.7%
under ``weight``                34.5%       34.4%       34.5%
==============================  ==========  ==========  ==========

No region came near the 70% limit. The global router's first routes of B2 overflowed 588 tracks on 503 gcell
edges and its extra rounds cleared them. A scratch global route of B2's tree without those rounds left 20
edges one track over, all with free tracks, in the solver channel, the band and the FFT channel, and one 2.5 um
in front of ``corr``'s face; none stood in front of ``cap_obs`` or ``cap_ref``.

Clock tree
----------

Release 1.5 took the RAM gates off the clock before the tree was built and hung them on it afterwards, so the
tree builder never counted their 5.9 fF clock pins. Four ways were timed first on release 1.5's own placement
(``build/lowpower/place``, scratch sessions, SS, placement parasitics, before any repair); the hold column sums
the negative hold slack at the macros' inputs:

==================================================  ============  ==============  ==================
Gates                                               Flops (ps)    All sinks (ps)  Macro inputs' hold
==================================================  ============  ==============  ==================
hung after the tree (release 1.5's hook)            46.8          46.8            -557 ps, 87 pins
kept on the clock beside their macros, as sinks     16.3          43.6            -3,034 ps, 471 pins
as sinks, then every gate moved up one level        39.0          39.0            -546 ps, 96 pins
as sinks, then one gate moved up per branch net     17.9          49.2            -2,520 ps, 293 pins
==================================================  ============  ==============  ==================

Kept as sinks, the gates leave the flops balanced, but each macro then arrives one gate delay (about 33 ps at
SS) after the registers beside it, which costs hold margin at every input. Moved up to the net that drives
their leaf buffer, the macros arrive with their registers, but every gate so moved loads a net that the builder
sized without it. Release 1.6's hooks (``flow/wideram/cts_prepare.tcl``, ``cts_finish.tcl``) keep the gates on
the clock as sinks beside their macros' clock pins, with the macros' pins off the gates until the tree is
built, then move each gate up one level, the macros with most inputs first, and size each branch net's driver
again.

A1 moved at most one gate to a branch net. Six moved, and ``spec_obs0`` and ``spec_ref0`` stayed on their
leaves, because the two branches over the north tier already took ``cap_ref``'s and ``cap_obs``'s gates: at
the tree stage those two macros arrived 38.2 and 41.0 ps after the mean and the skew was 49.3 ps. Timed with
the two gates moved to those branches as well, in the same session, the skew fell to 24.2 ps (flops 23.6 ps),
since the drivers there were a BUFx6f and a BUFx8. A2 allowed two gates a branch and built the tree with a skew
of 24.2 ps at the tree stage.

A2 routed with no violation, but the final layout missed hold at FF on four scan inputs of ``u_capture``
(-2.02 ps at ``u_capture.obs_wdata[21]``, from ``u_cap_obs.wdata_q[18]``). Each was a hop from a flop on the
free tree into the capture unit's gated branch: the two clock paths part at the root, and the 5% derate on
about 110 ps of unshared branches, with the 8 ps of uncertainty, ate the 29.8 ps clock-to-output of the
direct ``QN`` to ``SI`` wire. The post-route ECO stage added 164 hold buffers and resized 51 cells for these
four endpoints (five within its 2 ps margin), leaving hold at +7.5 ps::

  before: setup 19.98 ps at SS, hold 16.33 ps at SS and -2.02 ps at FF
  changed: 164 cells added, 51 resized, 0 removed, 0 moved by legalization

The cause was the chain order. Stitched by location alone, 1,261 of the 8,531 hops crossed between clock
domains (the free tree and the seven unit gates) and carried 1,343 hold buffers, against 300 on the other 7,270.
B1 stitches each half strip one domain after another, serpentine within each (``flow/wideram/scan_stitch.tcl``,
sourced from ``flow/wideram/spare_cells.tcl``, which places release 1.4's spares). Only 50 hops cross domains
at the stitch and 39 on the final layout, with 20 hold buffers on them and 311 on the rest. The scan wires grew
by about 1% (311,802 against 307,762 um of wire in all).

B1's tree, built for the new placement, put two gates each on two branch nets driven by BUFx4f buffers:
their delays rose to 58.1 and 53.4 ps and their slews to 105.1 and 94.2 ps, ``spec_ref0`` stayed on its leaf
(49.5 ps after the mean), and the skew at the tree stage was 57.6 ps. This is release 1.5's fault again on a
weak driver. B2 sizes each branch driver that takes gates: it times the tree before the gates move, and gives
the driver the size from the tree's buffer list that brings the mean arrival of its leaf buffers closest to
where the builder left it; a branch may then take three gates::

  clknet_4_10__f_clk leaves at 214.7 ps as built, 235.6 ps with the gates of cap_obs and spec_ref1,
    219.2 ps with the driver BUFx8 instead of BUFx4f
  clknet_4_11__f_clk leaves at 214.1 ps as built, 243.9 ps with the gates of cap_ref, spec_obs0 and spec_ref0,
    209.4 ps with the driver BUFx12f instead of BUFx4f
  clknet_4_6__f_clk leaves at 214.7 ps as built, 220.8 ps with the gates of corr and spec_obs1, BUFx16f kept
  clknet_4_0__f_clk leaves at 214.7 ps as built, 223.5 ps with the gate of weight, 214.2 ps with a BUFx8

The gate cell stays the ICGx8DC. An ICGx5 loads its net with 2.2 fF instead of 5.9 fF, but drives the macro's
clock pin with 44.9 ps of delay and 62.4 ps of slew at SS (ICGx8DC: 29.0 and 38.8 ps), and with the builder
and the sizing counting the gate's load, its input no longer needs to be small.

The layout
----------

From the final layout's own checks (``make GRADE=wideram clock-report physical-report check-floorplan-final``)::

  clk: 8670 sinks, 8 of them SRAM clock pins
    insertion   226.0 ps at u_corr.addr_q[5]$_DFF_P_/CLK (latest)
    earliest    193.1 ps at u_spec_ref0.u_macro/clk
    skew         32.9 ps (spread of early arrivals 26.5 ps)
  at FF: insertion 147.2 ps, skew 25.9 ps
  standard cells        57533, 8380.3 um2 without fill, decap and taps
  hold buffers          3865, 335.7 um2, 4.01% of the standard-cell area (limit under 10%)
  clock-class cells     0
  SLVT cells            2411, 4.19% of the standard cells (limit 32%)
  utilization           69.7% (cells, taps and macros over the core)
  starting utilization  64.8% (50525 cells and macros of the synthesized netlist, 17714 um2, over the core)

Release 1.5's tree gave 252.3 ps and 49.8 ps at SS, release 1.4's 236.6 and 25.7 ps. The macros arrive from
15.8 ps before to 2.4 ps after the mean at SS; the three on the BUFx12f branch are the earliest, and each gate's
clock pin leads its macro's by 31.9 to 34.3 ps at SS (17.8 to 19.7 ps at FF). Hold buffers fell from 4,376 in
A2 (4,212 from the flow's repair and 164 from the ECO stage) to 3,865 in B2, of which the post-route stage added
none. The reference inputs meet setup at SS with 474.6 ps of slack (``ref_q[1]``).

The floorplan check passed on the placed and final layouts and failed, as it must, on a copy of the placed DEF
with ``ref_i[3]`` moved to x 97.0 um, over the channel where release 1.4's rule would put it, on that item
alone (``make GRADE=wideram wideram-check-floorplan-fails``). The clock report and the physical report failed on
their bad copies, the placed-density report on a plan with a missing macro, and the committed feed points equal
the rebuilt floorplan's (``wideram-power-check``). The placed netlist was proved equal to the RTL (``make
GRADE=wideram equivalence``: EQUIVALENT, eight macros compared at their pins). The flow's CI checks passed with
eight macros. Sign-off with ``--only slack,electrical`` passed (33 and 13 items, setup +21.2 ps, hold +3.5 ps);
with ``--only frozen,macros`` it passed once the configuration also names release 1.4's 256 x 128 macro, which
the frozen comparison's start layout places.

The derate of the large macros
------------------------------

B2's early sign-off (``make GRADE=wideram early``) failed its sdc check: the constraints give the SRAMs' 10%
derate by the names of release 1.5's macros, so ``fakeram7_256x256`` had the cells' 5%, and the flow had built
B2 with it. The common constraint files are inputs of every earlier release's stages, so release 1.6 takes the
derate from a file of its own, ``constraints/teaberry_orx_wideram.sdc``, which its sign-off reads after each
mode's constraints and its layout after the common layout constraints (the build writes the two into one file
in ``build/wideram/constraints/``). C1 is the same build rebuilt from synthesis with it: the early sign-off
passed (sdc, 21 of 21 items), and the post-route stage changed nothing::

  before: setup 27.78 ps at SS, hold 26.69 ps at SS and 5.96 ps at FF
  changed: nothing, every endpoint meets the margins

C1's placed density stayed within a point of B1's (observation capture 42.2%, FFT 50.5%, reference capture
40.8%, solver and accumulator 52.8%, band 53.0%, under ``weight`` 34.0%), and its global route ended with no
overflow after 663 tracks over on the first routes. Its final layout's checks::

  clk: insertion 221.0 ps, earliest 196.1 ps, skew 24.9 ps at SS
  macros from 9.7 ps before to 2.2 ps after the mean; each gate's clock pin 32.0 to 33.2 ps ahead of its macro
  hold buffers 3473, 307.6 um2, 3.65% of the standard-cell area; SLVT 6.41% of the standard cells
  utilization 69.9%, starting utilization 64.8%

The post-route stage's before-and-after reports read each mode's common constraints alone, without the large
macros' derate, while its repair reads the layout constraints with it; sign-off reads both files.

Not done or failing
-------------------

* Only SS was traced for the tree's choices; the gate moves and driver sizes were judged at SS with
  placement parasitics, and FF is seen only in the final reports.
* The placed-density report's header speaks of the compact plan; its regions are this build's plan.
