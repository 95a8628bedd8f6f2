Speed grade at 1.2288 GHz
=========================

Release 1.2 is the 1.2288 GHz grade (813.8 ps) of release 1.1, built with ``make GRADE=fast eco`` in
``build/fast/`` and signed off with ``signoff/teaberry_orx_fast.toml``. This record covers the plan, the first
and only layout run, and its sign-off from the working build at commit ``ffb87b5`` (the layout) with the
checks of later commits. A clean-clone ``make signoff`` over the three configurations has not been run yet.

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

``signoff run signoff/teaberry_orx_fast.toml -j 6`` on that build (``build/signoff/teaberry_orx-fast``)::

  PASS  frozen       4 of 4 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  slack        36 of 36 items passed, 307 s
  PASS  clocks       16 of 16 items passed, 582 s
  PASS  ir           2 of 2 items passed, 956 s
  ERROR mutants      0 of 1 items passed, 986 s
        error run: with no mutant on, run test=core_reset,seed=3 of teaberry_orx_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (3 errors)
  FAIL  gatesim      22 of 24 items passed, 1033 s
        fail synth/test=core_reset,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), after: ERROR 31128932 core reset 9 cycles into a write: first read of 01c is 00000000, expected 00000100
  PASS  drc          3 of 3 items passed, 1142 s
  ERROR record       0 of 1 items passed, 0 s
  figures: bench_update_cycles=25769 bench_stream_latency_cycles=8 bench_stream_rate_pct=100 synth_cells=52051
    die_area_um2=34420 cell_area_um2=8586.5 power_mw=110.27 period_ns=0.8138 setup_slack_ns=0.019413
    hold_slack_ns=0.002974
  SIGNOFF FAIL teaberry_orx-fast (not signed off): 27 passed; failed: mutants, gatesim, record

Timing, the frozen check against release 1.1 (ports, pins, pin order, outline), equivalence, DRC, LVS, the
grid and the drop (1.54%, 9.7 mV) pass. With the two rows below in ``tb/pending``, a second run with
``--record`` wrote the grade's 17 figures to ``runs/signoff.csv`` and ended::

  OPEN  gatesim      22 of 24 items passed, 1070 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN teaberry_orx-fast (not signed off): 27 passed; open: mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The figures equal those of the first run.

The grade is not signed off. The bench passes on the RTL, but the netlists and the RTL as Yosys reads it fail
run ``core_reset`` seed 3 in three cases: after a core reset of 34 clk cycles that falls 9, 21 or 24 cycles
into a write of LAMBDA, the first read of LAMBDA returns 0. The specification's minimum core reset is 3 pclk
cycles, which it gives as 34 clk cycles at 889 ps; the bench holds ``rst_n`` for those 34 cycles, which at
813.8 ps last 27.7 ns, under 3 pclk cycles (30 ns, or 37 cycles at 813.8 ps). The bench that the mutants
check compiled from the RTL as Yosys reads it was run again on this test alone at other periods
(``+period_ns``, seed 3):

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

The misses follow the reset's length in time, not the clock, which points to the short reset. The mechanism
inside the design is not found. A read that returns 0 without PSLVERR looks like a response taken from the
core half's reset registers, but a reading of the RTL rules out a stale acknowledge in zero-delay simulation:
the acknowledge falls and the core-in-reset flag rises on the same clk edge, so the APB half sees both on the
same pclk edge. A small bench of the register block alone, with the reset synchronizer, 34-cycle core resets
at 814 ps, write offsets 0 to 57 and 100 pclk phases, did not fail on the source RTL nor on a copy read by
Yosys. The compiled bench of the mutants check differs from the bench check's only in the modules that it
takes as Yosys reads them, and it fails the same way with every register starting at zero and from four random
start states. The next step is a trace of the whole bench at offset 9 on the RTL as Yosys reads it (the core
half's take, access and register clock, and LAMBDA), to tell a fault of the design from an order of events at
one instant that zero-delay simulation of gated clocks can resolve either way.

If the short reset is the cause, the locked bench's 34 cycles misstate the minimum for the grade, and either
the bench needs 37 cycles at 813.8 ps or the bridge must hold the core-in-reset flag long enough for 34.
Both rows stand in ``tb/pending``. No mutant ran on the grade's RTL, because the
run without a mutant fails first; the RTL is release 1.1's, on which 27 of 30 and 18 of 20 mutants were caught.

Own checks
----------

With ``GRADE=fast`` on the final layout and netlist: the clock report gave 232.3 ps of insertion and 21.4 ps
of skew at SS, with every SRAM clock pin between 211.0 and 229.6 ps; the physical report gave 4,559 hold
buffers (4.45% of the standard-cell area), 4,087 SLVT cells (6.85%), 612 spare cells in 68 groups (0.92% of the
standard-cell area), utilization 59.1%; the scan shift passed all eight chains; the four-state reset check
passed on the RTL and the netlist. ``make GRADE=fast handoff handoff-fails`` built the views in
``build/handoff_fast/`` and every check passed and failed on its bad copy. Its stand-alone constraints set
``core_period`` to 813.8.

Not run
-------

A clean clone's ``make signoff`` over release 1.0, release 1.1 and the grade, and ``signoff run --release`` on
the grade, have not been run. Release 1.0's database was rebuilt with the changed constraints and settings
files and equals its recorded checksum (``make release-1-0-check``).
