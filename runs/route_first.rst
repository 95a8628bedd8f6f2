First routed layout and sign-off run
====================================

This run took the RTL of 23:45 through the whole flow for the first time, with
``make BUILD=build/backend THREADS=8 final``, and then ran the whole sign-off, ``signoff run
signoff/teaberry_orx.toml -j 8 -D build=build/backend``. It decided the clock-tree settings, the routing
layers, and the entries of the sign-off configuration for crossings and unread inputs.

Clock tree
----------

The tree builder took SLVT buffers (BUFx4f to BUFx16f, a BUFx24 root) with ``-max_skew 40`` and clock wires
estimated on M5. Before the tree the 15 SRAM clock pins were taken off clk, and after it each was joined to
the leaf net of its wrapper's registers whose driver lay nearest. The builder put the root buffer at the die
centre (73, 111) um, fed by a 73 um trunk from the clk pin at the west edge, and reported::

  [INFO CTS-0901]  Latency 212.4 - 221.1 ps, skew 8.7 ps, largest slew at a register 37.6 ps, wire 13890 um
  [INFO CTS-0901]  Latency 91.7 - 92.6 ps, skew 0.8 ps, largest slew at a register 20.8 ps, wire 197 um

The clock report on the extracted layout (``flow/clock_report.tcl``, derates included) gave at SS an insertion
of 256.4 ps and a skew of 49.4 ps over the 8,189 flops and 15 SRAM clock pins. Every SRAM came 7 to 41 ps
after the mean arrival of 215.1 ps, the latest u_spec_ref1, whose leaf driver was 22.4 um from its pin.

Hold and setup
--------------

Repair after the tree found 1,553 hold misses, the worst -58.5 ps at the reference input registers, and
inserted 4,115 hold buffers; repair on the global routes added 1,147 more. Of the 5,262 hold buffers, 3,891
lead to SRAM inputs, 964 to scan inputs and 407 to data inputs of flops. They take 456 um2, 5.57% of the
standard-cell area of 8,198 um2. The SRAM inputs need most, since each macro asks 55 ps of hold and its clock
came about 30 ps after the registers that drive it.

Routing
-------

Global routing began with 2,384 tracks of overflow and ended with none; the tightest gcell was at 89%. The
detailed route ended with no violations. The router wrote 6,074 um of the clock nets' wire as taper::

  [WARNING DRT-9973] Wires of wide rules on M5 M6 keep the least width and are written as taper, without the
  rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths lacks theirs.

ASAP7's width tables on M5 (0.024, 0.12, 0.216 um and up) and M6 (0.032, 0.16 um and up) hold no double width,
so the rule of double width and spacing that the run gave every clock net was not built on those layers.

Sign-off
--------

23 checks passed, among them slack at SS, TT and FF in both modes (setup +26.9 ps, hold +5.5 ps), drc, lvs,
routing, ir and power. These failed:

============  ===============================================================================================
Check         Report line and cause
============  ===============================================================================================
structure     ``4 unread inputs not listed``: paddr[1:0] and pwdata[31:30], which no register reads
crossings     ``80 crossings with no [[crossing]] entry``: the configuration listed none yet
clocks        ``slew/func/TT: 78.567 ps (at most 60), u_spec_ref1.wdata_q[33]$_DFF_P_/CLK; 224 of 8273 pins
              over``: the leaves that also drove an SRAM pin of 25 fF, some over 20 um away
rtl           ``672 of 8287 registers' next states differ``: the RTL had changed since this synthesis
record        no row in runs/signoff.csv yet
mutants       open: the bench fails on the RTL as Yosys reads it, before any mutant is judged
============  ===============================================================================================

Changes
-------

- The sign-off configuration lists the bridge's synchronizers, its held address, data and response, and the
  reset synchronizers in functional mode (``--only crossings`` then passed), and allows the four unread
  inputs with their reason. An entry for the reset bypass in shift mode failed, because sign-off does not
  search shift mode for crossings on this design and the entry matched none.
- Each SRAM gets its own clock buffer beside its pin, of the cell of its registers' nearest leaf buffer and
  driven from the same net, so that the macro is clocked with those registers and the leaf keeps its load.
- The clock nets' rule is split: the trunk and branches take the kit's next legal widths, 0.12 um on M5 and
  0.16 um on M6 at 0.072 um spacing, and the leaf nets keep the minimum width at double spacing.
- The bump feed points for the drop analysis are written from the floorplan's grid into
  ``signoff/teaberry_orx.power.toml``. This run's ir check still fed each rail over all its M9 pin shapes.

=================================  =========
Figure (this run)                  Value
=================================  =========
setup WNS at SS, extracted         +19.9 ps
setup TNS                          0
hold WNS at SS / FF                +11.9 / +5.5 ps
clock insertion / skew at SS       256.4 / 49.4 ps
hold buffers                       5.57%
SLVT share of cells                7.02%
utilization, macros included       58.5%
global-route overflow              0
router violations                  0
power (sign-off, SS workload)      104.4 mW
=================================  =========

Not checked
-----------

The mutants stayed open for a fault of the bench run, not of the layout. The drc check ran on 74 of the
die's 368 windows, as sign-off does on ASAP7. The ir figure of 0.81% rests on ideal supplies at every M9 pin
shape, not on the bump plan.
