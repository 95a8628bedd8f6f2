TEABERRY-ORX specification
==========================

TEABERRY-ORX is the observation equalizer and IQ-imbalance estimator of a DPD feedback receiver. It sits
between one direct-conversion observation receiver and the DPD adaptation engine, corrects the receiver's IQ
imbalance and frequency response with a widely linear FIR, and estimates that FIR's taps from a capture of
the reference (transmit digital) stream and the observation stream. A chip holds two instances. The block is
one flat level, top module ``teaberry_orx``, in ASAP7 at a core clock of 1.125 GHz (889 ps), signed off at
SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF.

Two paths run through the block. The stream path runs all the time: the observation stream enters on the
west edge, passes the FIR and leaves corrected on the east edge, one sample per cycle. The estimation path
runs on command: you start a capture, and the block then transforms, accumulates, solves, turns the weights
into taps, loads them into the shadow tap set and, if you enabled it, swaps them in between two samples.

Ports and registers are specified in *TEABERRY-ORX interface*. This document gives the function, the number
formats, the update sequence, the clocks and resets, and the physical plan.

Units
-----

=====================  ==================  ==============================================================  ==============
Unit                   Module              Function                                                        RAMs
=====================  ==================  ==============================================================  ==============
capture                ``orx_capture``     numbers the valid samples of each stream, aligns the two        8 x 256x64
                                           streams by ``CAPTURE_DELAY``, packs two samples a word
FFT engine             ``orx_fft``         256-point radix-2 transform, forward and inverse, one           4 x 256x34
                                           butterfly a cycle shared by the two streams
accumulator            ``orx_xspec``       per-bin read-modify-write of eight 32-bit sums over eight       2 x 256x128
                                           frames
solver                 ``orx_solver``      regularized widely linear 2x2 solve, one bin every 8 cycles     1 x 256x64
widely linear FIR      ``orx_fir``         ``TAP_PAIRS`` direct and conjugate taps, active and shadow      none
                                           sets
register block         ``orx_regs``        APB slave, clock-domain bridge, register file, interrupt        none
sequencer              ``orx_sequencer``   phases of the update, RAM ownership, tap extraction             none
=====================  ==================  ==============================================================  ==============

Every macro and library cell that the RTL names sits behind a wrapper: ``orx_sram_256x64``,
``orx_sram_256x34`` and ``orx_sram_256x128`` around the fakeram macros, ``orx_clock_gate`` around
ICGx1_ASAP7_75t_R, and ``orx_sync``, a two-flop synchronizer that also serves the reset synchronizers.

``TAP_PAIRS`` is a parameter of the top (2 to 5). Its value is set from the first synthesis so that the
block comes nearest 50,000 cells, counted as synthesized logic cells without buffers and ties. The first
synthesis gave 49,031 such cells at 3, and each further tap pair adds about 3,800, so ``TAP_PAIRS`` is 3. The
counts by unit stand in the run records.

The size target is about 50,000 cells. The frozen netlist meets it with 49,934 logic cells, and the sign-off
command counts 50,167 synthesized cells. The limits' ``cells = 100000`` is not the planned size but the
ceiling for synthesis, twice the planned 50,000, because synthesis settings alone move the count by about
half.

Number formats
--------------

All values are two's complement. A value written Qn has n fractional bits. Shifts are arithmetic, so
``v >>> s`` rounds toward minus infinity. Rounding to nearest adds half an LSB before the shift, so ties
round up. Saturation clamps to the signed range of the stated width.

==================  =============  ======================================================================
Quantity            Width          Format
==================  =============  ======================================================================
stream sample       16 + 16 bits   I and Q, integer
capture word        64 bits        even sample in [31:0], odd sample in [63:32], each {Q[15:0], I[15:0]}
                                   with I in the low half
spectrum value      17 + 17 bits   I in [16:0], Q in [33:17] of a spectra word
twiddle             18 + 18 bits   Q16, cos and sin of 2 pi t / 256 rounded to nearest, t = 0 to 127
correlation field   32 bits        integer, Q0 after the accumulator shift
weight              16 + 16 bits   Q13, range -4 to just below 4, saturated
weights word        64 bits        W1 re [15:0], W1 im [31:16], W2 re [47:32], W2 im [63:48]
tap                 14 + 14 bits   Q11, range -4 to just below 4, saturated
FIR coefficient     15 + 15 bits   g = h1 + h2 and q = j (h1 - h2), exact
corrected sample    16 + 16 bits   rounded to nearest and saturated
==================  =============  ======================================================================

Capture
-------

The capture numbers the valid samples of each stream with a free-running 16-bit counter. The counters start
at 0 when the core reset ends and advance on every valid sample, whether or not a capture runs. Sample
number n of the reference stream is the n-th sample seen with ``ref_valid`` high since the core reset, and
the same holds for the observation stream.

When the sequencer takes a start (a ``CMD.start_capture`` write or, see below, none), it reads the numbers
``nr`` and ``no`` of the next reference and observation samples and the signed delay ``D =
CAPTURE_DELAY``. The capture then stores reference samples ``Rs`` to ``Rs + 2047`` and observation samples
``Os`` to ``Os + 2047``, where

* ``Rs = nr + max(0, no - D - nr)`` and ``Os = Rs + D``, computed modulo 2^16 with the difference
  ``no - D - nr`` taken as a signed 16-bit value.

So a positive delay pairs each reference sample with an observation sample ``D`` samples later, a negative
delay the reverse, and the capture begins with the first pair for which both samples are still to come. The
alignment depends on ``D`` alone, not on the cycle in which the start falls or on the valid gaps of either
stream. The two counters start together at the end of a core reset, so calibrate ``CAPTURE_DELAY`` again
after every core reset. Both streams must deliver the same number of valid samples from the end of a core
reset on, apart from an offset that ``CAPTURE_DELAY`` takes up. A stream that runs while the other stops
moves the pairing until the next core reset. ``CAPTURE_START`` reports ``Rs`` and ``Os``.

Each stream's 2,048 samples are stored two a word, the even sample in the low half. RAM j (``cap_ref`` j or
``cap_obs`` j) holds capture samples 512j to 512j + 511, at word address (s mod 512) / 2 for capture sample
s. Frame f is capture samples 256f to 256f + 255, so frames 2j and 2j + 1 lie in RAM j.

FFT engine
----------

The engine runs a 256-point decimation-in-time radix-2 transform in 8 stages. It reads its input in
bit-reversed order and leaves every spectrum in natural bin order (RAM address = k), which the accumulator,
the solver and the tap extraction all use.

Let ``a0[i] = x[rev8(i)]``, where rev8 reverses the 8 bits of the index and x is the input as 17-bit I and
Q. Stage s (0 to 7) has half-size ``h = 2^s`` and processes every pair ``(i, i + h)`` with ``i = 2h g + j``,
``j = 0`` to ``h - 1``. Its twiddle index is ``t = j * (128 / h)`` and its twiddle ``w = wr + j wi`` has

* ``wr = round(65536 cos(2 pi t / 256))`` and ``wi = -round(65536 sin(2 pi t / 256))`` in the forward
  transform, ``wi = +round(65536 sin(2 pi t / 256))`` in the inverse.

With ``u = a[i]`` and ``v = a[i + h]`` the butterfly computes, exactly,

* ``p = v w``, that is ``pr = vr wr - vi wi`` and ``pi = vr wi + vi wr``,
* ``a'[i] = (u * 2^16 + p + 2^16) >>> 17`` and ``a'[i + h] = (u * 2^16 - p + 2^16) >>> 17``, separately for
  I and Q.

Each stage therefore scales by one half with rounding, the forward output is ``X(k) = (1/256) sum x[n]
exp(-j 2 pi k n / 256)`` and the inverse output is exactly the inverse DFT. A butterfly output's magnitude is
at most the larger input magnitude plus 0.71 LSB of rounding, so a 16-bit capture (magnitude at most 46,341)
gives spectra below 46,348 and a weight pair gives at most 46,347. Neither comes near the 17-bit range, so
the engine needs and has no saturation.

Stage 0 reads a capture RAM (forward) or the weights RAM (inverse) and writes spectra RAM A of its stream
(``spec_ref0`` or ``spec_obs0``). Stage s reads one RAM of the pair and writes the other, and stage 7 leaves
the result in RAM B (``spec_ref1`` and ``spec_obs1``). A reference butterfly and an observation butterfly
alternate, so each RAM sees one read or one write a cycle. A stage takes 256 cycles and the pipeline drains
within 10 more before the next stage reads what it wrote, so a forward pair takes 8 x 266 = 2,128 cycles.
In the inverse both streams read the same weights word: the observation pair transforms W1 and the reference
pair W2.

Accumulator
-----------

For frame f the accumulator reads both spectra from RAM B, with Y the observation and X the reference
spectrum and -k taken modulo 256, and adds to each bin k

==========  =====================================================  ==================================
Field       Term                                                   Exact products, then rounded
==========  =====================================================  ==================================
P+          abs(Y(k))^2                                            ``Yr^2 + Yi^2``
P-          abs(Y(-k))^2                                           ``Y-r^2 + Y-i^2``
C           Y(k) Y(-k)                                             re and im of the complex product
R1          X(k) conj(Y(k))                                        re and im of the complex product
R2          X(k) Y(-k)                                             re and im of the complex product
==========  =====================================================  ==================================

Each real and imaginary part is computed exactly and rounded once, ``term = (v + 8) >>> 4``. The shift of
4 is fixed so that eight frames of spectra from 16-bit captures fit: a product is below 46,348^2 < 2^31.01,
so a term is below 1.35e8 and eight terms below 1.08e9 < 2^31. The 32-bit sums therefore can't overflow and
need no saturation. Frame 0 writes the terms without reading. The power RAM ``corr_pow`` holds
``{Im C, Re C, P-, P+}`` with P+ in [31:0], and the reference RAM ``corr_ref`` holds ``{Im R2, Re R2, Im R1,
Re R1}`` with Re R1 in [31:0].

Bins are visited in mirror pairs (k, 256 - k) for k = 1 to 127, so that Y(k), Y(-k), X(k) and X(-k) are each
read once, and bins 0 and 128, their own mirrors, are updated once each. A pass reads and writes each bin of
both correlation RAMs once, reads on one cycle and writes back on the next, in 256 x 2 + 16 = 528 cycles.

Note that the estimate needs eight frames whose content at +k and -k is independent. A stimulus that
repeats every 256 samples makes ``abs(C)^2 = P+ P-`` in every bin, so every bin that it excites well above
LAMBDA is singular and falls back as described below, and the estimate corrects only the direct response.
Estimate from random band-limited traffic.

Solver
------

The solver gives direct and conjugate weights W1 and W2 for each bin from the regularized normal equations

    (R + lambda I) w = p + lambda wt,   R = [[P+, conj C], [C, P-]],   p = [R1, R2],

where lambda is ``LAMBDA`` and ``wt = [W1t, W2t]`` is one flat target pair for all bins. A DPD capture is
band-limited, and a bin that it doesn't excite must keep a sensible weight, or the truncated inverse spreads
the error into every tap. The target is the same 2x2 system solved once on the correlations summed over all
256 bins, with the identity ``[1, 0]`` as its own target. An ideal receiver therefore gets the identity, a
receiver with a flat gain or a flat IQ imbalance gets that correction in every bin, and a frequency-dependent
receiver gets its mean correction outside the excited band.

Target pair
~~~~~~~~~~~

The solver first sums each of the eight fields over the 256 bins into 40-bit sums, then solves them as one
bin with ``T1 = LAMBDA`` and ``T2 = 0`` (the identity target, see *Bin solve*). The result, rounded and
saturated like any weight, is ``W1t`` and ``W2t``. Then it forms the regularization terms

* ``T1 = (LAMBDA W1t + 4096) >>> 13`` and ``T2 = (LAMBDA W2t + 4096) >>> 13``, for re and im separately.

In the target solve, the singular branches take ``W1t = 8192`` and ``W2t = 0``, and ``T1 = LAMBDA`` is real.

Bin solve
~~~~~~~~~

For each bin (and once for the summed fields) the solver forms

* ``A = P+ + LAMBDA``, ``D = P- + LAMBDA``, ``S1 = R1 + T1``, ``S2 = R2 + T2``, and C as read.

It normalizes them by one shift common to the bin. ``sh`` is the smallest shift from 0 up such that each of
A, D, Re C, Im C, Re S1, Im S1, Re S2, Im S2 and LAMBDA, shifted right by ``sh``, lies in -2^16 to 2^16 - 1.
Lambda is added before the shift, so the shift leaves W unchanged. It gives

* ``a = A >>> sh``, ``d = D >>> sh``, ``c = C >>> sh``, ``s1 = S1 >>> sh`` and ``s2 = S2 >>> sh``,
* where ``LAMBDA >>> sh`` is 0, a and d increased by 1 and s1 and s2 by ``(W1t + 4096) >>> 13`` and ``(W2t
  + 4096) >>> 13`` (re and im), which holds the regularization at one LSB or more after the shift on both
  sides of the equations, also for ``LAMBDA = 0``,
* ``det = a d - (cr^2 + ci^2)``.

In the target solve the hold adds 1 to s1 and nothing to s2, as for the identity target.

Truncating a, d and c to their mantissas moves det by up to about 2.5 (a + d). A bin with ``det > 64 (a +
d)`` is regular, and

* ``n1 = d s1 - conj(c) s2``, divided by ``det``, gives W1,
* ``n2 = a s2 - c s1``, divided by ``det``, gives W2.

A bin with ``det <= 64 (a + d)`` is singular and counted in ``SINGULAR_BINS``. Its det lies within about
25 times its own rounding error of zero, so the 2x2 solve would return noise. A one-sided carrier makes
``abs(C)^2 = P+ P-`` exactly, and rounding can then make det small or negative. The solver fixes the weight
of the weaker side at its target and solves the stronger side's equation alone:

* with ``a >= d``, W2 = W2t and ``n1 = s1 - ((conj(c) W2t + 4096) >>> 13)``, divided by ``a``, gives W1;
* with ``a < d``, W1 = W1t and ``n2 = s2 - ((c W1t + 4096) >>> 13)``, divided by ``d``, gives W2.

So the mirror bins of a one-sided carrier keep W1 at its target and still cancel the image, and a bin that
holds only the wanted signal keeps W2 at its target. A bin with no energy at all is singular too where
LAMBDA after the shift is small, and then takes the target pair, as the regular solve would. With LAMBDA 0
the hold carries W1t rounded to a whole unit, so such a bin takes that rounded value as W1.

A, D, S1, S2, a, d, det, n1 and n2 are exact integers, and a and d can reach 2^16 after the hold. Of the
solver's values only the weights saturate, and the taps saturate again when they are extracted.

Division
~~~~~~~~

Every quotient uses one reciprocal of its divisor q (det, a or d, always 1 or more). With ``e =
floor(log2 q)``, the divisor's top 17 bits are ``m = q >> (e - 16)`` for ``e >= 16`` and ``m = q << (16 -
e)`` otherwise, and the reciprocal is ``r = floor((2^34 - 1) / m)``, an 18-bit value from 2^17 to 2^18 - 1.
Each part of the weight is ``W = sat16((n r + 2^(e + 4)) >>> (e + 5))``. Any exact method (a table and
Newton-Raphson steps with a final correction, or a digit recurrence) gives the same r.

The solver writes ``{W2, W1}`` for bin k at address k of the weights RAM. It takes the sum pass of 256
cycles, the target solve and the bin solves at one bin every 8 cycles, 256 x 8 + 40 cycles.

Taps
----

The inverse pair leaves ``h1[n]`` (from W1) in ``spec_obs1`` and ``h2[n]`` (from W2) in ``spec_ref1``, in
Q13 on 17 bits. Tap m of each filter takes inverse output index ``(m - TAP_CENTER) mod 256`` and rounds it to
14 bits, ``sat14((h + 2) >>> 2)``. The sequencer writes the taps into the shadow set. With ``CTRL.auto_swap``
it then swaps them in.

Each tap pair is held as written (h1 and h2, for read-back) and as ``g = h1 + h2`` and ``q = j (h1 - h2)``,
that is ``qr = h2i - h1i`` and ``qi = h1r - h2r``. The shadow set forms them in the cycle after a write, so a
swap copies finished values in one cycle. In release 1.7 a swap in that cycle itself takes g and q formed from
the h1 and h2 that the shadow set holds, so the active set always holds one set and the multipliers apply the
taps that ``ACTIVE`` reads back (section Release 1.7).

Widely linear FIR
-----------------

The FIR computes ``z[n] = sum over m of h1[m] y[n - m] + h2[m] conj(y[n - m])`` for m = 0 to ``TAP_PAIRS
- 1``. Its delay line advances on ``obs_valid`` only and holds zeros after a core reset. With ``y = a + j b``
each tap is computed as ``a g + b q``, four real multiplies a tap pair, exact in integers:

* ``zr = sum of a_m gr[m] + b_m qr[m]`` and ``zi = sum of a_m gi[m] + b_m qi[m]``, in Q11,
* ``cor = sat16((z + 1024) >>> 11)`` for I and Q.

A corrected sample in which I or Q saturated increments ``SATURATION``, and in revision 0x02 it also sets
``IRQ_STATUS.saturation`` (see Revision 0x02 below). After a core reset the active set is
the identity at tap ``TAP_CENTER``: ``h1[TAP_CENTER] = 2048`` (1.0), every other tap 0. With ``CTRL.bypass``
the corrected sample is the newest observation sample, unchanged, with the same latency.

The stream pipeline is eight cycles from port to port: the input register, the delay-line head, two
multiply stages, two adder stages, round and saturate, and the output register. A sample at ``obs_i`` in
cycle n gives, with valid in every cycle, the corrected sample whose newest input it is at ``cor_i`` in
cycle n + 8 (``FIGURE stream_latency_cycles``), two below the limit of 10. ``cor_valid`` follows
``obs_valid`` by the same eight cycles, so the stream carries one sample per cycle
(``FIGURE stream_rate_pct`` is 100).

A swap is atomic. All products of one corrected sample are formed in the same cycle from one tap set, and
the swap copies the whole shadow set into the active set between two cycles.

Update sequence
---------------

An update runs in phases. The sequencer's phase selects the unit that drives each RAM, and no two units own
a RAM in one phase.

=================  ===============================================  ====================  =========
Phase              Work                                             RAMs owned            Cycles
=================  ===============================================  ====================  =========
capture            store 2,048 samples of each stream               cap_ref, cap_obs      stream
forward f          forward pair of frame f, 8 stages                cap (read), spec      2,128
accumulate f       accumulation pass of frame f                     spec B, corr          528
solve              sum pass, target solve, 256 bin solves           corr, weight          2,400
inverse            inverse pair, 8 stages                           weight, spec          2,128
load               tap extraction and shadow load                   spec B, shadow set    about 20
=================  ===============================================  ====================  =========

The forward and accumulate phases repeat for f = 0 to 7, forward pair f then pass f, so that pass f reads
frame f's spectra from RAM B before frame f + 1 overwrites them. The update takes 8 x 2,656 + 2,400 +
2,128 + 20, about 25,800 cycles from the last captured sample to a loaded shadow set, against the limit of
48,000. The sequencer counts these cycles in ``UPDATE_CYCLES``. The bench reports ``FIGURE update_cycles`` at
the ports, from the last sample that the capture stores to the first corrected sample on the new taps,
with ``CTRL.auto_update`` and ``CTRL.auto_swap`` set.

The sequencer takes ``LAMBDA`` and ``TAP_CENTER`` when an update starts and ``CAPTURE_DELAY`` when a
capture starts, so configuration written during an update takes effect at the next one. Commands, their
outcome in each phase, and the conflicts between the APB and the sequencer are specified in *TEABERRY-ORX
interface*.

Memories
--------

====================  =================  ===============  ==================================  ===========================================
Instances             Macro              Size (um)        Contents                            Owners, by phase
====================  =================  ===============  ==================================  ===========================================
cap_ref0 to 3         fakeram_256x64     16.72 x 42       reference capture                   capture (write), forward stage 0 (read)
cap_obs0 to 3         fakeram_256x64     16.72 x 42       observation capture                 capture, forward stage 0
spec_ref0, 1          fakeram7_256x34    8.93 x 42        reference spectra, h2               FFT, accumulator, load
spec_obs0, 1          fakeram7_256x34    8.93 x 42        observation spectra, h1             FFT, accumulator, load
corr_pow              fakeram_256x128    16.72 x 84       P+, P-, C                           accumulator, solver
corr_ref              fakeram_256x128    16.72 x 84       R1, R2                              accumulator, solver
weight                fakeram_256x64     16.72 x 42       W1, W2                              solver (write), inverse stage 0 (read)
====================  =================  ===============  ==================================  ===========================================

The macros total 10,629 um2. Each wrapper registers every RAM input (chip enable, write enable, address
and data) and registers the read data next to the macro, so a read issued in cycle t returns data in cycle
t + 3. The wrapper holds chip enable low while ``scan_en`` is high. The kit's behavioural models OR a write
into the old word; the project's own models of the three macros, which the testbench and sign-off use,
write the word as a real RAM does.

Clocks, resets and modes
------------------------

=======  =======  ==========  ========  ==========================================
Clock    Port     func        shift     Notes
=======  =======  ==========  ========  ==========================================
clk      clk      0.889 ns    10 ns     core, west edge, mid-height
pclk     pclk     10 ns       10 ns     APB, asynchronous to clk
=======  =======  ==========  ========  ==========================================

All registers but the APB slave and its half of the bridge are on clk. Crossings exist only in the bridge
inside ``orx_regs``: a four-phase request and acknowledge, each through ``orx_sync``, with address, write
data and read data held stable while the request is up, and two levels into pclk through ``orx_sync``, the
interrupt and a core-in-reset flag. No synchronizer is behind a clock gate. The core half acts only on a rise
of the synchronized request that it has seen low since its own reset, so a request left over from before a
reset is never performed.

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted asynchronously. Each is synchronized into
its own domain by an ``orx_sync`` and then used synchronously, because ASAP7's scan flops have no
asynchronous reset. In ``test_mode`` the port bypasses the synchronizer. Every functional clock-gate enable
in front of flops includes its domain's synchronized reset, so each such gate is open in every reset cycle and
the synchronous reset reaches every flop. The RAM clock gates of release 1.5 have no flop behind them and take
no reset term (section Low-power build).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for its synchronizer to assert, for the synchronous reset to act, and for the
other domain to see it where it must.

* ``presetn`` low for at least 3 pclk cycles (30 ns): two cycles for the synchronizer to assert and one in
  which the APB half's synchronous reset acts. The core half of the bridge needs nothing from it, because it
  sees the request fall through its own synchronizer within 3 clk cycles and then drops its acknowledge.
* ``rst_n`` low for at least 34 clk cycles (3 pclk cycles). The core needs only 3 clk cycles (two to assert
  the synchronizer and one for the synchronous reset), but the core-in-reset flag must stay set over at least
  two rising pclk edges for the APB half's synchronizer to see it, which 3 pclk cycles (33.75 clk cycles)
  guarantee.

A core reset alone stops the stream (``cor_valid`` low, arriving samples dropped), aborts a capture or an
update, restores the identity taps and resets the register map. While the synchronized core-in-reset flag
is set, the APB half ends every transfer, and one already waiting, with ``pslverr`` high and read data 0. An
APB reset alone leaves the stream and the core registers as they are. The core half of the bridge then
finishes a request that it has already taken, and its acknowledge is dropped when the request falls.

Modes
~~~~~

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1 and
clk runs at 10 ns. Scan outputs are constant in ``func``, because each chain reaches ``scan_out`` through a
gate that ``test_mode`` enables. In shift the reset bypass makes ``rst_n`` and ``presetn`` reach flops
directly.

Each unit but the FIR has its own clock gate, with its test enable on ``scan_en``. The FIR runs ungated, and
its shadow set has a gate of its own. In release 1.5 each SRAM also has a clock gate, whose test enable is
tied low, so it stays closed in shift (section Low-power build).

RTL freeze
----------

The RTL is frozen at the commit that shortened the FIR, solver and accumulator stages, with ``TAP_PAIRS`` at
3 (49,934 logic cells without buffers and ties, 50,182 cells in all). After freeze an RTL change needs a
reason from a report, a review or a failing test.

Revision 0x02
-------------

Release 1.0 is revision 0x01. Release 1.1 is revision 0x02, which adds a saturation interrupt, so that the
DPD adaptation firmware can back off the observation gain when the corrected stream clips, without polling
``SATURATION``:

* ``IRQ_STATUS[4]`` (saturation, W1C) is set in every clk cycle in which the FIR saturates a corrected
  sample, including the samples that ``SATURATION`` does not count (at its ceiling of 65,535 and in the cycle
  of a ``SATURATION`` write). A write to ``SATURATION`` does not change ``IRQ_STATUS``.
* ``IRQ_ENABLE[4]`` enables it, and ``irq`` follows bit 4 as it follows the other bits.
* A W1C write that clears bit 4 in the cycle of a saturated sample leaves it set, as for the other bits.
* ``ID[15:8]`` reads 0x02.
* As with ``SATURATION``, a sample corrected under ``CTRL.bypass`` never saturates and so never sets the bit,
  and the bit is 0 after a core reset.

The FIR's saturation flag already opens the register file's clock gate in every cycle of a saturated sample,
for the ``SATURATION`` count, so bit 4 needs no new enable term. ``core_irq`` is on the free-running clk, so a
lone clipped sample raises ``irq`` with the APB idle. The bit reports clipping of the corrected stream, which
follows the active taps, not clipping at the observation ports: *TEABERRY-ORX interface* (section Registers)
gives what that means for the firmware and how to handle the interrupt.

The change came after RTL freeze and after the hand-off of release 1.0, so it is a functional ECO on the
routed database of release 1.0. The frozen RTL in ``rtl/`` stays at revision 0x01, so that the build
still makes release 1.0's database. The change to ``orx_regs_core`` is a patch in ``eco/``, with the
testbench and formal files that it needs, and the build applies it to a copy. The ECO adds two registers,
``irq_status[4]`` and ``irq_enable[4]``, and changes the next state of ``core_irq`` and of the response
bits that the read multiplexer drives for ``ID``, ``IRQ_STATUS`` and ``IRQ_ENABLE``. It leaves the ports,
the outline, the pins and every other cell's place as they are.

The ECO is a scripted stage of the build:

1. The release 1.0 database is rebuilt from the frozen RTL and scripts at 8 threads, and the checksum of its
   final DEF must equal the one recorded beside the release.
2. The patched copy is synthesized with the frozen synthesis script. An equivalence run pairs its registers
   with the frozen netlist's by name and lists the register inputs whose function differs
   (``response_rdata[8]`` and ``[9]``, the revision). The registers whose cones read a new register
   (``core_irq`` and ``response_rdata[4]``) and the two new registers complete the list.
3. Their fan-in cones in the patched netlist, 127 gates down to register, macro and port outputs, are copied
   into the routed database, and the four changed registers take their new cones. Gate and net names are new,
   and register names are those of the netlist.
4. The new cells go into free sites, with every start cell locked. The new flops are SDFH scan flops placed
   beside the other bits of their registers, on the clock leaf net and scan-enable net of the nearest flop
   behind the register file's clock gate. Each is stitched into the scan chain of the nearest flop on clk
   after that flop, so the design stays full scan. Both went into chain 4.
5. The 37 gates of the old cones that no longer drive anything are swept. Fill is taken out and placed again.
6. Only the nets whose pins changed are rerouted, incrementally, with both corners and the constraints read.
7. The post-route repair stage runs on the result with the start cells locked, then the flow's final steps,
   the GDS and the extraction.

The ECO's own targets are that no start cell moves or changes size, and that it adds at most 142 cells: the
cones' 127 gates and the two flops, with 10% more for buffers that the repair may add on the new paths. The
sign-off configuration of release 1.1 holds them, together with every limit of release 1.0, and checks the
ports, pins, pin order, outline, clock tree and placement against the start. The new flops in the clock tree
and the 37 swept gates are its only exceptions.

Test
----

The block has full scan. Every flop becomes an SDFH scan flop (QN only, so chains invert). The flow swaps
flops after the floorplan and stitches eight chains by location after the first global placement, from
``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 are on clk and chain 7 on pclk, so no chain crosses a
clock and none needs a lockup latch. The chains hold 1,236, 1,237, 1,237, 1,236, 1,237, 1,237, 1,237 and 84
flops in release 1.0. In release 1.1 chain 4 has the two new flops and holds 1,239. No chain ends on a synchronizer's first stage. The scan ports stand in
the RTL with ``scan_out`` tied low. The RAMs are not scanned.

Floorplan
---------

The outline is a rectangle of 1.5:1 with the long side north-south. From the estimated 7,000 um2 of cells
and 10,629 um2 of macros at a starting utilization of 54%, the core is about 148 x 221 um. The outline is
fixed at RTL freeze from the frozen netlist's area: 6,861 um2 of standard cells and 10,629 um2 of macros,
which at 54% and 1.5:1 give a core of 147.85 x 221.67 um and a die of 152.20 x 226.15 um. That outline is a
limit: the die area is at most 34,420 um2, and every layout of releases 1.0 to 1.3 keeps the outline. In what follows x runs
east from the west edge and y north from the south edge.

==============  ============  ==========================================================================
Region          y (um)        Content
==============  ============  ==========================================================================
north tier      135 to 221    west column cap_obs2, 3 (MY); spec_ref0, 1 stacked (MY) and spec_obs0, 1
                              stacked (R0) facing the FFT engine between them; cap_ref2, 3 (MY) and
                              cap_ref0, 1 (R0) facing the reference capture logic in the north-east
stream band     86 to 135     observation input registers at the west edge, FIR delay line and
                              multipliers in the middle, output registers at the east edge, sequencer
                              and tap extraction
south tier      0 to 86       west column cap_obs0, 1 (MY); weight (MY) facing the solver; corr_pow and
                              corr_ref facing each other around the accumulator in the south-east; APB
                              bridge and register file at the south edge
==============  ============  ==========================================================================

Each north column stacks 42 + 2 + 42 = 86 um, which sets the north tier's height. The approximate x ranges
are the west column 0 to 16.7, observation capture logic 16.7 to 30, spec_ref 30 to 39, FFT 39 to 80,
spec_obs 80 to 89, cap_ref2 and 3 96 to 112.7, reference capture logic 112.7 to 130.8 and cap_ref0 and 1
130.8 to 147.5. In the south tier the weight RAM is at 30 to 46.7, the solver 46.7 to 84, corr_ref 84 to
100.7, the accumulator 100.7 to 130.8 and corr_pow 130.8 to 147.5. The accumulator's 30 um column keeps its
7,000 cells near 46% local density. A fakeram has all pins on its west edge (M4) in R0, so macros are only
R0 or MY and always turn their pins to the logic they serve. Macros in a column stand 2 um apart, and
macros on the edge sit flush with the core.

===============  ============================  =================================================
Interface        Edge                          Ports
===============  ============================  =================================================
observation      west, mid-height              obs_valid, obs_i, obs_q
core clock       west, mid-height              clk, rst_n
reference        north, x 113 to 130           ref_valid, ref_i, ref_q
corrected        east, mid-height              cor_valid, cor_i, cor_q
APB and test     south                         pclk, presetn, APB, irq, scan_en, test_mode, scan
===============  ============================  =================================================

Every port is registered at the edge. Input and output registers sit within about 10 um of their pins, and
their clock must arrive within 44 ps of the mean.

Clock tree
----------

clk enters at the west edge, mid-height. A trunk runs to the die centre and a balanced tree reaches every
flop and all 15 SRAM clock pins. The SRAMs hang on the register tree, not on a macro tree of their own. The
farthest sink lies about 258 um (Manhattan) from the pin, so clock wires go on M5 and M6 with a non-default
rule, and clock buffers may be SLVT. ASAP7's width tables hold no double width on M5 and M6, so the trunk and
branch nets take the next legal widths, 0.12 um on M5 and 0.16 um on M6, at 0.072 um spacing, and the leaf
nets keep the minimum width at double spacing. Each SRAM clock pin has a buffer of its own, driven from the
net that drives its registers' leaf buffer, so the SRAM arrives with its registers and its pin's slew stays
low. The targets at SS are an insertion delay of at most 350 ps and a skew of at most 80 ps over every flop
and SRAM clock pin. pclk has its own tree.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the straps that also join each SRAM's M4 supply pins (with extra M5
straps over each SRAM), M7 straps every 5.4 um a net, and M8 and M9 a wide mesh of 2 um straps every 8.1 um
a net that carries power only. Signals use M1 to M7. The power estimate is 45 mW for the
15 SRAMs (3 mW each) plus the logic, about 3 W/mm2, so IR drop is a main risk. The limit is 2% of 0.63 V,
12.6 mV, with power taken at SS. The bump plan that the analysis assumes is in *TEABERRY-ORX integration
notes*: each rail on a 50 um bump array with 16 um pads, each pad fed as the points of the M9 straps under
it. The M8 and M9 mesh is sized for 1.6% at the estimated power.

Timing budget
-------------

At SS a stage gets 650 ps of logic: 889 ps less 27 ps of uncertainty, up to 80 ps of skew, clock OCV on the
unshared branches, an SDFH clock-to-output of about 63 ps, setup, and the 5% data derate. A fakeram read is
218 ps, which the 10% derate on a typical-only view makes 240 ps, and its setup and hold of 50 ps become 55
ps. Every RAM input comes from a register and every read is registered next to the macro, so no logic
shares a stage with a RAM access. The RAM clock pins must arrive with their registers, not apart, or hold
buffers at the roughly 1,100 RAM input pins take the whole hold-buffer allowance.

==============  ==============================================================================
Path            Pipeline
==============  ==============================================================================
FFT loop        RAM, read register, two multiply stages, add and scale, write register, RAM
accumulator     RAM read and write alternate, a bin is written back before it is read again
FIR             input register, delay-line head, two multiply stages, two adder stages, round
                and saturate, output register
==============  ==============================================================================

Speed grade
-----------

Release 1.2 is a speed grade of release 1.1 for observation receivers that sample at 1228.8 MSPS. Its core
clock runs at 1.2288 GHz (813.8 ps) in functional mode, with the function of revision 0x02 and in the slot of
release 1.1: the same outline (34,420 um2 at 1.5:1), the same ports and the same pin shapes, layers and
positions, so that the chip floorplan and its top-level routes stay as they are. It is a full implementation
from synthesis to GDS. Releases 1.0 and 1.1 stay buildable as they are.

Every target above stands, and only the functional period changes. Scan shift and ``pclk`` stay at 10 ns. The
port delays stay absolute (445 ps on ``obs_*``, 400 ps on ``ref_*``, 355 ps on ``cor_*``, 4 ns on the APB),
because the receiver, the transmit datapath and the DPD engine set them, so the in-block share of each port
path loses the whole 75.2 ps.

Paths by class
~~~~~~~~~~~~~~

The plan was taken from release 1.1's routed layout, timed at SS with its extracted parasitics at both
periods by ``make path-classes LAYOUT=eco`` (``CORE_PERIOD=813.8`` for the second). Each class is named by the
registers or ports at which its paths end (start, for the inputs and the SRAM reads). Failing counts
endpoints whose worst path misses at 813.8 ps. Cells are those on the worst path's data path. The SRAMs
stand between 51 um (``cap_obs1``) and 237 um (``cap_ref1``) from the clock pin at the west edge.

=================================  =======  ==========  ==========  =====  =======================================
Class                              Failing  889 ps      813.8 ps    Cells  Macros against the clock entry
=================================  =======  ==========  ==========  =====  =======================================
cross-spectrum multiply, stage 1   163      +20.7 ps    -54.5 ps    15     none; register to register
correlation read-modify-write      13       +42.3 ps    -32.9 ps    23     ``corr_ref``, ``corr_pow`` at 137 and
                                                                           167 um
FFT loop (butterfly multiply)      80       +27.7 ps    -47.5 ps    15     spectra RAMs at 101 to 186 um
FIR delay line and tap multiply    135      +30.2 ps    -45.0 ps    15     none
solver multiply-accumulate         127      +25.8 ps    -49.4 ps    14     ``weight`` at 81 um
capture, sequencer, registers      3        +38.1 ps    -37.1 ps    17     capture RAMs at 51 to 237 um
observation input                  0        +211.9 ps   +136.7 ps   4      none
reference input                    0        +240.7 ps   +165.5 ps   5      none
corrected output                   0        +182.9 ps   +107.7 ps   3      none
APB                                0        +5533 ps    +5533 ps    6      none
SRAM setup (inputs)                0        +484.5 ps   +409.3 ps   3      every SRAM
SRAM clock to output (reads)       0        +508.8 ps   +433.6 ps   1      every SRAM
=================================  =======  ==========  ==========  =====  =======================================

Every failing class is a multiplier's first stage or an adder tree after one, from register to register: the
partial products of the cross-spectrum, butterfly, FIR and solver multipliers, the accumulator's rounding of a
product, and the capture-delay comparison. No SRAM access, no port path and no path from SRAM to SRAM through
the butterfly misses, because every SRAM input comes from a register and every read is registered next to the
macro. Hold does not depend on the period (+4.3 ps at FF on release 1.1), and the shift mode keeps its 10 ns.

The worst path of release 1.1 at 813.8 ps runs 801 ps from clock to data through full adders and gates that
are LVT or RVT (``FAx1`` in RVT alone takes 91 ps with a 137 ps slew), because at 889 ps it met with 20.7 ps
and release 1.1 has 9.8% SLVT. Each class therefore closes in the layout: synthesis at 813.8 ps, and the
repair's choice of threshold voltage and size within the 32% SLVT limit. None needs an RTL change, a change of
floorplan or useful skew, so the architecture, the stream latency of 8 cycles and the tap span are those of
release 1.1, and the design review records no new case.

Budgets
~~~~~~~

At SS a register stage gets about 575 ps of logic: 813.8 ps less the same 239 ps of uncertainty, skew
allowance, clock OCV, clock-to-output, setup and derate as at 889 ps. The in-block share of the port paths is
368.8 ps for ``obs_*`` (813.8 - 445), 413.8 ps for ``ref_*`` and 458.8 ps for ``cor_*``, each less the
uncertainty and the launching or capturing register's offset from the mean clock arrival. Port registers
must be clocked within 40.7 ps (5% of the period) of the mean. The crossing and reset-input bounds are one core
period, 813.8 ps. The minimum length of ``rst_n`` stays 3 pclk cycles, which is 37 clk cycles at 813.8 ps.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's die and core, the macro placement and orientation, the pin table, the power
grid and its bump plan, and the clock entry and tree structure, because the table above shows no class that a
shorter route to a macro or a different tree would serve. It changes the netlist (synthesized at 813.8 ps),
the placement, the tree and the repair, which are all rebuilt, and it adds spare cells for later metal-only
ECOs.

The spare cells are 68 groups on the first 68 points of a 7 by 10 grid over the core, row by row from the
south-west corner, so the northern row holds five. Each group has a tie-low cell,
``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``BUFx4f``, ``XOR2x1`` and an ``SDFHx1`` (612
cells, about 1% of the standard-cell area). They are placed after the first global placement in the nearest
free row, fixed there, and their inputs are tied low. Each spare flop is clocked from ``clk`` and stitched into
a chain like any other flop, so chains 0 to 6 hold 1,246 or 1,247 flops.

Revision 0x03
-------------

Release 1.3 is revision 0x03, a metal-only ECO on the routed database of release 1.2. Design review case 16
found that bit 4 of revision 0x02 reports clipping of the corrected stream, not of the observation receiver:
with the identity taps a full-scale observation never sets it. The DPD firmware needs a warning when the
observation receiver's peaks leave less than 6 dB of headroom, so that it can lower the observation gain
before the ADC clips. Revision 0x03 adds that warning at half of full scale (6.02 dB):

* ``IRQ_STATUS[5]`` (headroom, W1C) is set by every observation sample taken at the ports (``obs_valid``
  high, core out of reset) whose I or Q has bits 15 and 14 unequal, that is a value of 16,384 or more, or
  below -16,384. A sample that sets it on the clk edge of a clearing write leaves it set, as for bit 4.
* ``IRQ_ENABLE[5]`` enables it onto ``irq``. Both reset to 0 with the core reset.
* ``ID[15:8]`` reads 0x03, with its other fields unchanged.

Nothing else changes: the stream path and its latency of 8 cycles, the update, the other registers, the
ports, their timing and the scan shift behave as in release 1.2. The three spare flops keep their places in
release 1.2's chains, so the chains' lengths (1,246 or 1,247 flops on chains 0 to 6, 84 on chain 7), order
and polarity are unchanged.

A flag register beside the stream input registers, ``obs_headroom``, takes the comparison of the registered
sample: ``obs_valid_q & ((obs_i_q[15] ^ obs_i_q[14]) | (obs_q_q[15] ^ obs_q_q[14]))``. The input registers
stand at the west edge and the register file at the south edge, so the flag gives the long wire between them a
whole cycle. ``obs_valid_q`` is cleared by the core reset, which keeps samples that arrive in reset out, so the
flag needs no reset of its own. In the register file, ``headroom_status`` takes
``(headroom_status & ~cleared) | obs_headroom`` and ``headroom_enable`` takes bit 5 of a write to
``IRQ_ENABLE``. Both are clocked by ``clk`` itself and reset by the core reset, since the register file's clock
gate is closed in a cycle with only an observation peak, and spare flops sit on the free-running clock.
``core_irq`` adds ``headroom_status & headroom_enable`` to its OR, and the read multiplexer returns the two bits
at bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``.

A sample taken at clk edge n sets the flag at edge n + 1 and ``IRQ_STATUS[5]`` at edge n + 2, so the bit
reads set from the third clk cycle after the sample. A clearing write whose access falls on edge n + 2 leaves
the bit set. A core reset that acts at edge r clears both bits, and samples taken at edges r - 2 and r - 1 are
lost with it. ``core_irq`` follows at edge n + 3 and ``irq`` within three pclk cycles after that, which the
crossing hides. Bit 4 and bit 5 are independent, and one write can clear both.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 has been handed off, so revision 0x03 is built into its routed database in the metal masks alone.
Every cell, its place and orientation, the fill, the clock tree and the scan chains stay as they are. The
logic is made from the spare groups that the grade carries (section Floorplan of the grade), and only signal
wiring on M1 to M7 changes. The ECO's sign-off configuration holds these targets: no cell added, removed,
moved or resized, the ports, pins, pin order, outline, base layers and clock tree of release 1.2 kept, the
layers M8, M9, V7 and V8 unchanged, and at most twice the planned number of rerouted nets. The equivalence
check compares the final netlist with the resynthesized RTL of revision 0x03, whose three new registers the
spare flops implement under their spare names.

Each spare flop is an ``SDFHx1`` with only a QN output, clocked from ``clk`` and stitched into a chain, so it
stores its D input and gives the inverse. The circuit keeps the stored values equal to the RTL's registers and
uses the QN outputs of the registers that it reads. Where release 1.2's netlist has a decode that the circuit
needs, the ECO taps it, and the rest is built from spares. The taps are found by query at build time:

* Registers by name, at their QN pins: ``obs_valid_q``, ``obs_i_q[15]``, ``obs_i_q[14]``, ``obs_q_q[15]``,
  ``obs_q_q[14]``, ``access_valid`` and ``access_wdata[5]``. The D nets of ``core_irq``,
  ``response_rdata[5]`` and ``response_rdata[8]`` are taken from those registers' D pins.
* Decodes by function. The routed netlist is simulated with random values at every register output, macro
  output and input port (with the access address biased toward the register window), and every net's
  values are compared with each function and its inverse. The netlist has the core reset (48 nets, both
  polarities), ``access_valid & access_write``, the address of ``IRQ_STATUS`` and of ``IRQ_ENABLE`` (both
  polarities), the address of ``ID`` (inverted) and the write of ``IRQ_STATUS`` (inverted). It has no
  ``IRQ_ENABLE`` write and no read strobe, so those two are built from spares. Of the nets that carry a
  tap, the one nearest the gate that reads it is used.

The circuit has 23 gates and the three flops. Names below are those of the ECO's nets; ``_n`` marks a
signal that is low when true.

=================  =========  ===========================================================  ===========
Signal             Spare      Function                                                     Feeds
=================  =========  ===========================================================  ===========
headroom_i         XOR2       ``obs_i_q[15]`` ^ ``obs_i_q[14]`` (from the two QN pins)     headroom_none
headroom_q         XOR2       ``obs_q_q[15]`` ^ ``obs_q_q[14]``                            headroom_none
headroom_none      NOR2       no component out of range                                    headroom_next
headroom_next      NOR2       ``obs_valid_q`` and a component out of range                 flag flop D
status             INV        ``headroom_status``                                          read, keep
status_keep_n      OAI21      not (``headroom_status`` and no clearing of bit 5)            status_next
status_next        AOI21      not reset and (flag or kept)                                 status flop D
enable_write_n     NAND2      ``access_valid & access_write`` and address ``IRQ_ENABLE``   enable_write
enable_write       INV        write of ``IRQ_ENABLE``                                      enable logic
enable             INV        ``headroom_enable``                                          enable_hold_n
enable_hold_n      OAI21      reset, or no write and the enable clear                      enable_next
enable_next        AOI21      not reset and (write ? ``access_wdata[5]`` : enable)         enable flop D
irq_headroom       NOR2       status and enable                                            irq_next_n
irq_next_n         AOI21      not (old ``core_irq`` D, or headroom and not reset)          irq_next
irq_next           INV        new ``core_irq`` D                                           ``core_irq``
read_access        NOR2       ``access_valid`` and not ``access_write``                    read_access_n
read_access_n      INV        no read in this cycle                                        both reads
enable_read        NOR2       address ``IRQ_ENABLE`` and enable                            headroom_read_n
headroom_read_n    AOI21      not (address ``IRQ_STATUS`` and status, or enable_read)      rdata5_next
rdata5_old_n       INV        inverse of the old ``response_rdata[5]`` D                   rdata5_next
rdata5_next        OAI21      old D, or a read of bit 5 that is set                        ``response_rdata[5]``
rdata8_old_n       INV        inverse of the old ``response_rdata[8]`` D                   rdata8_next
rdata8_next        OAI21      old D, or a read of ``ID`` (revision bit 8)                  ``response_rdata[8]``
=================  =========  ===========================================================  ===========

Each gate takes the nearest unused spare of its function to the cells that it connects, flops first: the
flag flop beside the observation input registers and the two others beside the register file's bit 4
registers. The build chose 12 of the 68 groups, in three bands of the grid: groups 35, 36, 37 and 42 at y
124 and 146 um next to the input registers, 30, 31, 32 and 38 at y 102 and 124 um, and 17, 23, 24 and 25 at y
58 and 80 um beside the register file's read path. The flag runs 56 um from its flop at the west edge to the
status gate, which stands halfway to the register file, and no new or tapped wire spans more than 56 um, so no
spare buffer is needed for slew. The ECO rewires 57 nets: the 23 new ones, the three old D nets, the
QN nets of the three flops, the 12 tie nets whose cells it takes and the 16 register outputs and tapped decodes
that gain a reader. The sign-off configuration allows twice that, 114.

The chosen spares' inputs leave their tie nets, the ECO connects them, destroys the wiring of every net
whose pins changed and routes those nets again incrementally. A metal-only repair stage follows: it times
both modes at SS and FF on the extracted layout, and a hold miss would take the nearest unused spare buffer in
front of the failing pin, while a setup miss stops the build, since no spare can make a path faster without a
new cell. The chains are traced on the final netlist and must equal release 1.2's flop by flop. A
layer-by-layer comparison of the two GDS files gives the masks that change, and fails on any front-end layer
and on any layer that the configuration keeps.

Compact derivative
------------------

Release 1.4 is a derivative of revision 0x03 for SoCs that carry two instances of the block and want the die
area back. It has the function, register map, ID (0x03), ports, protocols, port timing and scan ports of
release 1.3, at the requirements' 889 ps, in an outline of at most 28,900 um2. It is a full implementation from
synthesis to GDS, and every other target of this specification holds. The RTL is release 1.3's revision
0x03, resynthesized, with ``TAP_PAIRS`` 3, every unit and all 15 SRAMs at full size.

Outline
~~~~~~~

Synthesis of revision 0x03 at 889 ps (``make GRADE=compact synth``) gives 49,862 cells, 8,746 of them
registers. Its area report gives 6,847 um2 of standard cells, and the LEF areas of the netlist's cells sum to
7,071 um2, the count that the project's reports use. With the 10,629 um2 of the macros, 64% and 1.5:1 ask
for a core of 134.92 x 202.38 um by the first figure and 135.8 x 203.7 um by the second. A core of exactly
1.5:1 has a multiple of ten sites (0.054 um) by three tenths as many rows (0.27 um), and the largest one whose
die stays within 28,900 um2 is 2,500 sites by 750 rows, 135.0 x 202.5 um (27,338 um2). With the 2.16 um
margin on each side the die is 139.32 x 206.82 um, 28,814 um2, which is 5,606 um2 (16.3%) less than release
1.1's 34,420 um2. The netlist fills that core to 63.9% by the area report and 64.7% by the LEF areas. The
long side runs north-south, as before.

Release 1.4 replaces the 54% start and the 34,420 um2 outline of section Floorplan by this start and a die
of at most 28,900 um2. That is its only change of target, and its sign-off configuration holds it.

Why release 1.1's floorplan does not shrink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's tiers are as tall as their macro columns, two 42 um SRAMs and a 2 um gap, so in a 202.5 um core
the two 86 um tiers would leave a stream band of 30.5 um instead of 49.7. In release 1.1's routed layout the
band holds 3,390 um2 of cells: 1,546 of the FIR, 1,106 of the cross-spectrum accumulator, which settles
between the spectra RAMs in the north tier and the correlation RAMs in the south tier, and the capture,
register, sequencer and top-level cells. In a 30.5 um band that is 82% local density. The south tier holds
the solver (1,981 um2) in a channel of its own, and the accumulator's channel beside the correlation RAMs
would reach 69% if the accumulator moved there. The north tier, with the FFT engine and the capture logic,
stays under 40%. The compact floorplan therefore moves macros, not only channels.

Data flow
~~~~~~~~~

The capture RAMs are written from the stream input registers (observation, west edge) and the reference
input (north edge), and the FFT's first stage reads them. The FFT writes the four spectra RAMs, and the
accumulator reads them and read-modify-writes ``corr_pow`` and ``corr_ref``. The solver reads those two and
writes ``weight``, and tap extraction loads the FIR's shadow taps from spectra RAM B (``spec_obs1`` and
``spec_ref1``, where the inverse transform leaves them) during the load phase. The
stream path runs from the observation pins on the west edge through the FIR to the corrected output on the
east edge. The synthesized cells by unit are 1,882 um2 for the solver, 1,785 for the FIR, 1,214 for the
accumulator, 783 for the FFT, 277 for capture, 148 for the register file, 84 for the sequencer, 436 for the
eight capture wrappers, 124 for the four spectra wrappers, 204 for the two correlation wrappers and 56 for the
weight wrapper (liberty areas of the netlist's cells, by the first level of their names). Scan, spares, the
clock tree and repair added 17% to release 1.1's cells.

Floorplan
~~~~~~~~~

All eight capture RAMs and the four spectra RAMs go to the north tier, beside the capture logic and the FFT
that own them. The south tier keeps only ``weight``, ``corr_ref`` and ``corr_pow``, so it is as tall as the
84 um correlation RAMs, and the band between the tiers is 32.5 um. In the figures below x runs east from the
die's west edge and y north from its south edge.

==================  ==============  ==============  ===========================================================
Region              x (um)          y (um)          Content
==================  ==============  ==============  ===========================================================
north tier          2.2 to 137.2    118.7 to 204.7  ``cap_obs3`` over ``cap_obs2`` (MY) and ``cap_obs1`` over
                                                    ``cap_obs0`` (R0) facing the observation capture channel
                                                    (18.9 to 29.5); ``spec_ref0`` over ``spec_ref1`` (MY) and
                                                    ``spec_obs0`` over ``spec_obs1`` (R0) facing the FFT channel
                                                    (57.3 to 82.1), RAM B next to the band; ``cap_ref3`` over
                                                    ``cap_ref2`` (MY) and ``cap_ref1`` over ``cap_ref0`` (R0)
                                                    facing the reference capture channel (109.9 to 120.4);
                                                    macro backs 2.16 um apart at 46.2 and 91.0
stream band         2.2 to 137.2    86.2 to 118.7   input registers at the west edge, FIR delay line,
                                                    multipliers and adder tree, output registers at the east
                                                    edge, sequencer
south tier          2.2 to 137.2    2.2 to 86.2     ``weight`` (MY) at the west edge, hanging from the band,
                                                    with the APB bridge and register file under it; solver
                                                    channel (18.9 to 66.3); ``corr_ref`` (MY) and ``corr_pow``
                                                    (R0) facing the accumulator channel (83.0 to 120.4)
==================  ==============  ==============  ===========================================================

Every macro is R0 or MY and turns its pins to the logic that it serves. Macros in a column stand 2 um apart,
and the outer macros sit flush with the core. Each pin face has the soft keep-out of release 1.1 (room for
five hold buffers an input), and each macro a 1.08 um halo in which no row stands. The expected
standard-cell density, from the synthesized areas above with release 1.1's 17% growth, over each region's
rows net of halos, is:

==================================  ==========  ============================================  ==========
Region                              Free um2    Cells                                         Density
==================================  ==========  ============================================  ==========
observation capture channel         727         observation capture, four capture wrappers    about 57%
FFT channel                         1,947       FFT, four spectra wrappers                    about 55%
reference capture channel           719         reference capture, four capture wrappers      about 58%
stream band                         4,240       FIR, sequencer, top level                     about 54%
solver channel, under ``weight``    4,530       solver, register file, weight wrapper         about 54%
accumulator channel                 2,962       accumulator, correlation wrappers             about 56%
==================================  ==========  ============================================  ==========

The band is 135 um by 32.5 um for the FIR's 1,785 um2 (41% before scan and repair). Its samples run west to
east along it, and each delay-line register fans out to the tap multipliers of its own position and the next,
which lie within a few rows of it, so the delay-line nets stay short although the band is only 120 rows
high. The accumulator keeps its own 37 um channel between the two RAMs that it read-modify-writes, instead of
the band that it took in release 1.1, and the FFT's channel of 25 um holds its 783 um2 at about 55%. Spectra
RAM B stands next to the band in each stack, 44 um nearer the accumulator and the FIR than RAM A.

The risk region is the band. It holds the densest unit, and every route between the tiers crosses it: the
accumulator's reads of spectra RAM B, the tap loads from spectra RAM B into the FIR's shadow set, and the
register file's configuration wires to the north tier. The two 10.6 um capture channels, each with two pin
faces, are the second risk, for routing at the macros' M4 pins. Each placement is judged before the tree is
built: no global-route overflow, at most 70% placed density in every channel and in the band (the floorplan
check counts them), and timing at SS within 5% of the period, with the spectra reads into the accumulator
read among the worst paths. If a capture channel misses its density, each capture channel takes 1 um of the
FFT channel's width.

The expected utilization of the core, cells and macros together and by the LEF areas, is 64.7% at the
start, 67.6% once the scan flops are swapped in at the floorplan, about 68.5% after placement with the spares,
and about 71% after the tree and repair, against release 1.1's 54% and 58.4%.

Pins
~~~~

Each interface keeps its edge. ``obs_*``, ``clk`` and ``rst_n`` stand around the west edge's middle (y 103.4)
and ``cor_*`` around the east edge's middle, both in the band. ``ref_*`` enters the north edge over the
reference capture channel (x 109.9 to 120.4), so that the pins and their input registers stay in the channel
that they feed. APB, ``irq``, ``scan_en``, ``test_mode`` and the scan ports use the south edge from the core's
west edge to ``corr_ref`` (x 2.2 to 66.3). Pins are on M4 on the west and east edges and on M5 on the north and
south edges. The pin placer packs each ordered group at two tracks (0.096 um), as in every earlier release, so
the 33 reference pins take about 3.2 um of their channel; the region that each group may use is ten tracks a
pin where the edge allows, and the reference channel itself for ``ref_*``.

Power grid
~~~~~~~~~~

The grid keeps release 1.1's rails, lower straps, SRAM grid and M7 straps at 5.4 um. The same current flows
through 16% less die, and the bump arrays of the integration notes put fewer pads on it, so the M8 and M9
mesh, which carries power only, stands at 6.0 um a net instead of 8.1, with the same 2 um straps. Straps of 1 um
or more need 1 um of spacing on M8 and M9, so 6.0 um is the densest pitch for them. The floorplan's grid
analysis (``make GRADE=compact grid``, 89.9 mW, 3.12 W/mm2) reads a worst drop of 3.80 mV (0.60%) on VDD and
4.35 mV (0.69%) on VSS, against 5.75 mV and 6.53 mV with release 1.1's mesh in the same outline, and 6.61 mV
and 7.18 mV for release 1.1 in its own. Sign-off read 1.4 times the floorplan analysis on release 1.1. The
sign-off's feed points take the bump alignment at which the analysis found the largest VDD drop, with the VDD
array from (0.0, 25.0) um.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at the west edge's middle, and the tree of section Clock tree is rebuilt for this
placement: SLVT buffers, the SRAMs hung on the register tree with a buffer each, and an insertion delay of at
most 350 ps and a skew of at most 80 ps at SS over every flop and SRAM clock pin. The farthest sinks
(``cap_ref1`` and the flops at the north end of the reference channel) lie about 222 um (Manhattan) from the
pin, against 258 um in release 1.1.

The spare groups of release 1.2 (about 1% of the standard-cell area, on a grid over the core, each with a
scan flop) are placed after the first global placement. A group whose grid point falls in a macro takes the
nearest free sites outside it, its halo and the pin-face keep-outs, and the floorplan check fails on any
spare inside a halo or keep-out. The eight chains are then stitched by location, as in section Test. The
chains are release 1.4's own: their lengths and order follow its stitch, their polarity is as in section Test,
and release 1.3's scan patterns do not apply to it. With 67 spare groups (603 cells) the 8,813 flops stand
1,247 on each of chains 0 to 6 and 84 on chain 7. The clock inverters (``CKINVDC``) are barred from synthesis and repair, so no
clock-class cell lies on a data or scan path.

Low-power build
---------------

Release 1.5 is a drop-in replacement for release 1.4 that draws less power. It has release 1.4's function
(revision 0x03, ID 0x03), outline, pin positions, power connections, period (889 ps) and every target of
section Compact derivative, and one target more: at most 72 mW at the sign-off's workload (the bench's
``workload`` run, SS, 0.63 V, 100 C). The RTL is release 1.4's with the patch of section RAM clock gates, and
the layout is built again from synthesis in release 1.4's outline, with every signal pin placed where release
1.4 has it, from a table of release 1.4's final DEF. Its scan chains are therefore its own:
eight chains on the same ports and clocks and with the same polarity, with the lengths and order that its
stitch gives, so release 1.4's scan patterns do not apply to it. In that one respect an integrator's test
program changes.

Where release 1.4's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's sign-off reads 104.84 mW. The SRAMs take 92.39 mW of it: the specification's fixed estimate of
3 mW each (45.0 mW), the Liberty energy of their clock pins (45.40 mW) and their leakage (1.93 mW). Each
macro's Liberty gives its clock pin 1.345 pJ on each edge, rise and fall, whether or not the macro is
accessed, and the tree toggles every pin on every one of the workload's 38,618 cycles, so each macro draws
3.03 mW through its clock pin. Its chip enable is high in only a part of those cycles (from the sign-off's
activity of each macro's ``ce_in``):

======================  ==========================  ================  ================
RAMs                    Access cycles each          Share of cycles   Clock pin mW
======================  ==========================  ================  ================
cap_ref0 to 3,          768                         2.0%              8 x 3.03
cap_obs0 to 3
spec_ref0, spec_obs0    18,432                      47.7%             2 x 3.03
spec_ref1, spec_obs1    18,179                      47.1%             2 x 3.03
corr_pow, corr_ref      4,352                       11.3%             2 x 3.03
weight                  512                         1.3%              3.03
======================  ==========================  ================  ================

Over all 15 macros, 88,582 of 579,278 macro cycles (15.3%) access a RAM. The rest is the logic: 6.66 mW in
sequential cells, 2.85 mW in the clock network and 2.94 mW in combinational cells. The 45.0 mW estimate and
the leakage (1.93 mW in the macros, 0.79 mW in the cells) can't move: the estimate is the specification's
fixed figure for each instance, which the power configuration adds whatever the macro does, and leakage
depends on the cells and their threshold voltages, which timing at 889 ps sets. The analysis by unit and by
cell class is in the run record *Power recovery*, section Release 1.4.

RAM clock gates
~~~~~~~~~~~~~~~

Each RAM wrapper clocks its macro through a clock gate of its own, ``orx_clock_gate``, whose enable is the
wrapper's registered chip enable as the macro sees it (``ce_q`` with ``scan_en`` low, the existing
``macro_ce``). The macro gets an edge in exactly the cycles in which it used to see its chip enable high, and
in no other; its chip enable, write enable, address and data pins are driven as before. Gating by phase
ownership (the gate open while the sequencer's phase owns the RAM) was the other choice. It keeps the
capture RAMs clocked through the whole capture and the spectra RAMs through every forward and accumulate
phase, and it needs the phase decoded into every wrapper. Gating on the registered chip enable saves every
idle edge, needs no signal that the wrapper doesn't hold, and leaves the RAM's function unchanged, since an
edge with chip enable low did nothing.

The gate's latch is open while ``clk`` is low, so the enable must settle before the rising edge at which the
macro samples its pins. It comes from the wrapper's ``ce_q`` register, launched one cycle earlier, through one
gate (a NOR of the scan flop's QN and ``scan_en``). The setup budget is 889 ps less 27 ps of uncertainty, the
lead of the gate's clock over the register's (the gate hangs on the net that drives a leaf buffer, about one
buffer delay ahead of the leaf, 26 ps at SS, plus any spread between leaves), the register's clock-to-output,
the NOR and the gate's enable setup (70 ps at SS for ICGx8DC), which leaves about 600 ps. The same lead adds
to the hold margin, which is the register's clock-to-output against the gate's hold time. Read data is
unchanged: the macro's output holds while its clock is stopped, and the wrapper's read register loads only in
the cycle after a read, as before.

The wrappers' gates need no reset term. Section Clocks, resets and modes makes every gate in front of flops
open in every reset cycle so that the synchronous reset reaches them; a RAM gate has no flop behind it, and
reset clears ``ce_q`` at its first edge, so the macros see no edge in reset after that one. At the first edge
of a reset the gate still passes the access that ``ce_q`` already holds, so a RAM in the middle of a pass
takes that one access, as it did in release 1.4. From an unknown start the gate's output is unknown
until the first falling edge of ``clk`` after ``ce_q`` is reset, and the macro's output is then unknown too,
as it is before reset in release 1.4; the read register loads it only after a read.

Scan shift and test mode
~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the wrapper already holds ``macro_ce`` low, so the gate is closed and the macro's clock stops:
the macros see no edge while the chains shift, where release 1.4 clocked them with chip enable low. The
gate's test enable is tied low, since no flop lies behind it, so ``scan_en`` does not open it. With the
gates closed, shift mode times no SRAM pin, and the shift clock figures leave the SRAM clock pins out. In capture
(``test_mode`` high, ``scan_en`` low) the gate follows ``ce_q``, which is a scan flop, so a pattern controls
the macro's clock as it controlled its chip enable.

Clock tree with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate takes the place of the buffer that release 1.4 gave each SRAM clock pin (section Clock tree):
before the tree is built the flow takes the gates' clock pins off ``clk``, and after it hangs each gate on the
net that drives the leaf buffer nearest the macro among its wrapper's registers, placed beside the macro's
clock pin. The macro therefore arrives one gate delay after that net, as it arrived one buffer delay after it
in release 1.4. The RTL names the kit's smallest gate (ICGx1, RVT), which would drive the 25 fF clock pin with
a slew of about 220 ps at TT (385 ps at SS), over the sign-off's 60 ps and the macro's own 227 ps limit. The
flow sizes each RAM gate up to ICGx8DC (SLVT), whose delay into that load (about 20 ps at TT) and slew (about
25 ps) are close to those of release 1.4's BUFx12f. The gate is larger (0.700 um2 against 0.262 um2) and loads
its branch net with 5.9 fF against the buffer's 2.3 fF at SS.
Insertion delay and skew keep their targets (at most 350 ps and 80 ps at SS) over every flop and every SRAM
clock pin, and the clock report gives the arrival at each SRAM clock pin and at each gate's clock pin at SS
and FF. Hold between macros and flops is closed at both corners by the flow's repair, as in release 1.4.

Expected power
~~~~~~~~~~~~~~

================================================  ===========  ===========
Group                                             Release 1.4  Expected
================================================  ===========  ===========
SRAMs, the specification's estimate (15 x 3 mW)   45.00        45.00
SRAMs, clock pins                                 45.40        6.94
SRAMs, leakage                                    1.93         1.93
sequential cells                                  6.66         6.7
clock network, the 15 gates included              2.85         2.9
combinational cells                               2.94         2.9
other SRAM pins                                   0.06         0.06
total                                             104.84       about 66.4
================================================  ===========  ===========

The clock pins' figure is 45.40 mW times the share of access cycles (15.3%). The gates replace buffers of the
same drive, and a gate draws less than the buffer it replaces (about 4.7 uW against 18.1 uW at SS and a 15%
enable), so the clock network stays near 2.9 mW; each gate's latch toggles with ``clk`` whether or not it is
open. The rest of the logic is release 1.4's, built again, so its figures are expected within a few
percent of release 1.4's. The target is met with about 5.6 mW to spare by the RAM gates alone.

Further savings that the analysis names but this release does not take, since the RAM gates meet the target
alone: gates on the flops that run on the free clock (4,007 flops, 5.21 mW, of which the FIR's 1,604 take 2.28
mW and the RAM wrappers' 2,101 registers 2.57 mW), and the hold buffers on scan links, which toggle in ``func``
with the data of the flops they follow but take only 0.03 mW. Half of the FIR lies in the solver channel, and
a region that held it in the stream band would save about 0.04 mW of wire, so the floorplan keeps release
1.4's. The run record *Power recovery* gives these figures.

An edge with chip enable low changes nothing at the ports, so no port-level test shows a gate that opens
too often. The project's RAM clock check simulates the bench's ``workload`` run on the RTL, counts each
macro's clock edges and requires them to equal the cycles in which its chip enable is high.

Wide-memory derivative
----------------------

Release 1.6 is revision 0x03 (ID 0x03) with eight SRAM instances instead of fifteen, for SoCs whose memory test
and repair cost grows with the number of instances. It replaces release 1.5 in the same place on the chip: the
same function, register map, ports, protocols, port timing, scan ports, outline (139.32 x 206.82 um), pin
positions and RAM clock gating, at 889 ps, and every target of section Low-power build. The RTL is release
1.5's with the patch of this section, and the layout is built again from synthesis with every signal pin placed
where release 1.4 has it, from the same table as release 1.5. Its scan chains are its own, as release 1.5's are.

Memories
~~~~~~~~

=============================  =================  ============  ==========================================  ===========================
Instances                      Macro              Size (um)     Contents                                    Replaces
=============================  =================  ============  ==========================================  ===========================
``cap_ref``                    fakeram7_256x256   33.25 x 84    reference capture, eight samples a word     ``cap_ref0`` to 3
``cap_obs``                    fakeram7_256x256   33.25 x 84    observation capture, eight samples a word   ``cap_obs0`` to 3
``spec_ref0``, 1               fakeram7_256x34    8.93 x 42     reference spectra, unchanged
``spec_obs0``, 1               fakeram7_256x34    8.93 x 42     observation spectra, unchanged
``corr``                       fakeram7_256x256   33.25 x 84    ``{corr_ref word, corr_pow word}``          ``corr_pow``, ``corr_ref``
``weight``                     fakeram_256x64     16.72 x 42    W1, W2, unchanged
=============================  =================  ============  ==========================================  ===========================

The macros total 10,581 um2 by their LEF sizes, against 10,629 um2 for release 1.5's fifteen. The
fakeram7_256x256 has no write mask, and its 522 signal pins and clock stand on one 84 um edge (M4, 0.144 um
pitch). Each 256 x 256 instance has a wrapper of its own (``orx_sram_256x256``) with release 1.5's structure:
every input registered, chip enable held low in ``shift``, read data registered and held until the next read
(so a read issued in cycle t still returns data in cycle t + 3), and release 1.5's clock gate on the registered
chip enable. The project's own model of the macro writes the whole word, as a real RAM does.

Capture word layout
~~~~~~~~~~~~~~~~~~~

Sample s of a capture (0 to 2,047, in section Capture's numbering) is lane s mod 8 of word s / 8, that is bits
32 (s mod 8) + 31 down to 32 (s mod 8), in release 1.5's 32-bit sample format. Frame f (samples 256f to
256f + 255) is therefore words 32f to 32f + 31, and the whole capture fills the RAM once.

The wrapper's write-data register is the staging register. Each sample that the capture takes is loaded into
its lane, and the write of the word is issued with the eighth sample, so the macro sees one write in every
eight samples and the capture logic holds no second wide register. Lanes that are not loaded keep their value.
A new capture, an abort and a core reset each start the lane count again at 0, so a partial word that was
staged before them is overwritten lane by lane and never written. Valid gaps in either stream only delay the
next lane. Release 1.5 wrote a 64-bit word every second sample.

Stage 0 of the forward transform reads one word for each butterfly operand: in count c of frame f it reads
word 32f + rev8(c)[7:3] and takes lane rev8(c)[2:0] of the wrapper's read register, with the lane number
delayed by the read's three cycles to meet it. Each capture RAM therefore still sees at most one access a
cycle, the butterfly gets the same operand in the same cycle as in release 1.5, and the update keeps its
25,769 cycles. The inverse transform reads the weights RAM as before.

The sequencer starts the forward transform once both captures have taken their last sample. The capture
issues the last word's write with sample 2,047 of the later stream, and the macro writes word 255 two cycles
after that sample is taken, in the cycle in which the sequencer sees the capture done. With ``auto_update``
the update starts there, the transform starts one cycle later and issues count 0 in the next, and the macro
reads word 0 four cycles after the last write. The capture's last write and the transform's first read
therefore never meet in a cycle, and they address different words.

Correlation word
~~~~~~~~~~~~~~~~

``corr`` holds, at address k, the power word of section Accumulator in bits 127 to 0 and the reference word in
bits 255 to 128. Release 1.5's accumulator read ``corr_pow`` on even counts and ``corr_ref`` on odd counts and
wrote them back the other way, so each RAM was busy in every count from 9 to 515 and a single port would need
two accesses in about 500 counts a pass. In this release the accumulator reads each bin once as a 256-bit word
and writes it back once, reads and write-backs alternating at one access a cycle. The new power sum is held
one count, so that both halves are written together from one 256-bit write word. A pass still takes 256 x 2 +
16 = 528 cycles. Frame 0 writes both halves without reading. The solver reads both halves of a bin in one
access, as it read both RAMs at one address in one cycle before.

==================  =======================================  ================================================
Counts of a pass    Request to ``corr``                      Bin
==================  =======================================  ================================================
odd, 5 to 515       read of the whole word (frames 1 to 7)   p = (count - 5) / 2 in the pass's order 0, 128,
                                                             1, 255, 2, 254 and so on
even, 10 to 520     write-back of both halves                the bin read five counts earlier; in frame 0
                                                             the same order without a read
==================  =======================================  ================================================

The wrapper's registers put each request two cycles later at the macro, so the macro reads on one cycle and
writes on the next. A pass makes 512 accesses (256 in frame 0). The reference half's new sum is added in the
write-back count from the read word, which the wrapper's read register still holds.

Floorplan
~~~~~~~~~

Release 1.4's tiers, band (y 86.2 to 118.7), outline and pins stay. In the north tier each capture stack of
two columns facing each other becomes one macro turned to its capture channel, which now has one pin face
instead of two. The FFT channel and the spectra stacks keep their places.

==================  ==============  ==============  =============================================================
Region              x (um)          y (um)          Content
==================  ==============  ==============  =============================================================
north tier          2.2 to 137.2    118.7 to 204.7  ``cap_obs`` (MY) flush with the west edge, pins east to the
                                                    observation capture channel (35.4 to 48.4); ``spec_ref0`` over
                                                    ``spec_ref1`` (MY) and ``spec_obs0`` over ``spec_obs1`` (R0)
                                                    facing the FFT channel (57.3 to 82.1), as in release 1.4; the
                                                    reference capture channel (91.0 to 103.9); ``cap_ref`` (R0)
                                                    flush with the east edge, pins west to that channel
stream band         2.2 to 137.2    86.2 to 118.7   as in release 1.4
south tier          2.2 to 137.2    2.2 to 86.2     ``weight`` (MY) at the west edge; solver and accumulator
                                                    channel (18.9 to 103.9); ``corr`` (R0) flush with the east
                                                    edge, pins west to the accumulator
==================  ==============  ==============  =============================================================

The reference pins are frozen at x 114.7 to 117.8 on the north edge, and a 33.25 um macro anywhere between
``spec_obs``'s back (x 91.0) and the east edge covers that span, so the reference nets cross ``cap_ref`` on M5
and M6 whichever way it stands. With ``cap_ref`` MY against ``spec_obs`` its channel would run along the east
edge (about x 127.5 to 137.2), with the input registers 12 to 15 um from the pins, but every stage-0 read
would then travel some 30 um further to the FFT channel. With ``cap_ref`` R0 at the east edge the input
registers stand 14 to 17 um from the pins by the x distance alone, a few um further, and the read register and
lane select sit next to ``spec_obs``, one 8.93 um macro from the FFT channel. The stage-0 read path is the longer and the busier of the
two (a 32-bit operand every other cycle against one sample a cycle into the input registers, which have 400 ps
of port budget and only the wire before them), so ``cap_ref`` stands R0. This is a written exception of this
release to section Compact derivative's rule that ``ref_*`` enters over its channel, and the release's
floorplan check holds it: every reference pin must lie over ``cap_ref``'s span, and the input registers within
20 um of their pins in a straight line. The layout gives those registers placement regions at the top of the
reference capture channel, next to the pins' corner of the macro, since without them release 1.5's placement
put them up to 56 um away. The bound is a straight line because the run record *Wide-memory derivative*
found no packing of the 33 registers in that corner that keeps every one within 20 um by Manhattan distance.

``cap_obs`` stands MY at the west edge for the same reason: its channel lies between its pins and the back of
``spec_ref``, next to the FFT channel. ``corr`` stands R0 at the east edge where ``corr_pow`` stood, and the
accumulator keeps its cells between ``corr``'s pins and the solver, under the spectra RAMs that it reads. The
solver and the accumulator share one channel from x 18.9 to 103.9, which release 1.4 split at ``corr_ref``.
Each channel is judged at placement against section Compact derivative's rule of at most 70% placed density,
and the channel in front of each 522-pin face is the new risk: 266 RAM inputs on one 84 um face, each needing
about 55 ps of hold, against 148 inputs on two faces in release 1.4's capture channels.

Clock tree
~~~~~~~~~~

Eight RAM gates take the place of release 1.5's fifteen, each hung as in section Low-power build on the net
that drives the leaf buffer nearest its macro among its wrapper's registers and sized to ICGx8DC. Insertion
delay (at most 350 ps) and skew (at most 80 ps) at SS hold over every flop and SRAM clock pin, and the clock
report lists each macro's and each gate's arrival at SS and FF. Hold between the macros and the flops is
closed at both corners. A hold miss that the layout's stages leave on a scan hop is mended at its cause (chain
order, spare placement or the hop's clocks) rather than by the post-route stage's margins.

Expected power
~~~~~~~~~~~~~~

The sign-off adds the specification's 3 mW for each SRAM instance, so the fixed part falls from 45 to 24 mW.
That follows from counting per instance, not from a modeled saving: a 256 x 256 macro would draw more per
access than a 256 x 64 in a real memory. Each macro's Liberty gives its clock pin the same energy an edge
whatever its size (1.345 pJ), so the clock pins' power follows the number of accesses. Per capture, each
stream's RAM takes 256 writes instead of 1,024, and the correlation RAM one access per bin read or write-back
instead of two RAMs each busy in every count.

================================================  ===========  ===============
Group                                             Release 1.5  Expected
================================================  ===========  ===============
SRAMs, the specification's estimate (3 mW each)   45.00        24.00
SRAMs, clock pins                                 6.94         about 6.5
SRAMs, leakage (0.129 mW each)                    1.93         1.03
logic: sequential, clock network, combinational   12.19        about 12.5
total                                             66.06        about 44
================================================  ===========  ===============

The 24 mW and the total rest on the per-instance estimate; they are not a saving that a real memory would show.

Release 1.7
-----------

Release 1.7 is release 1.6 with the FIR's swap mended. Releases 1.0 to 1.6 copy g and q into the active set
and the multiplier coefficients as the shadow set holds them, so a swap in the cycle after a shadow write
takes h1 and h2 with the write but g and q without it. A swap can fall in that cycle in two ways
(*TEABERRY-ORX interface*, section Requests that meet). With ``CTRL.auto_swap`` set, an APB write whose core access falls in
the cycle in which the automatic swap is judged is taken. A ``CMD`` write of abort and swap together, judged
in a load cycle in which the sequencer writes a tap word, stops the update, and its swap acts in the cycle
after that write. In either case the FIR then applies taps other than those that ``ACTIVE`` reads back until
the next swap. Release 1.7 forms g and q for such a swap as section Taps gives, which is its one RTL change,
in ``orx_fir``. ``ID`` (0x03), the part number, ``TAP_PAIRS`` and every other register and port are those of
release 1.6.

The layout is built again from synthesis with release 1.6's floorplan, settings and constraints, in release
1.4's outline and with release 1.4's pins (``make GRADE=swapfix``). Its scan chains are its own, as the
chains of every new layout are.

The bench adds to run ``swaps`` a shadow write moved a clk cycle at a time against the end of an update with
``CTRL.auto_swap`` set (progress lines ``swaps: shadow write sweep``). It brackets and bisects the offset at
which the write meets the automatic swap, since that offset depends on the pclk phase and on the simulator,
and then writes at the three consecutive offsets around it: refused, swapped in, taken after the swap. It
fails on release 1.6's RTL (``make swapfix-bench-fails``). A
property on ``orx_fir`` (``make swapfix-fir-taps``) proves by induction from the core reset that the active
set's g and q always equal those formed from its h1 and h2 and that the multiplier coefficients equal them
outside bypass. It fails on release 1.6's FIR (``make swapfix-fir-taps-fails``).

Formal properties
-----------------

Four outcomes in *TEABERRY-ORX interface* (section Requests that meet) can't be placed from the ports, so
they are proved on the unit that owns the resource. A checker is bound into the unit, and SymbiYosys with
the Z3 solver proves it from the core reset by k-induction, so the outcome holds in every cycle. For the
proof the unit's clock gates become enables on ``clk``, ``scan_en`` is held at 0 and every other input of
the unit is free. Each set also has a cover that reaches the meeting. ``make properties`` runs the proofs
and covers, and ``make properties-fails`` shows each property failing on a copy of the RTL that breaks its
outcome.

=======================================  =================  ==============================================
Case                                     Unit               Outcome proved
=======================================  =================  ==============================================
automatic swap and swap command          ``orx_sequencer``  one swap, one ``swap_done``, ``active_set``
                                                            toggled once
W1C write to IRQ_STATUS and an event     ``orx_regs_core``  the event's bit set, other written bits cleared
SATURATION write and a saturated sample  ``orx_regs_core``  the count restarts at 0
update longer than 65,535 cycles         ``orx_sequencer``  UPDATE_CYCLES reads 65535
=======================================  =================  ==============================================

Revision 0x02 extends the irq_status set in the patched copy, and ``make functional-eco-properties`` proves
every set there. ``make functional-eco-properties-fails`` shows the irq_status set failing on four wrong copies
of the patched RTL: release 1.0's order of clear and set, a clearing write that wins over a saturated sample
for bit 4 only, a saturated sample that cancels the clearing write of the other bits, and bit 4 set only for
the samples that ``SATURATION`` counts.

=========================================  =================  ============================================
Case in revision 0x02                      Unit               Outcome proved
=========================================  =================  ============================================
W1C write clearing bit 4 and a saturated   ``orx_regs_core``  bit 4 set, the other written bits cleared
sample
saturated sample not counted (ceiling, or  ``orx_regs_core``  bit 4 set
SATURATION write in its cycle)
SATURATION write                           ``orx_regs_core``  IRQ_STATUS unchanged but for the events of
                                                              its cycle
=========================================  =================  ============================================

Revision 0x03 extends the irq_status set again, in the copy that ``metal_eco/`` patches, to bit 5 and to
``IRQ_ENABLE``: every cycle's value of both registers, bit 5 after a flagged sample, the meeting of a clearing
write and a flagged sample, and both registers after a core reset, with covers for the meeting, for a flagged
sample with the register file's clock gate closed and for a reset with bit 5 set. ``make metal-eco-properties``
proves every set there, and ``make metal-eco-properties-fails`` shows the set failing on ten wrong copies: the
four of revision 0x02, a clearing write that wins over a flagged sample, bit 5 not cleared by its write, bit 5
on the register file's gated clock, the enable taken from bit 4, and each of the two registers held through
reset. The flag's comparison in ``teaberry_orx`` and the read multiplexer's bit 5 are outside the unit and are
left to the bench.

The write in the two register cases is the core half's access stage, so the APB half and the crossing are
not part of these proofs. The UPDATE_CYCLES cover and its failing copy start in the inverse phase of an
update with 65,530 cycles counted, with the transform's done input held low, because a bounded run can't
reach that count from reset. In the complete block an update takes about 25,800 cycles, so the limit is
reached only at the unit's boundary.
