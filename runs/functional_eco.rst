Functional ECO of release 1.1
=============================

Release 1.1 adds the saturation interrupt of revision 0x02 (``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]`` and ID
revision 0x02) to the routed database of release 1.0, with ``make functional-eco``. The stage and its targets
are described in *TEABERRY-ORX specification* (section Revision 0x02). This record gives what the stage did,
what failed on the way and the figures before and after. The figures are those of the release run
(``release_1_1.rst``), which equal the ones of the development runs below to the last digit.

What the stage did
------------------

The rebuilt release 1.0 database had the recorded checksum (``release-1-0-check``). The equivalence run of the
patched netlist against the frozen one found two register inputs that differ, ``response_rdata[8]`` and
``[9]`` (the revision), and two registers without a partner. ``scripts/eco_cones.py`` added the two registers
that read a new one and wrote the cones (``build/functional_eco/cones/cones.txt``)::

  6 registers: 2 new, 4 changed
  their cones hold 127 gates and start at 87 nets
  register changed u_regs.u_core.core_irq$_DFF_P_ DFFHQNx1_ASAP7_75t_L
  register new u_regs.u_core.irq_enable[4]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L
  register new u_regs.u_core.irq_status[4]$_DFF_P_ DFFHQNx1_ASAP7_75t_L
  register changed u_regs.u_core.response_rdata[4]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L
  register changed u_regs.u_core.response_rdata[8]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L
  register changed u_regs.u_core.response_rdata[9]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L

From ``build/functional_eco/patch/reports/functional_eco.txt``::

  placed u_regs.u_core.irq_enable\[4\]$_DFFE_PP_ first at the centre of 4 flops beside it
  placed u_regs.u_core.irq_status\[4\]$_DFF_P_ first at the centre of 4 flops beside it
  placed 129 new cells in free sites, at most 2.19 um from their first places
  clocked u_regs.u_core.irq_enable\[4\]$_DFFE_PP_ from clknet_leaf_1_u_regs_u_core__0038_ beside
    u_regs.u_core.irq_enable\[2\]$_DFFE_PP_, behind u_regs.u_core.u_clock_gate.u_gate
  clocked u_regs.u_core.irq_status\[4\]$_DFF_P_ from clknet_leaf_2_u_regs_u_core__0038_ beside
    u_regs.u_core.irq_status\[3\]$_DFF_P_, behind u_regs.u_core.u_clock_gate.u_gate
  chains before: 1236, 1237, 1237, 1236, 1237, 1237, 1237, 84 flops
  stitched u_regs.u_core.irq_enable\[4\]$_DFFE_PP_ into chain 4 after u_regs.u_core.access_wdata\[4\]$_DFFE_PP_,
    ahead of u_regs.u_core.access_wdata\[1\]$_DFFE_PP_ SI
  stitched u_regs.u_core.irq_status\[4\]$_DFF_P_ into chain 4 after u_sequencer.swap$_DFF_P_,
    ahead of u_sequencer.shadow_ready$_DFF_P_ SI
  chain 4: 1237 flops before, 1239 after
  removed 37 gates that no longer drive anything
  rerouted 268 nets
  start cells: 0 moved, 0 resized, 0 gone other than the swept gates and the fill

The detailed router went from 73 violations to none in four iterations. The post-route repair stage found every
endpoint within its margins and changed nothing. Sign-off's frozen check counted 338 rerouted nets, against the
stage's 268, since it also counts the neighbours whose wires the router moved to make way.

Before and after
----------------

Slack in ps, from ``build/functional_eco/reports/eco_summary.txt``, with the sign-off constraints of each mode
and the extraction of each layout. Before is the release 1.0 layout, after the ECO's.

=====  ==================  ========  ========
Mode   Figure              Before    After
=====  ==================  ========  ========
func   setup at SS         20.73     20.73
func   setup at FF         316.82    316.84
func   hold at SS          20.62     20.60
func   hold at FF          4.24      4.24
shift  setup at SS         656.05    655.89
shift  setup at FF         777.19    777.12
shift  hold at SS          20.62     20.60
shift  hold at FF          4.24      4.24
=====  ==================  ========  ========

No endpoint has negative slack before or after. The worst paths are the same, away from the register file.

=========================  ==============  ============================
Figure                     Release 1.0     Release 1.1
=========================  ==============  ============================
standard cells, placed     57,331          57,423
standard-cell area         8,335.3 um2     8,343.0 um2
hold buffers               4,494, 4.58%    4,494, 4.57%
cells added                                129 (127 gates, 2 flops)
cells removed                              37
cells moved or resized                     0
chain 4                    1,237 flops     1,239 flops
=========================  ==============  ============================

The standard cells come from the physical report and the added, removed, moved and resized cells from
sign-off's frozen check, all of the release run.

What failed on the way
----------------------

- A structural comparison of every register's fan-in cone (cell types and pins, down to register outputs)
  called 6,335 of them changed, because synthesis restructures logic all over the block from one run to the
  next. The changed registers are found by an equivalence run instead, which compares functions.
- The layout tool has no Tcl JSON package, so the cones reach the layout script as a Tcl dictionary.
- A scan link ran from ``u_capture.obs_wdata[12]`` through an inverter pair that timing repair had put in
  (``rebuffer542``), where the chain trace followed buffers only, and it stopped. The trace now follows
  inverters too.
- The first route ran without timing read and diverged: 4,879 violations after the first iteration and 5,110
  left after two calls, on nets all over the block that the router had pushed aside. Read with both corners'
  libraries, the extraction and the flow's constraints, as the post-route repair stage does, the same edit
  routed to no violation in four iterations.
- The stage's own check of the start cells counted 102 fill cells as resized, since fill is placed again
  under the same names. Fill is now left out of that check, as sign-off's placement check leaves it out.
- The first placement put each new flop at the centre of what it connects to. ``irq_status[4]`` went towards
  the FIR, whose saturation flag feeds it, and joined chain 3 after an FIR tap register. The new flops now
  start beside the other bits of their registers, on the same clock leaf nets, and both joined chain 4.
- The chain trace of the scan shift check expected the stitch's even shares and failed on chain 4. It now
  takes the ECO stage's chain lengths.
- The first whole sign-off of the ECO configuration passed every check but ``record``, which had no row for
  it yet. The release run records one.
- The first release run from a clean clone stopped before the ECO: the patched synthesis's file list was a
  target-specific setting, which make passes to prerequisites, so the stamp of the patched copy hashed files
  that did not exist yet. In the development build they existed, which hid it. Both such settings are now
  private to their targets. A second release run was stopped while it signed off release 1.0, to add the
  list of every added cell to the stage's report, and the third is the release.

Checks seen to fail
-------------------

On the ECO's final netlist, ``make scan-shift-fails LAYOUT=eco SIM_STAGE=final`` showed the trace and the
shift failing on a chain that skips a flop and on two chains that swap flops of different clocks. The trace,
given release 1.0's chain lengths for the ECO's netlist, failed with ``chain 4 has 1239 flops, expected
1237``. ``tools/differing_points.py`` stops on any equivalence verdict but the two it reads, and the stage's
own check of the start cells stopped the first development run, which counted resized fill (above).

What was not checked
--------------------

No DRC or LVS ran on the hand-off copy of the GDS beyond sign-off's own, which reads the same file. The drc
deck samples windows of the die, as on release 1.0. The cones are copied whole, so logic that already existed
(the address decode of the read multiplexer) was added again rather than shared. That costs area and wire,
not function: sign-off's equivalence compares the final netlist with the patched netlist and with the
patched RTL.
