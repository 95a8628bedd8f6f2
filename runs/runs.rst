Flow runs
=========

One row for each flow run that decided something; its record, in this folder, tells the cause, the change and
what stayed unchecked. Timing has 5% OCV, 27 ps setup and 8 ps hold uncertainty, from the
flow's own constraints. Area is the standard-cell area without taps; the SRAMs add 10,629 um2.

============================  ==============  ========  ========  =========  ========  =====  ==========
Record                        Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
============================  ==============  ========  ========  =========  ========  =====  ==========
``place_first.rst``           placement       +0.8      0.0       +14.3      0.0997    n/a    7,671
``grid_floorplan.rst``        floorplan       n/a       n/a       n/a        n/a       n/a    n/a
``constraints_early.rst``     placement       n/a       n/a       n/a        n/a       n/a    n/a
``route_first.rst``           sign-off        +19.9     0.0       +5.5       0         0      8,198
``clock_sram_buffers.rst``    sign-off        +14.8     0.0       +4.0       0         0      8,396
``clock_sram_buffers.rst``    final layout    +24.0     0.0       +6.5       0         0      8,346
``signoff_clean.rst``         sign-off        +24.0     0.0       +6.5       0         0      8,346
``grid_m7.rst``               sign-off        +13.1     0.0       +3.6       0         0      8,335
``signoff_pass.rst``          sign-off        +13.1     0.0       +3.6       0         0      8,335
``eco_stage.rst``             ECO             +20.7     0.0       +4.2       0         0      8,335
``release_1_0.rst``           sign-off        +20.7     0.0       +4.2       0         0      8,335
``functional_eco.rst``        ECO             +20.7     0.0       +4.2       0         0      8,343
``release_1_1.rst``           sign-off        +20.7     0.0       +4.2       0         0      8,343
``speed_grade.rst``           placement       +4.1      0.0       +14.3      0.0990    n/a    8,123
``speed_grade.rst``           final layout    +19.0     0.0       +3.0       1         0      8,587
``speed_grade.rst``           sign-off        +19.4     0.0       +3.0       1         0      8,587
``speed_grade.rst``           clean clone     +19.4     0.0       +3.0       1         0      8,587
``metal_eco.rst``             ECO             +7.8      0.0       +3.0       n/a       0      8,587
``metal_eco.rst``             sign-off        +18.0     0.0       +3.0       n/a       0      8,587
``release_1_3.rst``           clean clone     +18.0     0.0       +3.0       n/a       0      8,587
``compact.rst``               placement       -16.9     -16.9     +3.3       n/a       n/a    7,969
``compact.rst``               placement       +27.9     0.0       +3.5       n/a       n/a    7,920
``compact.rst``               global route    met       0.0       n/a        2         n/a    n/a
``compact.rst``               global route    met       0.0       n/a        10        n/a    n/a
``compact.rst``               detailed route  n/a       n/a       n/a        2         123    n/a
``compact.rst``               final layout    +23.2     0.0       +3.0       1         0      8,349
``compact.rst``               sign-off        +23.3     0.0       +3.0       1         0      8,349
``release_1_4.rst``           clean clone     +23.3     0.0       +3.0       1         0      8,349
``lowpower.rst``              placement       -5.5      -27.2     +14.3      n/a       n/a    7,946
``lowpower.rst``              global route    met       0.0       +5.5       1         n/a    n/a
``lowpower.rst``              final layout    +17.7     0.0       +3.8       1         0      8,462
``lowpower.rst``              sign-off        +18.2     0.0       +3.8       1         0      8,462
``lowpower.rst``              placement       +5.5      0.0       +14.7      n/a       n/a    7,941
``lowpower.rst``              global route    met       0.0       +5.2       2         n/a    n/a
``lowpower.rst``              final layout    +24.7     0.0       +7.5       2         0      8,498
``lowpower.rst``              sign-off        +24.7     0.0       +7.5       2         0      8,498
``release_1_5.rst``           clean clone     +24.7     0.0       +7.5       2         0      8,498
``wideram.rst``               placement       -26.1     -96.6     +21.2      n/a       n/a    7,978
``wideram.rst``               final layout    +20.0     0.0       -2.0       0         0      n/a
``wideram.rst``               final layout    +20.8     0.0       +3.5       0         0      8,380
``wideram.rst``               placement       +31.1     0.0       +3.2       n/a       n/a    n/a
``wideram.rst``               final layout    +27.8     0.0       +6.0       0         0      8,418
``wideram.rst``               sign-off        +27.8     0.0       +6.0       0         0      8,418
``release_1_6.rst``           clean clone     +27.8     0.0       +6.0       0         0      8,418
``release_1_7.rst``           final layout    +23.1     0.0       +4.3       0         0      8,416
``release_1_7.rst``           sign-off        +24.9     0.0       +4.6       0         0      8,416
``release_1_7.rst``           clean clone     +24.9     0.0       +4.6       0         0      8,416
============================  ==============  ========  ========  =========  ========  =====  ==========

For placed runs, overflow is the global placer's final density overflow; for routed runs it is the global
router's overflow in tracks after its last round, and DRC is the detailed router's violation count. Placed runs
are timed at SS with ideal clocks. Routed runs give setup at SS and hold at the worse of SS and FF on extracted
parasitics with propagated clocks (``flow/final_report.tcl``). Up to ``signoff_pass.rst`` the parasitics are
the router's own extraction, which leaves the cuts' resistance out. From ``eco_stage.rst`` on they are
openroad's, the same as sign-off's, so the same layout reads +20.7 ps of setup and +4.2 ps of hold where it
read +13.1 ps and +3.6 ps. Sign-off gave +21.9 ps and +4.3 ps for it throughout. The ECO row is the stage's own
timing in both modes, before and after, which was the same. Release 1.0 is commit ``1de4519``.
The functional ECO row gives its stage's timing of the layout of release 1.1, and the release 1.1 row the
flow's report of the same layout. Sign-off gave +21.9 ps and +4.3 ps for it. Release 1.1 is commit
``a0a4744``.
The speed grade's rows are at its own period, 813.8 ps. The first three are the working build of commit
``ffb87b5``; the clean-clone row is the ``make signoff`` of commit ``adbd979``, which rebuilt the same layout
from an empty build folder. Its sign-off verdict is SIGNOFF OPEN on two 'tool:' rows, gatesim and mutants,
and ``signoff run --release`` fails on them (``speed_grade.rst``).
Release 1.3's rows are at 813.8 ps. The ECO row is the stage's own timing of the layout with the sign-off
constraints (``build/metal_eco/reports``). The incremental global route reports no overflow figure. The stage
reads the worst path, the read of ``ID``, about 10 ps more pessimistically than sign-off (``metal_eco.rst``).
The first two rows are the working build of commit ``66ad0b2``, the clean-clone row the ``make signoff`` of
commit ``66ad0b2``.
The compact derivative's rows are at 889 ps, runs A1, A2, A3, A2 and A4 of ``compact.rst`` in that order. The
global-route overflow counts gcell edges over their adjusted capacity, with free tracks left on each; run A3
held tracks back under a macro and was taken back. A2's detailed route left its 123 markers on the M8 and M9
power straps alone, which A4 spaced out. The first four rows are the working build of commits ``a00919c`` to
``97ef124``, the next two that of ``aea8bd1``, and the clean-clone row the ``make signoff`` of commit
``0839a72`` (``release_1_4.rst``).
The low-power build's rows are at 889 ps, runs A1 and B1 of ``lowpower.rst``. Global-route hold is the flow's
timer after the tree, and the final layout's rows are the post-route stage's timing with the sign-off
constraints, B1's after the stage's hold repair. A1's sign-off failed the frozen pins, which B1 fixed. The
first four rows are the working build of commit ``50a14f0``, the next four that of ``a64cda9``, and the
clean-clone row the ``make signoff`` of commit ``748fff4`` (``release_1_5.rst``).
The wide-memory derivative's rows are at 889 ps, runs A1, A2, B2 and C1 of ``wideram.rst``. A2's final hold
miss at FF, on four scan hops into a gated branch, led to the stitch by clock domain (B1), and C1 rebuilt B2's
scripts from synthesis with the large macros' derate in the constraints. The final layout's rows are the
post-route stage's timing with the mode constraints, and the sign-off row C1's sign-off in the working build of
commit ``a5fa099``, which failed only its record check, the first run having no recorded row. The clean-clone
row is the ``make signoff`` of commit ``e399423`` (``release_1_6.rst``).

Release 1.7's rows are at 889 ps. The final layout's row is the post-route stage's timing of the working build
of commit ``f20ded9`` with the mode constraints, and the sign-off row that build's sign-off, whose bench,
coverage, mutant, gatesim and record checks failed on the first shadow write sweep and passed with the second
(``release_1_7.rst``). The clean-clone row is the ``make signoff`` of commit ``e42050b``.
