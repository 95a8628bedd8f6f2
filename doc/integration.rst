TEABERRY-ORX integration notes
==============================

``teaberry_orx`` is a hard macro in ASAP7. The chip holds two instances, and each one sits between an
observation receiver on its west edge, the transmit datapath on its north edge and the DPD adaptation engine
on its east edge, with the APB, interrupt and test pins on its south edge. Ports and registers are specified
in *TEABERRY-ORX interface*, and the function in *TEABERRY-ORX specification*.

The figures in these notes come from release 1.1, commit ``a0a4744``, built from a clean clone (*Release
1.1*), and from the layout and reports of that build. A figure from any other run names it.

Changes in release 1.7
----------------------

Release 1.7 is release 1.6 with one change in the FIR, to the coefficients that a swap copies (*TEABERRY-ORX
specification*, section Release 1.7). Its function is otherwise release 1.6's, with the same register map and
ID (0x03) at 889 ps, and it is laid out again with release 1.6's settings in the same outline and with the same
pins. It is signed off. Its figures come from the clean-clone build of commit ``e42050b``, whose views ``make
GRADE=swapfix handoff handoff-fails`` built and checked into the build folder's ``handoff_swapfix/`` (run
record *Release 1.7*).

What changes for you:

* The swap's coefficients. Releases 1.0 to 1.6 carry a fault that release 1.7 mends. With ``CTRL.auto_swap``
  set, an APB write of the ``SHADOW`` window whose core access falls in the cycle in which the automatic swap
  is judged (the first cycle after the load phase ends, in which ``STATUS.phase`` already reads 0) is taken
  without ``pslverr``. The shadow set stores the written h1 or h2 word at the next clk edge and forms its g
  and q one edge later, which is the edge at which the swap acts. The swap therefore copies h1 and h2 with the
  write but g and q without it, into the active set and into the multiplier coefficients. ``ACTIVE`` and
  ``SHADOW`` then read back the written word while the FIR applies the g and q of the tap that the update
  loaded, until the next swap. A ``CMD`` write of abort and swap together does the same with the sequencer's
  own write when it is judged in a load cycle in which the sequencer writes a tap word. In release 1.7 the
  swap takes g and q formed from the h1 and h2 that the shadow set holds, so it copies the shadow set with the
  write, g and q included, and the FIR always applies the taps that ``ACTIVE`` reads back. In every release an
  APB write one cycle later is taken after the swap and stays in the shadow set, and one cycle earlier it is
  refused with ``pslverr``.
* What firmware for releases 1.0 to 1.6 must do. Keep shadow writes away from the end of an update with
  ``CTRL.auto_swap`` set. Either write the shadow set only after ``STATUS.phase`` has read 0, and start no
  capture or update until the writes are done, or clear ``CTRL.auto_swap`` before the writes and swap with
  ``CMD.swap``. To stop an update and swap, write abort and swap in two ``CMD`` writes. A write that an update
  refuses with ``pslverr`` does no harm. If a shadow write may have met a swap, a swap command in idle copies
  the shadow set, whose g and q are formed by then, and the FIR then applies the taps that ``ACTIVE`` reads
  back. ``ID`` reads the same revision (0x03) on releases 1.6 and 1.7, so firmware can't tell them apart by
  ``ID`` and should keep to these rules on both.
* The scan chains. Release 1.7's layout stitches its chains anew, with release 1.6's lengths (1,237 or 1,238
  flops on chains 0 to 6 and 84 on chain 7) and polarities, so release 1.6's patterns do not apply. Generate
  capture patterns again from release 1.7's netlist.
* The views, netlist, SPEF and GDS, which are new files. The mean clock arrival at the clk registers is
  190.3 ps at SS and 119.9 ps at FF (release 1.6: 195.5 ps and 123.3 ps), and at the pclk registers 69.9 ps
  and 44.8 ps (70.3 ps and 43.8 ps). Balance your tree to the latency that release 1.7's views give.
* The drop. With release 1.4's bump plan the static drop is 4.38 mV (0.70%) on VDD and 3.24 mV (0.51%) on VSS,
  against 3.32 mV and 3.46 mV, at the same 43.4 mW.

Nothing else changes: the outline (139.32 by 206.82 um), every pin's position, layer and order (release 1.7's
abstract has release 1.6's size and pins, which ``make swapfix-lef-pins`` compares), the eight SRAM instances
and their word layouts, the power grid and bump plan, the ports and protocols, the register map and ``ID``, the
port budgets, the reset lengths and the scan ports and modes. The block's setup slack is +24.9 ps at SS and its
hold slack +4.6 ps at FF. It carries release 1.6's 603 spare cells in 67 groups, all free.

Changes in release 1.6
----------------------

Release 1.6 is the wide-memory derivative of release 1.5: the same function, register map and ID (0x03) at 889
ps, in the same outline, with the same pins and RAM clock gating, in eight SRAM instances instead of fifteen
(*TEABERRY-ORX specification*, section Wide-memory derivative). It is signed off. Its figures come from the
clean-clone build of commit ``e399423``, whose views ``make GRADE=wideram handoff handoff-fails`` built and
checked into the build folder's ``handoff_wideram/``, with the same file names as the other releases. Its
stand-alone constraints come from the same layout at commit ``9bc9e24``, which adds the 256 x 256 macros' 10%
derate to them (run record *Release 1.6*).

What changes for you:

* The SRAM instances that memory test and repair see. There are eight:

  ==============================  =================  ====================================================
  Instance                        Macro              Words of a memory test
  ==============================  =================  ====================================================
  ``u_cap_ref``, ``u_cap_obs``    fakeram7_256x256   capture sample s in bits 32 (s mod 8) + 31 to
                                                     32 (s mod 8) of word s / 8, one 256-point frame in
                                                     every 32 words
  ``u_corr``                      fakeram7_256x256   bin k at word k: the power word (P+, P-, C) in bits
                                                     127 to 0, the reference word (R1, R2) in 255 to 128
  ``u_spec_ref0``, 1,             fakeram7_256x34    unchanged
  ``u_spec_obs0``, 1
  ``u_weight``                    fakeram_256x64     unchanged
  ==============================  =================  ====================================================

  Each macro sits behind its wrapper (``u_cap_ref.u_macro`` and so on), clocked through its own gate. The
  256 x 256 macros have no write mask, so a test writes whole words.
* The power and the drop. Each instance draws 43.4 mW at the workload (SS, 0.63 V, 100 C) instead of 66.1 mW.
  24 mW of it is the specification's 3 mW for each SRAM instance, which falls with the count of instances and
  is not a modeled saving: a 256 x 256 macro would draw more per access in a real memory, so size the supply
  from your memory vendor's figures. With release 1.4's bump plan the static drop is 3.32 mV (0.53%) on VDD and
  3.46 mV (0.55%) on VSS, against 4.90 mV and 3.62 mV.
* The views, netlist, SPEF and GDS, which are new files. The mean clock arrival at the clk registers is
  195.5 ps at SS and 123.3 ps at FF (release 1.5: 199.5 ps and 126.8 ps), and at the pclk registers 70.3 ps
  and 43.8 ps (89.2 ps and 59.4 ps). Balance your tree to the latency that release 1.6's views give.
* The scan chains. The chains are release 1.6's own, stitched one clock domain after another: 1,237 or 1,238
  flops on chains 0 to 6 and 84 on chain 7. Each chain inverts where its length is odd (chains 0, 1, 3 and 5),
  since the scan flops have only an inverted output. Release 1.5's patterns do not apply.

Nothing else changes: the outline (139.32 by 206.82 um), every pin's position, layer and order (release 1.6's
abstract has release 1.4's size and pins, which ``make wideram-lef-pins`` compares), the power grid and bump
plan, the ports and protocols, the port budgets, the reset lengths and the scan ports and modes. The block's
setup slack is +27.8 ps at SS and its hold slack +6.0 ps at FF. It carries 603 spare cells in 67 groups, all
free.

Changes in release 1.5
----------------------

Release 1.5 is the low-power build of release 1.4: the same function, register map and ID (0x03) at 889 ps, in
the same outline and with the same pins, with a clock gate in front of each SRAM (*TEABERRY-ORX
specification*, section Low-power build). It is signed off. Its figures come from the clean-clone build of
commit ``748fff4``, whose views ``make GRADE=lowpower handoff handoff-fails`` built and checked into the build
folder's ``handoff_lowpower/``, with the same file names as the other releases.

What changes for you:

* The power and the drop. Each instance draws 66.1 mW at the workload (SS, 0.63 V, 100 C) instead of
  104.8 mW, 45 mW of it the fixed SRAM estimate. With release 1.4's bump plan the static drop is 4.90 mV (0.78%)
  on VDD and 3.62 mV (0.58%) on VSS, against 6.91 mV and 5.16 mV. Size the chip's supply for the lower
  current; the rails, straps and bumps need no change.
* The views, netlist, SPEF and GDS, which are new files. The mean clock arrival at the clk registers is
  199.5 ps at SS and 126.8 ps at FF (release 1.4: 204.3 ps and 131.3 ps), and at the pclk registers 89.2 ps
  and 59.4 ps (78.6 ps and 52.4 ps). Balance your tree to the latency that release 1.5's views give.
* The scan chains. The chains are release 1.5's own, in the order of its stitch: 1,247 flops on each of chains
  0 to 6 and 84 on chain 7, with the polarity of the other releases. Release 1.4's patterns do not apply.
  The SRAMs see no clock edge while the chains shift.

Nothing else changes: the outline (139.32 by 206.82 um), every pin's position, layer and order (release 1.5's
abstract has release 1.4's size and pins, which ``make lowpower-lef-pins`` compares), the power grid and bump
plan, the ports and protocols, the port budgets, the reset lengths and the scan ports and modes. The block's
setup slack is +24.7 ps at SS and its hold slack +7.5 ps at FF. It carries 603 spare cells in 67 groups,
all free.

Changes in release 1.4
----------------------

Release 1.4 is the compact derivative of revision 0x03: the function, register map and ID of release 1.3 at
889 ps, implemented anew in a die of 28,814 um2 instead of 34,420 um2 (*TEABERRY-ORX specification*, section
Compact derivative). It is signed off. Its figures come from the clean-clone build of commit ``0839a72``, whose
views ``make GRADE=compact handoff handoff-fails`` built and checked into the build folder's
``handoff_compact/``, with the same file names as the other releases.

What you must change:

* The outline. The block is 139.32 by 206.82 um, the long side north-south as before. Use release 1.4's
  abstract and re-place the two instances in the chip floorplan.
* The pin positions. Every interface keeps its edge, layer and order, but the positions move:

  ======================================  =====  =====  ==============================
  Ports                                   Edge   Layer  Position (um)
  ======================================  =====  =====  ==============================
  ``obs_i``, ``obs_valid``, ``clk``,      west   M4     y 108.49 to 111.76
  ``rst_n``, ``obs_q``
  ``cor_i``, ``cor_valid``, ``cor_q``     east   M4     y 95.53 to 98.60
  ``ref_i``, ``ref_valid``, ``ref_q``     north  M5     x 114.73 to 117.80
  APB, ``irq``, ``scan_en``,              south  M5     x 2.22 to 66.25
  ``test_mode``, scan
  ======================================  =====  =====  ==============================

* The timing views, the netlist, the SPEF and the GDS, which are new. The mean clock arrival at the clk
  registers is 204.3 ps at SS and 131.3 ps at FF, and at the pclk registers 78.6 ps and 52.4 ps. Balance your
  tree to the latency that release 1.4's views give.
* The power grid connection. The M8 and M9 straps stand at 6.0 um a net (2.0 um wide, VDD and VSS 3.0 um apart
  from centre to centre), not 8.1 um. On M9, VDD has 22 straps from x 6.16 to 132.16 and VSS 23 from x 3.16
  to 135.16, each from y 2.151 to 204.669.
* The bump plan. The analysis takes the VDD array of 16 um pads at 50 um with its origin at (0.0, 25.0) um of
  the block, so VDD pads at x 0, 50 and 100 and y 25, 75, 125 and 175 (12 pads, 224 feed points), and the VSS
  array half a pitch off it at x 25, 75 and 125 and y 0, 50, 100, 150 and 200 (15 pads, 297 points). Place
  each instance so that its origin falls on a VDD bump centre, 25 um below another. The drop with that plan is
  6.91 mV (1.10%) on VDD and 5.16 mV (0.82%) on VSS at 104.8 mW, within the 2% limit.
* The scan chains. The chains are release 1.4's own: 1,247 flops on each of chains 0 to 6 and 84 on chain 7,
  in the order of its stitch, with the polarity of the other releases. Release 1.3's patterns do not apply.

What stays: the ports and their directions, the protocols, the register map and ``ID`` (0x03), the port
budgets (445 ps on ``obs_*``, 400 ps on ``ref_*``, 355 ps on ``cor_*``, 4 ns on the APB), the minimum reset
lengths at 889 ps, the scan ports, modes and shift clock, and the stream's function and latency. The block's
setup slack is +23.3 ps at SS and its hold slack +3.0 ps at FF. It carries 603 spare cells in 67 groups for a
later metal-only ECO, all free.

Changes in release 1.3
----------------------

Release 1.3 is revision 0x03, a metal-only ECO on release 1.2. It adds the observation headroom interrupt,
which warns when the observation receiver's peaks reach half of full scale so that the firmware can lower the
observation gain before the ADC clips. It is not signed off (see the README and *Metal-only ECO of release 1.3*
in ``runs/``): the same two items as in release 1.2 stay open on the fault of the sign-off's simulator. Its
figures come from the clean-clone build of commit ``66ad0b2``, whose views ``make GRADE=fast LAYOUT=metal
handoff`` built and checked into the build folder's ``handoff_metal/``.

What you must change:

* The register map. ``IRQ_STATUS[5]`` (headroom, W1C) and ``IRQ_ENABLE[5]`` are new, ``irq`` follows bit 5 as
  it follows the others, and ``ID[15:8]`` reads 0x03. Firmware that writes all ones to ``IRQ_ENABLE`` now
  enables bit 5 too. *TEABERRY-ORX interface* (sections Registers and Revisions) gives the threshold, the
  outcomes where the bit meets a clearing write or a reset, and how to handle the interrupt.
* The masks. M2 to M7 and V1 to V6 are new, 12 masks in all. Every front-end layer, M1, V7, M8, V8, M9 and
  V9 are release 1.2's, as the layer-by-layer comparison of the two GDS files shows.
* The GDS, netlist, SPEF and timing views, which carry the new wiring and the spare cells now in use. Use
  release 1.3's views in place of release 1.2's.

What stays: the outline, every pin's shape, layer and position and their order, the supply pins, the power
grid, the placement of every cell, the clock tree and its latency (mean arrival 204.2 ps at SS and
128.1 ps at FF at the clk registers), the port timing and budgets, the minimum reset lengths, the scan
chains with their lengths, order and polarity, and the stream's function and latency. The abstract of release
1.3 has the same size and pins as release 1.2's, compared pin by pin. The block's setup slack at SS is
+18.0 ps (release 1.2 +19.4 ps), now on the read of ``ID``, inside the block, and hold is +3.0 ps at FF. 518
spare cells stay free for a later ECO, in every group; ``spare_cells.txt`` of the physical report lists them.

Changes in release 1.2
----------------------

Release 1.2 is the 1.2288 GHz speed grade of release 1.1, for receivers that sample at 1228.8 MSPS. It is not
signed off (see the README and *Speed grade at 1.2288 GHz* in ``runs/``): two items of its sign-off stay
open on a fault of the sign-off's simulator. Its figures come from the clean-clone build of commit
``adbd979``, whose views ``make GRADE=fast handoff`` built and checked.

What does not change: the function and register map of revision 0x02, the outline (152.203 by 226.145 um),
every signal pin's shape, layer and position and their order, the supply pins, and the port budgets (445 ps on
``obs_*``, 400 ps on ``ref_*``, 355 ps on ``cor_*``, 4 ns on the APB). The abstract of release 1.2 has the
same size and pins as that of release 1.1, compared pin by pin, so the chip floorplan and its routes to the
block stay as they are.

What changes:

* ``clk`` runs at 813.8 ps in functional mode. Scan shift and ``pclk`` stay at 10 ns. The stand-alone
  constraints set ``core_period`` to 813.8, which also bounds the crossings and the reset inputs.
* The minimum length of a core reset is 3 pclk cycles, which at 813.8 ps is 37 clk cycles, not 34.
* The timing views, SPEF, netlist and GDS are new, because the block is implemented anew. The mean clock
  arrival at the clk registers is 204.2 ps at SS and 128.1 ps at FF (release 1.1: 217.3 ps and 135.1 ps by the
  clock report's measure, which reads higher), and at the pclk registers 80.0 ps and 52.5 ps. Balance your
  tree to the latency that the grade's views give.
* Power at SS rises to 110.3 mW (estimate, release 1.1 104.9 mW), and the static drop to 1.54% (9.7 mV) with
  the bump plan below.
* The block carries 612 spare cells in 68 groups for metal-only ECOs, and the spare flops sit on the scan
  chains: chains 0 to 6 hold 1,246 or 1,247 flops and chain 7 holds 84.

``make GRADE=fast handoff`` builds the views of release 1.2 into the build folder's ``handoff_fast/``, with
the same file names.

Changes in release 1.1
----------------------

Release 1.1 is revision 0x02 of the block, made as a functional ECO on the routed layout of release 1.0. At
the ports it differs from release 1.0 in the register map alone (*TEABERRY-ORX interface*, section
Revisions):

* ``ID[15:8]`` reads 0x02.
* ``IRQ_STATUS[4]`` is the saturation interrupt. It is set in every clk cycle in which the FIR saturates a
  corrected sample, and writing 1 clears it.
* ``IRQ_ENABLE[4]`` enables it, and ``irq`` follows bit 4 as it follows bits 3 to 0.

The two new flops, ``irq_status[4]`` and ``irq_enable[4]``, joined scan chain 4, which now holds 1,239 flops
instead of 1,237. The chain still inverts, because every flop inverts and it gained two. The die, the
outline, the pins and their order, and the supply pins and straps are those of release 1.0.

The port timing and the clock tree are those of release 1.0 within 0.2 ps, with one exception. The clock
report's arrivals, sign-off's mean clock arrivals, the setup and hold times of the input ports and the worst
slacks moved by 0.2 ps at most (shift-mode setup at SS went from +656.1 ps to +655.9 ps). The latest
corrected output, ``cor_i[10]``, leaves up to 1.9 ps earlier. The wire from the inverter behind its register
to its output buffer couples less to the nets that the ECO rerouted beside it (6.37 fF instead of 6.56 fF in
the extraction), so the upper end of the clock-to-output range came down:

===========================  ==================  ==================  ==================
``cor_*`` clock-to-output    SS (ps)             TT (ps)             FF (ps)
===========================  ==================  ==================  ==================
release 1.0                  319.1 to 493.0      235.8 to 349.7      189.7 to 268.3
release 1.1                  319.3 to 491.1      235.9 to 348.5      189.8 to 267.5
===========================  ==================  ==================  ==================

The figures are the routed block's, from the check of the timing views, and those of release 1.0 come from
*Release 1.0* (section Hand-off). The budgets are unchanged, and the mean clock arrivals that the stand-alone
constraints carry moved by 0.09 ps at most.

The views of release 1.1 have the same file names as those of release 1.0. ``make handoff LAYOUT=eco``
builds them into the build folder's ``handoff_eco/`` (see Hand-off views).

Outline and placement
---------------------

The outline is a rectangle with its long side north-south. It was fixed at RTL freeze from the frozen
netlist's area at a starting utilization of 54%, with the core at 1.5:1, and it will not change.

==============  ===================  ==============================================
Item            Size (um)            Position (um)
==============  ===================  ==============================================
die (outline)   152.203 x 226.145    (0, 0) to (152.203, 226.145), 34,419.9 um2
core            147.852 x 221.670    (2.160, 2.160) to (150.012, 223.830)
==============  ===================  ==============================================

The origin is the south-west corner of the outline, where the abstract puts its ``FOREIGN`` point, and x runs
east and y north. Every coordinate in these notes is in the block's own coordinates.

Place both instances in R0 (N). Only R0 turns each pin edge to its neighbour and keeps the edge pins in their
layers' preferred directions (M4 runs east-west, M5 north-south). It is also the only orientation that the
block's IR analysis covered (see Power), so a mirrored or rotated instance needs that analysis to be run
again.

Signals use M1 to M7 inside the block, and M8 and M9 carry power only. The abstract blocks M1 to M7 over the
whole outline and gives the M8 and M9 straps as supply pins, so route no chip signal across the block on any
layer.

Pins
----

Every port is registered at the edge, and no port feeds through. A pin is a rectangle on the outline, 0.084 x
0.024 um on M4 at the west and east edges and 0.024 x 0.084 um on M5 at the north and south edges. On the west,
east and north edges the pins stand in the order of the table, 0.096 um apart. The south-edge pins were placed
toward the logic that they serve and are in no bus order. Ranges run from the first pin centre to the last, as
the final DEF has them, and the abstract has the same 203 pins in the same places.

=============  =====  =====  ===============================================  ======================
Interface      Edge   Layer  Ports, from south or west                        Range (um)
=============  =====  =====  ===============================================  ======================
observation    west   M4     obs_i[0] to [15], obs_valid, clk, rst_n,         y 118.188 to 121.452
                             obs_q[0] to [15]
corrected      east   M4     cor_i[0] to [15], cor_valid, cor_q[0] to [15]    y 117.900 to 120.972
reference      north  M5     ref_i[0] to [15], ref_valid, ref_q[0] to [15]    x 127.116 to 130.188
APB and test   south  M5     see the next table                               x 18.924 to 86.316
=============  =====  =====  ===============================================  ======================

The clock pin ``clk`` is at y 119.820 and ``rst_n`` at y 119.916 on the west edge.

==============================  ======================
South-edge ports                x (um)
==============================  ======================
irq                             18.924
presetn                         19.020
pslverr                         23.628
pready                          29.388
psel                            29.868
penable                         44.556
pwrite                          48.684
test_mode                       50.508
pclk                            55.404
scan_en                         74.508
prdata[31:0]                    23.532 to 47.820
paddr[11:0]                     46.476 to 83.532
pwdata[31:0]                    46.956 to 85.932
scan_in[7:0]                    21.228 to 86.220
scan_out[7:0]                   22.860 to 86.316
==============================  ======================

``paddr[1:0]`` and ``pwdata[31:30]`` reach no register, because the registers are word addressed and no field
uses bits 31 and 30.

Power
-----

The block has one supply domain with the pins VDD (use POWER) and VSS (use GROUND). It has no power ring and
expects the chip's bumps to feed its M9 straps from directly above.

Supply pins and straps
~~~~~~~~~~~~~~~~~~~~~~

The abstract gives VDD and VSS as the block's M8 and M9 straps. In the GDS only the M9 straps carry pin
shapes.

=====  ===========  =====  ======  ===============================  ========================
Layer  Direction    Net    Straps  Strap centres (um)               Extent (um)
=====  ===========  =====  ======  ===============================  ========================
M9     north-south  VDD    18      x 7.21 to 144.91, every 8.1      y 2.151 to 223.839
M9     north-south  VSS    19      x 3.16 to 148.96, every 8.1      y 2.151 to 223.839
M8     east-west    VDD    27      y 7.21 to 217.81, every 8.1      x 5.588 to 146.532
M8     east-west    VSS    28      y 3.16 to 221.86, every 8.1      x 2.160 to 149.960
=====  ===========  =====  ======  ===============================  ========================

Every strap is 2.0 um wide. VDD and VSS alternate, 4.05 um apart from centre to centre with 2.05 um of space
between them. Below the mesh, M7 straps every 5.4 um a net, M5 and M6 straps and the M1 and M2 rails carry the
current to the cells, and extra M5 straps join each SRAM's M4 supply pins.

Bump connection
~~~~~~~~~~~~~~~

The block's IR analysis assumes that each rail has its own 50 um array of 16 um square pads, with the VSS
array half a pitch off the VDD array in x and in y. In block coordinates the pad centres are these:

=====  ====  ==========================  ==================================
Rail   Pads  x of pad centres (um)       y of pad centres (um)
=====  ====  ==========================  ==================================
VDD    12    37.5, 87.5, 137.5           37.5, 87.5, 137.5, 187.5
VSS    15    12.5, 62.5, 112.5           12.5, 62.5, 112.5, 162.5, 212.5
=====  ====  ==========================  ==================================

Place each instance so that the point 37.5 um east and 37.5 um north of its origin is the centre of a VDD
bump. With your VSS array half a pitch off your VDD array, the VSS bumps then fall on the positions above.
Each pad must connect down to every M9 strap of its own rail that it covers, along the whole 16 um. The
analysis feeds each rail there as ideal sources at points 2 um apart on the centre line of each covered strap,
256 points on VDD and 240 on VSS. The drop in the bumps, the package and the connection down to M9 is not in
the figures below. It adds to the block's drop, so count both against the chip's supply budget.

=====  ================  =============  ==============================================
Rail   Worst drop        Limit          Worst node (um)
=====  ================  =============  ==============================================
VDD    9.22 mV (1.46%)   12.6 mV (2%)   u_cap_obs3.u_macro, M1 at (10.52, 202.99)
VSS    8.85 mV (1.40%)   12.6 mV (2%)   u_cap_ref1.u_macro, M1 at (141.65, 202.61)
=====  ================  =============  ==============================================

Sign-off ran this one alignment of the arrays, the one that the floorplan's grid analysis had found worst
for VDD. That analysis, with the estimated load, stepped the VDD array's origin over a whole pitch in 12.5 um
steps and found at most 6.61 mV on VDD and 7.18 mV on VSS (*M7 straps for the drop at sign-off*). Sign-off's
drop is within the limit on both rails, so the 50 um array serves and no 35 um pitch is needed.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off takes the power in functional mode at SS (0.63 V, 100 C) from the activity of the testbench's
workload run, which captures, updates and swaps the taps at the 983.04/1125 valid ratio over 34,331.8 ns. The
activity comes from a simulation without cell delays, so glitch power is left out. Every power figure is an
estimate, because the SRAM models are abstract and have a typical view only.

=======================  ==========
Group                    Power (mW)
=======================  ==========
SRAMs (15)               92.41
sequential cells         6.51
clock network            3.03
combinational cells      2.92
total                    104.87
=======================  ==========

Of the total, 2.71 mW is leakage. Both rails carry the whole 104.87 mW, since the block has a single supply
domain. The SRAM row charges each SRAM its Liberty power and also the specification's estimate of 3 mW for
each SRAM. The per-instance power report gives only the Liberty part, which the next table lists. No report
gives the sum for each SRAM.

==================  ================  =====================
SRAM                Macro             Liberty power (mW)
==================  ================  =====================
u_cap_obs0          fakeram_256x64    3.157
u_cap_obs1          fakeram_256x64    3.157
u_cap_obs2          fakeram_256x64    3.156
u_cap_obs3          fakeram_256x64    3.156
u_cap_ref0          fakeram_256x64    3.156
u_cap_ref1          fakeram_256x64    3.157
u_cap_ref2          fakeram_256x64    3.156
u_cap_ref3          fakeram_256x64    3.156
u_spec_obs0         fakeram7_256x34   3.157
u_spec_obs1         fakeram7_256x34   3.174
u_spec_ref0         fakeram7_256x34   3.165
u_spec_ref1         fakeram7_256x34   3.183
u_corr_pow          fakeram_256x128   3.161
u_corr_ref          fakeram_256x128   3.163
u_weight            fakeram_256x64    3.157
==================  ================  =====================

Each SRAM's figure holds 0.129 mW of leakage.

Clocks
------

=======  ======  ==========  ========  =====================================
Clock    Port    func        shift     Notes
=======  ======  ==========  ========  =====================================
clk      clk     1.125 GHz   100 MHz   core clock, west edge
pclk     pclk    100 MHz     100 MHz   APB clock, south edge, asynchronous
=======  ======  ==========  ========  =====================================

The block was timed with a BUFx4_ASAP7_75t_L driving every input, the clocks included, and with 5 fF on every
output. A different driver or load moves the port timing, which the timing views then give (see Hand-off
views).

Insertion delay
~~~~~~~~~~~~~~~

The clock report measures each clock from its port, through the port driver, to every flop and SRAM clock pin,
with the 5% late derate. Insertion is the latest arrival and skew the spread of the late arrivals. clk reaches
8,674 sinks (8,659 flops and the 15 SRAM clock pins) and pclk 84 flops.

==========================  ========  ========  ========  ========
Figure (ps)                 clk SS    clk FF    pclk SS   pclk FF
==========================  ========  ========  ========  ========
insertion                   226.1     142.0     94.2      64.4
earliest arrival            207.3     128.3     90.9      61.3
skew                        18.8      13.7      3.2       3.0
mean arrival                217.3     135.1
==========================  ========  ========  ========  ========

The limits apply at SS, an insertion of at most 350 ps and a skew of at most 80 ps over every flop and SRAM
clock pin. FF is reported and not judged. The transmit datapath and the DPD engine beside the block are
balanced to a shared latency, which this cap protects. Balance your tree at the ``clk`` and ``pclk`` pins with
the clock latency that the timing views give.

The port budgets count from sign-off's own mean clock arrival at the registers. It is measured differently,
midway between each register's early and late arrival, and reads lower than the clock report's mean.
Sign-off also holds every port register within a window of that mean.

=======  ========  ========  ========  ==============================================
Clock    SS (ps)   TT (ps)   FF (ps)   Port registers, largest offset at SS
=======  ========  ========  ========  ==============================================
clk      201.0     152.1     125.6     99 registers, 7.6 ps (limit 44.45 ps)
pclk     85.8      68.0      58.7      77 registers, 1.4 ps (limit 500 ps)
=======  ========  ========  ========  ==============================================

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin has a buffer of its own on the register tree, so it arrives with the registers around it.
The offset is the late arrival less the mean late arrival of all clk sinks at that corner. At SS every SRAM
clock pin arrives between 6.4 ps before and 5.4 ps after the mean, and at FF between 2.1 ps before and 5.2
ps after it.

==========================  ========  ========  ========  ========  ========  ========
SRAM clock pin              SS late   SS early  SS from   FF late   FF early  FF from
                            (ps)      (ps)      mean      (ps)      (ps)      mean
==========================  ========  ========  ========  ========  ========  ========
u_cap_obs0.u_macro/clk      210.9     182.5     -6.4      133.3     116.2     -1.8
u_cap_obs1.u_macro/clk      211.6     184.3     -5.7      133.0     116.5     -2.1
u_cap_obs2.u_macro/clk      222.7     192.5     +5.4      138.7     120.9     +3.6
u_cap_obs3.u_macro/clk      215.4     188.3     -1.9      137.0     120.2     +1.9
u_cap_ref0.u_macro/clk      217.8     187.4     +0.5      137.0     118.8     +1.9
u_cap_ref1.u_macro/clk      222.1     191.2     +4.8      140.3     121.8     +5.2
u_cap_ref2.u_macro/clk      219.8     189.0     +2.5      139.2     120.6     +4.0
u_cap_ref3.u_macro/clk      220.7     190.2     +3.4      138.9     120.6     +3.8
u_corr_pow.u_macro/clk      222.4     192.5     +5.1      138.1     120.3     +3.0
u_corr_ref.u_macro/clk      216.2     188.1     -1.1      133.2     116.5     -2.0
u_spec_obs0.u_macro/clk     217.4     188.5     +0.1      136.1     118.7     +1.0
u_spec_obs1.u_macro/clk     217.9     188.9     +0.6      136.8     119.2     +1.7
u_spec_ref0.u_macro/clk     218.7     189.5     +1.4      134.4     117.5     -0.7
u_spec_ref1.u_macro/clk     214.3     187.3     -3.0      135.8     119.2     +0.7
u_weight.u_macro/clk        213.4     186.2     -3.9      134.7     118.3     -0.4
==========================  ========  ========  ========  ========  ========  ========

Resets
------

=========  ======  ============================  ==================================================
Reset      Clock   Minimum low time              A reset of this domain alone
=========  ======  ============================  ==================================================
rst_n      clk     34 clk cycles (3 pclk)        stops the stream, aborts a capture or an update,
                                                 restores the identity taps and resets the register
                                                 map
presetn    pclk    3 pclk cycles (30 ns)         resets the APB half of the register block and
                                                 leaves the stream and the core registers as they
                                                 are
=========  ======  ============================  ==================================================

Both resets are active low. They are asserted asynchronously and released through a two-flop synchronizer in
their own domain, so clk and pclk must both run for the whole minimum time. rst_n lasts 3 pclk cycles so that
the APB half always sees the core in reset. You can assert either reset at any time, alone or together and in
any order, and no request from before them is performed once both have ended.

After ``rst_n`` rises, the samples at the first two rising clk edges are dropped, and the sample at the third
edge is sample 0 of its stream. ``cor_valid`` stays low for the first eight cycles, and the sample counters of
both streams restart, so calibrate ``CAPTURE_DELAY`` again. Both streams must deliver the same number of valid
samples from the end of a core reset on, apart from an offset that ``CAPTURE_DELAY`` takes up. A stream that
runs while the other stops (for example the observation stream in a transmit-off slot) moves the pairing until
the next core reset. Every APB transfer during a core reset ends with ``pslverr`` and read data 0, and so can a
transfer in the first five pclk cycles after ``rst_n`` rises.

The reset pins need no timing relation to the clocks. In functional mode the block bounds each path from
``rst_n`` and ``presetn`` to its synchronizer to one core period (889 ps) without clock latency and checks no
hold. In shift mode ``test_mode`` takes both past their synchronizers to the flops, and the bound is 4 ns. The
four-state simulation of the final netlist, with both resets at their minimum length from an unknown state,
found no unknown control output over 30,110 clk and 2,679 pclk edges.

Port timing
-----------

The budgets count from the block's mean clock arrival at its registers (see Clocks). Every input is driven by
a BUFx4_ASAP7_75t_L and every output sees 5 fF.

=============================================  =====  ==========  ==========
Ports in functional mode                       Clock  Max (ps)    Min (ps)
=============================================  =====  ==========  ==========
obs_valid, obs_i, obs_q (input)                clk    445         0
ref_valid, ref_i, ref_q (input)                clk    400         0
cor_valid, cor_i, cor_q (output)               clk    355         0
psel, penable, pwrite, paddr, pwdata (input)   pclk   4,000       0
prdata, pready, pslverr, irq (output)          pclk   4,000       0
rst_n, presetn                                 none   see Resets
scan_in                                        none   held at 0
scan_out                                       none   constant 0
=============================================  =====  ==========  ==========

In shift mode every port gets 4 ns in and out on its own clock. The stream ports and ``scan_in[6:0]`` and
``scan_out[6:0]`` are on clk, and the APB ports, ``irq``, ``scan_in[7]`` and ``scan_out[7]`` on pclk.
``test_mode`` and ``scan_en`` are constant in both modes and have no budget.

Sign-off passed both modes at SS, TT and FF. The worst setup slack is +21.9 ps (functional mode, SS) and the
worst hold slack +4.3 ps (FF, both modes). In shift mode the worst setup slack is +655.9 ps at SS.

Scan test
---------

=======  ==========  ========  ==========  =========  ==============================================
Mode     test_mode   scan_en   clk         pclk       Other pins
=======  ==========  ========  ==========  =========  ==============================================
func     0           0         1.125 GHz   100 MHz    scan_in held at 0, scan_out reads 0
shift    1           1         100 MHz     100 MHz    rst_n and presetn high
=======  ==========  ========  ==========  =========  ==============================================

Hold ``test_mode`` and ``scan_en`` constant within each mode. In functional mode each chain reaches its
``scan_out`` through a gate that ``test_mode`` enables, so the scan outputs stay at 0. In shift mode
``scan_en`` opens every clock gate and holds the chip enable of every SRAM low, so shifting leaves the SRAM
contents alone. In release 1.5 the SRAMs' own clock gates stay closed in shift, so the SRAMs see no clock edge
while the chains shift. The SRAMs are not scanned. The shift simulation held ``rst_n`` and ``presetn`` high, and no
other setting of them was simulated in shift mode.

Every flop is an SDFH scan flop, which has only a QN output, so every stage inverts and a chain with an odd
number of flops inverts from ``scan_in`` to ``scan_out``. A bit set up at ``scan_in[n]`` before shift edge e
leaves ``scan_out[n]`` after edge e + L - 1, where L is the chain's length. The chains were stitched by
location after the first global placement, and no chain crosses a clock, so none needs a lockup latch.

=======  =====  =======  ===========
Chain    Clock  Flops    Inverting
=======  =====  =======  ===========
0        clk    1,236    no
1        clk    1,237    yes
2        clk    1,237    yes
3        clk    1,236    no
4        clk    1,237    yes
5        clk    1,237    yes
6        clk    1,237    yes
7        pclk   84       no
=======  =====  =======  ===========

The chains hold all 8,743 flops, 8,659 on clk and 84 on pclk. The scan shift simulation of the final netlist
shifted chains 0 to 6 on clk with pclk stopped and then chain 7 on pclk with clk stopped, at 10 ns, and
compared 257 to 260 bits at each ``scan_out`` without a mismatch.

Hand-off views
--------------

``make handoff LAYOUT=eco`` writes the views of release 1.1 into the build folder's ``handoff_eco/`` and checks
them. ``make handoff`` alone still writes those of release 1.0 into ``handoff/``.

==============================  ===========================================================
File                            Content
==============================  ===========================================================
``teaberry_orx.gds``            the final layout
``teaberry_orx.lef``            the abstract
``teaberry_orx.v``              the netlist
``teaberry_orx_ss.spef``        parasitics of the routed wires at SS
``teaberry_orx_tt.spef``        parasitics of the routed wires at TT
``teaberry_orx_ff.spef``        parasitics of the routed wires at FF
``teaberry_orx_func_ss.lib``    timing view of functional mode at SS (0.63 V, 100 C)
``teaberry_orx_func_tt.lib``    timing view of functional mode at TT
``teaberry_orx_func_ff.lib``    timing view of functional mode at FF
``teaberry_orx_shift_ss.lib``   timing view of shift mode at SS, at 10 ns
``teaberry_orx_shift_tt.lib``   timing view of shift mode at TT, at 10 ns
``teaberry_orx_shift_ff.lib``   timing view of shift mode at FF, at 10 ns
``teaberry_orx_func.sdc``       the block's constraints in functional mode
``teaberry_orx_shift.sdc``      the block's constraints in shift mode
==============================  ===========================================================

Read them as follows.

* The GDS holds the block with its standard cells merged. The three SRAM masters are empty cells, because the
  kit's SRAMs are abstract models with no layout. Pin shapes are on datatype 251 and labels on datatype 2 of
  M4, M5 and M9.
* Read the abstract after the technology LEF. It is a ``CLASS BLOCK`` macro of the die's size with the 203
  signal pins on its edges, VDD and VSS on the M8 and M9 straps, and an obstruction over the whole outline on
  M1 to M7 and on the threshold-voltage layers. It has no antenna figures, since ASAP7 has no antenna rules.
* The netlist leaves out tap, fill and decap cells and has no supply connections. Use it for the chip netlist
  and for flat timing with the SPEF.
* The three SPEF files are one extraction of the routed wires, since the kit has one set of extraction
  rules. It is the same file that sign-off extracts. Read it onto the instance.
* Each timing view gives the setup and hold time of every clocked input and the clock-to-output time of every
  clocked output, counted from the edge at the clock pin, and the latency of clk and pclk to the registers as
  clock tree paths. Use a functional view for functional timing and a shift view for scan shift, at its
  corner.
* In the functional views ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and have no arcs, and
  ``scan_out`` is constant, so hold ``scan_en`` and ``test_mode`` at 0 at the top too. In the shift views
  ``scan_en`` and ``test_mode`` are free. They have setup and hold arcs against clk and pclk, and ``test_mode``
  also has an arc to ``scan_out``. Where they don't switch, hold them at 1 by case analysis, which removes only
  their own arcs.
* The two constraint files need no other file. Each budget is a number against the clock pin: an input delay is
  the budget plus the block's clock arrival at its registers, and an output delay is the budget less it, as the
  hand-off flow measured it on the final layout. The ``-max`` delays use SS figures and the ``-min`` delays FF
  figures, so use them as they are for setup at SS and hold at FF. To time hold at SS or TT, take that corner's
  figures from the table at the head of the file, or input hold comes out pessimistic and output hold
  optimistic.

The views carry their delay arcs and clock latency without on-chip variation, while their setup and hold
checks include it. Time them with 5% derates on cell and net delays (early 0.95, late 1.05), as the block's own
constraints do, and put no derate on their checks. Without the derates the clock-to-output reads 5% early
(*Hand-off views of the final layout*). When you time the block flat from its netlist and SPEF, apply the
block's own derates, 5% on cells and nets and 10% on the three SRAM masters (``fakeram_256x64``,
``fakeram7_256x34`` and ``fakeram_256x128``), which have typical views only. Both constraint files set them.

The clock arrival that the stand-alone constraints carry is the mean, over a clock's rising-edge registers,
of each register's midpoint between its early and late arrival. The clk registers include the 15 SRAM clock
pins, since the timer does not count the kit's SRAMs as macros; in shift mode release 1.5's RAM gates stop
those pins, and they drop out. The pins move the mean by 0.03 ps at most. The figures below were measured
again on each release's final layout and extraction, in functional mode with the constraints that the
hand-off flow measures from; the means with the SRAM pins equal those in the views to the fourth decimal.

=============  ===================  ===================  ===================  ===================
Release        SS, with SRAMs (ps)  SS, flops only (ps)  FF, with SRAMs (ps)  FF, flops only (ps)
=============  ===================  ===================  ===================  ===================
1.0            200.835              200.832              125.617              125.613
1.1            200.927              200.924              125.674              125.670
1.2            204.243              204.235              128.058              128.050
1.3            204.277              204.269              128.079              128.071
1.4            204.339              204.337              131.304              131.298
1.5            199.548              199.522              126.816              126.799
=============  ===================  ===================  ===================  ===================

*Release 1.1* records the checks of these views. The abstract had the die's size, a pin for each of the 203
ports with the netlist's direction, the supply pins on M8 and M9 and the obstruction on M1 to M7. Each timing
view, timed in a wrapper, agreed with the routed block at its mode and corner on every clocked port within
1 ps (0.66 ps at most, shift mode at SS). The stand-alone constraints gave the routed block the same port
slacks as the block's own constraints, for setup at SS and hold at FF in both modes. Every check failed, as it
must, on a bad copy of its view.

Not checked
-----------

* The DRC deck ran on 74 of the die's 368 windows, as the sign-off command chooses on ASAP7, and the markers
  of rules that stock blocks break too (101,957 of them) were not judged. The hand-off copy of the GDS has
  the same checksum as the one that sign-off read, and no other DRC or LVS ran on it. No top level has routed
  to the abstract.
* The SRAM timing and power rest on the kit's abstract, typical-only models and are estimates. Every corner's
  view carries the SRAMs' typical timing, and the GDS has no SRAM layout.
* Sign-off judged one alignment of the bump arrays. The floorplan's analysis found VSS worst at another one,
  with the VDD array from (12.5, 12.5) um, and sign-off did not run it. That analysis charged each SRAM only
  its 3 mW estimate and read 6.61 mV where sign-off read 9.22 mV at the same alignment. Current density in the
  grid is not judged.
* Capture with ``test_mode`` high and ``scan_en`` low is not a timed mode, and no test patterns were
  generated or simulated.
* The check of the views compares them with the layout tool's timing of the block, which reads the same
  extraction as sign-off. It does not compare the setup arcs of ``rst_n`` and ``presetn``, and the views leave
  out path exceptions with ``-through`` or ``-to``, which in these constraints bound only the crossings inside
  the block. The check of the stand-alone constraints compares port slacks at SS and FF with clock
  reconvergence pessimism removal off. With it on, the block's own constraints give ports up to 9.0 ps more
  setup slack and 7.6 ps more hold slack in functional mode, and up to 22.4 ps more setup slack in shift, which
  no plain number can repeat, so the stand-alone files are the more conservative.
* Four conflicts of the interface that the ports can't reach are proved on the unit that owns the resource,
  not at the ports (*TEABERRY-ORX specification*, section Formal properties). Five mutants of the RTL
  survive, and each changes no output at the ports. The testbench's list of misses gives the reason for each.
