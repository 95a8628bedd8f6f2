TEABERRY-ORX releases
=====================

TEABERRY-ORX is one design in eight releases. Release 1.0 is the block at 1.125 GHz (889 ps). Release 1.1,
revision 0x02, is a functional ECO on release 1.0's routed database. Release 1.2 is the 1.2288 GHz speed grade
of release 1.1, and release 1.3, revision 0x03, is a metal-only ECO on release 1.2. Release 1.4 is the compact
derivative of revision 0x03 at 889 ps, release 1.5 its low-power build, and release 1.6 its wide-memory
derivative with eight SRAMs. Release 1.7 is release 1.6 with the FIR's swap mended. Releases 1.0, 1.1 and 1.4
to 1.7 are signed off, and releases 1.2 and 1.3 are not. The README sets the targets of releases 1.0, 1.1 and
1.5 to 1.7 side by side; the table below holds every release.

======================================  =============  =============  =============  =============  =============  =============  =============  =============
Target                                  Release 1.0    Release 1.1    Release 1.2    Release 1.3    Release 1.4    Release 1.5    Release 1.6    Release 1.7
======================================  =============  =============  =============  =============  =============  =============  =============  =============
update cycles, at most 48,000           25,769         25,769         25,769         25,769         25,769         25,769         25,769         25,769
stream latency, at most 10 cycles       8              8              8              8              8              8              8              8
stream rate, valid every cycle, 100%    100%           100%           100%           100%           100%           100%           100%           100%
setup slack, SS and FF, 0 or more       +21.9 ps       +21.9 ps       +19.4 ps       +18.0 ps       +23.3 ps       +24.7 ps       +27.8 ps       +24.9 ps
hold slack, SS and FF, 0 or more        +4.3 ps        +4.3 ps        +3.0 ps        +3.0 ps        +3.0 ps        +7.5 ps        +6.0 ps        +4.6 ps
insertion delay at SS, at most 350 ps   226.0 ps       226.1 ps       232.3 ps       232.4 ps       236.6 ps       252.3 ps       221.0 ps       212.6 ps
clock skew at SS, at most 80 ps         18.8 ps        18.8 ps        21.4 ps        21.4 ps        25.7 ps        49.8 ps        24.9 ps        12.8 ps
hold buffers, under 10% of area         4.58%          4.57%          4.45%          4.45%          4.39%          5.69%          3.65%          3.85%
SLVT share of cells, at most 32%        9.77%          9.76%          6.85%          6.85%          3.54%          5.26%          6.41%          5.25%
static IR drop, at most 2%              1.46%, 1.40%   1.46%, 1.40%   1.54%          1.54%          1.10%, 0.82%   0.78%, 0.58%   0.53%, 0.55%   0.70%, 0.51%
power at the workload, at most 72 mW    104.9 mW       104.9 mW       110.3 mW       110.3 mW       104.8 mW       66.1 mW        43.4 mW (a)    43.4 mW (a)
die area, at most 34,420 um2            34,419.9 um2   34,419.9 um2   34,419.9 um2   34,419.9 um2   28,814 um2     28,814 um2     28,814 um2     28,814 um2
utilization at start (final), 54%       54%            54% (58.4%)    54% (59.1%)    54%            64.7% (69.9%)  64.7% (70.4%)  64.8% (69.9%)  64.9% (69.9%)
logic cells, about 50,000               49,934         49,661         not recorded   not recorded   49,703         49,693         50,329         50,572
synthesized cells, at most 100,000      50,167         49,867         52,051         51,822         49,847         49,860         50,535         50,737
router violations, DRC markers, 0       0, 0           0, 0           0, 0           0, 0           0, 0           0, 0           0, 0           0, 0
sign-off, SIGNOFF PASS                  SIGNOFF PASS   SIGNOFF PASS   SIGNOFF OPEN   SIGNOFF OPEN   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
ECO: start cells moved or resized, 0    n/a            0              n/a            0              n/a            n/a            n/a            n/a
ECO: cells added, at most 142           n/a            129            n/a            0              n/a            n/a            n/a            n/a
======================================  =============  =============  =============  =============  =============  =============  =============  =============

Releases 1.0, 1.1 and 1.4 to 1.7 run at 889 ps, and releases 1.2 and 1.3 at 813.8 ps. Each column names its
source in the README and in the release's section below; (a) marks the power of releases 1.6 and 1.7, whose
SRAM part is the specification's 3 mW for each of their eight instances. Release 1.3's frozen check allows no
cell added, removed, moved or resized and at most 114 rerouted nets (61 were).

Release 1.7, the mended swap
----------------------------

Release 1.7 replaces release 1.6 on the chip with the same function, register map, ``ID`` (0x03), outline, pin
positions, power connections and targets, and mends a fault of the FIR that every earlier release carries. A
swap in the cycle after a shadow write copied h1 and h2 with the write but g and q without it, so the FIR
applied other taps than those that ``ACTIVE`` reads back until the next swap. Two requests reach that cycle:
with ``CTRL.auto_swap`` set, an APB shadow write whose core access falls in the cycle in which the automatic
swap is judged, and a ``CMD`` write of abort and swap judged in a load cycle in which the sequencer writes a
tap word (design review case 50). In release 1.7 such a swap takes g and q formed from the shadow set's h1 and
h2 (*TEABERRY-ORX specification*, sections Taps and Release 1.7). The RTL is release 1.6's with
``swapfix/rtl.patch``, which changes ``orx_fir`` alone, and the bench takes ``swapfix/tb.patch``, written from
the specification. Its run ``swaps`` moves a shadow write a clk cycle at a time against the end of an update,
brackets and bisects the offset at which the write meets the automatic swap, writes at the three offsets
around it and checks the corrected stream against the taps that ``ACTIVE`` reads back. It fails on release
1.6's RTL (``make swapfix-bench-fails``). ``make swapfix-fir-taps`` proves on ``orx_fir`` that the active
set's g and q always equal those formed from its h1 and h2 and that the multiplier coefficients equal them
outside bypass, and fails on release 1.6's FIR. That proof covers the abort with a swap, which no bench run
places.

``make GRADE=swapfix eco`` builds it from synthesis in ``build/swapfix/`` with release 1.6's floorplan,
placement and clock tree scripts, constraints and pins. Its cells, clock tree and chains are its own.

=====================================  ==================  ==================
Figure                                 Release 1.6         Release 1.7
=====================================  ==================  ==================
power at the workload (SS)             43.4 mW             43.4 mW
setup slack at SS                      +27.8 ps            +24.9 ps
hold slack at FF                       +6.0 ps             +4.6 ps
insertion delay, skew at SS            221.0, 24.9 ps      212.6, 12.8 ps
hold buffers, SLVT share               3.65%, 6.41%        3.85%, 5.25%
static IR drop, VDD and VSS            0.53%, 0.55%        0.70%, 0.51%
standard-cell area (sign-off)          8,418.3 um2         8,415.7 um2
utilization at start, final            64.8%, 69.9%        64.9%, 69.9%
=====================================  ==================  ==================

Its figures come from a clean clone of commit ``e42050b`` that ran ``make signoff RECORD=1`` with an empty
build folder over all eight releases, then ``signoff run --release`` on release 1.7 and ``make GRADE=swapfix
handoff handoff-fails`` on the same build (``runs/release_1_7.rst``). Release 1.7 is signed off: SIGNOFF PASS
with nothing open, in functional and shift modes at SS, TT and FF, and its release run passes. Its chains have
release 1.6's lengths (1,237 or 1,238 flops on chains 0 to 6 and 84 on chain 7) but are stitched anew, and the
integration notes give what changes for the chip and the firmware rules that avoid the fault on releases 1.0
to 1.6.

Open in release 1.7, none of it in the sign-off: ``ID`` reads 0x03 as on release 1.6, so firmware can't tell
the two apart. The sweep finds the offset of the swap within about 40 cycles of where it starts and within one
run, since the offset moves with the pclk phase and with the simulator (the sign-off's simulator takes each APB
setup phase one pclk edge later than the project's). The abort with a swap has the FIR property and no bench
run. The bench's gap check, from release 1.4's locked patch, still requires ``cor_i`` and ``cor_q`` to hold in
the valid gaps that it drives, which the interface no longer promises, and passes because no swap or bypass
change falls in those gaps.

Release 1.6, the wide-memory derivative
---------------------------------------

Release 1.6 replaces release 1.5 on the chip with the same function (revision 0x03, ID 0x03), outline, pin
positions, power connections, RAM clock gating and targets, in eight SRAM instances instead of fifteen, for
SoCs whose memory test and repair cost grows with the number of instances. Each stream's four capture RAMs
become one 256 x 256 macro holding eight samples a word, and the two correlation RAMs one 256 x 256 macro
holding both words of a bin (*TEABERRY-ORX specification*, section Wide-memory derivative, reviewed as design
review cases 47 to 49 before the RTL change). The accumulator reads and writes each bin once as one word, since
the two RAMs it replaced were busy in the same counts. The RTL is release 1.5's with ``wideram/rtl.patch``, and
the locked bench takes one more patch, ``wideram/tb.patch``, whose checks of the capture's word layout at the
ports (valid gaps at every lane, aborts and core resets with a partial word staged, back-to-back captures) were
written from the specification. ``make wideram-corr-access`` proves that the accumulator takes one correlation
access a cycle and fails on release 1.5's.

``make GRADE=wideram eco`` builds it from synthesis in ``build/wideram/`` with its own floorplan, placement and
clock tree scripts in ``flow/wideram/`` and release 1.4's pins from the same table as release 1.5. The
reference pins stand over ``cap_ref``, an exception that its floorplan check holds. The trace of release 1.5's
skew found the RAM gates, hung on the tree after it was built, loading weak branch buffers (run record *Skew of
the low-power build*), so release 1.6 builds the tree with the gates counted, and its skew is 24.9 ps against
49.8 ps. Its chains are stitched one clock domain after another, which left no hold miss for the post-route
stage (run record *Wide-memory derivative*).

Power is 43.4 mW at the workload against release 1.5's 66.1 mW. The sign-off counts the specification's 3 mW
for each SRAM instance, so the fixed part falls from 45 to 24 mW. That follows from the count of instances, not
from a modeled saving: a 256 x 256 macro would draw more per access than a 256 x 64 in a real memory. 21.9 mW of
the 22.6 mW difference is the estimate and the macros' leakage, which the kit's models give per instance (run
record *Power recovery*, section Release 1.6).

=====================================  ==================  ==================
Figure                                 Release 1.5         Release 1.6
=====================================  ==================  ==================
SRAM instances                         15                  8
power at the workload (SS)             66.1 mW             43.4 mW, of which 24 mW is the
                                                           per-instance estimate
SRAM clock pins                        6.9 mW              6.5 mW
setup slack at SS                      +24.7 ps            +27.8 ps
hold slack at FF                       +7.5 ps             +6.0 ps
insertion delay, skew at SS            252.3, 49.8 ps      221.0, 24.9 ps
hold buffers, SLVT share               5.69%, 5.26%        3.65%, 6.41%
static IR drop, VDD and VSS            0.78%, 0.58%        0.53%, 0.55%
standard-cell area (sign-off)          8,497.6 um2         8,418.3 um2
utilization at start, final            64.7%, 70.4%        64.8%, 69.9%
=====================================  ==================  ==================

Its figures come from a clean clone of commit ``e399423`` that ran ``make signoff RECORD=1`` with an empty build
folder over all seven releases, then ``signoff run --release`` on release 1.6 and ``make GRADE=wideram handoff
handoff-fails`` on the same build (``runs/release_1_6.rst``). Release 1.6 is signed off: SIGNOFF PASS with
nothing open, in functional and shift modes at SS, TT and FF, and its release run passes. The working build's
sign-off (run C1) gave the same figures.

Its chains are its own (1,237 or 1,238 flops on chains 0 to 6 and 84 on chain 7), its views are new files,
and the integration notes give what changes for the chip: the SRAM instances and word layouts that memory test
sees, the chains, the power and the drop.

Release 1.5, the low-power build
--------------------------------

Release 1.5 replaces release 1.4 on the chip with the same function (revision 0x03, ID 0x03), outline, pin
positions, power connections and targets, and draws 66.1 mW at the workload instead of 104.8 mW, against a
target of 72 mW. Release 1.4's SRAMs took 45.4 mW through their clock pins, whose Liberty energy is drawn on
every edge, while only 15.3% of the macro cycles access a RAM (run record *Power recovery*). Release 1.5 puts
a clock gate in front of each SRAM, enabled by the wrapper's registered chip enable, so that each macro is
clocked only in its access cycles (*TEABERRY-ORX specification*, section Low-power build, reviewed as design
review cases 40 to 46 before the RTL change). The RTL is release 1.4's with ``lowpower/rtl.patch``, and the
locked bench takes one more patch, ``lowpower/tb.patch``, whose checks of the gated clocks were written from
the specification. ``make ram-clock-check`` shows on the RTL that every macro edge falls in a cycle with its
chip enable high, which no port-level test can show.

``make GRADE=lowpower eco`` builds it from synthesis in ``build/lowpower/`` with release 1.4's floorplan
scripts, its own clock tree hooks, in which each gate takes the place of release 1.4's SRAM buffer, and release
1.4's pins from a table of its final DEF. The first run placed the south-edge pins anew, which the frozen check
caught; the second met every target (``runs/lowpower.rst``). Its figures come from a clean clone of commit
``748fff4`` that ran ``make signoff RECORD=1`` with an empty build folder over all six releases, then
``signoff run --release`` on release 1.5 and ``make GRADE=lowpower handoff handoff-fails`` on the same build
(``runs/release_1_5.rst``). Release 1.5 is signed off: SIGNOFF PASS with nothing open, in functional and shift
modes at SS, TT and FF, and its release run passes.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.5
=====================================  ==================  ==================
power at the workload (SS)             104.8 mW            66.1 mW
SRAM clock pins                        45.4 mW             6.9 mW
setup slack at SS                      +23.3 ps            +24.7 ps
hold slack at FF                       +3.0 ps             +7.5 ps
insertion delay, skew at SS            236.6, 25.7 ps      252.3, 49.8 ps
hold buffers, SLVT share               4.39%, 3.54%        5.69%, 5.26%
static IR drop, VDD and VSS            1.10%, 0.82%        0.78%, 0.58%
standard-cell area (sign-off)          8,348.6 um2         8,497.6 um2
utilization at start, final            64.7%, 69.9%        64.7%, 70.4%
=====================================  ==================  ==================

Its chains are its own (1,247 flops on chains 0 to 6 and 84 on chain 7), its views are new files, and the
mean clock arrival at the clk registers moved from 204.3 to 199.5 ps at SS; the integration notes give what
the chip changes for it.

Release 1.4, the compact derivative
-----------------------------------

Release 1.4 is revision 0x03, the function, register map and ID of release 1.3, at the requirements' 889 ps
in a die of 139.32 by 206.82 um, 28,814 um2 against release 1.1's 34,420 um2. Every unit and all 15 SRAMs keep
their full size. It is built from synthesis to GDS by ``make GRADE=compact eco`` in ``build/compact/``, from
release 1.3's RTL (``make GRADE=compact compact-source-check`` compares the copy with release 1.3's) and the
locked bench with the patches of releases 1.1 and 1.3 and one of its own in ``compact/``, which adds checks
for the survivors of extra mutant draws (``runs/compact_mutants.rst``). The plan is the specification's
section Compact derivative, reviewed as design review cases 31 to 39 before the first placement.

Release 1.1's tiers are as tall as their two stacked SRAMs, so in a 202.5 um core they would leave a stream
band of 30.5 um for what filled a 49.7 um band at 46%. The derivative's floorplan moves both observation
capture stacks into the north tier, so that the south tier is only as tall as the correlation RAMs and the
band is 32.5 um, gives the accumulator its own channel between the two RAMs that it read-modify-writes, puts
spectra RAM B next to the band, and sets the M8 and M9 mesh at 6.0 um a net for the higher power density. The
first placement of that plan met every target, so no other floorplan was placed; its runs, the one global-route
change that was taken back and the strap spacing that the first detailed route showed are in
``runs/compact.rst``.

Its figures come from a clean clone of commit ``0839a72`` that ran ``make signoff RECORD=1`` with an empty
build folder over all five releases, then ``signoff run --release`` on release 1.4 and ``make GRADE=compact
handoff handoff-fails`` on the same build (``runs/release_1_4.rst``). Release 1.4 is signed off: its verdict is
SIGNOFF PASS with nothing open, in functional and shift modes at SS, TT and FF, and its release run passes.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 1.4
=====================================  ==================  ==================
die area                               34,419.9 um2        28,814 um2
standard-cell area (sign-off)          8,343.0 um2         8,348.6 um2
utilization at start, final            54%, 58.4%          64.7%, 69.9%
setup slack at SS                      +21.9 ps            +23.3 ps
hold slack at FF                       +4.3 ps             +3.0 ps
insertion delay, skew at SS            226.1, 18.8 ps      236.6, 25.7 ps
hold buffers, SLVT share               4.57%, 9.76%        4.39%, 3.54%
static IR drop, VDD and VSS            1.46%, 1.40%        1.10%, 0.82%
power at the workload (SS)             104.9 mW            104.8 mW
wire length                            367,894 um          338,670 um
=====================================  ==================  ==================

The derivative's chains are its own (1,247 flops on chains 0 to 6 and 84 on chain 7, with 67 spare groups of
603 cells), and the integration notes give what the chip must change for it.

Release 1.3, revision 0x03 as a metal-only ECO: not signed off
--------------------------------------------------------------

Release 1.3 adds the observation headroom interrupt to release 1.2, the 1.2288 GHz grade. ``IRQ_STATUS[5]`` is
set by every observation sample whose I or Q reaches half of full scale, ``IRQ_ENABLE[5]`` enables it onto
``irq``, and ``ID`` reads revision 0x03 (*TEABERRY-ORX interface*, sections Registers and Revisions). Release
1.2 had been handed off, so the change is made in the metal masks alone, from the spare cells that the grade
carries. ``make GRADE=fast metal-eco`` finds the taps of the change in release 1.2's routed netlist by their
function, builds its 23 gates and three flops from the nearest unused spares, reroutes the touched nets and
runs a repair stage that may only use spare buffers. The RTL, bench and formal changes are patches in
``metal_eco/`` on release 1.2's sources. The plan is the specification's section Revision 0x03, and the run is
``runs/metal_eco.rst``.

Its figures come from a clean clone of commit ``66ad0b2`` that ran ``make signoff RECORD=1`` with an empty
build folder over all four releases, then ``signoff run --release`` on release 1.3 and ``make GRADE=fast
LAYOUT=metal handoff handoff-fails`` on the same build (``runs/release_1_3.rst``).

Release 1.3 is **not signed off**. Its sign-off passed every check but two, the frozen check of a metal-only
change included: no cell added, removed, moved or resized, the base layers, clock tree, ports, pins and
outline of release 1.2 kept, and the layers above M7 unchanged. Its verdict is **SIGNOFF OPEN** on two
'tool:' rows of ``tb/pending``, the same fault that keeps release 1.2 open, met by its netlists and RTL in the
same way. The sign-off's simulator fails the bench's ``core_reset`` run at 813.8 ps (gatesim), and so runs no
mutant there (mutants). Their stand-ins passed: every bench run on release 1.3's synthesized and final
netlists in the project's simulator at 813.8 ps (``make GRADE=fast LAYOUT=metal netlist-bench``), and the
sign-off's own mutant check on the same RTL and bench at 889 ps (``make metal-mutants``). ``signoff run
--release`` fails on the same two items.

=====================================  ==================  =====================  =====================
Target                                 Limit               Release 1.2            Release 1.3
=====================================  ==================  =====================  =====================
setup slack, both modes, SS and FF     0 or more           +19.4 ps               +18.0 ps
hold slack, both modes, SS and FF      0 or more           +3.0 ps                +3.0 ps
clock insertion delay at SS            at most 350 ps      232.3 ps               232.4 ps
clock skew at SS, flops and SRAMs      at most 80 ps       21.4 ps                21.4 ps
hold buffers                           under 10% of area   4.45%                  4.45%
SLVT share of cells                    at most 32%         6.85%                  6.85%
static IR drop                         at most 2%          1.54%                  1.54%
die area                               at most 34,420 um2  34,420 um2             34,420 um2
update cycles after the capture        at most 48,000      25,769                 25,769
stream latency, port to port           at most 10 cycles   8                      8
cells added, removed, moved, resized   0 (release 1.3)                            0, 0, 0, 0
nets rerouted                          at most 114                                61
power at SS (estimate)                                     110.27 mW              110.27 mW
sign-off                               SIGNOFF PASS        SIGNOFF OPEN           SIGNOFF OPEN
=====================================  ==================  =====================  =====================

The ECO took 26 of the 544 spare gates and flops (7 inverters, 5 NOR2, 4 AOI21, 4 OAI21, 2 XOR2, 1 NAND2 and
3 flops, in 12 of the 68 groups), and all 68 spare buffers are left. The stage rerouted 57 nets, and the
sign-off counts 61, since it includes the neighbours that the router moved. The change costs 12 masks, M2 to
M7 and V1 to V6. The mask list (``make GRADE=fast mask-list``) finds every front-end layer, M1 and every layer
above M7 equal to release 1.2's. The worst path is now the read of ``ID`` into ``response_rdata[8]``, which the
change lengthens by two gates. *TEABERRY-ORX integration notes* says what the integrator must change: the
register map, the ID and the 12 masks.

Release 1.2, the 1.2288 GHz speed grade: not signed off
-------------------------------------------------------

Release 1.2 is a speed grade of release 1.1 for receivers that sample at 1228.8 MSPS. It has the function of
revision 0x02 with the core clock at 1.2288 GHz (813.8 ps), in release 1.1's slot (the same outline, ports and
pin positions). It is a full implementation from synthesis to GDS, built by ``make GRADE=fast eco`` in
``build/fast/`` with ``flow/grade_fast.mk`` after the base settings, and signed off with
``signoff/teaberry_orx_fast.toml``. Its plan is the specification's section Speed grade, and its run is
``runs/speed_grade.rst``. Its figures come from a clean clone of commit ``adbd979`` that ran ``make signoff
RECORD=1`` with an empty build folder over all three configurations, then ``signoff run --release`` on the
grade and ``make GRADE=fast handoff handoff-fails`` on the same build.

The grade is **not signed off**. Its first layout closed timing at 813.8 ps with no RTL or floorplan change
(setup +19.4 ps at SS, hold +3.0 ps at FF), and the sign-off command passed 27 checks, among them slack,
clocks, frozen (ports, pins, pin order and outline against release 1.1), equivalence, DRC, LVS, the drop and
the bench on the RTL. Its verdict is **SIGNOFF OPEN** on 'tool:' rows of ``tb/pending`` alone, and
``signoff run --release`` gives **SIGNOFF FAIL** on the same checks, since a release admits none open:

* gatesim: the sign-off's simulator fails the bench's run ``core_reset`` seed 3 on the grade's synthesized
  and final netlists, the two items that the rows name; every other gatesim item passes. A trace of
  the same miss on the RTL as Yosys reads it shows the simulator losing one register update. At a pclk edge
  the APB half's ``request_write`` keeps its old value although its input had held the new one for 8 ns, so
  the core performs a read as a write and LAMBDA reads 0. The project's simulator runs the same netlist at the
  same pclk phase correctly. Stand-in: ``make GRADE=fast netlist-bench``, every run of the bench on the
  synthesized and final netlists in the project's simulator at 813.8 ps, passed 24 of 24.
* mutants: the sign-off runs no mutant, because its bench run on the RTL as Yosys reads it fails first, in the
  same way. Stand-in: ``make GRADE=fast grade-source-check`` shows that the grade's RTL, bench and formal
  files are release 1.1's, on which release 1.1's sign-off caught 27 of 30 and 18 of 20 mutants at 889 ps. No
  mutant run at 813.8 ps is done.

Releases 1.0 and 1.1 signed off again in the same run (SIGNOFF PASS each, release 1.0's database equal to its
checksum). The grade's recorded figures are in ``runs/signoff.csv``.

=====================================  ==================  =====================  =====================
Target                                 Limit               Release 1.1 (889 ps)   Grade (813.8 ps)
=====================================  ==================  =====================  =====================
setup slack, both modes, SS and FF     0 or more           +21.9 ps               +19.4 ps
hold slack, both modes, SS and FF      0 or more           +4.3 ps                +3.0 ps
clock insertion delay at SS            at most 350 ps      226.1 ps               232.3 ps
clock skew at SS, flops and SRAMs      at most 80 ps       18.8 ps                21.4 ps
hold buffers                           under 10% of area   4.57%                  4.45%
SLVT share of cells                    at most 32%         9.76%                  6.85%
static IR drop                         at most 2%          1.46%                  1.54%
die area                               at most 34,420 um2  34,420 um2             34,420 um2
update cycles after the capture        at most 48,000      25,769                 25,769
stream latency, port to port           at most 10 cycles   8                      8
synthesized cells                      at most 100,000     49,867                 52,051
standard-cell area (um2)                                   8,343                  8,587
power at SS (estimate)                                     104.87 mW              110.27 mW
spare cells                                                none                   612 in 68 groups
sign-off                               SIGNOFF PASS        SIGNOFF PASS           SIGNOFF OPEN
=====================================  ==================  =====================  =====================

The grade cost 2,184 more synthesized cells, 244 um2 of standard-cell area (spares included) and 5.4 mW, and
no more SLVT. The clock report, physical report, scan shift, four-state check and both stand-ins passed on its
final netlist, and ``make GRADE=fast handoff handoff-fails`` built its views in ``build/handoff_fast/`` (GDS,
LEF, netlist, SPEF at three corners, Liberty in both modes at SS, TT and FF, and the stand-alone constraints
at 813.8 ps). Every check passed on them and failed on its bad copy. The LEF's 205 pins equal release 1.1's in
shape, layer, place and order, and so does its size.

Release 1.1, revision 0x02 as a functional ECO
----------------------------------------------

Release 1.1 is commit ``a0a4744``, and the figures of this section come from it. It is revision 0x02 of the
register map. ``IRQ_STATUS[4]`` is set by every clipped corrected sample, ``IRQ_ENABLE[4]`` enables it onto
``irq``, and ``ID`` reads revision 0x02 (*TEABERRY-ORX interface*, section Revisions). The change came after
the hand-off of release 1.0, so it is a functional ECO on release 1.0's routed database. The frozen RTL and
scripts still build release 1.0, and the change is a patch in ``eco/`` that the build applies to a copy.

A clean clone of that commit, with an empty build folder, ran ``make signoff RECORD=1``. It rebuilt release
1.0's database, found its checksum equal to the one recorded beside the release, and signed it off again
with its own configuration: **SIGNOFF PASS**. It then made the ECO and signed off its layout with the
configuration of release 1.1, the frozen check included: **SIGNOFF PASS**. Every own check passed on both
layouts. ``signoff run --release`` on the ECO configuration gave **SIGNOFF PASS** with nothing open, and
``make handoff handoff-fails LAYOUT=eco`` built the views of release 1.1 and passed their checks
(``runs/release_1_1.rst``, ``runs/functional_eco.rst``).

The ECO's cost
~~~~~~~~~~~~~~

=============================  ================  ================  ===================================
Figure                         Release 1.0       Release 1.1       Source
=============================  ================  ================  ===================================
cells added                                      129               frozen check (127 gates, 2 flops)
cells removed                                    37                frozen check (dead gates swept)
start cells moved or resized                     0                 frozen check
nets rerouted                                    338               frozen check (268 by the stage)
hold buffers                   4.58% of area     4.57% of area     physical report (4,494 both)
setup slack, SS                +21.9 ps          +21.9 ps          sign-off
hold slack, FF                 +4.3 ps           +4.3 ps           sign-off
scan chain 4                   1,237 flops       1,239 flops       scan shift trace
=============================  ================  ================  ===================================

The ECO's own targets hold. No start cell moved or changed size, and it added 129 cells against a ceiling of
142 (the cones' 127 gates, the two flops and 10% for repair buffers). Its worst paths are those of release
1.0, away from the register file, and the post-route repair stage changed nothing.

Targets and results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every limit is the specification's. ``runs/signoff.csv`` holds the recorded sign-off figures of releases 1.0
and 1.1.

=====================================  ==================  =====================  ==================================
Target                                 Limit               Measured               Source
=====================================  ==================  =====================  ==================================
update cycles after the capture        at most 48,000      25,769                 sign-off bench, workload run
stream latency, port to port           at most 10 cycles   8                      sign-off bench, workload run
stream rate, valid in every cycle      100%                100%                   sign-off bench, workload run
setup slack, both modes, SS and FF     0 or more           +21.9 ps               sign-off
hold slack, both modes, SS and FF      0 or more           +4.3 ps                sign-off
clock insertion delay at SS            at most 350 ps      226.1 ps               clock report
clock skew at SS, flops and SRAMs      at most 80 ps       18.8 ps                clock report
hold buffers                           under 10% of area   4.57%                  physical report
SLVT share of cells                    at most 32%         9.76%                  physical report
static IR drop, VDD and VSS            at most 2%          1.46%, 1.40%           sign-off
die area at the outline of RTL freeze  at most 34,420 um2  34,419.9 um2           sign-off
starting utilization                   54%                 54% (58.4% final)      flow settings, sign-off
size                                   about 50,000 cells  49,661 logic cells     sign-off size check
synthesized cells                      at most 100,000     49,867                 sign-off size check
router violations, DRC markers         0                   0, 0                   sign-off
sign-off in func and shift, SS and FF  SIGNOFF PASS        SIGNOFF PASS           sign-off
ECO: start cells moved or resized      0                   0                      sign-off frozen check
ECO: cells added                       at most 142         129                    sign-off frozen check
=====================================  ==================  =====================  ==================================

The limits' ``cells = 100000`` is the ceiling for synthesis at twice the planned size, since synthesis
settings alone move the count by about half. The size target is the planned 50,000. The size figures of
release 1.1 count the patched RTL's netlist, which synthesis made smaller than release 1.0's (50,167 cells).
The layout holds 92 cells more than release 1.0's.

Closed and open
---------------

Closed in releases 1.0 and 1.1: the full-size RTL (frozen, see the specification's RTL freeze section) and the
patch of revision 0x02, the reference model, the testbench with 100% line and branch coverage and 27 of 30 and
18 of 20 mutants caught on the patched RTL, formal proofs of the interface conflicts that the ports can't place
(bit 4 included on the patched copy), the floorplan at the outline of RTL freeze, the clock tree, routing, the
post-route ECO stage, the functional ECO with its frozen check, the GDS, the hand-off views in both modes with
stand-alone constraints, and the whole sign-off of both releases. Every applicable check of the sign-off
command passes, and so do the project's own checks on each layout (clock report, physical report, scan shift
through all eight chains and four-state reset simulation, both on the final netlist).

Open in release 1.3, the metal-only ECO: it is not signed off, on the same 'tool:' rows as release 1.2
(gatesim's run ``core_reset`` seed 3 on both netlists, and mutants, see its section above), whose stand-ins pass. No mutant run at 813.8 ps has been made,
and the sign-off's mutant check ran on the same RTL and bench at 889 ps. Its worst setup path is the read of
``ID``, which the stage's timing reads about 10 ps below sign-off's +18.0 ps. That gap was later traced to the
router's timer, whose multi-input switching model adds delay where one net drives two inputs of a gate, so the
flow is the more cautious of the two (``runs/timing_correlation.rst``). Extra mutant draws at 889 ps with other
seeds leave survivors in units that revision 0x03 does not touch (``runs/metal_eco.rst``). The handling of bit
5 and the gain step it calls for are firmware guidance in the interface, with no test at the ports (design
review case 26).

Open in release 1.2, the speed grade: it is not signed off. Its sign-off's gatesim items of run
``core_reset`` seed 3 (synthesized and final netlists, a row each) and its mutants check stay open as 'tool:'
rows in ``tb/pending``, since the sign-off's simulator loses a register update in the bench's
``core_reset`` run (see its section above). The project's own stand-ins pass, but they are not the sign-off.
No mutant run at 813.8 ps has been made. Its hold slack is +3.0 ps at FF. The repair put a clock inverter
(``CKINVDCx16``) on one scan link, which the floorplan check and the scan shift follow. The locked bench
resets the core for 34 clk cycles at every period, which at 813.8 ps is under the specification's minimum of 3
pclk cycles (37 clk cycles), so no bench run holds the grade's core reset at its stated minimum.

Open in releases 1.0 and 1.1: five mutants survive, each listed in ``tb/pending`` with the reasoning that it
changes no output at the ports. They are the same five in both releases.

=========================================  ================================================================
Row in ``tb/pending``                      Why no test at the ports can catch it
=========================================  ================================================================
``mutant_solver_target2_im_bit8``          the inverted addend bit lies below every bit that the sum keeps,
                                           and no carry passes it
``mutant_solver_margin_enable``            the extra loads reload the same value between the bin's loads
``mutant_solver_regular_divide_toggle``    the flag is inverted at its load and in each of the five cycles
                                           before it is read, six times in all, so it reads as loaded
``mutant_cap_obs0_read_hold``              the extra reloads fall in cycles whose read data nothing takes;
                                           they show only with scan_en high during a transform, which the
                                           specification gives no outcome for
``mutant_xspec_power_read_item``           the extra reads return the word that the register already holds
=========================================  ================================================================

The drc deck runs on a sample of the die's windows, as the sign-off command chooses on ASAP7. The SRAM
timing and power rest on the kit's abstract, typical-only models and are estimates. Hold slack is +4.3 ps at
FF, after the specification's 8 ps of uncertainty, on scan hops between gated branches. Sign-off's
equivalence proves all but about 1,460 of 27,430 compare points and rests those on 20,000 random cycles, as
it notes. The ECO copies each cone whole, so it adds again some logic that the layout already had (the read
multiplexer's address decode). The saturation bit reports clipping of the corrected stream, not of the
observation ports (design review case 16).
