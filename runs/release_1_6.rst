Release 1.6
===========

This run built all seven releases from a clean clone of commit ``e399423``, with the locked files beside it and
an empty build folder, on 8 threads::

  make SIGNOFF_JOBS=8 RECORD=1 signoff
  signoff run signoff/teaberry_orx_wideram.toml --release -j 8 -D build=build --out build/signoff_release_wideram
  make GRADE=wideram handoff handoff-fails
  make GRADE=compact handoff
  make wideram-lef-pins wideram-lef-pins-fails

The first command rebuilt release 1.0's layout from the frozen RTL and scripts, checked its checksum against
``runs/release_1_0.sha256``, made release 1.1's functional ECO on it, built the speed grade of release 1.2,
made release 1.3's metal-only ECO on the grade, and built releases 1.4, 1.5 and 1.6 from synthesis in their
own folders. It signed each layout off with its own configuration and ran the own checks on each. It took 1
hour 58 minutes (18:57 to 20:55) and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  SIGNOFF PASS teaberry_orx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  verdict: teaberry_orx-fast SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  verdict: teaberry_orx-fast-eco SIGNOFF OPEN on 'tool:' rows alone: mutants:run,
    gatesim:synth/test=core_reset,seed=3, gatesim:final/test=core_reset,seed=3
  SIGNOFF PASS teaberry_orx-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS teaberry_orx-lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ram_clock_netlist: PASS, 15 macros, 88582 edges at their clock pins, each in a cycle with the macro's chip
    enable high and one in each such cycle, and the bench passed
  wideram-source-check: the build's rtl equals release 1.5's with wideram/rtl.patch, and its formal files release 1.5's
  wideram-power-check: signoff/teaberry_orx_wideram.power.toml equals the rebuilt floorplan's
  SIGNOFF PASS teaberry_orx-wideram: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)

The clone's folder had no locked files beside it when the sign-offs of releases 1.0 and 1.1 started, so their
lock checks found nothing to compare and reported not applicable; the locked files were put beside it from
release 1.2 on, where every lock check passed. ``signoff run --only lock`` on the two configurations
afterwards passed (3 of 3 and 2 of 2 items). Releases 1.0, 1.1, 1.4 and 1.5 signed off again, and releases
1.2 and 1.3 repeated their verdicts, with the 'tool:' rows failing in the same way. ``RECORD=1`` wrote the
figures of ``teaberry_orx-wideram`` to ``runs/signoff.csv`` as new rows; the rows of the other configurations
are unchanged.

Release 1.6's sign-off
----------------------

Every check of ``signoff/teaberry_orx_wideram.toml`` ran, in functional and shift modes at SS, TT and FF, and
all but the four that do not apply passed. Its figures::

  figures: bench_update_cycles=25769 bench_update_register_cycles=25755 bench_stream_latency_cycles=8
    bench_stream_rate_pct=100 synth_cells=50535 die_area_um2=28814 core_area_um2=27338 cell_area_um2=8418.3
    wire_length_um=3.0876e+05 power_mw=43.441 period_ns=0.889 setup_slack_ns=0.027781 hold_slack_ns=0.005954

The power at the workload is 43.44 mW against the limit of 72 mW, of which 24 mW is the specification's 3 mW
for each of the eight SRAM instances: that part follows from the count of instances, not from a modeled saving,
since a 256 x 256 macro would draw more per access than a 256 x 64 in a real memory (run record *Power
recovery*, section Release 1.6). The IR drop is 3.32 mV (0.53%) on VDD and 3.46 mV (0.55%) on VSS. The mutant
check caught 26 of 30 and 19 of 20; its survivors are the three of the solver that ``tb/pending`` argues since
release 1.0 and two of the weight RAM's chip enable, which change no output at the ports and which the RAM
clock check's schedule catches. The frozen check found release 1.4's ports, pins, pin order and outline. The
figures equal those of the working build's sign-off (run C1 of ``wideram.rst``), to the last digit.

The own checks passed on release 1.6's final layout and netlist:

==========================  ===========================================================================
Check                       Result
==========================  ===========================================================================
clock report                insertion 221.0 ps, skew 24.9 ps at SS over 8,670 sinks (140.2 ps and 14.6
                            ps at FF); each SRAM clock pin behind an ICGx8DC gate, whose clock pin arrives
                            32.0 to 33.2 ps ahead of it
physical report             starting utilization 64.8%, final 69.9%; hold buffers 3.65%, SLVT 6.41%, no
                            clock-class cell
scan shift                  eight chains, 1,237 or 1,238 flops on chains 0 to 6 and 84 on chain 7,
                            0 mismatches
four-state                  no output unknown after reset, RTL and netlist
floorplan check             every check of the build's plan on the final layout, the reference pins over
                            ``cap_ref`` and their input registers within 20 um in a straight line
RAM clock check, RTL        82,694 macro edges, each in a cycle with its chip enable high, and each RAM's
                            accesses as the specification's schedule gives them
RAM clock check, netlist    82,694 edges at the eight macros' clock pins of the final netlist, each paired
                            with an access
==========================  ===========================================================================

Release run and hand-off
------------------------

``signoff run --release`` on the same build took 14 minutes 30 seconds and gave::

  PASS  frozen       4 of 4 items passed, 113 s
  PASS  power        4 of 4 items passed, 581 s
  PASS  drc          3 of 3 items passed, 774 s
  PASS  gatesim      24 of 24 items passed, 782 s
  PASS  mutants      2 of 2 items passed, 863 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx-wideram: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true: nothing is open, and the record check found the
figures equal to the rows that the first command wrote.

``make GRADE=wideram handoff handoff-fails`` built release 1.6's views into ``build/handoff_wideram/`` (GDS,
LEF, netlist, SPEF at SS, TT and FF, Liberty in both modes at three corners with the clock latency at each
port, and the stand-alone constraints of each mode at 889 ps). The abstract is 139.32 by 206.82 um with the 205
pins. The mean clock arrival at the clk registers is 195.5 ps at SS and 123.3 ps at FF, and at the pclk
registers 70.3 ps and 43.8 ps. Every check passed on the views and failed on its bad copy. ``make
wideram-lef-pins`` then found release 1.6's abstract equal in size, pins and pin order to release 1.4's,
which ``make GRADE=compact handoff`` wrote on the same build, and failed on a copy with ``ref_i[3]`` moved by
a site.

The stand-alone constraints of that hand-off gave the 256 x 256 macros the cells' 5% derate, since the
hand-off read each mode's common constraints alone. Commit ``9bc9e24`` makes the hand-off read them with
``constraints/teaberry_orx_wideram.sdc``, as sign-off does, and ``make GRADE=wideram handoff handoff-fails``
on the working build, whose final DEF is byte-equal to the clean clone's, passed every check again. Its
abstract, netlist and timing views are byte-equal to the clean clone's, and its stand-alone constraints carry
the 10% derate of the large macros.

What was not run
----------------

DRC ran on the sign-off's sample of windows, and no DRC or LVS ran on the hand-off's copy of the GDS. The SRAM
timing and power rest on the kit's abstract, typical-only models, and the 256 x 256 macros' figures are those
of its models. The bad copies of the own checks were run on the working build's layout (``wideram.rst``),
which the clean clone rebuilt to the same figures, and not in this run. The accumulator's whole-pass
properties (256 reads and write-backs a pass, each bin read before its write-back) are not proved; the bench's
bit-exact cases and the one-access-a-cycle proof stand for them. The commits after ``e399423`` change the
documents, the run records and the recorded rows of ``runs/signoff.csv``, and in ``9bc9e24`` the constraints
that release 1.6's hand-off reads; none changes an input of a layout stage, of the sign-off or of any other
check.
