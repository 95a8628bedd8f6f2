M7 straps for the drop at sign-off
==================================

This run decided the pitch of the M7 straps. It rebuilt the layout from the floorplan with ``make
BUILD=build/backend THREADS=8 final``, judged the drop with ``signoff run ... --only power,ir,grid``, and then
ran the whole sign-off with ``--record``, which wrote ``runs/signoff.csv``.

Cause
-----

With M7 straps at 10.8 um a net, sign-off's drop on the bump plan's feed points was 11.06 mV (1.76%) on VDD
and 10.4 mV (1.65%) on VSS (``signoff_clean.rst``), within the limit of 2% and over the grid's target of 1.6%.
The worst node was u_cap_obs3 in the north-west corner, about 27 um west of the nearest column of VDD pads::

  ['u_cap_obs3.u_macro', 'VDD', 'M1', '10.5200', '202.9920', '0.618939']

The floorplan's own analysis had found 7.19 mV there at the same alignment: it gives each SRAM the plan's
3 mW, while sign-off adds those 3 mW to the macros' own Liberty power, about 6.2 mW a macro in all.

Change
------

The M7 straps stand at 5.4 um a net instead of 10.8, the case of the floorplan study that cut the drop most
for the fewest tracks. The M8 and M9 mesh and so the feed points stay as they were.

Result
------

==================================  =================  =================
Figure                              M7 at 10.8 um      M7 at 5.4 um
==================================  =================  =================
sign-off drop, VDD                  11.06 mV (1.76%)   9.22 mV (1.46%)
sign-off drop, VSS                  10.4 mV (1.65%)    8.85 mV (1.40%)
floorplan analysis, worst VDD       7.19 mV            6.61 mV
floorplan analysis, worst VSS       7.57 mV            7.18 mV
M7 use at global route              15.7%              15.0%
setup WNS at SS (flow)              +24.0 ps           +13.1 ps
sign-off setup / hold slack         +30.5 / +2.4 ps    +21.9 / +4.3 ps
clock insertion / skew at SS        255.7 / 26.5 ps    261.6 / 29.9 ps
hold buffers                        4.75%              4.58%
SLVT share of cells                 6.84%              9.77%
==================================  =================  =================

The whole sign-off passed 27 checks and failed gatesim on the bench's test_mode race alone
(``signoff_clean.rst``). Router violations and drc markers stayed at 0. The denser M7 took routing room from
some long nets, and repair spent more SLVT cells to keep setup.

Not checked
-----------

Sign-off judges one alignment of the bump arrays, the one worst for VDD on the floorplan; the floorplan
analysis found VSS worst at another (7.18 mV), which sign-off did not run. The SRAM power rests on abstract
models.
