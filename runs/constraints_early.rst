Scan ports in functional mode
=============================

This run decided how the functional-mode constraints treat the scan inputs. It ran sign-off's early checks
(``signoff run signoff/teaberry_orx.toml --early``) on the placed DEF of ``place_first.rst`` with two variants of
``constraints/teaberry_orx.func.sdc``, each written to a folder under ``build/`` for the run.

Cause
-----

In functional mode scan_en deselects every scan input and test_mode holds every scan_out low, so the scan ports
carry nothing. The specification's limits give the scan ports budgets in shift mode only. Both ways of leaving
scan_in free failed:

===============================================  ==========================================================
Functional constraints for scan_in               Early check
===============================================  ==========================================================
input delay of 4 ns, as in shift mode            sdc fails: ``input_delay/func: scan_in[0], scan_in[1],
                                                 scan_in[2] and 5 more: no [[timing.port]] gives input_ns``
no input delay                                   constrained fails: ``input_delay/func: 8 inputs have no
                                                 set_input_delay``
held at 0 by case analysis                       all five checks pass
===============================================  ==========================================================

Change
------

The functional constraints hold scan_in at 0 by case analysis, with the reason beside it, and give scan_out no
budget. The shift constraints give every port 4 ns, and the flow's own constraints keep scan_in, scan_en and
test_mode free with their setup cut, so that the shift paths get hold repair.

With that change the early run on the placed design passed lock, placement taps, sdc, constrained and exceptions
in both modes (SIGNOFF PARTIAL). It noted that rst_n and presetn are timed by set_max_delay alone, with no port
budget, and counted 17 exceptions over 2,914 endpoints.

Not checked
-----------

The early run judges the constraints with ideal clocks and no parasitics. Whether the port budgets count from the
mean clock arrival after the tree, the crossings and the slack are judged only by a whole sign-off run.
