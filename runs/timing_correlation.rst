Timing correlation with the sign-off
====================================

The post-route stage times every layout itself, in the router's timer, with the sign-off constraints of both
modes and the layout's own extraction, and its repair trusts those figures to within its margins of 2 ps. On
release 1.3 the stage read +7.76 ps at SS on the new worst setup path, the read of ``ID`` into
``response_rdata[8]``, where the sign-off read +18.0 ps (*Metal-only ECO of release 1.3*, section Before and
after). This record traces that gap and sets the flow's slack beside the sign-off's for the 20 worst setup
endpoints at SS and the 20 worst hold endpoints at FF.

The flow's side is the working build of commit ``9f6b2da``. The sign-off's side is the clean-clone run of
``66ad0b2`` (*Release 1.3*, section Release 1.3's sign-off). The final DEF is the same in both builds (sha256
``bb23560a2909…``), so no new sign-off run was needed.

The worst setup path
--------------------

From the flow's report (``build/reports_metal/correlation/flow_func_setup_paths.txt``, equal byte for byte to
the stage's own ``after_func_setup_paths.txt``)::

    19   11.0   75.1   60.7  580.2 v u_regs.u_core._0764_/Y (INVx2_ASAP7_75t_R)
     1    1.7   36.3   99.8  680.0 v u_regs.u_core._0984_/Y (OA332x1_ASAP7_75t_R)
     1    0.6   11.9   32.0  712.0 v u_regs.u_core._0985_/Y (AND4x1_ASAP7_75t_R)
                             958.4   data arrival time
                               7.8   slack (MET)

From the sign-off's report (``timing/func/SS/setup.rpt`` of its run folder, in ns)::

    19   10.9951    0.0752    0.0608    0.5803 v u_regs.u_core._0764_/Y (INVx2_ASAP7_75t_R)
     1    1.6555    0.0353    0.0902    0.6704 v u_regs.u_core._0984_/Y (OA332x1_ASAP7_75t_R)
     1    0.5744    0.0118    0.0317    0.7022 v u_regs.u_core._0985_/Y (AND4x1_ASAP7_75t_R)
                                        0.9483   data arrival time
                                        0.0180   slack (MET)

Point by point, in ps as the two reports print them, with the sign-off's figure minus the flow's:

===============================================  ======  ========  ==========
Point                                            Flow    Sign-off  Difference
===============================================  ======  ========  ==========
launch clock at ``access_address[2]`` CLK         217.7     217.8        +0.1
clock to output and gates to ``_0764_/Y``         362.5     362.5         0.0
wire to ``_0984_/A2`` and OA332x1 A2 to Y          99.8      90.2        -9.6
AND4x1 ``_0985_``                                  32.0      31.7        -0.3
six later stages with their wires                 246.4     246.1        -0.3
data arrival                                      958.4     948.3       -10.1
capture clock at ``response_rdata[8]`` CLK        998.7     998.8        +0.1
uncertainty, pessimism removal, setup time        -32.5     -32.5         0.0
data required                                     966.2     966.2         0.0
slack                                              7.76     17.98      +10.22
===============================================  ======  ========  ==========

The clock paths agree to 0.1 ps, with 24.5 ps of pessimism removal, 27 ps of uncertainty and a setup time of
30.0 ps in both. The two reports split the clock port's first wire differently (17.7 ps on the port and 46.3 ps
on ``clkbuf_0_clk`` in the flow's report, 26.8 and 37.2 ps in the sign-off's), and the sums agree. Apart from
``_0984_``, ``_0985_`` and ``_1201_``, which the next paragraph explains, every stage agrees to 0.1 ps in delay
and in slew, and every load to 0.1 fF. The inputs are the same. The libraries are the same files (the
sign-off's copies of the sequential libraries differ only in the clock gate's conditions), the constraints set
the same 5% derates, and the flow's extraction equals the sign-off's ``parasitics/SS.spef`` but for its
``*DATE`` line.

The whole gap sits in one arc. ``_0764_`` drives both A2 and A3 of the OA332x1 ``_0984_`` (net
``u_regs.u_core._0156_``, as at eight other OA332x1 of the read multiplexer). The router's timer has a
multi-input switching model. Where one net drives two inputs of a gate, it adds to the library's arc, which
assumes that the other input has settled, the delay of both inputs moving at once. The sign-off takes the
library's arc alone. With 75.5 ps at A2 and 1.64 fF on Y, the table gives 82.61 ps for A2 falling, and the
router's timer adds 9.14 ps for A3, so its arc is (82.61 + 9.14) x 1.05 = 96.34 ps after the late derate,
against 82.61 x 1.05 = 86.75 ps in the sign-off (9.6 ps). The same model slows the edge at Y by 1.0 ps (36.3
against 35.3 ps), which costs 0.3 ps in ``_0985_``, and the OA33x2 ``_1200_`` further on leaves a 0.6 ps slower
edge, which costs 0.3 ps in ``_1201_``. That is 10.2 ps in all.

A scratch session confirmed it. The flow's timing script, run on the same files with the router's multi-input
switching model turned off, read +17.96 ps:

======================================================  ================
Timing of the path                                      Setup slack, ps
======================================================  ================
flow, as the stage runs it                              +7.76
flow, one corner read, libraries in sign-off's order    +7.76
flow, multi-input switching model off                   +17.96
sign-off                                                +17.98
======================================================  ================

The flow keeps its model. It is the more cautious of the two, and the extra delay stands for a real effect,
since the A inputs of an OA332 form a series stack in its pull-up, and two transistors of a stack that turn on
together are slower than one that turns on beside a settled one. The path had about 70 ps to spare on release
1.2, so the two readings were never compared there.

The 20 worst endpoints
----------------------

``scripts/timing_correlation.py`` reads the flow's endpoint lists, which the stage's timing script writes with
its window widened to every endpoint, and the sign-off's slack of every endpoint, which stands in the ``slack``
rows of ``timing/MODE/CORNER/sta.tsv`` of its run folder (``setup.rpt`` and ``hold.rpt`` hold only the 5 worst
paths of each path group). It fails where a line can't be read, where a file is cut off, where an endpoint
that either side ranks among the 20 worst has no figure on the other side, where either side's list disagrees
with its own worst figure, and where the sign-off run read another DEF than the layout's. The sign-off's 20
worst come first, then any of the flow's 20 worst that the sign-off ranks lower. Rank is the sign-off's over the
flow's, and the difference is the sign-off's slack minus the flow's, marked where it is over 2 ps.

Both sides time exactly the same endpoints (18,744 for setup at SS, 18,736 for functional hold at FF and 18,721
for shift-mode hold at FF). The worst hold at FF is 3.04 ps in the flow and 3.00 ps in the sign-off in both
modes, so shift-mode hold is not worse and has no table of its own.

Functional setup, flow at the slow corner, sign-off at SS:

=====  ========================================================  =====  ========  ==========
Rank   Endpoint                                                  Flow   Sign-off  Difference
=====  ========================================================  =====  ========  ==========
1/1    ``u_regs.u_core.response_rdata[8]$_DFFE_PP_/D``            7.76     17.98    +10.22 *
2/2    ``u_solver.u_quotient_mac.high_product[13]$_DFFE_PP_/D``  19.01     19.41       +0.40
3/4    ``u_fft.u_butterfly.real_real_high[24]$_DFF_P_/D``        19.83     19.89       +0.06
4/3    ``u_solver.u_n2_mac.low_product[17]$_DFFE_PP_/D``         19.72     20.99       +1.27
5/5    ``u_xspec.product_high[0][23]$_DFF_P_/D``                 20.93     21.53       +0.60
6/9    ``u_xspec.product_high[5][13]$_DFF_P_/D``                 21.67     21.69       +0.02
7/10   ``u_xspec.product_low[7][19]$_DFF_P_/D``                  21.68     21.73       +0.05
8/8    ``u_xspec.product_high[0][25]$_DFF_P_/D``                 21.57     22.17       +0.60
9/11   ``u_solver.u_quotient_mac.high_product[22]$_DFFE_PP_/D``  21.98     22.52       +0.54
10/7   ``u_solver.u_quotient_mac.high_product[14]$_DFFE_PP_/D``  21.43     22.54       +1.11
11/6   ``u_solver.u_n2_mac.low_product[22]$_DFFE_PP_/D``         21.38     22.61       +1.23
12/13  ``u_fft.u_butterfly.real_real_low[21]$_DFF_P_/D``         22.62     22.69       +0.07
13/14  ``u_fir.im_b_low[0][23]$_DFF_P_/D``                       22.92     23.24       +0.32
14/12  ``u_solver.u_n2_mac.low_product[23]$_DFFE_PP_/D``         22.31     23.55       +1.24
15/16  ``u_fft.u_butterfly.imag_real_low[19]$_DFF_P_/D``         23.55     23.63       +0.08
16/17  ``u_xspec.product_high[6][24]$_DFF_P_/D``                 23.70     23.78       +0.08
17/15  ``u_xspec.product_high[1][22]$_DFF_P_/D``                 23.46     23.81       +0.35
18/19  ``u_fft.u_butterfly.imag_imag_low[21]$_DFF_P_/D``         24.29     24.38       +0.09
19/18  ``u_xspec.product_high[0][24]$_DFF_P_/D``                 23.84     24.44       +0.60
20/22  ``u_xspec.product_low[7][21]$_DFF_P_/D``                  24.75     24.77       +0.02
22/20  ``u_xspec.product_high[1][24]$_DFF_P_/D``                 24.59     24.93       +0.34
=====  ========================================================  =====  ========  ==========

Functional hold, flow at the fast corner, sign-off at FF:

=====  =========================================  ====  ========  ==========
Rank   Endpoint                                   Flow  Sign-off  Difference
=====  =========================================  ====  ========  ==========
1/1    ``u_fir.shadow_h2_re[0][0]$_DFFE_PP_/SI``  3.04      3.00       -0.04
2/2    ``u_fir.shadow_h1_re[0][7]$_DFFE_PP_/SI``  4.20      4.17       -0.03
3/3    ``u_capture.obs_sample_b[2]$_DFF_P_/SI``   4.57      4.51       -0.06
4/4    ``u_spec_ref0.u_macro/wd_in[8]``           4.74      4.74       +0.00
5/5    ``u_fir.shadow_h2_re[0][1]$_DFFE_PP_/SI``  4.93      4.90       -0.03
6/6    ``u_solver.s2_im_full[26]$_DFFE_PP_/SI``   5.67      5.69       +0.02
7/7    ``u_cap_ref0.addr_q[6]$_DFF_P_/SI``        6.16      6.07       -0.09
8/9    ``u_fir.total_im[33]$_DFF_P_/SI``          6.22      6.18       -0.04
9/8    ``u_fft.obs_wdata[20]$_DFF_P_/SI``         6.20      6.20       +0.00
10/10  ``u_spec_ref0.u_macro/wd_in[11]``          6.36      6.39       +0.03
11/11  ``u_fir.shadow_q_re[0][14]$_DFFE_PP_/SI``  6.48      6.44       -0.04
12/12  ``u_solver.target1_im[11]$_DFFE_PP_/SI``   6.59      6.64       +0.05
13/13  ``u_spec_ref0.u_macro/wd_in[15]``          6.96      6.94       -0.02
14/14  ``u_xspec.term[1][12]$_DFF_P_/SI``         6.98      6.94       -0.04
15/15  ``u_solver.c_im_full[38]$_DFFE_PP_/SI``    7.03      7.05       +0.02
16/16  ``u_spec_ref0.u_macro/wd_in[9]``           7.06      7.06       +0.00
17/17  ``u_solver.s1_im_full[39]$_DFFE_PP_/SI``   7.25      7.25       +0.00
18/21  ``u_capture.obs_wdata[15]$_DFFE_PP_/SI``   7.35      7.31       -0.04
19/18  ``u_capture.ref_sample_c[10]$_DFF_P_/SI``  7.31      7.32       +0.01
20/20  ``u_spec_ref0.u_macro/wd_in[19]``          7.33      7.32       -0.01
22/19  ``u_fft.obs_wdata[31]$_DFF_P_/SI``         7.33      7.36       +0.03
=====  =========================================  ====  ========  ==========

Causes of the gaps
------------------

One gap in the two tables is over 2 ps, the +10.22 ps of ``response_rdata[8]`` traced above. The smaller setup
gaps, up to +1.27 ps on the solver's multiply-accumulate products and +0.60 ps on the cross-spectrum products,
have the same cause. With the multi-input switching model off, every row of the setup table agrees with the
sign-off within 0.09 ps. In every setup row the flow reads less slack than the sign-off. The hold rows agree
within 0.09 ps either way, and the setting changes none of them.

Beyond the tables, among all endpoints within 40 ps of failing, the flow reads at most 0.05 ps more setup slack
than the sign-off (225 endpoints) and at most 0.70 ps more hold slack at FF (12,913 endpoints), so the repair's
margins of 2 ps cover the difference in the direction that matters.

Commands
--------

The two targets took 11 s together, with the sign-off folder of the clean clone given on the command line
(``CLEAN_BUILD`` stands for the clean clone's build folder)::

  make GRADE=fast LAYOUT=metal \
    CORRELATION_SIGNOFF=CLEAN_BUILD/signoff/teaberry_orx-fast-eco timing-correlation timing-correlation-fails

The tables are in ``build/reports_metal/timing_correlation.txt``, in the form shown here. Without
``CORRELATION_SIGNOFF`` the target reads the layout's sign-off folder in the same build (for release 1.3,
``build/signoff/teaberry_orx-fast-eco``), which the working build does not have, and it stops. It also stops
where ``LAYOUT=fast`` or ``LAYOUT=metal`` is given without ``GRADE=fast``, since the constraints would then take
release 1.0's period. ``timing-correlation-fails`` ended with::

  timing_correlation: error: unparsed line 3706 of .../bad/signoff_cut/timing/func/SS/sta.tsv: 'slack max setup 0 0.5895'
  timing_correlation: error: unparsed line 6 of .../bad/flow_cut/flow_func_setup_endpoints.txt: 'u_regs.u_core.access_wdata[25]'
  timing_correlation: error: no flow slack for u_solver.u_quotient_mac.high_product[13]$_DFFE_PP_/D, func setup at slow
  timing_correlation: error: the sign-off run in .../bad/signoff_other read another metal_eco/layout/teaberry_orx.def (000000000000, the layout's is bb23560a2909)
  timing-correlation-fails: the comparison failed on each bad input, as it must

The same target ran on release 1.2 (``GRADE=fast LAYOUT=fast``, against the working build's sign-off of it, with
the reports in a scratch folder). No row differed by more than 2 ps there, and the largest gap was +1.62 ps.

What was not run or traced
--------------------------

Setup at FF, hold at SS, the TT corner and shift-mode setup were not compared. The flow's side ran on the
working build, not in the clean clone. The scratch sessions that turned the multi-input switching model off,
read one corner and reordered the libraries are not part of the project, and the flow's timing is unchanged.

Outside the two tables the flow and the sign-off differ by more than 2 ps at many endpoints, all far from
failing. Where the flow reads less slack (853 setup endpoints and 1,506 hold endpoints at FF, by up to 51 and
16 ps), the multi-input switching model is the cause as far as the scratch session shows, since with it off
none of the setup ones and one of the hold ones remain. Three groups were not traced to the end:

- The corrected output ports (``cor_*``, 59 endpoints) read 4.5 to 27.3 ps more setup slack and 2.8 to 15.8 ps
  more hold slack in the sign-off, at 144 ps or more of setup slack and 49 ps or more of hold slack. In a scratch
  session the router's timer took ``u_corr_ref.wdata_q[81]$_DFF_P_/CLK`` as the reference register of the port
  budgets, which the constraints derive from the mean clock arrival, where the sign-off's run names
  ``u_solver.word[56]$_DFFE_PP_/CLK``, so the required times at the ports count from different clock arrivals.
- 124 register data inputs in the FIR, the cross-spectrum accumulator and the FFT read 2.1 to 9.1 ps more hold
  slack in the flow, at 47 ps or more of slack.
- Five SRAM chip enables (``ce_in``) read up to 3.9 ps more setup slack in the flow, at 421 ps or more.

The comparison reads the ``slack``, ``worst`` and ``end`` rows of the sign-off's ``sta.tsv``, a file that
``signoff help`` does not describe. Where its form changes, the script stops with an unparsed line rather than
give a figure.

Release 1.4
-----------
Release 1.4 (the compact grade, 889 ps) was laid out and signed off in the working build of commit ``aea8bd1``,
so the comparison reads the layout's own sign-off folder (``build/signoff/teaberry_orx-compact``) and both sides
read the same final DEF (sha256 ``a99bce6afc3d…``). Both sides time exactly the same endpoints (18,746 for setup
at SS, 18,738 for functional hold at FF and 18,723 for shift-mode hold at FF). The worst hold at FF is 2.95 ps in
the flow and 3.03 ps in the sign-off in both modes, so shift-mode hold again has no table of its own.

Functional setup, flow at the slow corner, sign-off at SS:

======  ==================================================  =====  ========  ==========
Rank    Endpoint                                            Flow   Sign-off  Difference
======  ==================================================  =====  ========  ==========
1/1     ``u_xspec.product_high[1][19]$_DFF_P_/D``           23.24     23.29       +0.05
2/2     ``u_fir.re_a_low[2][22]$_DFF_P_/D``                 24.80     24.89       +0.09
3/4     ``u_fft.u_butterfly.imag_real_high[23]$_DFF_P_/D``  26.81     27.25       +0.44
4/5     ``u_fir.re_a_low[2][23]$_DFF_P_/D``                 27.19     27.28       +0.09
5/3     ``u_fir.re_b_low[2][23]$_DFF_P_/D``                 25.74     27.74       +2.00
6/7     ``u_fir.re_a_low[1][22]$_DFF_P_/D``                 29.57     30.44       +0.87
7/10    ``u_fir.im_a_low[1][22]$_DFF_P_/D``                 31.33     31.64       +0.31
8/8     ``u_fft.u_butterfly.imag_imag_high[23]$_DFF_P_/D``  29.72     32.53     +2.81 *
9/11    ``u_fft.u_butterfly.imag_real_high[18]$_DFF_P_/D``  32.67     32.80       +0.13
10/13   ``u_fft.u_butterfly.real_real_low[25]$_DFF_P_/D``   33.00     33.07       +0.07
11/12   ``u_fir.re_a_low[1][23]$_DFF_P_/D``                 32.71     33.58       +0.87
12/14   ``u_solver.u_n1_mac.high_product[24]$_DFFE_PP_/D``  33.19     34.19       +1.00
13/17   ``u_fir.im_a_low[1][23]$_DFF_P_/D``                 34.13     34.45       +0.32
14/18   ``u_capture.gap[15]$_DFFE_PP_/D``                   34.92     34.92       +0.00
15/19   ``u_solver.u_n1_mac.high_product[17]$_DFFE_PP_/D``  34.95     35.20       +0.25
16/20   ``u_fft.u_butterfly.real_real_low[18]$_DFF_P_/D``   35.17     35.24       +0.07
17/24   ``u_xspec.product_high[1][18]$_DFF_P_/D``           36.11     36.15       +0.04
18/22   ``u_fft.u_butterfly.imag_real_high[16]$_DFF_P_/D``  35.96     36.17       +0.21
19/21   ``u_fir.tap_re[2][27]$_DFF_P_/D``                   35.82     36.44       +0.62
20/23   ``u_fft.u_butterfly.imag_real_high[24]$_DFF_P_/D``  36.11     36.55       +0.44
320/6   ``u_solver.u_normalize.s2_im[17]$_DFFE_PP_/D``      28.39     71.10    +42.71 *
153/9   ``u_solver.u_normalize.s1_im[17]$_DFFE_PP_/D``      31.24     56.04    +24.80 *
33/15   ``u_fir.re_b_high[2][21]$_DFF_P_/D``                33.20     42.66     +9.46 *
169/16  ``u_solver.u_normalize.s1_im[16]$_DFFE_PP_/D``      33.83     57.95    +24.12 *
======  ==================================================  =====  ========  ==========

Functional hold, flow at the fast corner, sign-off at FF:

=====  ==============================================  ====  ========  ==========
Rank   Endpoint                                        Flow  Sign-off  Difference
=====  ==============================================  ====  ========  ==========
1/1    ``u_xspec.operand_b[1][16]$_DFF_P_/SI``         2.95      3.03       +0.08
2/2    ``u_corr_pow.u_macro/wd_in[59]``                3.52      3.50       -0.02
3/3    ``u_fft.u_butterfly.u_product[15]$_DFF_P_/SI``  3.87      3.78       -0.09
4/4    ``u_fir.shadow_g_im[1][14]$_DFFE_PP_/SI``       3.92      3.94       +0.02
5/5    ``u_corr_pow.u_macro/wd_in[56]``                3.98      3.96       -0.02
6/6    ``u_corr_pow.u_macro/wd_in[45]``                4.09      4.09       +0.00
7/7    ``u_corr_pow.u_macro/wd_in[60]``                4.23      4.22       -0.01
8/8    ``u_solver.s2_im_full[30]$_DFFE_PP_/SI``        4.72      4.71       -0.01
9/10   ``u_xspec.term[0][1]$_DFF_P_/SI``               4.82      4.83       +0.01
10/9   ``u_fir.shadow_h1_im[1][10]$_DFFE_PP_/SI``      4.82      4.83       +0.01
11/11  ``u_corr_pow.u_macro/wd_in[54]``                4.89      4.89       +0.00
12/13  ``u_fft.butterfly_v[13]$_DFF_P_/SI``            5.10      5.04       -0.06
13/12  ``u_xspec.write_data[1]$_DFF_P_/SI``            5.06      5.06       +0.00
14/14  ``u_fir.shadow_q_re[0][6]$_DFFE_PP_/SI``        5.16      5.16       +0.00
15/15  ``u_xspec.write_data[2]$_DFF_P_/SI``            5.23      5.23       +0.00
16/16  ``u_corr_pow.u_macro/wd_in[3]``                 5.26      5.24       -0.02
17/17  ``u_fir.shadow_h2_re[2][3]$_DFFE_PP_/SI``       5.27      5.29       +0.02
18/18  ``u_corr_pow.u_macro/wd_in[43]``                5.31      5.30       -0.01
19/19  ``u_fir.shadow_q_re[1][7]$_DFFE_PP_/SI``        5.37      5.39       +0.02
20/24  ``u_fft.obs_hold[28]$_DFF_P_/SI``               5.56      5.50       -0.06
21/20  ``u_fir.shadow_g_re[1][11]$_DFFE_PP_/SI``       5.52      5.52       +0.00
=====  ==============================================  ====  ========  ==========

Five setup rows differ by more than 2 ps, and in each the flow reads less slack than the sign-off. The hold rows
agree within 0.09 ps either way.

Causes of the gaps
~~~~~~~~~~~~~~~~~~

The sign-off's ``setup.rpt`` holds none of the five endpoints, since it lists only the 5 worst paths of each path
group. Their sign-off paths were read instead in a scratch session that ran the flow's timing script on the same
database, extraction and constraints with the router's multi-input switching model turned off. For each endpoint
it picked the startpoint that the sign-off's ``sta.tsv`` names and read the sign-off's slack within 0.06 ps:

==================================================  =====  =========  ========
Endpoint                                            Flow   Model off  Sign-off
==================================================  =====  =========  ========
``u_solver.u_normalize.s2_im[17]$_DFFE_PP_/D``      28.39      71.08     71.10
``u_solver.u_normalize.s1_im[17]$_DFFE_PP_/D``      31.24      56.05     56.04
``u_solver.u_normalize.s1_im[16]$_DFFE_PP_/D``      33.83      57.95     57.95
``u_fir.re_b_high[2][21]$_DFF_P_/D``                33.20      42.60     42.66
``u_fft.u_butterfly.imag_imag_high[23]$_DFF_P_/D``  29.72      32.54     32.53
==================================================  =====  =========  ========

With the model off, the setup table holds the sign-off's 20 worst endpoints alone, and every row agrees with the
sign-off within 0.12 ps. The model explains the five gaps. On the solver's three endpoints both sides time the
same path, and the model's added delay is the whole gap. On the other two, the model slows one path enough that
the flow reports it, while the sign-off reports another path to the same endpoint.

The largest gap, +42.71 ps at ``s2_im[17]``, sits in four carry cells of the adder that forms
``s2_im = s2_im_scaled + hold_s2_im`` in the normalizer. The path starts at ``s2_im_scaled[0]`` and runs up the
carry chain. From the flow's report (digits 2)::

     2    1.55   19.81   52.88  797.09 v u_solver.u_normalize._3487_/Y (MAJx2_ASAP7_75t_L)
     1    1.48   20.58   44.92  842.05 v u_solver.u_normalize._3489_/Y (MAJx2_ASAP7_75t_L)
     1    1.81   96.41   49.62  891.76 ^ u_solver.u_normalize._3493_/CON (FAx1_ASAP7_75t_L)
     2    1.52   59.30   46.49  938.36 v u_solver.u_normalize._3494_/CON (FAx1_ASAP7_75t_L)
                               1028.07   data arrival time

From the scratch session with the model off::

     2    1.55   19.81   43.21  787.42 v u_solver.u_normalize._3487_/Y (MAJx2_ASAP7_75t_L)
     1    1.48   20.58   34.45  821.91 v u_solver.u_normalize._3489_/Y (MAJx2_ASAP7_75t_L)
     1    1.81   96.41   38.24  860.24 ^ u_solver.u_normalize._3493_/CON (FAx1_ASAP7_75t_L)
     2    1.52   57.21   36.01  896.36 v u_solver.u_normalize._3494_/CON (FAx1_ASAP7_75t_L)
                                985.37   data arrival time

Point by point, in ps, with the figure of the model off minus the flow's:

===============================================  =======  =========  ==========
Point                                            Flow     Model off  Difference
===============================================  =======  =========  ==========
launch clock at ``s2_im_scaled[0]`` CLK           217.59     217.59        0.00
clock to output and 13 gates to ``_3465_/CON``    526.52     526.52        0.00
wire and MAJx2 ``_3487_`` A to Y                   52.98      43.31       -9.67
wire and MAJx2 ``_3489_`` A to Y                   44.96      34.49      -10.47
wire and FAx1 ``_3493_`` CI to CON                 49.71      38.33      -11.38
wire and FAx1 ``_3494_`` A to CON                  46.60      36.12      -10.48
``_3495_`` and ``_3497_`` with their wires         65.67      64.98       -0.69
``_3503_`` and the wires to D                      24.05      24.05        0.00
data arrival                                     1028.07     985.37      -42.70
data required                                    1056.45    1056.45        0.00
slack                                              28.39      71.08      +42.69
===============================================  =======  =========  ==========

The clock paths, the 27.38 ps of pessimism removal and the setup time of 15.50 ps are the same in both. The hold
term ``hold_s2_im`` is 4 bits wide and signed, so its sign bit ``hold_s2_im[3]`` (net
``u_solver.u_normalize._0055_``, and its inverse ``_0235_`` from the INVx2 ``_1935_``) drives one input of the
carry cells in the upper bits. At each of the four cells the model pairs the path's input with that sign bit,
because the carry arriving on the path comes from a cell that the sign bit also drives. At ``_3487_`` the carry
on A comes from ``_3465_``, whose CI is ``_0235_``, and C is ``_0055_``. At ``_3489_`` A comes from ``_3487_``
and C is ``_0055_``. At ``_3493_`` CI comes from ``_3489_`` and A is ``_0055_``. At ``_3494_`` A comes from
``_3493_`` and CI is ``_0235_``. The scratch session confirmed the pairing by moving one pin at a time to an
unrelated net. Moving the sign bit's pin removed the extra delay at each of the four cells (and at the two of
``s1_im`` below), as did moving it on the cell before at ``_3487_`` and ``_3494_``, while moving B of ``_3487_``
did not. For ``_3487_``, with A falling at 54.2 ps and 1.54 fF on Y, the table gives 41.16 ps and the model adds
9.21 ps, so the flow's arc is (41.16 + 9.21) x 1.05 = 52.88 ps after the late derate, against 41.16 x 1.05 =
43.21 ps. The model adds 9.98 ps to 32.81 ps at ``_3489_``, 10.84 ps to 36.42 ps at ``_3493_`` and 9.99 ps to
34.29 ps at ``_3494_``. That is 42.01 ps after the derate, and the slower edge out of ``_3494_`` costs 0.69 ps
more in ``_3495_`` and ``_3497_``.

Unlike the shared net of release 1.3, these two inputs never switch together. The sign bit's latest arrival at
the four cells is 337 to 402 ps, and the carries on the path arrive 407 to 505 ps later (744 to 892 ps), so the
added delay is pessimism alone.

``s1_im[17]`` (+24.80 ps) and ``s1_im[16]`` (+24.12 ps) end in the same adder for ``s1_im``, whose sign bit is
``hold_s1_im[3]`` (net ``_0076_``, inverse ``_0243_`` from the INVx2 ``_1943_``). Two carry cells take the gap.
On ``s1_im[17]``, whose path starts at ``hold_s1_im[3]`` itself, the FAx1 ``_3454_`` (A to CON, paired with CI on
``_0243_``) reads (44.61 + 9.13) x 1.05 = 56.43 ps against 46.84 ps. The FAx1 ``_3490_`` (CI to CON, paired with
A on ``_0076_``) reads 53.72 ps against 38.83 ps, of which 14.35 ps is the model's 13.67 ps and 0.54 ps the
slower edge from ``_3454_``. The MAJx2 ``_3492_`` adds 0.33 ps for its slower input edge, so the total is 24.81
ps. On ``s1_im[16]``, from ``s1_im_scaled[0]``, the same two cells switch the other way and read 10.34 ps and
13.77 ps more (24.11 ps). Here too the two inputs never move together. On ``s1_im[17]`` the sign bit reaches
``_3454_`` at 404 ps and ``_3490_`` at 351 ps, and the path's carry reaches them at 841 and 898 ps.

``u_fir.re_b_high[2][21]`` (+9.46 ps) has a shared net as on release 1.3. The flow's path runs from
``coefficient_q_re[2][9]`` through the AO22x1 ``_20383_`` and the AO22x2 ``_20408_`` into the OA332x1 ``_22749_``
at A1. ``_20408_`` drives A1, B1 and C1 of ``_22749_`` (net ``u_fir._09240_``), and the model adds 8.85 ps to the
table's 51.14 ps there, so the arc reads 62.99 ps against 53.70 ps (9.29 ps). Moving B1 and C1 to an unrelated
net removed the extra delay, and moving A2 did not. The OA33x2 ``_20404_`` on the same path has A2 and A3 on one
net (``u_fir._09216_``) and leaves a slower edge that costs 0.13 ps in ``_20407_``, and the slower edge out of
``_22749_`` costs 0.25 ps in the FAx1 ``_23507_``. That path reads 33.20 ps with the model and 42.88 ps without
it. The sign-off's path has the same startpoint but runs through the AO222x2 ``_20301_`` and enters ``_22749_``
at B2. It reads 42.14 ps with the model and 42.60 ps without, 0.28 ps under the flow's path, so the sign-off
reports it. The gap is 9.67 ps on the flow's path less those 0.28 ps, and 0.06 ps between the scratch session and
the sign-off.

``u_fft.u_butterfly.imag_imag_high[23]`` (+2.81 ps) is the same case at a smaller scale. The flow's path starts
at ``butterfly_v[25]`` and enters the OA331x1 ``_6026_`` at A3, whose A2 is on the same net
(``u_fft.u_butterfly._2702_``, driven by the OR2x2 ``_6012_``). The model adds 4.13 ps to the table's 42.65 ps,
so the arc reads 49.12 ps against 44.78 ps, and the slower edge costs 0.16 ps in the AO21x1 ``_6605_``. Moving A2
to an unrelated net removed the extra delay, and moving A1 did not. That path reads 29.72 ps with the model and
34.21 ps without it. The sign-off's path starts at ``butterfly_v[24]``, enters ``_6026_`` at B3 and reads 32.54
ps without the model (32.38 ps with it), so without the model it is the worst, and the gap is 4.49 ps on the
flow's path less the 1.67 ps between the two paths.

Beyond the tables, with the model on, 1,034 setup endpoints differ by more than 2 ps (1,032 with the flow lower,
by up to 42.9 ps, at 25.7 ps or more of flow slack) and 1,699 functional hold endpoints at FF (all with the flow
lower, by up to 16.9 ps, at 21.7 ps or more). With the model off, 57 setup and 56 hold endpoints remain. Two of
their groups are ones that release 1.3 left untraced, and two are new. They are the corrected output ports (33,
+22.1 to +27.7 ps in setup at 276 ps or more, +12.3 to +16.9 ps in hold at 31 ps or more), the APB outputs
``prdata``, ``pready`` and ``irq`` (about +5 ps in setup at 5.5 ns or more, about +3.3 ps in hold at 56 ps or
more), the solver's clock gate enable (+2.4 ps in hold at 174 ps), and two SRAM chip enables (``u_spec_ref0`` and
``u_spec_obs0``), where the flow reads 10.8 and 6.9 ps more setup slack at 490 ps or more. Among all endpoints
within 40 ps of failing, the flow reads no more setup slack than the sign-off (32 endpoints) and at most 1.24 ps
more hold slack at FF (13,702 endpoints), so the repair's margins of 2 ps still cover the difference in the
direction that matters.

Commands
~~~~~~~~

The target ran on the working build, after the layout and its sign-off (``LAYOUT`` defaults to ``compact`` with
``GRADE=compact``, and the sign-off folder to the layout's own)::

  make GRADE=compact timing-correlation

The tables are in ``build/reports_compact/timing_correlation.txt`` and the flow's reports in
``build/reports_compact/correlation/``. ``timing-correlation-fails`` was not run again for this record. The logs
of the four bad inputs in ``build/reports_compact/correlation/bad/`` each end with the expected error.

What was not run or traced
~~~~~~~~~~~~~~~~~~~~~~~~~~

As for release 1.3, setup at FF, hold at SS, the TT corner and shift-mode setup were not compared, and no run was
made in a clean clone. The sign-off's side of the five paths rests on the scratch session, checked only against
the sign-off's slack and startpoint, since the sign-off's reports hold no path to these endpoints. The scratch
sessions that turned the model off, read the arcs and moved pins are not part of the project, and the flow's
timing is unchanged. The groups of endpoints that remain apart with the model off were not traced further.

The model is a weakness of the flow's timing on adders with a sign-extended operand. There it charges up to 42.7
ps for two inputs that settle 400 ps or more apart, so such a path can read far worse in the flow than at
sign-off. The worst of them still has 28.4 ps in the flow.
