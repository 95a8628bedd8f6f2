TEABERRY-ORX interface
======================

This document gives every port and register of ``teaberry_orx`` and the outcome wherever two requests meet
on one address or resource. The function behind them is in *TEABERRY-ORX specification*. It describes
revision 0x03 (releases 1.3 to 1.7). What differs from revisions 0x01 (release 1.0) and 0x02 (releases 1.1
and 1.2) is listed at the end.

Ports
-----

=============  =====  ======  =======  ==============================================================
Port           Dir    Width   Clock    Function
=============  =====  ======  =======  ==============================================================
clk            in     1                core clock, 1.125 GHz
rst_n          in     1       async    core reset, active low, at least 3 pclk cycles (34 clk cycles
                                        at 1.125 GHz, 37 at 1.2288 GHz)
obs_valid      in     1       clk      observation sample valid
obs_i, obs_q   in     16      clk      observation sample, two's complement
ref_valid      in     1       clk      reference sample valid
ref_i, ref_q   in     16      clk      reference sample, two's complement
cor_valid      out    1       clk      corrected sample valid
cor_i, cor_q   out    16      clk      corrected sample, two's complement
pclk           in     1                APB clock, 100 MHz, asynchronous to clk
presetn        in     1       async    APB reset, active low, at least 3 pclk cycles
psel           in     1       pclk     APB select
penable        in     1       pclk     APB enable
pwrite         in     1       pclk     APB write
paddr          in     12      pclk     APB byte address, bits [1:0] ignored
pwdata         in     32      pclk     APB write data
prdata         out    32      pclk     APB read data
pready         out    1       pclk     APB ready
pslverr        out    1       pclk     APB slave error
irq            out    1       pclk     interrupt, active high level
scan_en        in     1                scan enable, 0 in func
test_mode      in     1                test mode, 0 in func
scan_in        in     8                scan chain inputs
scan_out       out    8                scan chain outputs, 0 in func
=============  =====  ======  =======  ==============================================================

The streams have no ready. A sample is taken in every clk cycle in which its valid is high. A sample that
arrives while the core is in reset is dropped. ``cor_valid`` follows ``obs_valid`` by eight cycles and is low
while the core is in reset and for the first eight cycles after. While ``cor_valid`` is low, ``cor_i`` and
``cor_q`` carry no sample and may change. Inputs are registered at the ports and outputs come straight from
registers.

APB transfers
-------------

The slave follows the AMBA APB protocol with wait states. Each access crosses into the core domain and back.
A transfer takes five or six pclk cycles from its setup cycle to the cycle in which ``pready`` is high, and up
to seven if its setup starts within two pclk cycles of ``presetn`` rising, unless a core reset meets it.
``pready`` is low until the core has done the access. Read data and ``pslverr`` are valid in the cycle in
which ``pready`` is high. A write of a read-only register ends without error and has no effect. An access to
an unmapped address ends without error, writes nothing and reads 0. ``pslverr`` is high in two cases only: a
write to the shadow set while an update owns it, and a transfer that the core has not answered while the core
is in reset. A write to the shadow window beyond the last tap pair is an unmapped access.

Registers
---------

Offsets are byte addresses. All registers are 32 bits and reset with the core reset, except where the table
says otherwise. Reserved bits read 0 and ignore writes.

=======  ===============  ====  ============  =============================================================
Offset   Name             Acc   Reset         Fields
=======  ===============  ====  ============  =============================================================
0x000    ID               RO    see fields    [31:16] 0x7E0B part number, [15:8] 0x03 revision,
                                              [7:0] TAP_PAIRS
0x004    CTRL             RW    0             [0] auto_update, [1] auto_swap, [2] bypass
0x008    CMD              WO    0             [0] start_capture, [1] start_update, [2] swap, [3] abort;
                                              write 1 to act, reads 0
0x00C    STATUS           RO    0             [0] busy, [3:1] phase, [4] shadow_owner, [5] shadow_ready,
                                              [6] capture_valid, [7] error, [8] active_set
0x010    IRQ_STATUS       W1C   0             [0] capture_done, [1] update_done, [2] swap_done, [3] error,
                                              [4] saturation, [5] headroom
0x014    IRQ_ENABLE       RW    0             same bits as IRQ_STATUS
0x018    CAPTURE_DELAY    RW    0             [10:0] signed delay D, -1024 to 1023
0x01C    LAMBDA           RW    256           [23:0] regularization lambda, unsigned
0x020    TAP_CENTER       RW    TAP_PAIRS/2   [2:0] tap of the identity and of the main tap
0x024    UPDATE_CYCLES    RO    0             [15:0] cycles of the last completed update, saturating
0x028    SINGULAR_BINS    RO    0             [8:0] singular bins of the last update, [16] target singular
0x02C    SATURATION       RW    0             [15:0] saturated corrected samples, saturating; a write
                                              clears it
0x030    CAPTURE_START    RO    0             [15:0] Rs, [31:16] Os of the last capture, written when
                                              the capture starts
0x100    SHADOW           RW    see text      tap window, 8 bytes a tap pair
0x200    ACTIVE           RO    see text      tap window, 8 bytes a tap pair
=======  ===============  ====  ============  =============================================================

``TAP_CENTER`` takes values from 0 to TAP_PAIRS - 1. A write takes bits [2:0] alone, and a field value above
TAP_PAIRS - 1 is stored as TAP_PAIRS - 1.

``STATUS.phase`` is 0 idle, 1 capture, 2 forward, 3 accumulate, 4 solve, 5 inverse and 6 load.
``busy`` is set in every phase but idle. ``shadow_owner`` is set while an update owns the shadow set, in
phases 2 to 6. ``shadow_ready`` is set when an update has loaded the shadow set and is cleared by a swap, by
an APB write that the shadow set takes, by ``abort`` outside idle and by a core reset. It is not cleared when
an update starts, so a flag left from an earlier update stays set until the load phase ends or an abort
clears it. ``capture_valid`` is set when a capture completes and is cleared when a capture starts, by
``abort`` in the capture phase, and by a core reset.
``error`` is ``IRQ_STATUS.error``. ``active_set`` toggles at each swap and is 0 after a core reset.

``IRQ_STATUS.saturation`` is set by every corrected sample that leaves at ``cor_i`` and ``cor_q`` with
``cor_valid`` high and in which the FIR saturated I or Q, whether or not ``SATURATION`` counts that sample (it
does not at its ceiling of 65,535, nor in the cycle of a ``SATURATION`` write). A cycle with ``cor_valid`` low
sets nothing. A write to ``SATURATION`` does not change ``IRQ_STATUS``. A change of ``CTRL.bypass`` takes
effect between two samples, and every sample leaves either corrected by the active taps or, under bypass, as
the observation sample unchanged, which never saturates. So neither ``SATURATION`` nor
``IRQ_STATUS.saturation`` changes for a sample that leaves in bypass. Both are 0 after a core reset, and a
sample that arrives while the core is in reset is dropped and sets neither.

The bit reports clipping of the corrected stream, which follows the active taps, not clipping at the
observation ports. With the identity taps of a core reset, an observation sample at full scale leaves
unchanged and does not set it. After an update the corrected level follows the reference stream, so an
observation path whose gain rose since the last update clips the corrected stream until the next update
lowers the taps. To handle the interrupt, clear ``IRQ_ENABLE[4]``, act on the gain, wait until the samples of
the old gain have left (the receiver's own latency and eight clk cycles), write 1 to ``IRQ_STATUS[4]``, and
set ``IRQ_ENABLE[4]`` again. While samples keep clipping, a clearing write leaves the bit set, so a handler
that only clears it is entered again at once. A clip between a read of ``IRQ_STATUS`` and the clearing write
is covered by that write.

``IRQ_STATUS.headroom`` warns that the observation receiver's peaks have reached half of full scale, so that
less than 6.02 dB of headroom is left and the firmware can lower the observation gain before the ADC clips.
It is set by every observation sample taken at the ports (``obs_valid`` high, core out of reset) in which I or
Q has bits 15 and 14 unequal, that is a value of 16,384 or more, or below -16,384. The values 16,383 and -16,384 do not set it, and 16,384 and -16,385
do. A cycle with ``obs_valid`` low sets nothing, whatever the sample's value. The bit is set on the second clk
edge after the edge that takes the sample, so it reads set in the third clk cycle after the sample. It
depends on the observation stream alone: the taps, ``CTRL.bypass`` and the corrected stream do not change it.
It is 0 after a core reset. A sample that arrives while the core is in reset is dropped and sets nothing, and
a sample taken in the last two clk cycles before the core reset acts is lost with the reset.

To handle the interrupt, clear ``IRQ_ENABLE[5]``, lower the gain once, wait until the samples of the old gain
have arrived (the receiver's own latency and three clk cycles), write 1 to ``IRQ_STATUS[5]``, and set
``IRQ_ENABLE[5]`` again. A peak that sets bits 4 and 5 together calls for one gain step, not two. While peaks
keep arriving, a clearing write leaves the bit set. Note that the taps of the last update scale the observation
stream to the reference level, so a gain step scales the corrected stream by the same step until the next
update. Start a capture and an update once the new gain reaches the ports (with ``CTRL.auto_update`` and
``CTRL.auto_swap`` set, a capture alone).

``UPDATE_CYCLES`` counts the clk cycles of the last completed update, from the first cycle of its forward
phase to the last cycle of its load phase, both included. It is written when the load phase ends, so an abort
leaves it. ``SINGULAR_BINS`` counts the bins that took the singular fallback, and bit 16 is set if the target
solve did. Both are updated when the solve phase ends, so an update aborted after its solve still leaves its
count.

Tap windows
~~~~~~~~~~~

Tap pair m (0 to TAP_PAIRS - 1) has two words in each window:

========================  ===============  ======================================================
Offset                    Contents         Fields
========================  ===============  ======================================================
0x100 + 8m, 0x200 + 8m    h1[m]            [15:0] re, [31:16] im, each Q11 sign-extended from 14
0x104 + 8m, 0x204 + 8m    h2[m]            same
========================  ===============  ======================================================

A write uses bits [13:0] and [29:16]. Words beyond the last tap pair read 0. After a core reset both sets
hold the identity at ``TAP_CENTER``'s reset value.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. The level is formed in the core and
synchronized into pclk, so ``irq`` follows a change within three pclk cycles. A W1C write that clears the
last enabled bit removes ``irq`` within three pclk cycles of the write's completion. A change of the level
that lasts less than three pclk cycles may or may not reach ``irq``. This happens with bits 4 and 5 when a
clearing write falls between two samples that set the bit. An APB reset does not change ``irq``, which keeps
following the core level.

Commands
--------

A write to ``CMD`` delivers its set bits to the sequencer in one core cycle. They are taken in the order
abort, swap, start_capture, start_update, each judged in the phase that the ones before it left. A command
that its phase can't take is dropped and sets ``IRQ_STATUS.error``.

==============  ==========================  ==========================  ==============================
Command         idle                        capture                     forward to load (an update)
==============  ==========================  ==========================  ==============================
start_capture   taken, phase capture        dropped, error              dropped, error
start_update    taken if capture_valid,     dropped, error              dropped, error
                else dropped, error
swap            taken                       taken                       dropped, error
abort           no effect, no error         capture stops, idle         update stops, idle
==============  ==========================  ==========================  ==============================

A swap copies the whole shadow set into the active set in one cycle, between two corrected samples, sets
``IRQ_STATUS.swap_done`` and toggles ``STATUS.active_set``. A swap in idle with no new shadow content copies
the shadow set as it stands.

An abort during an update leaves the active set as it is. An abort in the load phase can leave the shadow
set partly written, and ``shadow_ready`` is then clear. An abort in the capture phase clears
``capture_valid``.

With ``CTRL.auto_update`` set the update starts when the capture completes, as a start_update would. With
``CTRL.auto_swap`` set the sequencer swaps two cycles after the last tap is written, once the FIR has formed
g and q. The automatic swap is judged like a swap command in the first cycle after the load phase ends, in
which ``STATUS.phase`` already reads 0, so a command of that cycle is judged in idle with it.
``CTRL.auto_update`` is read when the capture completes and ``CTRL.auto_swap`` when the load ends. A
capture's completion sets ``IRQ_STATUS.capture_done`` and an update's completion sets
``IRQ_STATUS.update_done``.

Requests that meet
------------------

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
APB write to the shadow set while an update owns    the transfer ends with ``pslverr``, the shadow set is unchanged
it (phases forward to load)
APB read of the shadow set during an update         returns the shadow set as it stands, no error
APB write to the shadow set in idle or capture      taken, g and q formed in the next cycle, ``shadow_ready`` cleared
APB write of CAPTURE_DELAY during a capture         stored at once, read back as written, used at the next capture
APB write of LAMBDA or TAP_CENTER during an update  stored at once, read back as written, used at the next update
swap command during an update                       dropped, error; the shadow load is not disturbed
a command in the cycle in which a unit completes    the command is judged first. An abort in the cycle in which a
                                                    capture completes discards the capture, and neither
                                                    ``capture_valid`` nor ``IRQ_STATUS.capture_done`` is set
automatic swap and a command in the same cycle      the command is judged in idle with the swap (section
                                                    Commands), and a swap command gives one swap
APB shadow write when the automatic swap is judged  a write whose core access falls in that cycle is taken without
                                                    ``pslverr``, and the swap copies the shadow set with the write,
                                                    g and q included. Releases 1.0 to 1.6 copy g and q without it
                                                    (*TEABERRY-ORX integration notes*, section Changes in release
                                                    1.7)
abort and swap in one CMD write in the load phase   the update stops, and the swap copies the shadow set as the
                                                    load left it, a word written in that cycle and its g and q
                                                    included. Releases 1.0 to 1.6 copy g and q without that word
swap command and a shadow write in one cycle        they can't meet: APB accesses reach the core one at a time
write to IRQ_STATUS and a new event in one cycle    the event's bit is set, the other written bits are cleared
write to IRQ_STATUS clearing bit 4 and a saturated  bit 4 stays set, the other written bits are cleared
sample in one cycle
write to IRQ_STATUS clearing bit 5 and a sample     bit 5 stays set, the other written bits are cleared
that sets it on the same clk edge
a sample that sets bit 5 and a saturated sample     both bits are set, each by its own rule
write to SATURATION and a saturated sample          the count restarts at 0, that sample is not counted;
in one cycle                                        ``IRQ_STATUS.saturation`` is set
saturated sample with SATURATION at 65,535          the count stays at 65,535, ``IRQ_STATUS.saturation`` is set
any transfer while the core is in reset             ends with ``pslverr`` and read data 0, nothing written
transfer waiting when a core reset starts           ends within five pclk cycles of the reset's assertion with
                                                    ``pslverr``, unless the core had already answered it, in which
                                                    case it ends normally; a write in flight may or may not have
                                                    been done
APB reset during a transfer                         the transfer is abandoned; a core access already taken
                                                    completes, with no other effect
first transfer after a core reset ends              ends normally once the APB half sees the flag clear, which takes
                                                    up to five pclk cycles. A transfer in those cycles ends with
                                                    ``pslverr`` and read data 0, and nothing is written
first transfer after an APB reset ends              ends normally, the access is done
first stream cycles after a core reset ends         the samples at the first two rising clk edges after ``rst_n``
                                                    rises are dropped while the synchronizer releases the reset,
                                                    and the sample at the third edge is sample 0 of its stream
==================================================  ================================================================

Both resets may be asserted at any time, alone or together. After both have ended, no request from before
them is performed.

Revisions
---------

Revision 0x02 is release 1.1, made as a functional ECO on the layout of release 1.0. It adds an interrupt
for clipped corrected samples, so that the DPD adaptation firmware can back off the observation gain
without polling ``SATURATION``. It differs from revision 0x01 in these points alone:

=====================  ==========================  ====================================================
Item                   Revision 0x01               Revision 0x02
=====================  ==========================  ====================================================
``ID[15:8]``           0x01                        0x02
``IRQ_STATUS[4]``      reserved, reads 0           saturation, W1C, set by every saturated sample
``IRQ_ENABLE[4]``      reserved, reads 0           enable of the saturation interrupt
``irq``                bits 3 to 0                 bits 4 to 0 of ``IRQ_STATUS & IRQ_ENABLE``
=====================  ==========================  ====================================================

``SATURATION``, the ports, their timing and every other register are as in revision 0x01. Scan chain 4 takes
the two new flops and is two flops longer. Its scan path still inverts, since every scan flop inverts and the
chain gained an even number (see the integration notes).

Revision 0x03 is release 1.3, a metal-only ECO on the layout of release 1.2, the 1.2288 GHz grade. It adds the
observation headroom interrupt, because bit 4 reports clipping of the corrected stream and never warns of a
full-scale observation while the taps are the identity. It differs from revision 0x02 in these points alone:

=====================  ==========================  ====================================================
Item                   Revision 0x02               Revision 0x03
=====================  ==========================  ====================================================
``ID[15:8]``           0x02                        0x03
``IRQ_STATUS[5]``      reserved, reads 0           headroom, W1C, set by every observation sample at
                                                   16,384 or more, or below -16,384, on I or Q
``IRQ_ENABLE[5]``      reserved, reads 0           enable of the headroom interrupt
``irq``                bits 4 to 0                 bits 5 to 0 of ``IRQ_STATUS & IRQ_ENABLE``
=====================  ==========================  ====================================================

The stream path and its latency of eight cycles, the update, every other register, the ports and their timing
and the scan chains (their lengths and order) are as in revision 0x02.

Release 1.4 is revision 0x03 implemented anew at 889 ps in a smaller outline. Its ports, their timing, the
registers and ``ID`` are those of release 1.3. Its scan chains are its own: eight chains from ``scan_in`` to
``scan_out`` on the same clocks and with the same polarity, but with the lengths and order that its stitch
gives, so release 1.3's scan patterns do not apply to it.

Release 1.5 is release 1.4 with a clock gate in front of each SRAM, built again from synthesis in release 1.4's
outline and pin positions. Its ports, their timing, the registers and ``ID`` (0x03) are those of release 1.4.
Its scan chains are its own again, on the same ports and clocks and with the same polarity, so release 1.4's
scan patterns do not apply to it.

Release 1.6 is release 1.5 with eight SRAM instances instead of fifteen, built again from synthesis in release
1.4's outline and pin positions. Its ports, their timing, the registers and ``ID`` (0x03) are those of release
1.5, and so is every output at the ports. Its scan chains are its own, on the same ports and clocks, with the
lengths and order that its stitch gives, so release 1.5's scan patterns do not apply to it.

Release 1.7 is release 1.6 with the swap mended where it falls in the cycle after a shadow write (section
Requests that meet), built again from synthesis in release 1.4's outline and pin positions. Its ports, their
timing, the registers and ``ID`` (0x03) are those of release 1.6. Its layout stitches its scan chains anew,
on the same ports and clocks, so capture patterns must be generated again from release 1.7's netlist.
