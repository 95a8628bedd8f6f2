Timing correlation of release 1.3
=================================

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
