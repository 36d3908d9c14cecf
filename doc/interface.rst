AVTS interface
==============

This document gives what is seen at the ports and in the registers of
``avts``, closely enough to verify the block from it. The design behind the
ports is described in the AVTS specification. Bit 0 of every bus is its least
significant bit, and every value is unsigned unless a signed format is named.

Clocks and resets
-----------------

All six clocks are asynchronous to one another.

========= =========== =========== ========================================================
Clock     func period Reset       Reset release
========= =========== =========== ========================================================
lane0_clk 13.468 ns   lane0_rst_n two-flop synchronizer
lane1_clk 13.468 ns   lane1_rst_n two-flop synchronizer
lane2_clk 13.468 ns   lane2_rst_n two-flop synchronizer
core_clk  13.333 ns   core_rst_n  two-flop synchronizer
usb_clk   16.667 ns   usb_rst_n   two-flop synchronizer
hclk      20.000 ns   hresetn     taken directly; the fabric releases it in step with hclk
========= =========== =========== ========================================================

Every reset asserts asynchronously.

In the ``shift`` mode every clock runs at 20 MHz.

Every reset is active low and must be held for at least 16 cycles of its own
clock, with that clock running. A reset that is shorter, or applied with its
clock stopped, leaves the crossings of its domain undefined until a reset of
the required length follows. The length covers the two-cycle release
synchronizer, the eight cycles after which the domain clears its crossing
pointers (see below), and the far domains' flag synchronizers.

What a reset of one domain alone does:

=========== ==================================================================
Reset       Effect
=========== ==================================================================
laneN_rst_n The lane's aligner and elastic buffer clear. The core reader sees the lane's reset flag, returns to the draining state, clears that lane's read pointer and holds it cleared while the flag is set. Video output stops (``vid_valid`` low) until the lanes lock again. The audio clock loop skips the CTS interval in which the flag was seen. The other lanes and domains keep running.
core_rst_n  All core logic clears: reader, decoders, packet decoder, audio clock loop, jitter FIFO, history, servo, resampler, timestamp unit and the core halves of every crossing. ``vid_valid`` and ``vid_stamp_valid`` are low during the reset. Each lane holds its write pointer cleared while it sees the core flag, the usb side holds the output FIFO empty, and the hclk side answers control writes and status reads with ERROR. A frame that is leaving the audio port can be cut. The samples already read from the macro (at most three, in the registers in front of the port) still leave, the rest of that frame is lost, and the next frame starts with ``aud_frame_start``. When the core flag falls in hclk, the hclk side sends every control register to the core again, so the core runs on the values that read-back shows.
usb_rst_n   The presentation counter, the audio output and the usb half of the output FIFO clear; ``aud_valid`` is low. The core holds the output FIFO write pointer cleared while it sees the usb flag, discards resampler output frames, and takes no stamps (``vid_stamp_valid`` stays low) until the flag falls. SOF pulses are ignored while the flag is set.
hresetn     The AHB slave, the control register shadows and the coefficient port clear; ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY during the reset. The coefficient memory keeps its contents. The core keeps its control registers but sees the hclk flag and stops the resampler (as if RUN were 0). After the reset the shadows hold their reset values and are sent to the core as for a core reset.
=========== ==================================================================

A transfer or a lane word in the first cycle after a domain's own reset has
been released at its synchronizer output is taken normally. For hclk this is
the first hclk edge at which ``hresetn`` is sampled high.

Each domain clears its Gray pointers and toggles that other domains read
eight cycles of its own clock after its reset asserts, not at once, so that
the far side already holds the reset flag when the pointer changes. A domain
that sees a far reset flag clears its own end of that crossing and holds it
cleared while the flag is set.

Lane inputs (west)
------------------

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
lane0_clk       in  1     recovered clock of lane 0 (blue, HSYNC, VSYNC)
lane1_clk       in  1     recovered clock of lane 1 (green, CTL0, CTL1)
lane2_clk       in  1     recovered clock of lane 2 (red, CTL2, CTL3)
laneN_rst_n     in  1     lane reset, active low
laneN_data      in  20    twenty serial bits per lane clock, bit 0 earliest
=============== === ===== =====================================================

The data bits arrive in transmission order with an arbitrary character
boundary. Bits change between 0.5 ns and 5.4 ns after the rising edge of the
lane clock at its pin and are captured on the next rising edge. A character
boundary is found from control tokens, as the specification describes. After
alignment the lane carries two 10-bit TMDS characters per word, the earlier in
bits 9:0.

The reader locks only at the video guard band in front of each line's active
video, so the source must send video guard bands. A DVI 1.0 source, which
sends none, sets ALIGNED but is never locked. The line total must also be an
even number of characters. With an odd total every other line starts in the
other half of a word, which ends the lock (LOCK_LOST) and loses that line, and
the reader locks again at the next line.

Video output (east, core_clk)
-----------------------------

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
vid_valid       out 1     a pixel pair and its syncs are present this cycle
vid_de          out 1     both pixels are active video
vid_hsync       out 1     HSYNC of the first character time of the pair
vid_vsync       out 1     VSYNC of the first character time of the pair
vid_pixel0      out 24    earlier pixel, {red, green, blue}
vid_pixel1      out 24    later pixel, {red, green, blue}
vid_stamp_valid out 1     a stamp is present this cycle
vid_stamp_audio out 1     0: video frame stamp, 1: audio block stamp
vid_stamp       out 48    presentation counter value of the stamp
=============== === ===== =====================================================

``vid_valid`` is high for one cycle for every joint read of the three elastic
buffers while the reader is locked, the lock read included, in the sixth register stage after that read (five cycles after the word is in the read register). There is
no ready signal; the receiver takes every valid cycle. Outside active video
the pixels are zero. HSYNC and VSYNC follow lane 0: the control token's C0 and
C1 during control periods, bits 0 and 1 of the TERC4 value during data
islands, and their last value during video.

A video frame stamp is sent in the cycle in which the first pixel pair of a
frame is in the output register, that is, the first valid cycle with
``vid_de`` high after a valid cycle with ``vid_vsync`` high and ``vid_de`` low.
The first frame after a lock gets no stamp unless its VSYNC was sent. A VSYNC
sent before a lock was lost, or before VIDEO_EN was cleared, still arms the
stamp, so the first frame after the next lock is stamped at its first pixel
pair that is sent, wherever that pair lies in the frame. After a
lock, HSYNC and VSYNC hold their last value (0 after reset) until the next
control or data-island character. An audio block stamp is sent in the
cycle after the regenerated sample tick that moves a block's first sample
into the history. When both fall in the same cycle the video stamp is sent
first and the audio stamp, holding the value captured at its tick, in the
next cycle. No stamp is sent while the usb reset flag is set in core_clk.

The stamp outputs come from a small multiplexer behind registers, not
straight from port registers, because the frame start is known in the same
cycle as the first pixel pair reaches the output register.

The stamp is the presentation counter as seen in core_clk. It trails the usb
count by the synchronizer and conversion delay (at most five core cycles plus
one usb cycle), and this offset is the same for every stamp.

Audio output and start of frame (east, usb_clk)
-----------------------------------------------

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
usb_clk         in  1     ULPI clock, 60 MHz
usb_rst_n       in  1     usb reset, active low
usb_sof         in  1     start-of-frame strobe, one usb_clk cycle high per (micro)frame
aud_valid       out 1     a sample is offered
aud_ready       in  1     the controller takes the sample at this edge if aud_valid is high
aud_data        out 24    sample, two's complement
aud_channel     out 3     channel number of the sample
aud_frame_start out 1     first sample (channel 0) of an output frame
aud_block_start out 1     first sample of the output frame that carries an audio block start
=============== === ===== =====================================================

A sample is transferred at a rising edge of usb_clk with ``aud_valid`` and
``aud_ready`` both high. While ``aud_valid`` is high and ``aud_ready`` low,
all ``aud_*`` outputs hold. ``aud_valid`` never falls without a transfer.
Samples of a frame leave in channel order 0 to CH_COUNT-1. The block flag is
on one frame for every block start that reached the history, even when the
resampler skips or repeats the flagged input sample. While frames are
dropped, each block start written to the history replaces the pending one, so
a drop loses the flag of every block start but the last one written before
the next produced frame starts, which flags the first produced frame at or
past it (DROP is raised).

After a usb reset the core discards FIFO writes until the next frame start,
so ``aud_*`` never shows part of a frame. Between the macro and the port sit
three registers (the macro's read register and a two-entry skid), which keep
``aud_valid`` high in every cycle under ``aud_ready``. FILL bits 24:16 count
the samples in the macro only, not those three.

Output frames are paced by start-of-frame. Each ``usb_sof`` adds
``OUT_RATE`` to a frame credit in core_clk, and the resampler starts a frame
whenever the credit is at least one frame, the frame's newest sample is in
the history and the resampler is free. No frame starts while the audio clock
loop measures a new rate (after the first ACR packet, and after a change of N
or of CTS by more than 8 counts), which takes one CTS interval. A frame that finds
the output FIFO without room for all its samples is dropped whole: its credit
is spent, the read position advances, the ``DROP`` interrupt is raised, and no
sample of it is written. Holding ``aud_ready`` low therefore never stops the
read position, and holding it high never raises the sample rate.

AHB-Lite slave (north, hclk)
----------------------------

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
hclk            in  1     fabric clock, 50 MHz
hresetn         in  1     fabric reset, active low, released in step with hclk
ahb_hsel        in  1     slave select
ahb_haddr       in  13    byte address
ahb_htrans      in  2     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite      in  1     write
ahb_hsize       in  3     transfer size; only 2 (word) is supported
ahb_hwdata      in  32    write data, one cycle after the address phase
ahb_hready      in  1     the previous transfer on the bus has ended
ahb_hreadyout   out 1     this slave ends its data phase
ahb_hrdata      out 32    read data
ahb_hresp       out 1     0 OKAY, 1 ERROR (two-cycle response)
ahb_irq         out 1     level interrupt, IRQ_STATUS and IRQ_ENABLE
=============== === ===== =====================================================

A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. An access with ``ahb_hsize`` other than 2, an
unaligned address, an address outside the map, or a write to a read-only
register gets an ERROR response and changes nothing. An ERROR response takes
two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.

Wait states:

=============================================== ==========================================================================
Access                                          Wait states
=============================================== ==========================================================================
ID, CTRL, STEP, SERVO, OUT_RATE and IRQ_* reads none (these are hclk shadows)
other register reads                            four or five, until the core returns a status snapshot
control register write                          five or six, until the core acknowledges it
first control write after a core or hclk reset  up to 29, while the four control registers are sent to the core again
coefficient write                               one
coefficient read                                two
=============================================== ==========================================================================

The figures hold for core_clk at 75 MHz and hclk at 50 MHz. Where a range is
given, the count depends on the phase of the two clocks.

Address map
-----------

========= ============== ==== ================================================
Offset    Name           Type Description
========= ============== ==== ================================================
0x000     ID             RO   0x41565453
0x004     CTRL           RW   control, sent to the core
0x008     STATUS         RO   status snapshot from the core
0x00C     IRQ_STATUS     W1C  interrupt causes, set by events from the core
0x010     IRQ_ENABLE     RW   interrupt enables, kept in hclk
0x014     STEP           RW   resampler step used while CTRL.STEP_HOLD is set, Q8.24
0x018     SERVO          RW   servo gains and target, sent to the core
0x01C     OUT_RATE       RW   output frames per start-of-frame interval, Q8.16
0x020     ACR            RO   last CTS, bits 19:0
0x024     ACR_N          RO   last N, bits 19:0
0x028     ACR_INC        RO   audio clock loop increment, Q0.32 samples per core cycle
0x02C     BCH_ERRORS     RO   bits 15:0 header errors, bits 31:16 subpacket errors, saturating
0x030     FILL           RO   bits 7:0 jitter FIFO frames, bits 15:8 history distance in samples, bits 24:16 output FIFO samples
0x034     FRAME_CYCLES   RO   core cycles between the two latest frame starts that followed one another without a gap
0x038     STEP_NOW       RO   step in use, Q8.24
0x1000    COEF           RW   coefficient window, 1024 words up to 0x1FFC
========= ============== ==== ================================================

Read-only status registers (0x008, 0x020 to 0x038) are read as one snapshot
taken by the core in the cycle in which it sees the read request. After a core
reset, until the core has values for them, ACR, ACR_N, ACR_INC, BCH_ERRORS and
FRAME_CYCLES read 0 and STEP_NOW reads 0x0100_0000.

Bits that are not named read as 0, and writes to them are ignored. In the
registers that can be written these are bits 7:4 and 31:11 of CTRL, bits 7:5,
15:13 and 31:24 of SERVO, bits 31:24 of OUT_RATE and bits 31:8 of IRQ_STATUS
and IRQ_ENABLE.

CTRL (0x004), reset value 0x0000_0700:

===== ========== ==============================================================
Bits  Name       Description
===== ========== ==============================================================
0     RUN        1 starts the audio path: jitter FIFO reader, servo and resampler
1     VIDEO_EN   1 lets locked words out on the video port; 0 holds vid_valid low
2     STEP_HOLD  1 freezes the servo's step and uses STEP as the resampler step
3     LAYOUT8    1: eight-channel audio sample packets (layout 1); 0: two-channel (layout 0)
10:8  CH_LAST    channel count minus one (0 to 7)
===== ========== ==============================================================

STATUS (0x008):

===== ========== ==============================================================
Bits  Name       Description
===== ========== ==============================================================
0     LOCKED     the reader reads the three buffers jointly
3:1   ALIGNED    lane N has found its character boundary (bit 1 + N)
4     STOPPED    the core has stopped the resampler (RUN was seen low and the current frame has ended)
5     ACR_VALID  an ACR packet has been received and the loop runs
6     RS_ACTIVE  the resampler is producing frames
===== ========== ==============================================================

IRQ_STATUS (0x00C) and IRQ_ENABLE (0x010) share the bit layout, and both
reset to 0 (``hresetn``). A cause bit
is set by an event in the core and cleared by writing 1. ``ahb_irq`` is high
while any enabled cause is set.

===== ============ ============================================================
Bits  Name         Event
===== ============ ============================================================
0     OVERFLOW     an elastic buffer overflowed
1     LOCK_LOST    the reader left the locked state for any reason but a lane or core reset
2     SKEW         a lock attempt found the lanes' transitions farther apart than the window
3     HDR_ERR      a packet header failed its BCH check
4     SUB_ERR      a subpacket failed its BCH check
5     JIT_OVF      a sample frame found the jitter FIFO full while its reader ran, and was dropped
6     HIST_RANGE   a frame started with the history distance above 64 samples, or a ``usb_sof`` found a frame waiting for its sample
7     DROP         an output frame was dropped for want of room
===== ============ ============================================================

SERVO (0x018), reset value 0x0020_0C06: bits 4:0 KP_SHIFT, bits 12:8
KI_SHIFT, bits 23:16 TARGET (history distance in samples, 8 to 56).

STEP (0x014), reset value 0x0100_0000 (1.0). OUT_RATE (0x01C), bits 23:0, reset
value 0x0006_0000 (six frames per interval, 48 kHz on 125 us microframes).

Coefficient window
------------------

Word offset ``0x1000 + 4 * (32 * p + t)`` holds taps 2t (bits 15:0) and 2t+1
(bits 31:16) of phase p, for p = 0 to 31 and t = 0 to 31, as Q1.15 two's
complement. Even phases are stored in u_coef_a and odd phases in u_coef_b, at
macro address ``32 * (p >> 1) + t``.

The hclk side owns write permission. A coefficient write is accepted only
while CTRL.RUN is 0 and STATUS.STOPPED has been seen as 1 in hclk (a
synchronized copy). Any other coefficient write gets an ERROR response and
leaves the memory unchanged. In particular, a coefficient write issued in the
cycle after the write that sets RUN is refused. Coefficient reads are always
allowed. While the core is in reset its resampler is idle and STOPPED reads
as 1, so a coefficient write with RUN at 0 is taken. STOPPED as seen in hclk
is 0 for the first two hclk cycles after ``hresetn`` rises, so coefficient
writes in those cycles get ERROR. A write followed at once by a read of the same word returns the new
value, because the write's wait state keeps the read's address phase off the
macro until the write has been taken.

Where requests meet
-------------------

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
AHB coefficient write and core MAC read          cannot meet: a write needs RUN 0 and the core stopped
AHB coefficient read and core MAC read           free: separate ports of the macro
control write and a core reset                   a write already acknowledged is kept in the shadow and sent again after the reset; a write that meets the core flag gets ERROR and changes nothing
two control writes back to back                  the second waits until the first is acknowledged
status read during core reset                    ERROR
elastic-buffer read and a lane reset             the reader leaves the locked state in the cycle in which the flag arrives; words of that lane read in that cycle are discarded
output FIFO at a usb reset                       the FIFO empties on both sides; frames produced while the flag is set are discarded
presentation counter at a usb reset              stamps are suppressed while the flag is set; the count restarts from zero
video stamp and audio stamp in one cycle         video first, audio in the next cycle with its own captured value
SOF during a frame                               the credit is added; the frame in progress is not affected
IRQ cause event and W1C of the same bit          the event wins; the bit stays set
=============================================== ===============================================

Test ports (south)
------------------

=============== === ===== =====================================================
Port            Dir Width Description
=============== === ===== =====================================================
test_mode       in  1     enables all clock gates and bypasses the reset synchronizers
scan_en         in  1     shift enable
scan_in         in  12    chain inputs
scan_out        out 12    chain outputs
=============== === ===== =====================================================

In functional use ``test_mode`` and ``scan_en`` are held low. Chains 0 to 2
belong to lane0_clk to lane2_clk, chain 3 to usb_clk, chain 4 to hclk and
chains 5 to 11 to core_clk. The chains are stitched after synthesis, so the
RTL drives ``scan_out`` low.
