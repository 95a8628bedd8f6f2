Hand-off views of the final layout
==================================

This run wrote the hand-off views of the final layout of ``grid_m7.rst`` and checked them. The views have
changed since: ``release_1_0.rst`` records the present ones, a timing view for each mode and corner and
constraints that stand alone, extracted as sign-off extracts. It changed nothing
in the layout, so it has no row in the table of runs. The layout was built before ``tools/flow.mk`` gained the
hand-off commands, and the stage stamps hash that file, so make was told to take the final GDS as it stood::

  make BUILD=$PWD/build/backend THREADS=4 -o $PWD/build/backend/final/teaberry_orx.gds handoff
  make BUILD=$PWD/build/backend THREADS=4 handoff-fails
  make BUILD=$PWD/build/backend THREADS=4 -o $PWD/build/backend/final/teaberry_orx.gds layout-picture

``make handoff`` took 21 s at four threads, its checks included.

Views
-----

The views went into ``build/backend/handoff/``, and the logs and check reports into
``build/backend/handoff_work/``.

===========================  ==========================================================================
File                         Content
===========================  ==========================================================================
``teaberry_orx.gds``         Copy of the final GDS
``teaberry_orx.lef``         Abstract: signal pins on M4 and M5 at the edges, obstruction over the whole
                             outline on M1 to M7, VDD and VSS pins on the M8 and M9 straps
``teaberry_orx_ss.lib``      Timing view at SS, 0.63 V, 100 C, functional mode
``teaberry_orx_tt.lib``      Timing view at TT, functional mode
``teaberry_orx_ff.lib``      Timing view at FF, functional mode
``teaberry_orx_*.spef``      Parasitics of the routed wires, one file for each of the three corners
``teaberry_orx.v``           Netlist without tap, fill and decap cells and without supply connections
``teaberry_orx.func.sdc``    Copy of the functional constraints
``teaberry_orx.shift.sdc``   Copy of the scan shift constraints
===========================  ==========================================================================

Each timing view was written by ``flow/handoff_timing.tcl`` in a session that read only its corner's
libraries, from the functional constraints without the ``set_driving_cell`` line, on its own extraction of
the final database. The abstract comes from ``flow/handoff_views.tcl``. That session takes the M8 and M9
supply shapes out of its unsaved copy of the special wiring and adds the 55 M8 straps to the supply pins.
The abstract then blocks M1 to M7 only and leaves M8 and M9 to the supply pins.

The three SPEF files come from the kit's one set of extraction rules. They differ from each other only in the
sixth significant digit of a few hundred values. A session that extracts again at the same corner writes the
same file byte for byte.

Checks
------

``flow/handoff_check_lef.tcl`` reads the technology LEF and the abstract in openroad::

  size 152.203 x 226.145 um, equal to the die
  203 ports in the netlist, 203 with a pin
  VDD pin of use POWER on M8 and M9
  VSS pin of use GROUND on M8 and M9
  obstruction over the whole outline on M1, M2, M3, M4, M5, M6, M7

Every signal pin lies on M1 to M7 and on the outline, with the netlist's direction.

``flow/handoff_block_timing.tcl`` times the routed block at each corner, and ``flow/handoff_check_model.tcl``
times the corner's view in sta, in a wrapper built from the netlist's ports. Both read the functional
constraints without the driving cell and the port budgets, then put a zero delay at every clocked port against
its clock and remove the clock uncertainty. A figure is then the port's own setup or hold time, or its latest
or earliest clock-to-output time, counted from the clock edge at the clock port. Every one of the 181 clocked
ports must agree within 1 ps, and every port of the netlist must be a pin of the view with the same direction.

=======  ==========================  ==========================  ============================  ===========
Corner   obs_* setup / hold (ps)     ref_* setup / hold (ps)     cor_* clock-to-output (ps)    Largest
                                                                                               difference
=======  ==========================  ==========================  ============================  ===========
SS       -16.9 / 113.9               0.1 / 100.9                 334.3 to 511.4                0.76 ps
TT       -32.1 / 97.0                -21.1 / 87.7                245.0 to 360.2                0.33 ps
FF       -37.1 / 87.6                -27.5 / 82.2                195.4 to 273.9                0.30 ps
=======  ==========================  ==========================  ============================  ===========

The table gives the block's figures, the largest setup and hold over each interface and the range of
clock-to-output. The views gave the same figures to within the last column. For example, at SS the block's
obs_i[3] needs -17.0 ps of setup and 90.6 ps of hold. The view's tables hold -17.03 and 90.57 at zero slew.
The latest path to cor_i[3] arrives at 441.2 ps: 202.2 ps of clock to its register, 114.7 ps of clock to QN,
34.5 ps in an inverter, 77.1 ps in the output buffer and 12.7 ps of wire.

The views carry their delay arcs and clock latency without on-chip variation, and their setup and hold checks
with it. Read with the functional constraints' 5% derates, the views repeat the block. In a trial at SS
without the derates, the clock-to-output came out 5% early (420.2 ps in place of 441.2 ps for cor_i[3]).

The clock latency is each clock port's earliest and latest arrival at the registers, with the derates set to 1
and no driver at the port. The view gives it as the clock tree paths of ``clk`` and ``pclk``.

=======  ==================  ==================  ====================
Corner   clk (ps)            pclk (ps)           clk minimum period
=======  ==================  ==================  ====================
SS       171.5 to 212.0      71.5 to 77.2        875.9 ps
TT       130.5 to 159.7      55.7 to 60.2        620.6 ps
FF       107.0 to 131.3      47.4 to 51.2        484.1 ps
=======  ==================  ==================  ====================

These are lower than the clock report's SS insertion of 261.6 ps, which counts the 5% derate and the
BUFx4_ASAP7_75t_L driver that the constraints put at the clock port.

paddr[1:0] and pwdata[31:30] reach no register, in the block and the views alike.

``make handoff-fails`` runs both checks on bad copies that ``tests/handoff/make_bad.py`` writes: an abstract
without the pin cor_i[3] and without the M5 obstruction, and an SS view without the pin obs_q[2] and with the
clock-to-output of cor_i[3] 5% slower. Both checks failed, on each fault::

  FAIL port cor_i[3] has no pin
  FAIL M5 is not blocked over the whole outline
  FAIL port obs_q[2] has no pin in the view
  FAIL cor_i[3] latest: block 441.2, view 463.3 (ps)

A view written with the ``set_driving_cell`` line kept, in a trial outside the make flow, had the same arcs
and passed the same check at SS, so this layout tool does not count the port's driver into the view. The line
is left out all the same.

Not checked
-----------

The views cover functional mode only. Scan shift has no view, and in these views the scan ports have no
arcs, since test_mode, scan_en and scan_in are held at 0. rst_n and presetn have setup arcs in the views that
the check does not compare. The views warn that they leave out path exceptions with ``-through`` or ``-to``.
The only such exceptions in the functional constraints bound the crossings between clk and pclk, inside the
block.

The check compares the views with this layout tool's timing of the block, not with the sign-off command's
timing, which extracts the layout again and reads the kit's libraries with changes of its own.

The abstract has no antenna figures (ASAP7 has no antenna rules), and its obstructions also cover the
threshold-voltage layers. No top level has routed to it. The GDS is the final GDS as it stands. Its pins are
on the flow's datatype 16 only, and no DRC or LVS ran on the copy. The netlist has no supply connections.

The functional constraints source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so an
integrator who reads them needs that file or must replace those lines.

The SRAMs have typical views only, and every corner's view carries their typical timing. The figures that go
through an SRAM are estimates.
