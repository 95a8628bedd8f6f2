Skew of the low-power build
===========================

Release 1.5's clock report puts the skew at SS at 49.8 ps, against release 1.4's 25.7 ps (*Low-power build*).
This record traces the latest and the earliest clock sink of each release from the clk port, finds where their
paths part and what makes the difference, and decides whether release 1.5's way of hanging the RAM clock gates
after the tree (``flow/lowpower/cts_finish.tcl``) causes the rise. Nothing was rebuilt.

Both layouts are those of the build folder, which the sign-off build of commit ``748fff4``'s sources made (run
record *Release 1.5*): release 1.5 in ``build/lowpower/`` and release 1.4 in ``build/compact/``, each read from
its post-route stage's ``eco/results/6_final.odb`` with ``eco/teaberry_orx.spef``, the layout that sign-off and
the own checks read. ``flow/skew_pair.tcl`` reads it at SS with the functional mode's constraints
(``constraints/teaberry_orx.func.sdc``), ranks the sinks as the clock report does (every flop and SRAM clock
pin of clk, by the late arrival of the rising edge, derates included), and traces each of the pair back cell by
cell::

  make GRADE=lowpower skew-pair
  make GRADE=compact skew-pair
  make GRADE=lowpower skew-pair-fails

The first two write ``skew_pair_slow.txt`` into ``build/lowpower/skew_pair/`` and ``build/compact/skew_pair/``.
For this record they were run with ``SKEW_PAIR_DIR`` set to a scratch folder, so as not to write into the
layouts' folders; each found the clock report's pair and figures (252.3 and 202.5 ps; 236.6 and 210.9 ps). The
report fails on a missing input and on constraints whose clk reaches no register, as the third command shows.

The pair before and after
-------------------------

In both releases the two paths part at the tree's root buffer, ``clkbuf_0_clk``, whose output switches at
49.5 ps (release 1.4) and 48.6 ps (release 1.5). Each row below is a cell of the path after that point: its
output arrival, its own delay, the slew at its output, the fanout of the net that it drives and the cells that
the clock tree hook hung on that net. Arrivals and delays are late values in ps.

Release 1.4, latest sink ``u_cap_ref3.we_q`` at 236.6 ps:

============================  ========  ======  =====  ====  ======  ==============================================
Cell                          Master    Out     Delay  Slew  Fanout  Hung on its net
============================  ========  ======  =====  ====  ======  ==============================================
``clkbuf_leaf_1_clk``         BUFx12f   91.2    24.0   17.1  3
``clkbuf_2_3_0_clk``          BUFx8     116.2   23.4   12.2  1
``clkbuf_3_3_0_clk``          BUFx16f   141.1   24.6   32.7  6
``clkbuf_4_13__f_clk``        BUFx6f    182.8   33.0   46.5  7       four BUFx12f: cap_ref1, cap_ref3, spec_obs0,
                                                                     spec_ref0
``clkbuf_leaf_71_clk``        BUFx8     235.2   43.0   39.0  40
============================  ========  ======  =====  ====  ======  ==============================================

Release 1.4, earliest sink ``u_corr_ref.u_macro/clk`` at 210.9 ps:

============================  ========  ======  =====  ====  ======  ==============================================
Cell                          Master    Out     Delay  Slew  Fanout  Hung on its net
============================  ========  ======  =====  ====  ======  ==============================================
``clkbuf_leaf_0_clk``         BUFx16f   93.6    30.7   31.7  5
``clkbuf_leaf_2_clk``         BUFx12f   119.6   21.4   15.9  3
``clkbuf_3_1_0_clk``          BUFx6f    144.0   23.6   27.2  4
``clkbuf_4_2__f_clk``         BUFx6f    176.0   29.7   38.5  7       one BUFx12f: corr_ref
``clkbuf_sram_u_corr_ref``    BUFx12f   208.5   28.5   30.3  1       (the hung SRAM buffer itself)
============================  ========  ======  =====  ====  ======  ==============================================

Release 1.5, latest sink ``u_cap_ref3.addr_q[5]`` at 252.3 ps:

============================  ========  ======  =====  =====  ======  =============================================
Cell                          Master    Out     Delay  Slew   Fanout  Hung on its net
============================  ========  ======  =====  =====  ======  =============================================
``clkbuf_leaf_0_clk``         BUFx16f   88.2    30.7   43.4   7
``clkbuf_2_3_0_clk``          BUFx6f    131.8   26.6   22.3   2
``clkbuf_4_10__f_clk``        BUFx4f    200.4   65.2   132.3  14      four ICGx8DC: the gates of cap_ref0 to 3
``clkbuf_leaf_72_clk``        BUFx6f    249.7   38.8   40.9   32
============================  ========  ======  =====  =====  ======  =============================================

Release 1.5, earliest sink ``u_corr_pow.rdata[98]`` at 202.5 ps:

============================  ========  ======  =====  =====  ======  =============================================
Cell                          Master    Out     Delay  Slew   Fanout  Hung on its net
============================  ========  ======  =====  =====  ======  =============================================
``clkbuf_leaf_2_clk``         BUFx12f   83.4    23.1   17.9   2
``clkbuf_2_4_0_clk``          BUFx12f   107.2   20.1   19.6   2
``clkbuf_4_11_0_clk``         BUFx12f   132.7   20.1   16.1   3
``clkbuf_5_3__f_clk``         BUFx4f    168.7   33.9   50.1   7
``clkbuf_leaf_99_clk``        BUFx6f    201.5   31.5   35.4   23
============================  ========  ======  =====  =====  ======  =============================================

The latest sink is a register of the reference capture wrappers in both releases, on the leaf beside
``cap_ref1`` and ``cap_ref3`` at the north edge, and in both its branch carries four of the cells hung
after the tree. Release 1.5's earliest sink is a flop whose path carries none; release 1.4's was an SRAM clock
pin behind its own BUFx12f. After the common point release 1.5's latest path has one stage fewer than its
earliest (4 against 5) and 90 um more routed wire (524 against 434 um), yet its cells take 161.2 ps against
128.7 ps and its nets 42.5 ps against 25.3 ps.

Cause
-----

The difference sits in one cell. ``clkbuf_4_10__f_clk`` is a BUFx4f that drives ten leaf buffers, 10.1 to 13.2 fF
of pins, as the tree builder left it. The hook then hung the four reference capture gates on its net, each an
ICGx8DC whose clock pin loads 3.7 to 5.9 fF, so the net's pins rose to 24.8 to 36.9 fF and its whole load to 47.3
fF. The buffer's delay is 65.2 ps against 33.9 ps for the BUFx4f of the earliest path, and its output slew 132.3
ps. Every flop under its ten leaves arrives late, and ``u_cap_ref3.addr_q[5]`` latest of all. Timed without the
gates' loads (below), the sink comes 35.2 ps earlier: 24.8 ps of it in the buffer's own delay (40.4 ps without
them), 6.3 ps in its net and 4.1 ps in the leaf buffer below, which sees the slow edge (this split comes from a
scratch session of the timer on the same inputs; the report gives the sink's figure). The three gates of
``spec_obs0``, ``spec_obs1`` and ``spec_ref0`` do the same to ``clkbuf_4_9__f_clk``, another BUFx4f (64.1 ps,
125.2 ps of slew); the other eight gates hang one or two to a net, where their drivers take 28.5 to 47.0 ps.

Release 1.4 hung the SRAMs' BUFx12f buffers in the same way and on the same kind of net, and lost less, because
a BUFx12f's input loads 2.34 fF against the ICGx8DC's 5.87 fF: its four on ``clkbuf_4_13__f_clk`` (a BUFx6f)
brought that net's pins to 11.9 fF and the buffer to 33.0 ps. The ICGx8DC was chosen for its delay and slew
into the macro's 25 fF, which match the BUFx12f's (the hook's own comment); its input, 2.5 times larger, is
not weighed there.

The report then times the flops twice more in the timer alone, writing nothing: once with each hung cell's
clock input taken off its net, which leaves the nets loaded close to how the tree builder saw them (the timer
also drops the stretch of extracted wire that led to each pin: on ``clkbuf_4_10__f_clk``, in the scratch
session, 1.4 fF of 10.4 fF), and once
with the hung cells back and each of their nets' drivers below a BUFx12f made one. The SRAM clock pins are left
out of these counts, since they lose their clock in the first.

===========================================  =====================  =====================
Flops only, skew at SS (ps)                  Release 1.4            Release 1.5
===========================================  =====================  =====================
as built                                     25.1                   49.8
without the hung cells' loads                16.5                   22.2
hung cells kept, their nets' drivers sized   23.7                   33.1
latest sink as built / without the loads     236.6 / 220.5          252.3 / 217.1
===========================================  =====================  =====================

Without the loads of the hung cells release 1.5's tree spreads its flops over 22.2 ps, 5.7 ps more than
release 1.4's over 16.5 ps, and the latest sink moves 35.2 ps earlier while the earliest stays at 202.5 ps. The
hung cells cost release 1.4's flops 8.6 ps of skew and release 1.5's 27.6 ps. So about 19 ps of the 24.1 ps
rise come from hanging the gates after the tree, where the tree builder does not see their input load, and the
rest from release 1.5's own tree, whose placement and branches differ from release 1.4's. Release 1.5's way of
hanging the gates is the cause of the rise. Upsizing the loaded nets' drivers alone does not balance the tree:
it takes the reference capture branch back to 216.6 ps but brings other branches forward, and the spread of the
flops becomes 33.1 ps, with a spare flop (``spare_7_flop``) earliest at 191.4 ps.

What release 1.6's tree takes from it
-------------------------------------

* A gate's clock input counts as a load of the tree. Release 1.5's hook adds up to about 24 fF to a net whose
  driver was chosen for 13 fF. Release 1.6's tree must be built with the gates' clock pins among its loads, or
  rebalanced after they are hung, rather than hang them on nets sized without them.
* No more than one gate on one net of a leaf buffer's input, unless that net's driver and delay are chosen
  with the gates counted. Release 1.6 has eight gates, and its four spectra gates would again stand close together
  in one corner of the tree.
* The gate's cell is chosen for its input as well as its output: an ICGx8DC loads its net 2.5 times as much as
  the BUFx12f that it replaced.
* The clock report, or this report, lists each hung gate's net with its driver's delay and slew, so that a
  loaded branch is seen where it arises; a driver slew like 132 ps on a tree net is the sign.

Not checked
-----------

Only SS was traced; the FF corner and the early arrivals that hold sees were not. The experiments are the
timer's: they keep every other net's extracted parasitics and do not place, route or rebuild a tree, so they
bound what a tree built with the gates' loads could reach and do not predict it. The 5.7 ps by which release
1.5's own tree is wider than release 1.4's was not traced beyond that figure. Sign-off's own skew of release 1.5
(40.9 ps) is measured differently and was not traced. The shift mode, in which the gates hold the SRAM clocks
off, was not timed.
