Extra mutant draws of revision 0x03
===================================

The sign-off's mutant check was run on revision 0x03's RTL and bench at 889 ps with the default draw and
with seeds 2 to 6, before and after the bench checks of ``compact/tb.patch``. Before is
``signoff/teaberry_orx_fast_eco_889.toml``, which reads release 1.3's patched copy. After is
``signoff/teaberry_orx_compact.toml``, which reads the derivative's copy in ``build/compact/source``. Its RTL
equals release 1.3's (``make GRADE=compact compact-source-check``), and ``compact/tb.patch`` changes only
``tb/teaberry_orx_tb.sv``. Each seed drew the same mutants, at the same places and with the same changes, in
both configurations, except the two that the derivative's configuration sets aside (below).

Before and after
----------------

Caught mutants out of the 30 general and the 20 control mutants of each draw, from each run's
``report.json``. The bars are 26 of 30 and 14 of 20. Mutants that a proof showed equivalent, or that the rules
set aside, are redrawn and not counted.

=========  ==============  ==============  ==================================================
Draw       General         Control         Survivors before, and what answers them
           before / after  before / after
=========  ==============  ==============  ==================================================
default    27 / 27         18 / 18         5, all argued
seed 2     28 / 29         16 / 17         6: 2 caught by new checks, 4 argued
seed 3     27 / 28         16 / 17         7: 1 caught, 5 argued, 1 scan-only (set aside after)
seed 4     28 / 28         19 / 20         3: 1 caught, 2 argued
seed 5     29 / 29         18 / 19         3: 1 caught, 2 argued
seed 6     24 / 27         17 / 17         9: 2 caught, 6 argued, 1 scan-only (set aside after)
=========  ==============  ==============  ==================================================

Before, seed 6 failed the general bar with 24 of 30. After, every draw passes both bars. Of the 33 survivors
before, the new checks catch 7 and 24 remain, each with the argument below. The other 2 (seed 3 number 95 and
seed 6 number 17) show only with ``scan_en`` high. The derivative's configuration holds ``scan_en`` and
``test_mode`` at 0 in an ``[[inserted]]`` entry, so its mutant check sets them aside and draws others (seed 3
number 111 and seed 6 number 30), which were caught. That accounts for one point each in seed 3's control
figure and seed 6's general figure, not any new check. Counted as survivors, they would leave seed 3 at 16 of
20 and seed 6 at 26 of 30.

One draw took 3 min 28 s to 5 min 2 s with ``-j 4``, of which the mutant check took 206 to 301 s. The bench
with the new checks passed every run of ``signoff/teaberry_orx_compact.toml`` (bench 16 of 16 items, coverage 4
of 4). Run ``solver`` grew from 198,100 to 319,233 cycles (watchdog 600,000) and run ``swaps`` from 134,891 to
140,928 (watchdog 250,000). The twelve runs took 5.4 s of simulator wall time in all, against the 40 s
allowed. The longest is still run ``registers`` at 433,330 cycles (watchdog 700,000). No mutant run came near
its CPU limit of 17 s. The slowest took 5.5 s.

New checks
----------

The checks run inside the existing runs ``solver`` and ``swaps``, so the list of runs in the design
description is unchanged.

==================  =======  ============================================================  ==================
Check               Run      What it checks                                                Catches
==================  =======  ============================================================  ==================
``lambda_136``      solver   zero capture with LAMBDA 136: a = d = 136 and det = 136^2 >   seed 6 number 9
                             128 x 136, so every bin and the target are regular
                             (SINGULAR_BINS 0), identity taps
``full_scale_dc``   solver   ideal receiver on I = Q = 32,767 with LAMBDA 0xFFFFFF: the    seed 6 number 7,
                             summed power reaches 2^30, the largest normalization shift,   seed 2 number 12
                             identity taps, SINGULAR_BINS 0
``quarter_image``   solver   quarter-rate carrier of 20,000, observed as 1.1 I and 0.9 Q:  seed 2 number 12
                             mirror power above 2^28, model taps h1[1] = 2072, h2[1] =
                             -208, SINGULAR_BINS 2
``noise_5046``      solver   full-band noise from a linear congruential generator at a     seed 3 number 9
                             gain of 17/64 with Q taken from I, weights near 3.8, model
                             taps
gap hold            swaps    on random taps and a 50% observation valid, ``cor_i`` and     seed 2 number 97
                             ``cor_q`` keep the last corrected sample in 979 cycles with
                             ``cor_valid`` low
swap after reset    swaps    random shadow taps, a core reset, then a swap with no shadow  seed 4 number 108,
                             write: 1,000 cycles of random samples must leave on the       seed 5 number 100
                             identity
==================  =======  ============================================================  ==================

The four built cases go through the same steps as the model cases (``run_case``), with the streams made in the
bench from a rule and no samples before the capture, so Rs = Os = 0. Their taps and SINGULAR_BINS come from the
reference model's ``estimate`` on the same streams, with ``TAP_CENTER`` 1 and ``CAPTURE_DELAY`` 0.
``model/gen_compact_cases.py`` builds the streams by the same rule and prints them::

  lambda_136 SINGULAR_BINS 00000000 00000000 00000800 00000000 00000000 00000000 00000000
  full_scale_dc SINGULAR_BINS 00000000 00000000 00000800 00000000 00000000 00000000 00000000
  quarter_image SINGULAR_BINS 00000002 00000000 00000818 00000000 00000000 0000ff30 00000000
  noise_5046 SINGULAR_BINS 00000000 00000000 fd571e1f 00000000 00010000 fd590001 00000000

Each new check was seen to fail on its mutant, with the draw's mutated netlist built against the patched
bench (the draw's ``bench0/build.log.cmd`` with the bench files replaced). The first errors were:

====================  =========================================================================================
Mutant                First error
====================  =========================================================================================
seed 2 number 97      cycle 135871: cor_q, cor_i fd8ed6a8 with cor_valid low, the last corrected sample was 9b387de5
seed 2 number 12      full_scale_dc SINGULAR_BINS reads 00010001, and quarter_image h1[1] 00000870, h2[1] 0000fd60
seed 3 number 9       noise_5046 shadow taps: h2[1] is fd580001, expected fd590001
seed 4 number 108     corrected sample 1: got bf040971, mode 1 gives bf480971
seed 5 number 100     corrected sample 0: got 0000e6a2, mode 1 gives 00000000
seed 6 number 7       full_scale_dc SINGULAR_BINS reads 00010001, expected 00000000
seed 6 number 9       lambda_136 SINGULAR_BINS reads 00010100, expected 00000000
====================  =========================================================================================

The after draws catch all seven.

Survivors without a port-level test
-----------------------------------

Every survivor was also run through all twelve runs with a probe bound into the design that records
``cor_valid``, ``cor_i``, ``cor_q``, ``irq`` and ``scan_out`` at every clk edge and ``prdata``, ``pready`` and
``pslverr`` at every pclk edge (a scratch build, not in the repository). Before the new checks, only seed 2
number 97 changed any of them. The runs' traces of all the others equal those of the unmutated design. That
supports the arguments below but does not prove them, because it covers the bench's inputs only. No formal
proof was run for them.

Solver

- default 22, ``orx_solver.sv:325``, bit 8 of ``target2_im`` inverted in ``target2_im + 4096``. The hold term
  keeps bits 16 to 13 of the sum. 4096 has no bit below 12, so bit 8 of the sum is bit 8 of the addend and no
  carry passes it (as in ``tb/pending``).
- default 28, ``orx_solver.sv:527``, margin loaded in every cycle but product slot 0. a and d change only when
  the fetch stage loads at slot 7, and margin is read only at slot 5, so it holds the same a + d.
- default 29, ``orx_solver.sv:563``, ``regular_divide``'s input inverted, load and hold alike. It loads at
  reciprocal slot 5 and is read at divide slot 3, five edges later, with the solver's clock running in every
  cycle of a solve. An inverted load and five inversions give back the loaded flag.
- seed 2 number 90, ``orx_solver.sv:221``, and seed 6 number 5, ``orx_solver.sv:209``, a bit of
  ``macro_count`` inverted in every cycle (bit 0 on its input, bit 2 at its output). The count is read only at
  slot 7, the macro boundary, and between two boundaries it passes seven cycles. The bit flips an odd number of
  times, so the value read at every boundary is the one without the mutant.
- seed 3 number 96, ``orx_solver.sv:292``, ``sum_valid`` and ``sum_first`` not cleared by reset or abort. A reset
  lasts three cycles or more with the solver's clock open and shifts zeros in. Bits left by an abort move out
  within three edges of the next start, ahead of the first read's bits, and the first read's ``sum_first``
  restarts every sum.

Sequencer

- seed 2 number 98, ``orx_sequencer.sv:452``, ``phase <= PHASE_LOAD`` stuck at 1 in ``shadow_owner``. Phase
  takes only the codes 0 to 6, so the comparison is always true where it counts.
- seed 2 number 107, ``orx_sequencer.sv:226``, ``frame`` wraps to 0 rather than staying 7 when the solve phase
  is entered. The frame is read only in the forward and accumulate phases, and every update sets it to 0 when
  it starts.
- seed 3 number 98, ``orx_sequencer.sv:347``, ``capture_delay`` loaded in every cycle of the sequencer's clock
  but the one that takes a capture. The capture reads it only at its start pulse, two cycles after the capture is
  taken, when it holds the value of the cycle after, and with the sequencer's clock running since the take it
  holds ``CAPTURE_DELAY``. The register can't change in between, because the take's own APB access is the only
  one in that cycle and the next access is a whole handshake later.
- seed 3 number 100, ``orx_sequencer.sv:108``, ``pulse_active`` stuck at 1, so the sequencer's clock never
  stops. In every cycle in which the gate would be closed (idle, no command, no pulse), each register either
  keeps its value or, for the load's address and data registers, takes a value that nothing reads before the
  next load starts.
- seed 6 number 95, ``orx_sequencer.sv:297``, a unit started although a command moved the phase in the launch
  cycle. APB accesses reach the core at least a handshake apart, and the capture phase is entered only by a
  command, so the meeting needs an abort in the cycle after a unit's completion entered the next phase. The FFT,
  the accumulator and the solver give an abort priority over a start.

Capture

- seed 3 number 0, ``orx_capture.sv:204``, ``obs_waiting`` set rather than cleared by reset, stop, start and
  finish. The extra waiting takes samples only outside the capture phase, where the RAM multiplexer keeps the
  capture's writes from the RAMs, or in the arm cycle after a start, where the write goes to slot 0, which the
  first real sample writes again.

RAM wrappers, accumulator and FFT

Each owner of a RAM registers the read data in the cycle in which it returns. The exceptions are the
accumulator, which uses an old sum one count after it returns, and the load, which uses the reference word one
count after it returns. Every write enable comes with its chip enable. The mutants below add macro reads, or
enables without a chip enable, and replace the held read data only in cycles in which no owner takes it.

- default 91 and seed 6 number 105 (``u_cap_obs0``), seed 6 number 96 (``u_cap_ref1``), ``read_q`` stuck at 1.
  Stage 0 of the forward transform reads a capture RAM in 256 consecutive cycles, and nothing else reads it.
- seed 2 number 7 (``u_spec_ref1``), seed 6 number 16 (``u_spec_obs0``), seed 3 number 3 (``u_weight``) and
  seed 5 number 8 (``u_corr_pow``), chip enable stuck at 1. The FFT reads each RAM in 256 consecutive cycles of a
  stage, and the inverse reads the weights RAM the same way. The accumulator's extra reads of a bin's reference
  word, and the load's, address the word just read. In the accumulate pass every count from 8 on reads or writes
  ``corr_pow``, and the extra reads at counts 5 and 7 read bins 0 and 128 again. The solver takes each
  correlation word in the cycle it returns, and an extra read returns a cycle later.
- default 107, ``orx_xspec.sv:156``, power RAM read on odd counts too (as in ``tb/pending``). Odd counts from 9
  on write, and the reads at counts 5 and 7 read bins 0 and 128 again.
- seed 4 number 3, ``orx_xspec.sv:182``, ``corr_pow_ce`` set at every count. The extra reads fall at counts 0
  to 3, before any read returns, at 5 and 7 (bins 0 and 128 again), from 515 on, on the word just read or after
  the last use at count 519, and in frame 0, whose old sums are not read. Outside the accumulate phase the top
  level passes none of them.
- seed 5 number 96, ``orx_xspec.sv:127``, power reads with no end. The extra items fall at counts 0 to 3 and
  from 516 on, before the first read returns and after the last use.
- seed 4 number 28, ``orx_xspec.sv:172``, ``corr_ref_ce`` set by reset and abort. The request stands until the
  next pass starts. The top level passes it only in the accumulate phase, before the pass's first read, whose
  data replaces it.
- seed 6 number 21, ``orx_fft.sv:197``, ``spec_ref0_we`` in every cycle of an even stage. The chip enable still
  follows the write issue, so the macro sees the write enable only without a chip enable, and RAM 0 is not read
  in even stages.

Scan-only

- seed 3 number 95, ``orx_sram_256x34.sv:40`` in ``u_spec_ref1``, ``~scan_en`` stuck at 1, and seed 6 number
  17, the solver's clock gate with its test enable stuck at 0. Both show only with ``scan_en`` high, which the
  interface defines as 0 in func. The specification gives no port outcome for a RAM access or a clock gate in
  shift mode, and the RTL has no chains. The derivative's configuration sets both aside.

Weaknesses and what was not checked
-----------------------------------

- The gap hold check holds ``cor_i`` and ``cor_q`` to a value in cycles with ``cor_valid`` low, which the
  interface left undefined when the check was written. The specification's delay line, which advances on
  ``obs_valid`` only, and the output straight from a register make the design hold the last sample while the
  taps stay the same, and the interface now states that the outputs keep the last corrected sample. Seed 2
  number 97 (``line[2]`` shifting in every cycle) is visible only there.
- ``noise_5046``'s seed was found by searching: 10,000 generator seeds were run through the model with and
  without the reciprocal's mutation (r one too large for 7,007 of the 65,536 mantissas), and 220 of them changed
  a tap. Seed 5046 changes two taps by one LSB. The case checks the exact taps of the specification's divider,
  but it reaches that mutant by choice of input, and a reciprocal error on other mantissas may still pass it.
- The new cases' expected values come from the reference model, as do the case files in ``tests/cases``, and
  ``model/gen_compact_cases.py`` prints them. ``make compact-cases-check``, a step of the derivative's lane in
  CI, compares its output with the values in the patch. It does not compare the cases' LAMBDA, seed or stream
  rule, which the script and the patch each hold.
- The arguments for the 24 survivors were made by reading the RTL and backed by the trace comparison. No formal
  proof was run for them, and the trace comparison covers only the bench's stimuli.
- Low bits of LAMBDA other than 3 and 7 still have no update that tells them apart. ``lambda_136`` sees only
  bits 3 and 7, since a zero capture is regular exactly when LAMBDA exceeds 128.
- The before configuration has no ``[[inserted]]`` entry, so its draws count scan-only mutants that the
  derivative's configuration sets aside. The before and after figures of seeds 3 and 6 differ by one redrawn
  mutant each for that reason alone.

Commands
--------

Before, on the unpatched bench::

  signoff run signoff/teaberry_orx_fast_eco_889.toml -j 4 -D build=build --only lock,design,bench,coverage,mutants --out build/mutant_draws/before_default
  signoff run signoff/teaberry_orx_fast_eco_889.toml -j 4 -D build=build --only lock,design,bench,coverage,mutants --seed N --out build/mutant_draws/before_seedN

After, with ``compact/tb.patch`` (N = 2 to 6)::

  make GRADE=compact compact-source
  signoff run signoff/teaberry_orx_compact.toml -j 4 -D build=build --only lock,design,bench,coverage --out build/mutant_draws/bench
  signoff run signoff/teaberry_orx_compact.toml -j 4 -D build=build --only lock,design,bench,coverage,mutants --out build/mutant_draws/after_default
  signoff run signoff/teaberry_orx_compact.toml -j 4 -D build=build --only lock,design,bench,coverage,mutants --seed N --out build/mutant_draws/after_seedN

A failing check on a mutant repeats with the draw's ``mutants/runs/NUMBER.log.cmd``, for example
``after_seed3/mutants/runs/9.log.cmd``.
