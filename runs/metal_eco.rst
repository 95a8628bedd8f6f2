Metal-only ECO of release 1.3
=============================

Release 1.3 adds the observation headroom interrupt of revision 0x03 (``IRQ_STATUS[5]``, ``IRQ_ENABLE[5]``
and ID revision 0x03) to the routed database of release 1.2 with ``make GRADE=fast metal-eco``, in the metal
masks alone. The plan is *TEABERRY-ORX specification* (section Revision 0x03). This record gives what the
stages did, what failed on the way and the figures before and after. The figures are those of the working
build of commit ``66ad0b2``; the clean-clone run of the same commit repeats them (``release_1_3.rst``).

Taps and spares
---------------

``scripts/eco_taps.py`` simulated release 1.2's routed netlist (59,698 instances) with 8,192 random vectors
and compared every net with the functions that the circuit needs. From ``build/metal_eco/taps/taps.txt``::

  core_reset: 48 nets
  upper_zero: 0 nets
  upper_zero_4: 1 nets
  id_read: 1 nets
    \u_regs.u_core._0208_ inverted NAND2x2_ASAP7_75t_R
  irq_status_address: 2 nets
  irq_enable_address: 2 nets
  irq_status_write: 1 nets
    \u_regs.u_core._0269_ inverted NAND2x1_ASAP7_75t_R
  irq_enable_write: 0 nets
  register_write: 1 nets
  register_read: 0 nets

So the write of ``IRQ_ENABLE`` and the read strobe were built from spares (two gates each), and every other
decode was tapped. ``flow/metal_eco.tcl`` then took the spares, flops first. From
``build/metal_eco/patch/reports/metal_eco.txt``::

  spares: 68 groups, unused: 68 inv, 68 nand, 68 nor, 68 aoi, 68 oai, 68 buf, 68 xor, 68 flop
  flop obs_headroom: spare_42_flop at (24.5, 146.2) um, 13.5 um from its registers' centre
  flop headroom_status: spare_31_flop at (79.7, 101.9) um, 5.0 um from its registers' centre
  flop headroom_enable: spare_30_flop at (58.6, 101.9) um, 20.9 um from its registers' centre
  gate status_next: spare_37_aoi at (56.2, 124.1) um, 4.0 um from the centre of 2 cells
  rewired u_regs.u_core.core_irq$_DFF_P_ D from u_regs.u_core._0477_ to eco_headroom_irq_next
  connected 23 gates and 3 flops: 47 gate inputs, 23 new nets
  rerouted 57 nets
  antenna check after the route: clean
  cells: 0 added, removed, moved or resized

The detailed router ended with no violation. The longest new or tapped net spans 55.6 um (the flag from
``spare_42_flop`` to ``spare_37_aoi``), so no spare buffer was needed. The repair stage found every endpoint
within its margins of 2 ps and changed nothing. The spares used and left, group by group, are in
``build/reports_metal/spare_cells.txt``: 26 used (7 INV, 5 NOR2, 4 AOI21, 4 OAI21, 2 XOR2, 1 NAND2, 3 flops)
in 12 groups, and 518 free, all 68 buffers among them.

Before and after
----------------

Slack in ps, from ``build/metal_eco/reports/eco_summary.txt``, with the sign-off constraints of each mode
and the extraction of each layout. Before is release 1.2's layout, after the ECO's.

=====  ==================  ========  ========
Mode   Figure              Before    After
=====  ==================  ========  ========
func   setup at SS         19.01     7.76
func   setup at FF         238.47    238.50
func   hold at SS          19.15     19.15
func   hold at FF          3.01      3.04
shift  setup at SS         589.64    589.54
shift  hold at FF          3.01      3.04
=====  ==================  ========  ========

The worst path after the ECO is the read of ``ID`` into ``response_rdata[8]``: the read multiplexer's last gate
now drives a spare inverter and the OAI21 that adds the revision bit, two gates more on a path that had about
70 ps to spare. The stage's timing reads +7.76 ps on it. Sign-off reads +18.0 ps on the same path, because
its delays of the path's OA332 and AND gates come out about 10 ps smaller than the stage's; on release 1.2 the
two agreed within 0.4 ps on a solver path. Both figures meet the target. *Timing correlation with the sign-off*
later traced the difference to the router's multi-input switching model on the OA332, whose A2 and A3 share
one net (9.6 ps of the 10.2). Hold is unchanged: the new paths have 39 ps or more at FF.

Sign-off of the layout
----------------------

``signoff run signoff/teaberry_orx_fast_eco.toml`` in parts on the working build:

==============================================  ==============================================================
Checks                                          Result
==============================================  ==============================================================
structure, frozen, equiv, electrical, slack     pass; cells added, removed, moved and resized 0, nets
                                                rerouted 61 (the router moved 4 neighbours), setup +18.0 ps,
                                                hold +3.0 ps
rtl, crossings, placement, macros, grid,        pass (drc on 74 of 368 windows, 0 violations; IR drop 1.54%)
routing, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained,
exceptions, size
lock, design, bench, coverage                   pass; coverage 100% of lines and branches
mutants, gatesim                                fail on the sign-off simulator's fault in run core_reset seed 3
                                                (tb/pending, 'tool:' rows), as on release 1.2
==============================================  ==============================================================

A first configuration named M1 among the kept layers. The frozen check failed on it with 56 changes, each a new
``VIA12`` cut, which the check counts on M1 although the GDS's M1 is unchanged (the mask list shows M1 equal).
The kept layers are now V7, M8, V8, M9 and V9. A second try also named Pad, which the mask list could not map
to a GDS layer, and stopped as it must; Pad was taken out.

The mask list (``make GRADE=fast mask-list``) compared the two GDS files in 66 s and passed: M2 to M7 and V1 to
V6 differ, 12 masks, and every front-end layer, M1 and everything above M7 are equal.

The stand-ins of the two 'tool:' rows passed: ``make GRADE=fast LAYOUT=metal netlist-bench`` (24 of 24 runs on
the synthesized and final netlists) and ``make metal-mutants`` (the sign-off's mutant check at 889 ps: 27 of 30
and 18 of 20 caught, the five survivors that tb/pending explains). The own checks passed on the final layout:
the clock report (insertion 232.4 ps, skew 21.4 ps), the physical report, the scan shift through all eight
chains, ``metal-chain-order`` (the chains equal release 1.2's flop by flop) and the four-state check.

What went wrong on the way
--------------------------

A first run chose the spare inverter for the old D of ``response_rdata[8]`` from the register's place rather
than from the driver of the old D net. The script now takes the old net's driver as the cell that the gate
connects. The same spare was chosen, as it lies between the two.

A call of ``make metal-chain-order-fails`` with ``THREADS=4`` restarted the grade's synthesis and floorplan
in the working build, since the thread count is a setting of every stage. It was stopped within the floorplan.
Synthesis and the floorplan were run again at 8 threads and came out byte-equal to the recorded ones (the
netlist's and ``2_floorplan.odb``'s checksums), so no later stage was rebuilt.

Not done
--------

Extra mutant draws of the 889 ps configuration with other seeds (2 to 6) were run while the bench was written.
Every mutant drawn in the logic of revision 0x03 was caught. Seed 5's survivor in the read-data capture got a
better test (the read sweep in run ``registers``). Seed 6 caught 24 of 30 and leaves survivors in the solver,
sequencer, RAM wrappers and FFT, and seeds 2 to 5 leave some of their own in the same units, all in logic that
revision 0x03 does not touch. They have no better test yet, and the sign-off's own draw passes.
