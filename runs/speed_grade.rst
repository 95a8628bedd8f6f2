Speed grade at 1.2288 GHz
=========================

Release 1.2 is the 1.2288 GHz grade (813.8 ps) of release 1.1, built with ``make GRADE=fast eco`` in
``build/fast/`` and signed off with ``signoff/teaberry_orx_fast.toml``. This record covers the plan, the first
and only layout run (made in the working build of commit ``ffb87b5``), the trace of the sign-off's one open
item, and the clean clone of commit ``adbd979`` that rebuilt and signed off all three configurations with
``make signoff RECORD=1`` from an empty build folder. That clone rebuilt the grade's layout with the same
figures as the working build.

Plan from release 1.1
---------------------

``make path-classes LAYOUT=eco``, and the same with ``CORE_PERIOD=813.8``, timed release 1.1's routed layout
at SS with its extracted parasitics::

  path_classes: release_1_1_813.8 clk period 813.8 ps, worst setup -54.47 ps
  path_classes: cross_spectrum_multiply 163 -54.5 15 u_xspec.operand_b[2][9]$_DFF_P_/QN u_xspec.product_high[2][23]$_DFF_P_/D
  path_classes: correlation_read_modify_write 13 -32.9 23 u_xspec.count[0]$_DFFE_PP_/QN u_xspec.term[1][28]$_DFF_P_/D
  path_classes: fft_loop 80 -47.5 15 u_fft.twiddle_real[10]$_DFF_P_/QN u_fft.u_butterfly.real_real_high[16]$_DFF_P_/D
  path_classes: fir 135 -45.0 15 u_fir.coefficient_q_im[1][2]$_DFF_P_/QN u_fir.im_b_low[1][22]$_DFF_P_/D
  path_classes: solver 127 -49.4 14 u_solver.u_det_mac.y_operand[12]$_DFFE_PP_/QN u_solver.u_det_mac.high_product[20]$_DFFE_PP_/D
  path_classes: capture_sequencer_registers 3 -37.1 17 u_sequencer.capture_delay[0]$_DFFE_PP_/QN u_capture.gap[15]$_DFFE_PP_/D
  path_classes: observation_input 0 136.7 4 obs_i[3] obs_i_q[3]$_DFF_P_/D
  path_classes: corrected_output 0 107.7 3 cor_i[10]$_DFF_P_/QN cor_i[10]
  path_classes: sram_setup 0 409.3 3 u_cap_obs1.ce_q$_DFF_P_/QN u_cap_obs1.u_macro/ce_in

The 521 failing endpoints all end after a multiplier's first stage or an adder tree, from register to
register. The worst path runs 801 ps from clock to data through LVT and RVT cells, among them RVT full adders
of 91 ps, because at 889 ps it met with 20.7 ps. The plan (*TEABERRY-ORX specification*, section Speed grade)
was therefore to close every class in the layout: synthesis at 813.8 ps, and the repair's threshold voltage
and sizing within the SLVT limit, with release 1.1's floorplan, grid and tree structure kept.

The run
-------

Synthesis at 813.8 ps gave 52,066 cells (release 1.1: 49,867) and estimated 16 ps to spare. The floorplan took
release 1.1's die and core, and every pin from ``flow/pins_release_1_1.txt``: the placed DEF's pins, die and
rows equal release 1.1's, and so do the macros' places and orientations. The spare-cell step placed 68 groups
(612 cells) on a 7 by 10 grid.

==============================  ==========  ========  =========  ========  =====  ===========
Stage                           WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
==============================  ==========  ========  =========  ========  =====  ===========
placement (ideal clocks)        +4.1        0.0       +14.3      0.0990    n/a    8,123
after the tree and repair       met         0.0       +6.4       n/a       n/a    n/a
global route                    +8.7        0.0       n/a        1         n/a    n/a
final layout, extracted         +19.0       0.0       +3.0       1         0      8,587
==============================  ==========  ========  =========  ========  =====  ===========

The post-route repair stage found every endpoint within its margins and changed nothing. The classes on the
final layout, by the same script::

  path_classes: fast_first clk period 813.8 ps, worst setup 19.01 ps
  path_classes: cross_spectrum_multiply 0 20.9 20 u_xspec.operand_b[0][10]$_DFF_P_/QN u_xspec.product_high[0][23]$_DFF_P_/D
  path_classes: correlation_read_modify_write 0 29.9 21 u_xspec.product_low[6][1]$_DFF_P_/QN u_xspec.term[3][15]$_DFF_P_/D
  path_classes: fft_loop 0 19.8 18 u_fft.twiddle_real[11]$_DFF_P_/QN u_fft.u_butterfly.real_real_high[24]$_DFF_P_/D
  path_classes: fir 0 22.8 19 u_fir.coefficient_q_im[0][2]$_DFF_P_/QN u_fir.im_b_low[0][23]$_DFF_P_/D
  path_classes: solver 0 19.0 17 u_solver.u_quotient_mac.y_operand[10]$_DFFE_PP_/QN u_solver.u_quotient_mac.high_product[13]$_DFFE_PP_/D
  path_classes: capture_sequencer_registers 0 60.1 19 u_capture.obs_count[0]$_DFFE_PP_/QN u_capture.gap[15]$_DFFE_PP_/D
  path_classes: observation_input 0 135.8 5 obs_i[2] obs_i_q[2]$_DFF_P_/D
  path_classes: corrected_output 0 145.0 3 cor_valid$_DFF_P_/QN cor_valid
  path_classes: sram_setup 0 407.7 6 u_spec_obs0.ce_q$_DFF_P_/QN u_spec_obs0.u_macro/ce_in

=================================  =====================  =====================
Class, worst setup at SS           Release 1.1 at 813.8   Grade at 813.8
=================================  =====================  =====================
cross-spectrum multiply, stage 1   -54.5 ps (163 fail)    +20.9 ps
correlation read-modify-write      -32.9 ps (13 fail)     +29.9 ps
FFT loop (butterfly multiply)      -47.5 ps (80 fail)     +19.8 ps
FIR delay line and tap multiply    -45.0 ps (135 fail)    +22.8 ps
solver multiply-accumulate         -49.4 ps (127 fail)    +19.0 ps
capture, sequencer, registers      -37.1 ps (3 fail)      +60.1 ps
observation input                  +136.7 ps              +135.8 ps
corrected output                   +107.7 ps              +145.0 ps
SRAM setup                         +409.3 ps              +407.7 ps
=================================  =====================  =====================

The paths got longer in cells (15 to 20) and shorter in time: the repair used SLVT where the slack needed it,
6.85% of the cells against release 1.1's 9.76%, since synthesis at 813.8 ps gave faster structures.

Two findings of the run were mended in the checks, not in the design. The repair put a ``CKINVDCx16`` inverter
on one scan link (after ``u_solver.u_normalize.shift[1]``), which the floorplan check did not follow as an
inverter until ``CKINV`` joined its list. The spare flops sit on the chains, so chains 0 to 6 hold 1,246 or
1,247 flops.

Sign-off
--------

A clean clone of commit ``adbd979``, with ``build`` linked to an empty folder, ran ``make THREADS=8
SIGNOFF_JOBS=6 RECORD=1 signoff`` from 16:35 to 17:56 (81 minutes). Release 1.0's rebuilt database equalled
its recorded checksum and signed off (SIGNOFF PASS, 28 passed), release 1.1's ECO signed off with its frozen
check (SIGNOFF PASS, 29 passed), and the grade, built in ``build/fast/``, gave (``build/reports_fast/
signoff.log``, items shortened)::

  PASS  frozen       4 of 4 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 283 s
  PASS  slack        36 of 36 items passed, 311 s
  PASS  clocks       16 of 16 items passed, 904 s
  PASS  bench        16 of 16 items passed, 1030 s
  PASS  ir           2 of 2 items passed, 1048 s
  OPEN  gatesim      22 of 24 items passed, 1134 s
        fail synth/test=core_reset,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after:
        ERROR 31128932 core reset 9 cycles into a write: first read of 01c is 00000000, expected 00000100 [open: tool: ...]
        fail final/test=core_reset,seed=3: (the same)
  OPEN  mutants      0 of 1 items passed, 1140 s
        error run: with no mutant on, run test=core_reset,seed=3 of teaberry_orx_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL (3 errors) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1251 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100 synth_cells=52051
    die_area_um2=34420 cell_area_um2=8586.5 power_mw=110.27 period_ns=0.8138 setup_slack_ns=0.019413
    hold_slack_ns=0.002974
  SIGNOFF OPEN teaberry_orx-fast (not signed off): 27 passed; open: mutants, gatesim; not applicable: antenna,
    rebuilt, levels, faults, record

The record wrote the same figures as the committed ``runs/signoff.csv`` for all three configurations, so the
file did not change. Every own check passed on all three layouts, the grade's stand-ins included; ``make
signoff`` exited 2 on the grade's verdict alone (``signoff: failed: signoff-fast``). The working build's two
earlier runs of the grade, before and after the rows entered ``tb/pending``, gave the same figures.

The grade is not signed off. The bench passes on the RTL, but the netlists and the RTL as Yosys reads it fail
run ``core_reset`` seed 3 in three cases: after a core reset of 34 clk cycles that falls 9, 21 or 24 cycles
into a write of LAMBDA, the first read of LAMBDA returns 0. The bench that the mutants check compiled from the
RTL as Yosys reads it was run again on this test alone at other periods (``+period_ns``, seed 3):

===========  ====================  ======
Period (ns)  34 cycles of reset    Errors
===========  ====================  ======
0.78         26.5 ns               3
0.80         27.2 ns               3
0.8138       27.7 ns               3
0.81 - 0.84  27.5 - 28.6 ns        2
0.85         28.9 ns               1
0.86         29.2 ns               0
0.87         29.6 ns               0
0.889        30.2 ns               0
===========  ====================  ======

Trace of the miss
-----------------

The misses are the sign-off's simulator's, not the design's. The RTL was read by Yosys as the mutants check
reads it (its script, with the names kept and written out as Verilog) and built with the locked bench and the
same simulator options, plus a value-change dump from 31.01 us; it failed the same three cases. Around the
core reset 9 cycles into the write (pclk phase 2.932 ns, times in ns)::

  31088.932  psel 1, pwrite 1, paddr 01c           the write's setup phase
  31096.121  rst_n 0                               core reset, 9 clk cycles in
  31107.932  request 1, request_write 1            the APB half raises the write's request
  31117.932  core_reset_sync 1                     the core-in-reset flag reaches pclk
  31123.797  rst_n 1                               34 clk cycles later
  31127.932  pready 1, pslverr 1, request 0        the write ends with PSLVERR
  31137.932  pready 0, core_reset_sync 0           the flag falls at the edge where pready falls;
                                                   psel is still high for 1 ns, so accept is 1 for 1 ns
  31139.932  psel 1, pwrite 0                      the read's setup phase; the next value of
                                                   request_write (accept ? pwrite : request_write) is 0
  31147.932  request 1, request_write stays 1      the register misses its new value
  31149.745  access_write 1, access_wdata 109      the core performs a second write of LAMBDA
  31177.932  pready 1, prdata 0                    the read ends normally with the write's response, 0

At 31147.932 the two registers ``request`` and ``request_write`` are loaded on the same edge from the same
``accept``; ``request`` takes it, while ``request_write`` keeps its old value, although the multiplexer in
front of it, dumped with ``--trace-underscore``, held 0 from 31139.932 on. A register that samples a value
held for 8 ns can't miss it in a zero-delay model of this netlist, so the simulator's schedule is at fault:
built with its optimisation off (``-O0``), the same netlist and bench do not end even the first APB transfer.
The project's simulator, given the same netlist and a copy of the bench with a plusarg for the pclk phase, met
the same case at the same phase (at 30597.932, since its random streams differ: the write ends with PSLVERR on
the edge where the flag falls, and the read's setup phase follows), loaded 0 into ``request_write`` and passed
the whole run; so did the synthesized and final netlists there.

The case needs a write that ends with PSLVERR at the pclk edge on which the core-in-reset flag falls, with
``psel`` still high for that nanosecond. That happens when the flag stays up for two pclk edges only, that
is when the 34 cycles of reset last less than about three pclk cycles, which explains the sweep above. The
specification gives the minimum core reset as 3 pclk cycles (37 clk cycles at 813.8 ps), and the locked bench
holds 34 at every period; 27.7 ns still keeps the flag over two pclk edges, which is what the APB half needs,
and the runs that hit the case pass in the project's simulator. A bench that held the reset for 37 cycles at
the grade's clock would not reach the case, and the locked bench can't be changed, so no limit or bench row is
listed as a misstatement.

The ``gatesim`` and ``mutants`` rows in ``tb/pending`` are therefore 'tool:' rows. Their stand-ins:

* ``make GRADE=fast netlist-bench`` runs every run of the bench's list on the grade's synthesized and final
  netlists in the project's simulator, four-state from an unknown start, at 813.8 ps. All 24 passed on the
  working build of commit ``adbd979`` and again in its clean clone's ``make signoff``; ``netlist-bench-fails`` sees the run fail on RTL whose LAMBDA resets to
  0. The sign-off runs each netlist from four two-state start states; the stand-in runs one four-state start,
  and two runs of ``core_reset`` from two-state starts (all ones, random seed 2) also passed on the final
  netlist.
* ``make GRADE=fast grade-source-check`` shows that the grade's RTL, bench and formal files equal release
  1.1's patched copy, on which release 1.1's sign-off ran the mutants at 889 ps (27 of 30 and 18 of 20
  caught). No mutant run at 813.8 ps is done. ``grade-source-check-fails`` sees it fail on a changed copy.

Own checks
----------

In the clean clone's ``make signoff``, with ``GRADE=fast`` on the final layout and netlist: the clock report
gave 232.3 ps of insertion and 21.4 ps of skew at SS, with every SRAM clock pin between 211.0 and 229.6 ps; the
physical report gave 4,559 hold buffers (4.45% of the standard-cell area), 4,087 SLVT cells (6.85%), 612
spare cells in 68 groups (0.92% of the standard-cell area), utilization 59.1%; the scan shift passed all eight
chains (1,246 or 1,247 flops in chains 0 to 6, 84 on pclk in chain 7); the four-state reset check passed on the
RTL and the netlist; ``netlist-bench`` passed 24 of 24 runs and ``grade-source-check`` found the sources
equal.

Release run and hand-off
------------------------

On the same build, ``make GRADE=fast handoff handoff-fails`` built the views in ``build/handoff_fast/``: GDS,
LEF, netlist, SPEF at SS, TT and FF, Liberty for both modes at SS, TT and FF with the clock latency at each
port, and the stand-alone constraints of both modes with ``core_period`` at 813.8. Every check passed, and
every check failed on its bad copy. ``make LAYOUT=eco handoff`` then built release 1.1's views on the same
build: the two LEF abstracts have the same size (152.203 by 226.145) and the same 205 pins, each pin's text
equal (direction, use, layer and rectangles) and in the same order.

One slip on the way: a first hand-off call there was given ``THREADS=4``, which changed the synthesis stamp, so
it began to synthesize the grade again and deleted the synthesized netlist before it was stopped; a release run
started a minute earlier, which reads that netlist, was stopped too. ``make THREADS=8 GRADE=fast eco`` then
synthesized it again at 8 threads; the netlist's hash equalled the one that the floorplan stamp had recorded,
and the floorplan and placement, rerun because their stamps had changed in the stopped call, gave a byte-equal
placed database, so clock tree synthesis and the later stages were not rerun. The ``make signoff`` run had
finished before the slip; the hand-off above and the release run below came after the repair.

``signoff run signoff/teaberry_orx_fast.toml --release -j 6`` on that build (18:18 to 18:39)::

  ERROR mutants      0 of 1 items passed, 932 s
        error run: with no mutant on, run test=core_reset,seed=3 of teaberry_orx_tb does not pass on the RTL as
        Yosys reads it: BENCH FAIL (3 errors), after: ERROR 31188932 core reset 9 cycles into a write: first read
        of 01c is 00000000, expected 00000100
  FAIL  gatesim      22 of 24 items passed, 1054 s
  PASS  drc          3 of 3 items passed, 1283 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL teaberry_orx-fast (not signed off): 28 passed; failed: mutants, gatesim; not applicable: antenna,
    rebuilt, levels, faults

A release admits no open row, so the two 'tool:' rows fail it; every other check passed, and the recorded
figures matched (``record``). Release 1.2 is therefore not released as signed off; its views above are built
from the grade's routed layout, which is its best and only one.

The gatesim row was tried again on 2026-12-25 with sign-off 1.6d on the grade's build, ``signoff run
signoff/teaberry_orx_fast.toml -j 4 --only gatesim``. It failed in the same way, on the same run and at the
same time, on both netlists, so the 'tool:' rows stand::

  OPEN  gatesim      22 of 24 items passed, 396 s
        fail synth/test=core_reset,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after:
        ERROR 31128932 core reset 9 cycles into a write: first read of 01c is 00000000, expected 00000100
