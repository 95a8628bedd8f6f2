TEABERRY-ORX design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could show.
A second reading of the plan added cases 13 to 15. Each finding was fixed in the plan or the specification,
and each has the test or run below. Bench runs are named by their ``+test`` argument.

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
1      Solving toward zero zeroes every bin that a       serious   Regularize toward a target weight pair, not      bench ``identity`` (perfect receiver keeps
       band-limited capture doesn't excite, and the                toward zero (see case 13 for the target).        the identity taps within their LSB) and
       truncated inverse spreads the zeros into every                                                               ``workload`` (known imbalance corrected to
       tap (a perfect receiver loses 10.8 dB in band).                                                              the model's taps)
2      A one-sided carrier makes abs(C)^2 = P+ P-, and   serious   Lambda at least one LSB after the bin's shift,   bench ``solver`` (one-sided carrier,
       rounding can make det negative, so the bin was              added before the shift; a bin with det within    LAMBDA 0 and 1, zero capture),
       zeroed and the carrier lost.                                64 (a + d) of zero falls back and is counted.    SINGULAR_BINS read back
3      A synchronous reset never reaches flops behind    serious   Every functional gate enable includes its        four-state reset simulation, gate-level
       a closed clock gate, so irq is unknown after                domain's synchronized reset.                     simulation from random starts, bench
       reset.                                                                                                       ``registers`` (every register read in the
                                                                                                                    first cycle after reset)
4      irq and the core-in-reset indication cross into   serious   Two listed synchronizer crossings into pclk;     bench ``core_reset`` (core reset during an
       pclk unsynchronized, and an APB read waits                  while the flag is set every transfer ends with   APB transfer), signoff crossings
       forever during a core reset.                                PSLVERR and read data 0.
5      With both resets at minimum length the core half  moderate  The core half acts only on a request rise seen   bench ``both_resets`` (minimum lengths from
       leaves reset first and performs a stale request.            low since its own reset; rst_n at least 34       a random state, and in each cycle of a
                                                                   clk cycles.                                      transfer)
6      Read as written, the cycle table accumulates      moderate  The order is per frame: forward pair f, then     bench ``workload`` bit-exact against the
       only frame 7, eight times.                                  pass f.                                          model; FIGURE update_cycles
7      A stimulus periodic in 256 samples makes every    moderate  The specification states the limitation;         bench ``periodic`` against the model, with
       bin singular, so a tone bench passes or fails               estimation runs use random band-limited          the outcome recorded
       on the stimulus alone.                                      traffic.
8      The accumulator column holds 7,000 cells at       serious   corr_ref moves west, and the accumulator gets    trial placement density map and layout
       about 77% local density.                                    30 um (about 46%).                               picture; floorplan check script
9      IR drop at 3 W/mm2 extrapolates to 5.1% point-    serious   Pads fed as points of the M9 straps under them,  power-grid analysis on the floorplan
       fed and 2.4% pad-fed, over 2%; the plan took 2%             mesh sized for 1.6% at SS, grid check before     before placement; signoff ir at every
       at 0.7 V.                                                   placement, 35 um pitch requested if needed.      full run
10     The north tier overlapped the stream band by      moderate  North tier 135 to 221 um, stream band 86 to      floorplan check script (overlap, tiers)
       2 um.                                                       135 um; edge macros from the core's edges.
11     The 750 ps logic budget left out skew and clock   moderate  650 ps of logic a stage.                         placed timing at SS within 5% of the
       OCV.                                                                                                         period
12     The flow SDC left scan_en free at 889 ps, so      moderate  The flow SDC cuts setup only from scan_en,       CI flow through global placement (no
       every SE pin fails setup or is unconstrained;               test_mode and scan_in and to scan_out; scan_out  unconstrained endpoint); signoff shift
       scan_out has no func budget.                                is gated by test_mode.                           mode
13     With identity weights in unexcited bins, a flat   serious   Regularize toward one flat weight pair: the      bench ``flatgain`` (y = x/2 and y = -x,
       receiver y = x/2 with a carrier in abs(k) <= 64             same 2x2 system solved once on the correlations  carrier in abs(k) <= 64)
       gets a FIR gain of 2.14 at k = 0 and 1.50 at                summed over all bins gives the target of every
       k = 64 instead of 2, and y = -x gets about 0 at             bin.
       the band edge.
14     Counting each stream's samples from the start     moderate  Free-running sample counters from the end of     bench ``capture_delay`` (different valid gaps
       command makes the alignment depend on the cycle             core reset; the two captures start at sample     and sample counts before the start,
       of the start when the valid gaps differ, so the             numbers that differ by CAPTURE_DELAY;            CAPTURE_START and taps against the model)
       main tap can move by one sample.                            CAPTURE_START reports them.
15     The singular fallback zeroes W1 in the mirror     serious   In a singular bin, fix the weaker side's weight  bench ``solver`` (one-sided carrier,
       bins of a one-sided carrier, so the centre tap              at its target and solve the stronger side's      y = x + 0.1 conj(x))
       drops to 0.75 and the image is not corrected.               equation alone.
=====  ================================================  ========  ===============================================  =============================================

Revision 0x02
-------------

The plan of revision 0x02 (the saturation interrupt of release 1.1) was reviewed in the same way, from the
requirements, the specification and the interface alone. Cases 16 to 22 are its findings.

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
16     The bit shows clipping of the corrected stream,   serious   None in the design: the change defines the bit   bench ``registers`` (full-scale samples on
       not of the observation: with identity taps a                on the corrected stream. The interface states    the identity taps leave bit 4 and
       full-scale observation passes unchanged and                 what it reports and what it does not, and        SATURATION at 0)
       never sets it, and after an update the                      gives the firmware's handling.
       corrected level follows the reference.
17     The two new meets (a clearing write and a         moderate  The irq_status property covers bit 4 in the      ``make functional-eco-properties`` and
       SATURATION write, each with a saturated sample)             patched copy, with covers and four wrong         ``functional-eco-properties-fails``; bench
       had no proof, and a bit set from the count's                copies.                                          ``registers`` (one sample swept cycle by
       enable would pass the listed proofs.                                                                         cycle across each write), ``swaps``
                                                                                                                    (ceiling)
18     Which samples set the bit was unstated: samples   moderate  The interface states that only samples that      bench ``registers`` (bit 4 stays 0 through
       in flight when bypass changes, and cycles with              leave with ``cor_valid`` high and saturated      cycles without samples), ``swaps`` (bypass,
       ``cor_valid`` low.                                          set it, and that bypass changes between two      SATURATION against the checker's count)
                                                                   samples.
19     A status level shorter than three pclk cycles     minor     The interface states that such a change may or   none beyond the bench's irq checks, which
       may not reach irq, and bit 4 makes that                     may not reach ``irq``.                           allow three pclk cycles
       routine.
20     The firmware's handling was not given, and a      minor     The interface gives the sequence: disable,       bench ``registers`` (with every cycle
       handler that only clears the bit is entered                 act, wait, clear, enable.                        saturating, a clearing write leaves bit 4
       again while clipping goes on.                                                                                and irq set)
21     "Chains 0 to 6 are longer" cannot hold for two    minor     The specification names chain 4 and its length   scan shift through every chain of the ECO's
       flops; chain, polarity, clock net and fill                  (1,239), the clock leaf nets and the fill; the   netlist with the stage's chain lengths;
       handling were not stated.                                   chain gained two inverting flops, so its         sign-off shift mode at FF; the frozen check
                                                                   polarity is kept.
22     If the register file's clock gate opened only     minor     The gate already opens for every saturated       bench ``registers`` (one saturated sample
       on events and accesses, a lone clip would set               sample (the SATURATION count), and core_irq is   with the APB idle raises irq within three
       bit 4 and never raise irq.                                  on the free-running clk; the specification       pclk cycles)
                                                                   says so.
=====  ================================================  ========  ===============================================  =============================================

Speed grade
-----------

The 1.2288 GHz grade of release 1.2 changes no unit, memory access, pipeline stage or register: every class of
path that would miss at 813.8 ps closes in synthesis and layout (*TEABERRY-ORX specification*, section Speed
grade). It therefore had no review round of its own, and the cases above cover it as they cover release 1.1.
