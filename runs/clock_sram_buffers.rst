SRAM clock buffers and clock wire rules
=======================================

These runs followed ``route_first.rst`` on the RTL of 23:59 with ``make BUILD=build/backend THREADS=8 final
clock-report physical-report``. They decided how the SRAM clock pins join the register tree and which rules the
clock nets take. The first was signed off whole with ``make BUILD=build/backend THREADS=8 signoff``, the second
with ``signoff run signoff/teaberry_orx.toml -j 8 -D build=build/backend --record``.

Cause
-----

In the first routed layout the SRAMs hung straight on a leaf net of their wrapper's registers. Each then
loaded its leaf with 25 fF at up to 22 um, and sign-off's clock check failed on the flops of those leaves::

  fail slew/func/TT: 78.567 ps (at most 60), u_spec_ref1.wdata_q[33]$_DFF_P_/CLK; 224 of 8273 pins over

The SRAMs also came 7 to 41 ps after the mean arrival, which costs hold buffers at their inputs. The double
width of the clock rule is no legal width on ASAP7's M5 and M6, so the router built none of it.

Changes
-------

First, each SRAM got a buffer of its own beside its clock pin, of the cell of its registers' nearest leaf
buffer and driven from that leaf buffer's net. The clock nets got two rules: the trunk and branches 0.12 um on
M5 and 0.16 um on M6 at 0.072 um spacing, the kit's next widths above the minimum, and the leaf nets double
spacing at the minimum width. The macros still came 15 to 27 ps late, since their buffers were mostly BUFx4f
driving 25 fF. Second, every SRAM buffer became a BUFx12f.

Results
-------

From ``final_report.tcl``, ``clock_report.tcl`` and ``physical_report.tcl`` on the extracted layouts. Only the
insertion and the SRAM lines of the clock report with the macros' own buffers were kept, so its skew is missing.

==========================================  ==============  ==============  ==============
Figure                                      first layout    own buffers     BUFx12f
==========================================  ==============  ==============  ==============
setup WNS at SS                             +19.9 ps        +14.8 ps        +24.0 ps
hold WNS at SS / FF                         +11.9 / +5.5    +19.6 / +4.0    +23.2 / +6.5
insertion at SS (latest sink)               256.4 ps        263.2 ps        255.7 ps
skew at SS over flops and SRAMs             49.4 ps         not kept        26.5 ps
SRAMs from the mean arrival                 +7 to +41 ps    +15 to +27 ps   -2 to +11 ps
sign-off clock-pin slew at TT (limit 60)    78.6 ps         29.1 ps         28.5 ps
hold buffers, share of cell area            5,262, 5.57%    5,091, 5.21%    4,631, 4.75%
nets' wire written as taper by the router   6,074 um        944 um          950 um
==========================================  ==============  ==============  ==============

The clock insertion and skew stay well within 350 and 80 ps. With the SRAMs clocked with their registers, the
hold buffers fell by about 600; three quarters of those left still lead to SRAM inputs, which need 55 ps of
hold at every corner against flops that launch in about 15 ps at FF.

Each whole sign-off passed 27 checks, clocks and crossings among them: with the macros' own buffers setup
+24.6 ps, hold +4.4 ps and a drop of 11.05 mV (1.75%) on the bump plan's feed points, and with BUFx12f setup
+30.5 ps, hold +2.4 ps and 11.06 mV, within the limit of 2% but above the grid's target of 1.6%. Each failed
gatesim on one run::

  fail final/test=core_reset,seed=3: ... ERROR 39841869 scan_out f7 in func mode

The bench lowers test_mode at a clock edge and checks scan_out at that same edge, while the netlist's scan_out
gates follow test_mode only after it, so the check reads the chains' last values. The RTL ties scan_out low,
so only the netlist shows it. The first run's record check failed because runs/signoff.csv had no row yet;
the second wrote it.

Not checked
-----------

The router still writes about 950 um of the rule nets' wire as taper near pins. The drop figure rests on the
abstract SRAM models' power and on one alignment of the bump arrays.
