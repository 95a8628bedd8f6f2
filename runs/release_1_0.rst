Release 1.0
===========

This run built release 1.0 from a clean clone of commit ``1de4519``, with the locked files beside it and no
build folder, on 8 threads::

  make THREADS=8 signoff
  signoff run signoff/teaberry_orx.toml --release -j 8 -D build=build --out build/signoff_release
  make THREADS=8 handoff handoff-fails

The first command took the layout from synthesis through the new ECO stage to the GDS, ran the whole
sign-off and then the project's own checks, in 21 minutes 25 seconds. The second ran the sign-off command's
release bars on the same build, and the third wrote the hand-off views from the same layout and checked them.

Sign-off
--------

Excerpt of ``build/reports/signoff.log``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 262 s
  PASS  clocks       16 of 16 items passed, 537 s
  PASS  ir           2 of 2 items passed, 757 s
  PASS  gatesim      24 of 24 items passed, 885 s
  PASS  drc          3 of 3 items passed, 986 s
  PASS  mutants      2 of 2 items passed, 1075 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100
    synth_cells=50167 die_area_um2=34420 core_area_um2=32774 cell_area_um2=8335.3 power_mw=104.86
    period_ns=0.889 setup_slack_ns=0.021894 hold_slack_ns=0.004275
  SIGNOFF PASS teaberry_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed

The die-area goal of the locked limits (34,420 um2) passed at 34,419.95 um2, the die of 152.203 x 226.145 um
fixed at RTL freeze. The figures equal those of ``signoff_pass.rst`` to the last digit, because the layout is
the same: the ECO stage changed nothing (``eco_stage.rst``).

Release bars
------------

``signoff run --release`` on the same build took 18 minutes 22 seconds and gave the same verdict, with every
check run and nothing open (``report.json``: verdict PASS, release true, nothing left out)::

  signoff 1.6d: teaberry_orx (block, asap7); logs in build/signoff_release
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS teaberry_orx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Among its notes: the equivalence check is not a full proof, since 1,462 of 27,424 compare points rest on
20,000 random cycles; the five surviving mutants are listed, each with its reasoning in ``tb/pending``; and
101 control mutants were set aside by the command's own rule (a RAM's idle pins, unused reads, order of
words, or scan mode). The not-applicable checks have nothing to judge here: no frozen design, no antenna rules
on ASAP7, no committed views to rebuild, no hardened partition, and no project fault.

Own checks
----------

The clock report (``flow/clock_report.tcl``) now reads the openroad extraction, the same as sign-off's, and
gave lower arrivals than with the router's extraction in ``signoff_pass.rst`` (261.6 ps of insertion and
29.9 ps of skew there)::

  clk: 8672 sinks, 15 of them SRAM clock pins
    insertion   226.0 ps at u_cap_obs3.rdata[12]$_DFFE_PP_/CLK (latest)
    earliest    207.2 ps at u_cap_ref0.rdata[51]$_DFFE_PP_/CLK
    skew         18.8 ps (spread of early arrivals 15.2 ps)
    mean arrival 217.2 ps
  pclk: 84 sinks, 0 of them SRAM clock pins
    insertion    94.2 ps, skew 3.4 ps

At FF the insertion was 141.9 ps and the skew 13.7 ps. The physical report gave 4,494 hold buffers (381.6
um2, 4.58% of the standard-cell area) and 5,603 SLVT cells (9.77%). The scan shift passed all eight chains of
the final netlist (1,236 or 1,237 flops on chains 0 to 6, 84 on chain 7, 0 mismatches), and the four-state
reset simulation passed on the RTL and on the final netlist.

Clock arrival at each SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~

Late and early arrival of the rising edge at each SRAM clock pin, derates included, and the late arrival's
offset from the mean late arrival over all 8,672 clk sinks (217.2 ps at SS, 135.1 ps at FF).

==========================  ========  ========  ========  ========  ========  ========
SRAM clock pin              SS late   SS early  SS from   FF late   FF early  FF from
                            (ps)      (ps)      mean      (ps)      (ps)      mean
==========================  ========  ========  ========  ========  ========  ========
u_cap_obs0.u_macro/clk      210.8     182.4     -6.4      133.3     116.1     -1.8
u_cap_obs1.u_macro/clk      211.5     184.2     -5.7      133.0     116.4     -2.0
u_cap_obs2.u_macro/clk      222.6     192.4     +5.4      138.6     120.8     +3.5
u_cap_obs3.u_macro/clk      215.3     188.1     -1.9      136.9     120.1     +1.8
u_cap_ref0.u_macro/clk      217.7     187.3     +0.5      136.9     118.8     +1.9
u_cap_ref1.u_macro/clk      222.0     191.1     +4.8      140.2     121.7     +5.2
u_cap_ref2.u_macro/clk      219.7     188.9     +2.5      139.1     120.5     +4.0
u_cap_ref3.u_macro/clk      220.6     190.1     +3.4      138.8     120.6     +3.8
u_corr_pow.u_macro/clk      222.4     192.4     +5.2      138.1     120.3     +3.0
u_corr_ref.u_macro/clk      216.1     188.0     -1.1      133.1     116.5     -1.9
u_spec_obs0.u_macro/clk     217.3     188.4     +0.1      136.0     118.6     +0.9
u_spec_obs1.u_macro/clk     217.8     188.8     +0.6      136.7     119.1     +1.6
u_spec_ref0.u_macro/clk     218.6     189.4     +1.4      134.3     117.4     -0.7
u_spec_ref1.u_macro/clk     214.1     187.1     -3.1      135.7     119.2     +0.7
u_weight.u_macro/clk        213.3     186.1     -3.9      134.7     118.2     -0.4
==========================  ========  ========  ========  ========  ========  ========

Every SRAM clock pin arrives between 6.4 ps before and 5.4 ps after the mean at SS, and between 2.0 ps before
and 5.2 ps after it at FF.

Worst paths
~~~~~~~~~~~

From sign-off's reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), tabulated by
``scripts/worst_paths.py``. Launch and capture are the clock arrivals at the two registers, late and early as
the check takes them; data is the data path from the launching clock pin. Shift mode has the same five hold
paths at FF, and its setup slack is +656.1 ps.

======  ========  ========  ========  ==============================================================
Slack   Launch    Capture   Data      Setup at SS, start and end
(ps)    (ps)      (ps)      (ps)
======  ========  ========  ========  ==============================================================
+21.9   221.0     185.6     803.5     ``u_xspec.operand_b[5][9]`` to ``u_xspec.product_high[5][15]``
+24.7   223.9     185.7     797.1     ``u_xspec.operand_b[2][9]`` to ``u_xspec.product_high[2][23]``
+25.6   221.0     186.9     813.5     ``u_xspec.operand_b[5][9]`` to ``u_xspec.product_high[5][24]``
+27.0   221.0     185.8     811.7     ``u_xspec.operand_a[3][12]`` to ``u_xspec.product_high[3][24]``
+27.2   225.0     186.0     793.6     ``u_xspec.operand_b[0][2]`` to ``u_xspec.product_low[0][17]``
======  ========  ========  ========  ==============================================================

All five are the first stage of the accumulator's multipliers, operand register to partial product
register. The data path dominates: about 800 ps through 17 cells after the launching flop, a 33-load operand
inverter, the partial-product recoding (XOR, AND, OA222) and a carry-save tree of full adders and majority
gates, with 82 ps of clock-to-QN at the start. The launch arrival reads 35 ps after the capture arrival
because the check takes the late arrival at launch and the early one at capture. 25 ps of that comes back as
clock reconvergence pessimism for the tree that both share up to the root buffer behind the accumulator's
clock gate, and about 10 ps is the real difference of their two branches.

======  ========  ========  ========  ==============================================================
Slack   Launch    Capture   Data      Hold at FF, start and end
(ps)    (ps)      (ps)      (ps)
======  ========  ========  ========  ==============================================================
+4.3    115.2     141.4     32.9      ``u_solver.a_full[12]`` to ``u_solver.a_full[40]``
+4.5    118.5     133.8     30.4      ``ref_i_q[11]`` to ``u_capture.ref_sample_c[5]``
+4.7    118.6     138.4     31.2      ``u_corr_pow.wdata_q[84]`` to ``u_xspec.write_data[83]``
+4.9    117.5     131.8     29.9      ``ref_i_q[15]`` to ``u_capture.ref_sample_c[6]``
+4.9    118.3     137.3     30.5      ``u_corr_ref.wdata_q[82]`` to ``u_xspec.write_data[80]``
======  ========  ========  ========  ==============================================================

All five end on the SI pin of the next flop in a scan chain, a hop from QN to SI with no cell between. The
clock skew dominates. The check takes the capturing flop's clock 14 to 26 ps after the launching one's
(early at launch, late at capture), because the two hang on different branches, a unit's clock gate against
the ungated tree or two units' gates, and only 4 to 13 ps of it comes back as reconvergence credit. That skew,
the 8 ps of uncertainty and the SI hold time take all but 4 to 5 ps of the 30 to 33 ps of clock-to-QN. The
checks apply in both modes, since the scan flop's SI hold arcs don't depend on scan_en.

Hand-off
--------

``make handoff handoff-fails`` took 1 minute 36 seconds and wrote the views from the ECO stage's database.
The abstract had the die's size, a pin for each of the 203 ports and VDD and VSS on M8 and M9. Each timing
view agreed with the routed block at its mode and corner on every clocked port and clock pair, and the
stand-alone constraints gave the block the same port slacks as the project's constraints (0.00 ps apart, with
clock reconvergence pessimism removal off)::

  handoff_check_model: 181 clocked port and clock pairs compared, largest difference 0.59 ps    (func, SS)
  handoff_check_model: 181 clocked port and clock pairs compared, largest difference 0.27 ps    (func, FF)
  handoff_check_model: 201 clocked port and clock pairs compared, largest difference 0.71 ps    (shift, SS)
  handoff_check_model: 201 clocked port and clock pairs compared, largest difference 0.33 ps    (shift, FF)
  handoff_check_sdc: 179 ports compared, largest difference 0.00 ps; 22 without a setup path in both
  handoff_check_sdc: 177 ports compared, largest difference 0.00 ps; 24 without a hold path in both
  handoff-fails: every check failed on its bad copy, as it must

With reconvergence pessimism removal on, the project's constraints credit the ports up to 9.0 ps of setup and
8.4 ps of hold in functional mode and up to 22.4 ps of setup in shift, which no plain number can repeat, so
the stand-alone constraints are the more conservative. The mean clock arrivals that they carry are those of
sign-off: clk 200.84 ps at SS, 152.00 ps at TT and 125.62 ps at FF, and pclk 85.71, 67.97 and 58.64 ps.

The routed block's functional port timing, which the views repeat, as the view check gives it (largest setup
and hold time over each input interface and the range of clock-to-output, from the clock edge at the clock
port):

=======================  ===============  ===============  ===============
Functional ports (ps)    SS               TT               FF
=======================  ===============  ===============  ===============
obs_* setup / hold       0.7 / 95.9       -21.2 / 85.9     -30.4 / 80.8
ref_* setup / hold       16.6 / 85.0      -11.9 / 79.2     -25.3 / 79.0
cor_* clock-to-output    319.1 to 493.0   235.8 to 349.7   189.7 to 268.3
=======================  ===============  ===============  ===============

The bad copies failed as they must: an abstract without ``cor_i[3]`` and without its M5 obstruction, SS views
of each mode without a port and 20 ps slower at one output (``FAIL cor_i[3] latest at clk: block 421.1, view
441.8 (ps)``), and stand-alone constraints of each mode with one budget 10 ps off (``FAIL obs_i[3] setup:
project 212.6, stand-alone 222.6 (ps)``).


Not checked
-----------

The drc deck ran on 74 of the die's 368 windows, as the sign-off command chooses on ASAP7, and the 101,905
markers of 14 rules that stock blocks break too were not judged. The equivalence of sign-off rests on 20,000
random cycles for 1,462 of its 27,424 compare points. The SRAM timing and power rest on the kit's abstract,
typical-only models and are estimates. No DRC or LVS ran on the hand-off copy of the GDS, and no top level
was built from the views.
