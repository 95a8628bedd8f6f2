TEABERRY-ORX design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements
and the plan. They worked concrete cases through it and reported faults that they could show. A second reading
of the plan added cases 13 to 15. Cases 31 onward come from a reading of the specification's section on the
compact derivative before its first placement. Each finding was fixed in the plan or the specification, and
each has the test or run below. Bench runs are named by their ``+test`` argument.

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

Revision 0x03
-------------

The plan of revision 0x03 (the observation headroom interrupt of release 1.3, a metal-only ECO on the routed
database of release 1.2) was reviewed in the same way, from the requirements, the specification and the
interface alone. Cases 23 to 30 are its findings.

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
23     The flag's net runs from the stream band at the   moderate  The ECO takes each gate's spare nearest the      the ECO's sign-off (slew, capacitance and
       west edge to the register file at the south                 cells that it connects, so the status gate       setup at SS on every new net), and the
       edge, east of the cap_obs column, about 100 to              stands halfway between the flag and the          stage's wire report (no new or tapped net
       200 um. At 0.173 fF/um, ASAP7's average signal              register file, and no new wire spans more than   spans more than 56 um)
       wire, 133 um is 23 fF, where a spare RVT SDFHx1             56 um. The register file stands at y 80 to 102
       alone has a 334 ps transition at SS, over the               um, not at the south edge. Spare buffers stay
       library's 320 ps. At 200 um RVT, LVT and SLVT               free for the repair stage.
       give about 500, 410 and 350 ps, and a metal-only
       ECO has no repair step to add a buffer.
24     Section Revision 0x03 gives the ECO no targets.   moderate  The specification (section Metal-only ECO)       the ECO's sign-off (frozen check of cells,
       Nothing stated fails a run that adds buffers, as            states the targets: no cell added, removed,      places, base layers and clock tree, goals,
       the post-route repair of revision 0x02 may, or              moved or resized, the layers above M7 kept,      equivalence with the resynthesized RTL of
       that moves or resizes a cell, although a                    rerouted nets at most twice the plan's 57.       revision 0x03, crossings, hold at FF), and
       metal-only ECO may change only routing and the              The configuration holds them. The spare flops    the physical report's list of spares used
       spare cells' connections. The flops' names, the             keep their names, and equivalence pairs them
       equivalence run and the crossing bound on the               with the RTL's registers. The new registers are
       two new register flops are not stated either.               on clk alone, so no crossing bound applies.
25     The formal sets cover bits 0 to 4 only. A copy    moderate  The irq_status set covers bit 5 and the          ``make metal-eco-properties`` and
       in which a clearing write on edge n + 2 wins                enable, with covers for the meeting, an event    ``metal-eco-properties-fails`` (ten wrong
       over the flag, or in which the flag ignores                 with the gate closed and a reset with bit 5      copies); bench ``registers`` (one sample
       obs_valid_q, passes every listed proof.                     set. The flag's comparison and its obs_valid_q   swept cycle by cycle across a clearing write,
                                                                   gating are outside the unit and are left to      samples with obs_valid low)
                                                                   the bench.
26     After an update the taps scale the observation    moderate  The interface (section Registers) states that a  none at the ports: it is guidance for the
       to the reference level. A handler that halves               gain step scales the corrected stream by the     firmware, and the bench's update runs show
       the observation gain leaves the corrected                   same step until the next update, and that the    the taps following the levels that they are
       stream, on which the DPD engine adapts, 6.02 dB             handler starts a capture and an update once the  given
       low until the next update, and the interface                new gain reaches the ports.
       does not say so.
27     For bit 5 the handler acts on the gain and then   minor     The interface gives bit 5 the sequence of bit    bench ``registers`` (peaks in every cycle keep
       writes 1. Samples at the old gain that are still            4, and says to act once when both bits are       bit 5 and irq set through clearing writes)
       in the receiver reach the ports after that                  set.
       write, set the bit again and raise irq, so the
       gain is lowered twice. A peak that sets bits 4
       and 5 together also gives two steps.
28     Half of full scale is 6.02 dB below it, not 6     minor     The threshold is stated as half of full scale    bench ``registers`` (16,383, 16,384, -16,384,
       dB. The values 16,384 to 16,422 and -16,385 to              (6.02 dB), with the values given.                -16,385 and full scale, on I and on Q)
       -16,422 set the bit with 6.00 to 6.02 dB of
       headroom, so a check written from less than 6 dB
       fails on them.
29     The interface keeps the scan chains as in         minor     The specification refers to release 1.2's        scan shift through every chain of the ECO's
       revision 0x02, which has two layouts. Chain 4               chains and states that the spare flops keep      netlist, and ``metal-chain-order`` (chains
       holds 1,239 flops in release 1.1, and chains 0              their places, lengths and polarity.              equal release 1.2's flop by flop)
       to 6 hold 1,246 or 1,247 in release 1.2, with
       the spare flops.
30     A 7 by 10 grid has 70 points, but the             minor     The specification states that the groups stand   the physical report's list of every group,
       specification counts 68 spare groups. The 612               on the first 68 points, row by row from the      its place and its cells used and free
       cells (68 x 9) and the chains (8,727 flops, five            south-west corner, so the northern row holds
       of 1,247 and two of 1,246) agree with 68, so two            five.
       points have no group, and the specification does
       not say which.
31     Section Outline sizes the core from 6,861 um2 of  moderate  Take the cell area from the resynthesized        synthesis area report of revision 0x03 at 889
       cells, release 1.0's frozen figure, but the                 netlist's area report, with the units summing    ps (units against the total), the floorplan
       section's own units sum to 7,005 um2, and the               to it. Fix the core at 135.0 by 202.5 um by the  check of the compact layout (die area,
       band's 52% implies about 77 more of top-level               28,900 um2 limit, state the starting             starting utilization)
       cells. At 64% and 1.5:1 that needs a die of                 utilization that results (64.8% at 7,082 um2),
       29,036 to 29,160 um2, over the 28,900 limit. The            and derive the later utilizations from it.
       135.0 by 202.5 um core starts at 64.5 to 64.8%,
       not 63.98%.
32     The free areas include the macros' 1.08 um        moderate  Give each region's free area net of halos and    the floorplan check of the compact layout
       halos. Net of them the north tier has 3,394 um2,            pin-face keep-outs, with each capture channel    (density by region), global route overflow,
       not 3,956, and stands at 56%, not 48%. The FFT              as a region of its own. Set the limits at no     the placed density map
       channel is at 55%, not under 50%. Each capture              global-route overflow and at most 70% placed
       channel keeps 8.4 of its 10.6 um and holds about            density in every channel. If a capture channel
       417 um2 of cells at 57%, or 65% once room for               misses them, give each capture channel 1 um of
       five HB1xp67 an input (0.5 um a face) is kept.              the FFT channel's width, which puts the three
       The placement is judged for overflow with no                north channels at 58 to 62% with their
       limit stated.                                               keep-outs.
33     Release 1.2's 7 by 10 spare grid puts 32 of its   moderate  A group whose grid point falls in a macro takes  the floorplan check of the compact layout
       68 points on the compact core inside a macro or             the nearest free sites outside it, its halo and  (spare groups against macros, halos and
       its halo: 22 of the 26 in the north tier (all               the pin-face keep-outs. The physical report      keep-outs), the physical report's list of
       but the FFT channel's column at x 69.7) and 10              lists each group's place, and the floorplan      groups
       in the south tier. Moved to the nearest free                check fails on a spare inside a halo or
       row, 28 of them land beside a macro's pin face              keep-out.
       in its hold-buffer keep-out, and the observation
       capture channel takes 8 groups.
34     The accumulator leaves the band for the south     moderate  Place RAM B (spec_ref1, spec_obs1) in the south  placed timing at SS of the compact layout
       tier, and the section does not say which macro              place of each stack, 44 um nearer the            (cross-spectrum multiply stage 1, spectra
       of each spectra stack is RAM B. Listed like                 accumulator, and state the north-south order of  wrapper inputs), sign-off setup at SS
       cap_ref1, which the clock section calls the                 every stack. Add the spectra reads into the
       farthest sink, spec_ref1 and spec_obs1 are the              accumulator and the accumulator's spectra
       north ones (y 162.7 to 204.7). Their read                   addresses to the placed timing at SS, with
       registers then stand 81 um from the accumulator             slack of 0 or more required before the tree is
       channel at the nearest and 160 to 185 um from               built.
       its centre. Stage 1 of the cross-spectrum
       multiply met with 20.7 ps in release 1.1, and
       100 um of the kit's average signal wire (32.3
       ohm and 0.173 fF a um) adds an RC delay of 28
       ps.
35     The section keeps release 1.3's scan, and the     moderate  The specification states release 1.4's own       the scan shift through every chain of the
       interface keeps revision 0x02's chain lengths               chains: lengths from its stitch (six of 1,247,   compact netlist with the stitch's lengths,
       and order, but neither can hold. Resynthesized              one of 1,248 and 84 on chain 7), order by        sign-off shift mode
       revision 0x03 has 8,746 registers, 8,662 on clk,            location, polarity as before. The interface
       and with 68 spare flops chains 0 to 6 hold                  names release 1.4 and says that its chains
       8,730: six of 1,247 and one of 1,248, against               differ from release 1.3's, so release 1.3's
       1,246 or 1,247. The stitch by location on the               patterns do not apply.
       new placement also gives a new order.
36     Sections Data flow and Floorplan of the           minor     Name spec_obs1 and spec_ref1 as the source of    placed timing at SS (load-phase paths into
       derivative load the shadow taps from weight and             the tap loads in both places, and count the      the shadow set), bench ``workload`` (taps
       count a tap-load route from weight among the                route from the FFT channel to the FIR's shadow   against the model)
       band's routes. Sections Taps, Update sequence               set among the band's routes.
       and Memories take the taps from spectra RAM B
       (h1 in spec_obs1, h2 in spec_ref1), so that
       route runs from the north tier's FFT channel
       into the band.
37     The 33 ref_* pins are given the reference         minor     Keep ref_* over the reference capture channel,   the floorplan check of the compact layout
       capture channel's x 109.9 to 120.4 (10.5 um). At            so that the pins and their input registers stay  (pin span and pitch), sign-off port budgets
       ten M5 tracks (0.48 um) they need 15.4 um, so               in the channel that they feed, and state the     and skew at port registers
       the group fits that span only at six tracks.                pitch: the pin placer packs each group at two
                                                                   tracks (0.096 um), so they take about 3.2 um.
38     The section says every other target holds, but    minor     Section Outline states that release 1.4          the compact sign-off configuration (outline
       the requirements set the outline at RTL freeze              replaces the 54% start and the 34,420 um2        limit), the floorplan check of the compact
       by a starting utilization of 54%, and section               outline by its own start and the 28,900 um2      layout
       Floorplan makes 34,420 um2 a limit that every               limit, its only change of target. Section
       later layout keeps. Release 1.4 starts at 64% in            Floorplan limits its rule to releases 1.0 to
       an outline of its own, and neither departure is             1.3.
       stated.
39     The farthest sink, cap_ref1, is given as about    minor     About 222 um.                                    the clock report (arrival at each macro)
       230 um from the clk pin. Its pins face west at x
       120.4, so none is farther than 120.4 + 101.3 =
       221.7 um, and the farthest flops, at the north
       end of the reference channel and the south end
       of the accumulator channel, are about 221 um
       away.
=====  ================================================  ========  ===============================================  =============================================

Low-power build
---------------

The plan of release 1.5 (the clock gates in front of the 15 SRAMs) was read in the same way before the RTL
change, from the requirements, the specification, the RAM wrappers, the clock tree scripts and the figures of
release 1.4's sign-off. Cases 40 to 46 are its findings.

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
40     Section Clocks, resets and modes still says that  minor     Limit the rule in section Clocks, resets and     four-state reset simulation of release 1.5's
       every functional clock-gate enable includes the             modes to gates with flops behind them, and name  final netlist, gatesim from random starts and
       synchronized reset, so that each gate is open in            the RAM gates as the exception with the reason.  all ones, bench ``core_reset``
       every reset cycle (the fix of case 3). The 15               Say that a macro can take the access already
       RAM gates take ``macro_ce`` alone, and section              registered when reset first acts.
       Low-power build quotes the rule as covering only
       gates in front of flops. Its claim that the
       macros see no edge in reset is also wrong at the
       first reset edge: ``ce_q`` still holds the last
       request there, so a correlation RAM in mid-pass
       takes one more access, as in release 1.4.
41     Section Modes says every gate has its test        minor     State in section Modes and in the integration    signoff timing in shift (check_setup clean,
       enable on ``scan_en``, and the integration notes            notes that the 15 RAM gates stay closed in       SRAM pins without a clock), scan shift
       (Scan test) say ``scan_en`` opens every clock               shift, and that shift mode therefore times no    simulation through every chain
       gate in shift. The RAM gates have SE tied low               SRAM pin and the shift clock figures leave the
       and stay closed. With ``scan_en`` at 1 by case              SRAM clock pins out.
       analysis, OpenSTA carries the constant through
       the gate: on a netlist of one ICGx1_ASAP7_75t_R
       and one fakeram_256x64, ``u_macro/addr_in[0]``
       has no path and ``rd_out`` is unclocked, but is
       timed with ``scan_en`` at 0. So in shift no
       macro pin is timed, where release 1.4 timed all
       of them.
42     The section calls release 1.5 a drop-in           moderate  State that release 1.5's chains are its own      scan shift simulation through every chain of
       replacement for release 1.4, but its layout is              (same ports, clocks and polarity, lengths and    release 1.5's final netlist, with the traced
       synthesized, placed and stitched again, so the              order from its stitch) and that release 1.4's    lengths written to the integration notes
       chains take a new order by location. The                    patterns do not apply. Add release 1.5 to the
       interface says release 1.4's own stitch made                interface and the integration notes with its
       release 1.3's scan patterns useless, and nothing            chain lengths.
       says the same of release 1.5: a test program for
       release 1.4 would fail on it while the section
       promises a drop-in part.
43     Figures that their sources contradict. ICGx1      minor     Give 220 ps at TT and 385 ps at SS for ICGx1,    clock report at SS and FF (gate rows, gate to
       (RVT) into 25 fF at TT is given about 80 ps of              the ICGx8DC's area and pin load, and 88,582      SRAM delay), signoff clock-pin slew at TT,
       slew; its Liberty gives 220 ps and 113 ps of                access cycles. The expected power stands: the    signoff power
       delay at 20 ps in, and 385 ps at SS, above the              gate draws about 4.7 uW against the buffer's
       fakeram's 227 ps limit (the flow comment repeats            18.1 uW at 15% enable at SS.
       80 ps). ICGx8DC_SL is called a buffer of about
       the same size, but it has 0.700 um2 against
       BUFx12f's 0.262, and its CLK pin loads each
       branch net with 5.9 fF against 2.3 fF at SS. The
       access cycles sum to 88,582, not 88,580.
44     The enable budget says ``ce_q`` and the gate      minor     Budget the enable as 889 ps less 27 ps of        signoff gating setup and hold in func at SS
       hang on the same net. The flow hangs the gate's             uncertainty, the gate's clock lead,              and FF, clock report listing each gate's CLK
       CLK on the input net of the leaf buffer nearest             clock-to-output, the NOR of QN and ``scan_en``   arrival and its lead on the SRAM pin
       the macro among all the wrapper's flops, while              (SDFH has no Q) and 70 ps of setup, and hold as
       ``ce_q`` hangs on a leaf buffer's output, which             clock-to-output plus the lead against the
       may be another leaf. The gate is clocked one                gate's hold time.
       leaf buffer (about 26 ps at SS) plus any spread
       between leaves ahead of ``ce_q``. That helps
       hold but is missing from the setup budget, as is
       the ICGx8DC_SL's ENA setup of 70 ps at SS. About
       600 ps remain.
45     An edge with chip enable low changes nothing at   minor     A check of the project simulates the             the RAM clock check (``make ram-clock-check``)
       the ports, so one gate left open (for example               ``workload`` run on the RTL and requires each    on release 1.5's RTL, and its failing copy
       its enable tied high for ``weight`` in the RTL              macro's clock edges to equal the cycles with     with one gate's enable tied high
       patch) passes the bench, gatesim and                        its chip enable high, and fails on a copy with
       equivalence, mutants set it aside, and the clock            one gate open. The section states the rule.
       report checks only that a gate drives each pin.
       It costs 3.03 mW less 0.04, which puts the
       expected 66.4 mW at 69.4 mW, under the 72 mW
       target. No check shows that each macro is
       clocked only in its access cycles.
46     The section cites the project's power recovery    minor     Write the notes as a run record that names the   the run record, with each figure naming its
       notes twice, for the power by unit and cell                 sign-off run of release 1.4 that it read         run
       class, the further savings and the FIR's                    (power/instances.tsv by unit and class), or
       placement. No document of that title is in doc/             take the references out.
       or runs/ (only the specification contains the
       phrase), so those figures can't be traced to a
       run.
=====  ================================================  ========  ===============================================  =============================================

Wide-memory derivative
----------------------

The plan of release 1.6 (eight SRAMs in place of fifteen, with the capture and correlation RAMs widened to 256
bits and the accumulator changed to match) was read in the same way before the RTL change, from the
requirements, the plan, the specification, the RTL of release 1.5 and the kit's abstracts, through ordinary
operation, limits, mode changes and the budgets. Cases 47 to 49 are its findings, each checked against the RTL
and the pin table. No requirement was eased.

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
47     The plan merged corr_pow and corr_ref into one    serious   The accumulator reads each bin once as a         bench workload and solver runs bit-exact
       256 x 256 RAM on the claim that the accumulator             256-bit word and writes it back once, reads and  against the model on release 1.6; the formal
       accesses them together. It reads corr_pow on                write-backs alternating at one access a cycle,   correlation access check (make
       even counts and corr_ref on odd counts and                  with the power half's new sum held one count so  wideram-corr-access), seen to fail on release
       writes them back the other way, each busy in                that both halves are written together. The pass  1.5's accumulator
       every count from 9 to 515, with one shared                  stays at 528 cycles.
       128-bit write-data register. In frame 1, count
       10, corr_pow is read at bin 255 while corr_ref
       is written at bin 0: a single-port macro would
       need two accesses in one cycle, about 500 times
       a pass, and in frame 0 the second half-word
       write (no write mask) would destroy the first.
48     The frozen reference pins stand at x 114.7 to     moderate  The reference nets cross cap_ref on M5 and M6    release 1.6's floorplan check with the
       117.8 on the north edge. A 33.25 um capture                 to input registers 14 to 17 um away, as a        exception, and its failing copy with a pin
       macro anywhere between spec_obs's back (x 91.0)             written exception of this release that its       moved off the macro's span; placed density by
       and the east edge covers x 103.9 to 126.4, so               floorplan check holds. cap_ref stands R0 at the  region; input slack of ref_* at SS in the
       every reference pin stands over the macro,                  east edge, chosen by the stage-0 read path. The  sign-off
       release 1.4's floorplan rule that ref_* enters              wrapper's write-data register is the staging
       over its channel fails for all 33 pins, and the             register, so that the capture channel stays
       input registers can't be within 10 um of their              under 70%.
       pins.
49     The plan gave the gates' being hung after the     minor     The claim is removed. The skew pair is traced    clock report of release 1.6 at SS and FF with
       tree as the cause of release 1.5's skew rise                on release 1.5's tree first, and release 1.5's   each macro's and gate's arrival; the run
       (25.7 to 49.8 ps). Release 1.5's run record                 way of hanging the gates is kept unless the      record of the trace with the pair's paths
       names two flops as the extreme sinks and says               trace shows it to be the cause.                  before and after
       the cause was not traced, and its clock-tree
       hook hangs the gates after the tree because the
       tree builder would otherwise put each gate and
       macro on a branch of its own.
=====  ================================================  ========  ===============================================  =============================================

Checked and left as they were: the macro area (10,581 against 10,629 um2 by LEF), the 256 x 256 macro's pins
(522 signal pins and the clock on the west edge, M4, 0.144 um pitch, no write mask) and its Liberty, whose
timing and clock-pin energy equal the 256 x 64's, the word and frame mapping, stage 0 reading one word a cycle
for each stream with the lane taken after the read register, the spare cycles between the last capture write
and the first stage-0 read, abort and restart at lane 0, the solver reading both words at one address in one
cycle, the fit of 84 um macros in the 86 um north tier and the 84 um south tier, the capture channels at about
46 to 51% with staging in the wrapper, the pin-face keep-outs (sized by each macro's input count, about 2.0 um
for a 256 x 256 face against 1.1 um for a 256 x 64), about 44 mW expected power, the power table covering all
eight instances, and the update (25,769 cycles) and latency (8 cycles) unchanged.

Release 1.7
-----------

Case 50 is a fault of the FIR's swap that every release from 1.0 to 1.6 carries and release 1.7 mends
(*TEABERRY-ORX specification*, section Release 1.7).

=====  ================================================  ========  ===============================================  =============================================
Case   Failing case                                      Severity  Fix                                              Test or run
=====  ================================================  ========  ===============================================  =============================================
50     With ``CTRL.auto_swap`` set, the load phase ends  serious   A swap in the cycle after a shadow write takes   bench ``swaps`` (a shadow write swept clk
       in cycle L and the automatic swap is judged in              g and q formed from the h1 and h2 that the       edge by clk edge across the end of an update
       L + 1, in which ``STATUS.phase`` reads 0. An APB            shadow set holds, so it copies the shadow set    with ``auto_swap`` set), which fails on
       write of ``SHADOW`` whose core access falls in              with the write, g and q included, and the        release 1.6's RTL, and
       L + 1 is taken without ``pslverr``. The shadow              active set always holds one set. This is         ``make swapfix-fir-taps`` (the active set's g
       set stores its h1 or h2 word at the edge that               release 1.7's one RTL change, in ``orx_fir``.    and q always equal those formed from its h1
       ends L + 1 and forms its g and q at the edge                                                                 and h2, and the multiplier coefficients equal
       that ends L + 2. The swap, registered at the                                                                 them outside bypass), which fails on
       edge that ends L + 1, copies at the edge that                                                                release 1.6's FIR
       ends L + 2 the new h1 and h2 but the old g and q                                                             (``make swapfix-fir-taps-fails``)
       into the active set and the multiplier
       coefficients. ``ACTIVE`` and ``SHADOW`` read
       back the written word, while the corrected
       stream uses the loaded tap's g and q until the
       next swap. A ``CMD`` write of abort and swap,
       judged in a load cycle in which the sequencer
       writes a tap word, meets that write the same
       way. Releases 1.0 to 1.6 carry the fault.
=====  ================================================  ========  ===============================================  =============================================
