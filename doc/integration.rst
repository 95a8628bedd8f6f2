TEABERRY-ORX integration notes
==============================

These notes are for the team that places two instances of ``teaberry_orx`` on the chip. Ports and
registers are in *TEABERRY-ORX interface*, the function in *TEABERRY-ORX specification*.

Placement and pins
------------------

The block is a rectangle of 1.5:1, long side north-south. Place it so that its west edge faces the
observation receiver interface, its north edge the transmit datapath and its east edge the DPD engine.
APB, interrupt and scan pins are on the south edge. The outline is fixed at RTL freeze.

Signals route on M1 to M7 inside the block. M8 and M9 carry power only, and the chip's power mesh joins
the block's M9 straps.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``pclk`` at 100 MHz, asynchronous to each other. The transmit datapath and
the DPD engine beside the block are balanced to a shared latency, which caps the block's clock insertion
delay at 350 ps at SS. The timing model gives the clock latency at each port.

Hold ``rst_n`` low for at least 34 clk cycles and ``presetn`` for at least 3 pclk cycles. Both may be
asserted at any time and in any order. After a core reset, calibrate ``CAPTURE_DELAY`` again, because the
sample numbering of both streams restarts.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers.

=================  ===============  =======================================
Interface          Budget (func)    Outside driver and load
=================  ===============  =======================================
obs_*              input 445 ps     BUFx4_ASAP7_75t_L, 5 fF
ref_*              input 400 ps     BUFx4_ASAP7_75t_L, 5 fF
cor_*              output 355 ps    BUFx4_ASAP7_75t_L, 5 fF
APB, irq           4 ns             BUFx4_ASAP7_75t_L, 5 fF
scan (shift)       4 ns             BUFx4_ASAP7_75t_L, 5 fF
=================  ===============  =======================================

Power
-----

The power estimate is about 3 W/mm2, 45 mW of it in the 15 SRAMs (3 mW each, an estimate from their
abstract models). The static IR-drop limit is 2% of 0.63 V (12.6 mV) per rail at SS.

The block's IR analysis assumes this bump plan: each rail (VDD and VSS) on a 50 um bump array with 16 um
pads, offset so that the two rails interleave, and each pad fed as the points of the block's M9 straps
under it. Any other plan needs the analysis to be run again. On the routed layout the sign-off analysis gives
1.46% on VDD and 1.40% on VSS at the worst alignment that the floorplan's own analysis found, within the
limit, so the 50 um array serves and no 35 um pitch is needed. Note that the sign-off power charges each SRAM
its Liberty power plus the 3 mW estimate, about 6.2 mW a macro, so the block draws about 105 mW at SS, most
of it in the SRAMs.

Test
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at 100 MHz with
``test_mode`` and ``scan_en`` high. Chains 0 to 6 are on clk and chain 7 on pclk. Every chain inverts,
because ASAP7's scan flop has only QN. In functional mode hold ``test_mode`` and ``scan_en`` low, and the scan
outputs are then 0. The SRAMs are not scanned.

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF abstract, Liberty timing models for SS, TT and FF with the clock
latency at each port, the netlist, the SPEF by corner and the SDC by mode into build/handoff/.

Read the Liberty views with the functional SDC's 5% derates. Their clock-to-output arcs and clock latency
leave out on-chip variation, while their setup and hold checks include it, so without the derates the
outputs come out 5% early. Their clock latency also leaves out the port driver, so it reads lower than the
block's own clock report (at SS 171.5 to 212.0 ps at the ports against an insertion of 261.6 ps measured from
the driver). The views cover functional mode only: the scan ports have no arcs. The SDC files source
``/opt/signoff/sdc.tcl`` for the mean clock arrival; replace those lines where that file is not installed.

==========  ============================  ============================  ============================
Corner      obs_* setup / hold (ps)       ref_* setup / hold (ps)       cor_* clock to output (ps)
==========  ============================  ============================  ============================
SS          -16.9 / 113.9                 0.1 / 100.9                   334.3 to 511.4
TT          -32.1 / 97.0                  -21.1 / 87.7                  245.0 to 360.2
FF          -37.1 / 87.6                  -27.5 / 82.2                  195.4 to 273.9
==========  ============================  ============================  ============================

These figures come from the views written from the layout of ``runs/grid_m7.rst`` (``runs/handoff.rst``).
