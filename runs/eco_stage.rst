Post-route ECO stage
====================

The flow had no stage for the last violations on the routed database. ``make eco`` now runs after ``make
final``: it times the final layout in both modes with the sign-off constraints, repairs setup and hold on the
routed database with incremental routing where an endpoint lies within the stage's margins, and times the
result again. Sign-off, the project's reports and the hand-off read the layout that it leaves. This record
covers how the margins were set, the stage on the layout of the release, and one run with a wider hold margin
that exercised the repair.

Extraction
----------

Before setting margins, the stage's timing was compared endpoint by endpoint with sign-off's on the layout of
the whole sign-off pass (``signoff_pass.rst``). With the router's own extraction, which the final stage used
until then, single hold endpoints at FF came out up to 10.2 ps more optimistic than sign-off (for example
``u_solver.singular_bins[7]/SI``, 21.9 ps against 11.7 ps) and setup was up to 14 ps more pessimistic. The
router's SPEF was the same byte for byte with and without a resistance set on every cut layer, so its
extraction leaves the cuts out. openroad, given the platform's cut resistances (``flow/via_resistance.tcl``),
writes from the final DEF the same SPEF as sign-off, apart from the date line. ``flow/extract.tcl`` now
extracts every routed layout that way, and the router reads the result.

With that SPEF the stage's timing was never more optimistic than sign-off's by more than 0.06 ps on setup at
SS, over the 97 endpoints within 40 ps of failing, nor by more than 0.74 ps on hold at FF, over the 2,153
endpoints within 15 ps. It reads two corners in one session and can be up to 7 ps more pessimistic on setup.

Margins
-------

The worst setup paths at SS run through the accumulator's and the FFT's multipliers, and the worst hold paths
at FF are scan hops from QN to SI between flops on different gated branches, with 20 to 26 ps between their
clocks against about 30 ps of clock-to-QN, followed by SRAM write-data inputs (the 162 endpoints under 10 ps at
FF: 104 SI pins, 58 SRAM ``wd_in`` pins). The constraints already carry the specification's 27 ps and 8 ps of
uncertainty and 5% of on-chip variation, and 10% on the SRAMs' typical-only views. The margins in
``flow/eco.mk`` therefore cover only the measured difference between the stage's timing and sign-off's: 2 ps
for setup and 2 ps for hold. The repair keeps to the flow's barred cells (``FLOW_DONT_USE_CELLS``).

Release layout
--------------

In the release build (``release_1_0.rst``) the stage found every endpoint within its margins and changed
nothing. Its summary (``build/eco/reports/eco_summary.txt``)::

  mode   figure             before     after
  func   setup_slow          20.73     20.73
  func   hold_slow           20.62     20.62
  func   hold_fast            4.24      4.24
  shift  setup_slow         656.05    656.05
  shift  hold_fast            4.24      4.24

  margins: setup 2 ps at SS, hold 2 ps at SS and FF
  changed: nothing, every endpoint meets the margins

Sign-off's own figures on that layout are +21.9 ps of setup and +4.3 ps of hold.

Exercise of the repair
----------------------

To see the repair path work, the stage ran once more on a copy of the same final layout with the hold margin
raised to 10 ps (``make eco ECO_HOLD_MARGIN=10`` with the final GDS taken as it stood, on 6 threads). The
layout of this run was not used further.

==================================  ==========  ==========
Figure (ps)                         Before      After
==================================  ==========  ==========
setup at SS, func                   +20.73      +20.73
setup at SS, shift                  +656.05     +655.96
hold at SS, both modes              +20.62      +35.40
hold at FF, both modes              +4.24       +12.51
==================================  ==========  ==========

It added 1,502 buffers (1,496 BUFx2 and 6 BUFx4, RVT), resized 459 BUFx2 to BUFx4, moved no cell in
legalization, rerouted 3,793 nets and ended with 0 violations in the detailed router. The physical report
then counted 5,996 hold buffers, 5.96% of the standard-cell area against 4.58% before, so 8 ps more of hold
margin would cost a third more hold buffers, on top of the three quarters of the 4,494 that already feed SRAM
inputs. The stage took 1 minute
5 seconds, the incremental routing and the flow's final stages included. Raising 162 endpoints needed far
more buffers than endpoints, because the repair also lifted every endpoint between 10 ps and its margin at
both corners. A first try of the exercise before the barred cells were applied took HB1xp67 hold cells, which
the flow bars, and was discarded.

The exercise's layout then went through part of the sign-off command (``signoff run --only
slack,electrical,routing,drc,lvs -j 8`` on that build, 10 minutes). All five checks passed, SIGNOFF PARTIAL as
such a run gives, with +21.8 ps of setup at SS and +12.5 ps of hold at FF (+35.4 ps at SS)::

  PASS  lvs          7 of 7 items passed, 132 s
  PASS  electrical   13 of 13 items passed, 221 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  routing      6 of 6 items passed, 425 s
  PASS  drc          3 of 3 items passed, 598 s
  figures: wire_length_um=3.6803e+05 period_ns=0.889 setup_slack_ns=0.021779 hold_slack_ns=0.012511

Not checked
-----------

The other checks of the sign-off command (bench, gate-level simulation, equivalence, IR drop and the rest) did
not run on the exercise's layout. The comparison of the two timings covered the functional mode; shift mode
has the same hold endpoints and was compared only through the worst figures above.
