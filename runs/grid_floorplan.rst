Power grid of the floorplan
===========================

This run sized the upper mesh of the power grid with ``make grid``, which solves the static IR drop of the
floorplan's grid before placement (``flow/grid_analysis.tcl``). The logic draws 3 W/mm2 spread over every free
row site and each SRAM draws 3 mW, 105.1 mW in all, or 3.09 W/mm2 over the die, at 0.63 V. Each rail is fed from
its own 50 um array of 16 um pads, as points of the M9 straps under each pad, with the VSS array half a pitch off
the VDD array. Where the arrays fall on the block is not known yet, so the VDD array's origin is stepped by
12.5 um over a whole pitch in both directions and the worst of the 16 cases is taken. M8 and M9 get sign-off's
0.01 kilohm per um at minimum width (``flow/upper_layers_rc.tcl``). The limit is 2% (12.6 mV) per rail and the
target 1.6% (10.1 mV).

Cause and change
----------------

With M8 and M9 straps of 1.6 um at 10.8 um a net, the worst alignment gave 10.60 mV on VDD and 13.16 mV on VSS,
over the limit. The worst nodes were the SRAMs of the north-east and north-west corners, far from a pad of their
rail. Single changes were tried at the two worst alignments (VDD array from (37.5, 12.5) and (12.5, 37.5) um):

=================================================  ==========  ==========
Grid                                               VDD (mV)    VSS (mV)
=================================================  ==========  ==========
M8, M9 1.6 um at 10.8 um, M7 at 10.8 um            10.60       13.16
M7 at 5.4 um                                       9.88        11.99
M8, M9 2.0 um at 10.8 um                           9.07        11.01
M7 at 5.4 um, M8, M9 2.0 um at 10.8 um             8.37        9.98
M8, M9 2.0 um at 8.1 um, M7 at 10.8 um             6.66        7.40
M8, M9 2.0 um at 8.1 um, M7 at 5.4 um              5.62        6.27
M8, M9 2.0 um at 5.4 um, M7 at 10.8 um             5.04        5.32
=================================================  ==========  ==========

M9 is thin, so the width and pitch of the top mesh count most. The grid takes 2.0 um straps, the widest that M8
and M9 allow, at 8.1 um a net, and keeps M7 light at 10.8 um. The M5 straps stand at 2.7 um a net, half the M6
pitch: with the chosen upper mesh, M5 at 5.4 um gave 8.00 mV on VDD and 8.77 mV on VSS at the four worst
alignments, against 7.19 and 7.57 mV at 2.7 um, and moved the worst node from the SRAMs to the rails at the
north edge. Each SRAM also has M5 straps at 1.08 um over its M4 supply pins.

Result
------

``build/grid/ir_drop.txt`` for the chosen grid, over all 16 alignments:

=================  ===========  ===========
VDD array origin   VDD (mV)     VSS (mV)
=================  ===========  ===========
(0, 0)             4.89         4.67
(0, 12.5)          5.22         6.32
(0, 25)            5.35         4.67
(0, 37.5)          6.73         4.53
(12.5, 0)          4.97         6.00
(12.5, 12.5)       5.19         7.57
(12.5, 25)         5.29         5.93
(12.5, 37.5)       6.66         6.04
(25, 0)            4.77         4.21
(25, 12.5)         5.19         6.24
(25, 25)           5.33         4.31
(25, 37.5)         6.58         3.97
(37.5, 0)          5.55         5.90
(37.5, 12.5)       5.36         7.40
(37.5, 25)         5.75         5.88
(37.5, 37.5)       7.19         5.76
=================  ===========  ===========

The worst drop is 7.19 mV (1.14%) on VDD and 7.57 mV (1.20%) on VSS, both at u_cap_obs3 in the north-west
corner, within the 1.6% target at every alignment. The 35 um bump pitch that the integration notes hold in
reserve is not needed.

Not checked
-----------

The load is the estimate above, not the power of a workload on the placed design; sign-off's drop check on the
final layout replaces it. The analysis models an SRAM's current at the SRAM as one load, as the solver does. The
straps above M6 use the cut pitches that the platform notes give for the deck's via spacing rules, but no DRC has
been run on the grid yet. Current density is not judged.
