Release 1.1
===========

This run built release 1.1 from a clean clone of commit ``a0a4744``, with the locked files beside it and no
build folder, on 8 threads::

  make signoff RECORD=1
  signoff run signoff/teaberry_orx_eco.toml --release -j 8 -D build=build --out build/signoff_release_eco
  make handoff handoff-fails LAYOUT=eco

The first command rebuilt release 1.0's layout from the frozen RTL and scripts, checked the checksum of its
final DEF against ``runs/release_1_0.sha256``, signed it off with its own configuration, ran the own checks on
it, made the functional ECO (``functional_eco.rst``), signed the ECO's layout off with the configuration of
release 1.1, and ran the own checks on that. It took 36 minutes 26 seconds and ended with::

  release-1-0-check: the rebuilt database equals release 1.0
  signoff: SIGNOFF PASS on both layouts and every own check passed

``RECORD=1`` gave both sign-off runs ``--record``, which wrote their figures to ``runs/signoff.csv`` and left
the record check not applicable. The figures of ``teaberry_orx`` equal the committed ones, and the rows of
``teaberry_orx-eco`` are new. The second command took 17 minutes 4 seconds and the third 1 minute 32 seconds.

Release 1.0, signed off again
-----------------------------

Excerpt of ``build/reports/signoff.log``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 151 s
  PASS  mutants      2 of 2 items passed, 914 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS teaberry_orx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``release_1_0.rst``: setup +21.9 ps, hold +4.3 ps, 49,934 logic cells and 50,167
synthesized, IR drop 1.46% and 1.40%, 101,905 stock DRC markers not judged. The clock report, the physical
report, the scan shift and the four-state check passed on its final netlist.

Release 1.1
-----------

Excerpt of ``build/reports_eco/signoff.log``::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 37 changes
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed
        note: not a full proof: 1455 of 27430 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed, 0 s
  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100
    synth_cells=49867 die_area_um2=34420 cell_area_um2=8343 power_mw=104.87 setup_slack_ns=0.021894
    hold_slack_ns=0.004275
  SIGNOFF PASS teaberry_orx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the frozen check: 129 cells added, 37 removed, 0 resized, 0 moved, 338 nets rerouted. The goals
(no start cell moved or resized, at most 142 cells added, at most 37 removed) passed. The bench ran the
patched testbench on the patched RTL and its netlists. Coverage was 100% of lines and branches, and 27 of 30
and 18 of 20 mutants were caught, with the same five survivors as release 1.0. The IR drop was 1.46% on VDD
and 1.40% on VSS, and 101,957 stock DRC markers were not judged (52 more than on release 1.0).

Release bars
~~~~~~~~~~~~

``signoff run --release`` on the ECO configuration gave the same verdict with every check run and nothing
open (``report.json``: verdict PASS, release true, nothing left out). With the rows written by the first
command, its record check passed::

  PASS  frozen       7 of 7 items passed, 169 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report gave 226.1 ps of insertion and 18.8 ps of skew at SS (226.0 and 18.8 on release 1.0). The
physical report gave 4,494 hold buffers (381.6 um2, 4.57% of the standard-cell area) and 5,603 SLVT cells
(9.76%). The scan shift traced the chains against the ECO stage's lengths and passed all eight::

  scan_shift: chain 4 expects 1239 flops, inverting
  scan_shift: chain 4, 1239 flops: 257 bits compared, 0 mismatches
  scan_shift: PASS, 8 chains

The four-state reset simulation passed on the patched RTL and on the final netlist.

Worst paths
~~~~~~~~~~~

From sign-off's reports of release 1.1, tabulated by ``scripts/worst_paths.py``, the five worst setup paths
at SS and hold paths at FF are those of release 1.0 (``release_1_0.rst``), within 0.1 ps. In the ECO
stage's own timing, which reads the same extraction, the new logic's worst endpoint is the scan input of ``irq_enable[4]``, with +6.7 ps of hold at FF in both modes, a QN-to-SI
hop from ``access_wdata[4]``. No endpoint of the new logic is within 15 ps of failing setup.

Hand-off
--------

``make handoff handoff-fails LAYOUT=eco`` wrote the views of release 1.1 from the ECO's layout into
``build/handoff_eco/`` and checked them::

  handoff_check_model: 181 clocked port and clock pairs compared, largest difference 0.59 ps    (func, SS)
  handoff_check_model: 201 clocked port and clock pairs compared, largest difference 0.66 ps    (shift, SS)
  handoff_check_sdc: 179 ports compared, largest difference 0.00 ps; 22 without a setup path in both
  handoff_check_sdc: 193 ports compared, largest difference 0.00 ps; 8 without a hold path in both
  handoff: views in /work/release11/build/handoff_eco, checked
  handoff-fails: every check failed on its bad copy, as it must

The bad copies failed as they must, for example ``FAIL cor_i[3] latest at clk: block 421.2, view 441.9
(ps)``.

Not checked
-----------

The drc deck ran on 74 of the die's 368 windows, as the sign-off command chooses on ASAP7. The equivalence of
sign-off rests on 20,000 random cycles for 1,455 of its 27,430 compare points. The SRAM timing and power rest
on the kit's abstract, typical-only models and are estimates. No DRC or LVS ran on the hand-off copy of the
GDS, and no top level was built from the views. The layout picture ``doc/layout.png`` was drawn from this
build's ECO layout (``make layout-picture LAYOUT=eco``).
