RTL stage depth before the clock tree
=====================================

After the first placement (``place_first.rst``) every unit's worst path carried 740 to 756 ps of logic at SS,
against the specification's budget of 650 ps a stage. The run met 889 ps with ideal clocks only because
synthesis sizes each path to the clock, so it said little about the margin that the clock tree's skew and
clock OCV will take. These runs judged the RTL by placing it at tighter periods (774, 740 and 700 ps, the
flow's ``make place`` at 2 threads with the period changed in a copy of the flow SDC), ideal clocks, SS.

Worst paths
-----------

==============================  ===============================================  ===========================
Unit                            Path                                             Logic at 889 ps
==============================  ===============================================  ===========================
FIR                             ``bypass_q``, operand select, 16x8 partial       755.6 ps
                                product adder
solver normalization            ``u_normalize.shift``, 41-bit shifter, hold      753.1 ps
                                add, ``s1``
accumulator                     ``operand_a``, 17x17 product                     739.8 ps
==============================  ===============================================  ===========================

Changes
-------

* FIR: the bypass select moves ahead of new coefficient registers, so the first multiply stage starts at a
  register. The port-to-port latency stays 8 cycles.
* Solver: the normalizing shift and the lambda hold take separate cycles, and the hold is decided from
  LAMBDA's bit length and registered. A bin's correlation read moves one slot earlier to make room.
* Accumulator: each 17x17 product becomes two 17x9 parts, added in the rounding stage. This saved area at
  the tight periods (1,554 cells at 774 ps) rather than depth.

Results
-------

=======  ==================================  ==================================
Period   Before: WNS, cells, area (um2)      After: WNS, cells, area (um2)
=======  ==================================  ==================================
889 ps   +0.8 ps, 51,606, 7,670.6            -38.0 ps, 52,409, 7,878.3
774 ps   +1.8 ps, 57,465, 8,269.5            -5.8 ps, 55,427, 8,132.0
740 ps   -2.3 ps, 56,985, 8,195.9            +0.2 ps, 56,689, 8,221.3
700 ps   -54.5 ps, 58,243, 8,299.1           +0.4 ps, 58,294, 8,412.3
=======  ==================================  ==================================

The 889 ps result after the change is worse because placement's leakage recovery built the FIR's
``shadow_h1_re`` to ``shadow_q_im`` subtract, a single 15-bit subtract, from RVT full adders (814 ps). That is
a recovery setting, not logic depth, and the flow's timing repair after the clock tree acts on it.

Synthesis at 889 ps went from 49,229 to 50,182 cells (8,273 to 8,741 registers). ``UPDATE_CYCLES`` went from
25,754 to 25,755. The testbench passes all twelve runs through the sign-off command. The old and new RTL were
compared by simulation on random input (FIR 1.2 million cycles, accumulator 900,000, solver 813 solves), not
proved equal.
