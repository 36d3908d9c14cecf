AVTS specification
==================

The audio-video timestamp synchronizer (``avts``) sits between the HDMI
receiver PHY on the west and the USB 2.0 device controller on the east. It
takes the three TMDS lanes on their own recovered clocks, lines them up in the
75 MHz core clock and sends two pixels per core cycle east. Audio from the
data islands goes through a jitter FIFO and a polyphase resampler onto the
USB time base, and every video frame start and audio block is stamped against
a 48-bit presentation counter that runs on the USB clock.

The block is hardened as one flat level in sky130hd, with seven SRAM macros.
Ports and registers are given in the AVTS interface document. This document
describes how the block works, with every rule that the reference model and
the testbench depend on.

Clocks, resets and crossings
----------------------------

The six clocks (lane0_clk, lane1_clk, lane2_clk, core_clk, usb_clk, hclk) are
asynchronous to one another. The three lane clocks are recovered from one
TMDS clock, so they share one frequency, within ±500 ppm of 74.25 MHz, and
differ only in phase. The core clock is 75 MHz, which is at least 0.95%
faster than any lane clock, so the core always keeps up with the lanes.

Each domain has a reset synchronizer (asynchronous assert, release after two
edges of its own clock), except hclk, whose logic takes ``hresetn`` directly
because the fabric releases it in step with hclk. A domain's reset state is
sent to every domain that shares a crossing with it as a reset flag: a flop in
the sending domain, set while the domain is in reset, followed by a plain
two-flop synchronizer in the receiving domain. Both edges of the flag are
therefore synchronous in the receiving clock, and the receiving logic never
sees a reset change in the middle of a cycle.

The pointers and toggles that another domain reads are cleared eight cycles
after the domain's reset asserts, not at once. By then the far side holds the
flag, and it keeps its own end of the crossing cleared for as long as the
flag is set. A pointer therefore never jumps under a live reader. The minimum
reset length of 16 own cycles covers the synchronizer, the eight-cycle delay
and a margin for the slowest far clock (three hclk cycles are 60 ns, and
eight core cycles are 107 ns).

========================================== =========================================== ======================
Crossing                                   Scheme                                      Bound
========================================== =========================================== ======================
elastic-buffer write pointer, lane to core 4-bit Gray, two-flop sync                   6 ns, bits within 2 ns
elastic-buffer entries, lane to core       qualified by the write pointer              6 ns
lane aligned flag, lane to core            two-flop sync                               6 ns
lane realignment, lane to core             toggle, two-flop sync                       6 ns
output FIFO write pointer, core to usb     9-bit Gray, two-flop sync                   6 ns, bits within 2 ns
output FIFO read pointer, usb to core      9-bit Gray, two-flop sync                   6 ns, bits within 2 ns
presentation counter, usb to core          48-bit Gray, two-flop sync at the east edge 6 ns, bits within 2 ns
usb_sof, usb to core                       toggle, two-flop sync                       6 ns
control registers, hclk to core            request toggle, data qualified              6 ns
status snapshot, core to hclk              acknowledge toggle, data qualified          6 ns
interrupt events, core to hclk             one toggle per cause                        6 ns
STOPPED, core to hclk                      two-flop sync                               6 ns
reset flags                                two-flop sync                               6 ns
========================================== =========================================== ======================

Video path
----------

Lane front end
~~~~~~~~~~~~~~

Each lane registers its 20 input bits at the pin on every lane clock edge. The
aligner keeps the last two words and looks at the ten possible character
boundaries. At boundary k (0 to 9) the two candidate characters of the
current cycle are bits k+9:k and k+19:k+10 of ``{current, previous}``, with
the previous word in the low half. A boundary is hit when both candidates are
control tokens. The aligner locks to boundary k after four consecutive cycles
with a hit at k and no hit elsewhere, and raises ``aligned``. While aligned,
four consecutive cycles with hits at another single boundary move it there
(a realignment, which drops ``aligned`` for one cycle). Aligned words carry the
earlier character in bits 9:0.

The control tokens, written as q[9:0] with q[0] sent first, are:

=============== ============
(C1, C0)        q[9:0]
=============== ============
(0, 0)          1101010100
(0, 1)          0010101011
(1, 0)          0101010100
(1, 1)          1010101011
=============== ============

The aligned word is written into an eight-entry elastic buffer of 22-bit
entries on every lane edge, aligned or not. Bits 19:0 hold the two
characters. Bit 20 tags a word that holds a transition, and bit 21 gives the
half in which the first guard-band character of the transition lies (0 for
bits 9:0). A transition is a control token followed by the lane's video guard
band:
1011001100 on lanes 0 and 2, and 0100110011 on lane 1. Lane 1 cannot tell a
video guard band from a data-island guard band, which have the same code, so
its tags also mark data islands. The write pointer is a 4-bit binary count
with a registered Gray copy, and the Gray copy crosses to the core.

Elastic-buffer reader and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader has a 4-bit binary read pointer for each lane and sees each
lane's write pointer through a two-flop synchronizer. A lane holds a word
when the synchronized write pointer differs from its read pointer. Entries are
read straight from the lane's flops, which the synchronized pointer has
qualified, into a 20-bit read register for each lane.

The entries cross without a synchronizer of their own, and a path from an
entry may use most of the 6 ns bound without harm. An entry is written at a
lane edge and then held unchanged for eight lane cycles (about 108 ns), until
the write pointer comes round to it again. The Gray copy of the pointer
changes at the same lane edge, and the synchronized pointer shows the entry
written two core edges later at the earliest, so no core flop acts on the
entry before the third core edge, more than two core cycles (26.7 ns) after
it was written. The reader is done with the entry at least one lane cycle
before it is written again, because a lane never holds more than seven words
(see Elastic-buffer occupancy). The bound only keeps an entry's path well
inside the delay of the pointer's two-flop synchronizer. In release 1.0 the
worst setup path at ss was such a path, from ``u_lane2/g_entry[2].stored[21]``
through the lock decision to ``u_reader/g_lane[0].read_pointer[3]``, with
+0.100 ns against the bound.

While draining, the reader handles each lane on its own. If the lane holds a
tagged word, its read pointer moves to the first tagged word (discarding the
words before it) and waits there. Otherwise the read pointer moves to the
synchronized write pointer, discarding every word the lane holds. Nothing is
sent to the decoder while draining.

Tags are waited on only while all three lanes are aligned and no lane reset
flag or realignment is seen, so a lane that aligns early does not raise SKEW
at start-up. When all three lanes wait at a tagged word in the same cycle, the reader
locks: it reads the three tagged words together and keeps each tag's half bit
as the lane's half select. A lane that has waited for five cycles without the
others gives up: its read pointer passes the tagged word and it drains again.
A lane 0 or lane 2 tag that is given up raises the SKEW interrupt once the
lanes have been ready (all aligned, no reset flag, no realignment) for sixteen
cycles. Because lanes 0 and 2 tag video guard bands only, the reader locks only
on the start of active video, so the first pixel of every line lies in the
first half of a word even when a data island starts at an odd character.

The sixteen cycles cover tags whose partners were never written. A tag seen
soon after the lanes become ready may have been written before another lane
was aligned or writing again, and that lane's tag of the same transition is
then missing. For example, a lane released five words before a guard band can
align right at its guard band and lose its tag, while the lagging lanes tag
theirs. After a core reset the lanes restart their writes at different lane
edges, each when its own synchronizer sees the core flag fall, so the leading
lane's tag can be lost while the others are written. Such a tag is waited on
and given up as usual, without SKEW, and the reader locks at the next line.

We count the cycles of readiness from 0. The core reset is the longest case.
The reader is ready two core cycles after the core flag falls, while a lane
writes its first word up to four lane cycles (53.9 ns) after it, one of them
for a slow synchronizer. A missing tag would have been written a lane cycle
before that, and the same transition reaches another lane at most three lane
cycles later (two words of skew and one of phase), by 80.8 ns. Two to three
core cycles through the pointer synchronizer show that tag by cycle 7, and
it is given up four or five cycles later, by cycle 12. A lane released from
reset or realigning writes its missing tag no later than one lane cycle after
its aligned flag, which gives cycle 11. SKEW is armed from cycle 16, a margin
of three cycles, and the count restarts whenever the lanes stop being ready.

While locked, the reader reads all three lanes together in every cycle in
which each lane holds enough words, and inserts an idle cycle otherwise. A
lane with half select 0 needs one word. A lane with half select 1 needs two,
because with the word at its read pointer (W) it also reads the low character
of the next word (N) into the read register. The deskew stage then forms the
lane's output word from that one read: W with half select 0, and
``{N[9:0], W[19:10]}`` with half select 1. Every character therefore reaches
the output register the same number of cycles after it was read, whatever
the skew and however idle cycles fall. A lane whose tag lies in the second
half waits for the next word before the lock, and the lock read itself gives
the first output word, which starts with the first guard-band character on
every lane. Active video begins two characters later, in the first half of the
next word.

The reader leaves the locked state and drains again when a lane's reset flag
is seen, when a lane's aligned flag falls or it realigns (a realignment
crosses as a toggle, because a one-cycle drop of ``aligned`` is too short for
the core to see), when a lane's buffer overflows, or when a tag on lane 0 or
lane 2 is read in a cycle in which the other two lanes are not tagged with
their own half selects. The tag check is made on the read register, so the
exit comes one cycle after the read, and words already read are still sent. All but the first raise
LOCK_LOST. Overflow is a synchronized write pointer more than eight words
ahead of the read pointer, which can only follow a lost word, so a legal
stream never raises it.

Elastic-buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~~~

A word written at a lane edge is seen by the reader at most two core edges
later and read at the edge after that. During those three core cycles the
lane writes at most three more words, so a lane that is read as soon as its
word is seen holds at most four words, the one being read included.

Four characters of skew are two words. With the lanes' phases at most one
lane cycle apart and the synchronizers one core cycle apart, the first lane to
reach its tag waits at most four cycles for the last. It therefore holds at
most 4 + 3 = 7 words when the tags are read together, and the eighth entry is
spare. A lagging lane whose tag lies in the second half also waits for the
next word, but that word ends only one character after the guard band's
second character, which the lanes' word quantization already allows for.
Once locked, the lanes keep these offsets, because they share one
frequency. A lane that waits for its fifth cycle gives up before its buffer
could fill, so the writer never stalls and never overwrites an unread word.
Skews of more than four characters may still lock, but are not promised.
Because the lane clocks may differ in phase by up to a lane cycle, the window
is really in core cycles between the tags being seen, so ten characters of
skew can still lock when the delayed lane's clock leads. The testbench checks
that ten characters with the delayed lane's clock lagging never lock and raise
SKEW.

TMDS decoder
~~~~~~~~~~~~

The decoder takes the three deskewed lanes (six characters per cycle) and
classifies each character time. A control token on lane 2 marks a control
period. The last control tokens before a period decide its type: a video
preamble is (C1, C0) = (0, 1) on lane 1 and (0, 0) on lane 2, and a data-island
preamble is (0, 1) on both. After a video preamble come two guard-band
characters and then active video until the next control token. After a
data-island preamble come two guard-band characters, packets of 32 TERC4
characters, and two trailing guard-band characters (0100110011 on lanes 1 and
2 at a packet boundary). A data period with no preamble is taken as video.

Video characters are decoded as in the DVI 1.0 specification (section 3.3.3):
if q[9] is set, q[7:0] is inverted, then d[0] = q[0] and
d[i] = q[i] xor q[i-1] when q[8] is set, else its inverse. Lane 0 gives blue,
lane 1 green and lane 2 red, and a pixel is ``{red, green, blue}``.

TERC4 characters are decoded by this table (q[9:0], q[0] sent first):

==== ========== ==== ==========
d    q[9:0]     d    q[9:0]
==== ========== ==== ==========
0000 1010011100 1000 1011001100
0001 1001100011 1001 0100111001
0010 1011100100 1010 0110011100
0011 1011100010 1011 1011000110
0100 0101110001 1100 1010001110
0101 0100011110 1101 1001110001
0110 0110001110 1110 0101100011
0111 0100111100 1111 1011000011
==== ========== ==== ==========

HSYNC and VSYNC are C0 and C1 of lane 0's control token, bits 0 and 1 of lane
0's TERC4 value in data islands, and hold their last value during video and
its guard band (whose lane 0 code equals the TERC4 code 1000).

Video pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word passes six registers from the elastic-buffer read register to the
east output register: read, deskew, decode, pixel assembly, a repeater in mid
block, and output. The latency is counted in register stages, so it is six
cycles: a word in the read register in cycle t is in the output register in
cycle t + 5, and ``vid_valid`` rises in that cycle. It does
not depend on skew, because deskew works by the read pointers ahead of the read
register and by a fixed half select after it. The requirement allows seven.

Audio path
----------

Packet decoder
~~~~~~~~~~~~~~

In a data island each character time gives a TERC4 value on each lane. Lane
0 bit 2 carries the packet header, one bit per character time. Lanes 1 and 2
carry the four subpackets: bit j of lane 1 is bit 2i of subpacket j, and bit j
of lane 2 is bit 2i + 1, at the packet's character time i (0 to 31). The header
is 32 bits (24 data bits HB0 to HB2 and 8 parity bits), and each subpacket is
64 bits (56 data bits SB0 to SB6 and 8 parity bits). Bits are sent least
significant first, byte 0 first.

A source sends up to 18 packets back to back in one island, for example an ACR
packet followed by audio sample packets. The decoder finds them by position.
The first packet starts at the first character after the leading guard band,
and each later one 32 character times after the one before. Lane 0 bit 3 is 0
only at the first character of the island, so it marks no later packet and is
not used.

Parity is BCH(32,24) for the header and BCH(64,56) for each subpacket, with
generator 1 + x^6 + x^7 + x^8, computed over the data bits in the order sent by
this register update, with the register starting at zero::

    feedback = parity[0] xor bit
    parity   = parity >> 1
    if feedback: parity = parity xor 0x83

The eight parity bits follow the data, bit 0 first. A packet whose header
parity fails is dropped and counts a header error. Its subpackets are not
checked, so they count no subpacket error and raise no SUB_ERR. A subpacket
whose parity fails counts a subpacket error, and its samples are replaced by
zeros.

Two packet types are used. An audio clock regeneration packet (HB0 = 0x01)
carries CTS in SB1 to SB3 (bits 19:16 in SB1 bits 3:0, then SB2, then SB3) and N
in SB4 to SB6 alike, taken from subpacket 0. An audio sample packet (HB0 =
0x02) carries HB1 bits 3:0 (sample present, one per subpacket) and bit 4
(layout), and HB2 bits 3:0 (block start, one per subpacket). Each subpacket
holds a left sample in SB0 to SB2 and a right sample in SB3 to SB5, 24 bits each,
least significant byte first. Other packet types are checked and ignored.

With CTRL.LAYOUT8 set, a layout 1 packet is one sample frame: subpacket j
holds channels 2j and 2j + 1, and HB2 bit 0 marks a block start. With it clear,
a layout 0 packet holds up to four two-channel frames, one per subpacket
present, each with its own block start bit. Packets of the other layout are
dropped.

Jitter FIFO
~~~~~~~~~~~

u_jitter0 holds even channels and u_jitter1 odd channels, one 24-bit sample per
32-bit word, with the block-start flag in bit 24 of channel 0's word. Frame f
(0 to 127) of channel pair j sits at address ``4 * f + j`` in both macros, so
the FIFO holds 128 frames. The packet decoder writes a frame's pairs in four
consecutive cycles.

The jitter FIFO reader moves one frame into the history at each regenerated
sample tick while RUN is set and the FIFO holds a frame. A tick with the FIFO
empty repeats nothing and moves nothing. When the audio clock loop closes
after a preset (see below), and when RUN rises, the FIFO is cut to eight
frames below its middle, that is, to its newest 56 frames, so the servo starts
from a known fill.

While the reader runs, a frame that finds the FIFO full is dropped and raises
JIT_OVF. Nothing reads the FIFO before its next cut while RUN is clear, before
the loop first closes and while it measures for a preset. In those times a
frame that finds the FIFO full takes the place of the oldest one, and no
JIT_OVF is raised. A preset's measuring interval brings N / 128 frames with
the ticks stopped (192 at 192 kHz, 196 at 176.4 kHz), which is more than the
FIFO holds, and the cut still keeps the newest 56 frames received, in order.

Audio clock loop
~~~~~~~~~~~~~~~~

The loop rebuilds the source sample rate Fs = f_TMDS * N / (128 * CTS) as a
sample tick in core_clk, following the all-digital phase-locked loop of the
reference paper on dynamic reconfiguration of NMR multiprocessors (section I,
and section III for its use): phase is compared once per fixed interval, and
the error is corrected by adding or dropping counts.

The TMDS character count comes from lane 0's synchronized write pointer,
two characters for each word (``tmds_words``). The count starts at -CTS and an
interval ends when it reaches zero or more; the zero to three characters past
the end carry into the next interval. A 32-bit phase accumulator with
increment INC (Q0.32 samples per core cycle) gives a sample tick at each
carry, and an 8-bit count of ticks with the upper phase bits forms the loop's
position ``actual = {ticks, phase[31:8]}`` (Q8.24 samples, modulo 2^32).

At the end of each interval the loop compares its position with the expected
advance of N / 128 samples and corrects both frequency and phase::

    expected  = expected + (N << 17)                 (mod 2^32)
    error     = expected - actual                    (signed 32 bits)
    q         = floor((|error| << 8) / cycles)       (rate that removes the error in one interval)
    INC       = clamp(INC +- (q >> 2), 0, 2^30)      (frequency, gain 1/4)
    increment = clamp(INC +- (q >> 1) + (q >> 2), 0, 2^30)

where ``cycles`` is the length of the preset's measuring interval in core
cycles, the sign is that of the error, and ``increment`` is used for the next
interval only. The phase correction thus adds or drops counts spread over one
interval instead of at once. The error then obeys
lambda^2 - lambda + 0.25 = 0, a double root at 0.5, so the loop settles
without overshoot whatever the interval length. The cap at 2^30 keeps ticks
at least four cycles apart, which the jitter FIFO reader needs.

An interval in which a lane 0 reset flag, a realignment or a lock change was
seen (``acr_disturb``) is skipped: the count restarts, ``expected`` is set to
``actual`` and the increment to INC. The first ACR packet presets the loop,
and so does any later one whose N differs from the last packet's or whose CTS
lies more than 8 counts from the last. Ticks stop, one whole interval is
measured in core cycles, and then
``INC = min(floor(N * 2^25 / cycles), 2^30)`` is taken from a serial divider and
the loop closes. Closing the loop clears W, presets the servo and the read
position and re-centres the jitter FIFO. ACR packets with CTS or N of zero, or
whose subpacket 0 fails its parity, are ignored. ACR_VALID is set from the
first close on.

A source counts CTS in TMDS characters over 128 * Fs / N audio clocks, so CTS
alternates between neighbouring values whenever the two clocks are not in an
exact ratio (HDMI 1.4, audio clock regeneration). A packet with the same N
and a nearer CTS therefore leaves the loop running. Its CTS is shown in the
ACR register and becomes the length of the next interval to start, while the expected advance stays N / 128 samples. During a preset's
measurement it sets the length of the intervals after the close. The bound
passes a few counts of jitter at the smallest CTS a source sends, about
16 800 (a 25.2 / 1.001 MHz TMDS clock with N at its lower limit of
128 * Fs / 1500 Hz). At that CTS a change of the TMDS clock by 1 / 1001 with
N kept moves CTS by 16 counts, so it still presets, and so does every larger
CTS or change of rate.

History and ratio servo
~~~~~~~~~~~~~~~~~~~~~~~

The history holds the last 128 samples of each channel. Sample i of channel c
sits in u_hist_even when (c + i) mod 2 is 0, else in u_hist_odd, at address
``4 * (i mod 128) + (c >> 1)``. A frame is written in four cycles through port
0 of both macros. The history write count W counts frames written since the
last preset (16 bits). When a frame carries the block-start flag, the reader
records its count W as the pending block position and sends an audio stamp
request to the timestamp unit. There is one pending position, so block starts
must be at least 64 samples apart; IEC 60958 blocks are 192 frames long.

The resampler's read position R is an unsigned Q16.24 sample index. A frame
is computed at position R from the 64 samples ``x[n], x[n-1], ... x[n-63]`` with
``n = R[39:24]``. The step S (Q8.24) is added to R after every frame, produced or
dropped.

Once per ``usb_sof`` (seen in core_clk), not per output frame, the servo
takes the distance ``D = (W << 8 | loop phase[31:24]) - (R >> 16)``, in Q16.8
samples with the audio loop's fractional phase extending W, computed modulo
2^24 and read as signed, and::

    error  = D - (TARGET << 8)                (signed Q16.8)
    e24    = error << 16                      (Q8.24)
    integ  = integ + (e24 >>> KI_SHIFT)
    S      = saturate(integ + (e24 >>> KP_SHIFT), 0, 8.0)

Updating once per ``usb_sof`` keeps the burst of frames within a
microframe out of the step. With a fractional OUT_RATE (the 44.1 kHz family)
the number of frames per microframe alternates, so D at the SOF still moves
by up to one step (about one sample) from one microframe to the next. The
proportional term moves S with it by up to about 2^-KP_SHIFT (0.031 at
KP_SHIFT 5) on top of the integrator's change, so the host sets this bound
through KP_SHIFT. With CTRL.STEP_HOLD set, S is STEP and integ follows it,
while D is still taken at every ``usb_sof`` and shown in FILL.
At a preset, integ and S are set to 1.0 and R to
``(W - TARGET) << 24``, wrapped to 40 bits, where W has just been cleared.
The integrator is held within 0 to 8.0, and it moves only while RUN and
ACR_VALID are set.

A preset starts a new epoch of the history, and an entry that has not been
written in the current epoch counts as zero. Until W reaches 128, ``n`` is
read as a signed number and tap k of a frame takes a zero sample when
``n - k`` is negative. For example, the first frame after a preset with
TARGET 8 has ``n = -8`` and is silent, and the frame at ``n = 5`` uses only
``x[5]`` to ``x[0]``. Once W has reached 128, every entry holds a sample of
the epoch and no tap is zeroed, so the wrap of W and R to 16 bits needs no
care.

``W - n`` is taken modulo 2^16. A frame waits while its newest sample is not
yet whole in the history, that is while ``W - n`` is 0 or negative, or is 1
with that sample still being written. R therefore never passes W on a clean link,
whatever TARGET and the rate, although the frames of a microframe still start
in a burst. HIST_RANGE is raised when a frame starts, or is dropped, with
``W - n`` above 64 (the frame still starts, because only a fault upstream
can take the distance that far), and when a ``usb_sof`` finds a frame waiting
for its sample, which means that the history ran dry for a whole microframe.

Resampler
~~~~~~~~~

The filter has 32 phases of 64 taps. The phase is ``p = R[23:19]`` and the
interpolation fraction ``a = R[18:11]`` (8 bits). For each tap k the coefficient
is interpolated between phases p and p + 1::

    h0 = h(p, k)
    h1 = h(p + 1, k)          (h(32, k) = h(0, k + 1), and h(0, 64) = 0)
    c  = h0 + ((a * (h1 - h0)) >>> 8)          (16-bit signed)

and each channel's output is::

    acc = sum over k of x[n - k] * c_k         (48-bit signed, x zero outside the epoch)
    y   = saturate24((acc + 2^14) >>> 15)

Samples are 24-bit and coefficients Q1.15, so a coefficient of 0x7FFF passes a
sample at almost unit gain.

``MAC_LANES`` lanes (planned 2) each multiply-accumulate one channel. In
each cycle every lane works on the same tap k for a different channel, so one
interpolated coefficient serves all lanes, and the coefficient step reads one
word from each coefficient macro. Each macro word holds taps 2t and 2t+1, so a
word serves two cycles. For even p, h0 comes from u_coef_a and h1 from
u_coef_b; for odd p, h0 from u_coef_b and h1 from u_coef_a at phase p + 1,
and at p = 31 from u_coef_a at phase 0 and tap k + 1. A frame takes
ceil(CH_COUNT / MAC_LANES) passes of 64 cycles, back to back: 256 core cycles
for eight channels on two lanes. With 192 kHz output a frame must take at
most 390 cycles, so eight channels at 192 kHz need two lanes, and one lane
stops at 96 kHz.

Two lanes read channels c and c + 1 at one sample, which lie in different
history macros, so each lane reads one macro's port 1 in each cycle. A third
lane uses a history macro's port 0 in cycles in which no history write is
due, and otherwise stalls one cycle.

Each lane's multiplier has two register stages, and its accumulator is a
single-cycle 48-bit loop that loads the product at tap 0 and adds it at the
other taps. Finished channels are written to the output FIFO in channel order.
The pacer gives each frame its tap limit, the last tap whose sample lies in
the epoch (63 once W has reached 128, -1 for a silent frame). A counter
loaded with the limit at tap 0 of each pass counts down with the taps, and
its sign bit follows the read through the pipeline and zeroes the sample at
the lane input.

The resampler is idle while RUN is clear or the hclk reset flag is set. When
RUN is cleared it finishes the frame in progress and then sets STOPPED.

Output pacing
~~~~~~~~~~~~~

Each usb_sof (seen in core_clk through its toggle) adds OUT_RATE (Q8.16) to a
frame credit, which saturates just below 2,048 frames. The credit is cleared
and no frame starts while RUN or ACR_VALID is low, and while the audio clock
loop measures for a preset, because the history gets no samples then. A frame
starts when the resampler is free, the credit is at least 1.0 and the frame's
newest sample is in the history, and the credit then drops by 1.0. A frame
that would not fit in the output FIFO (fewer free entries than CH_COUNT, counting samples
started but not yet written) is dropped whole, as the interface document
describes. The block flag is put on the first produced
frame that starts with ``n`` at or past the pending block position, and the
pending position is then cleared, so a skipped or repeated flagged sample
still gives exactly one flagged frame. FRAME_CYCLES is taken at a frame start
that was ready and waiting for the resampler in the cycle before.

Output FIFO and audio output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u_out_fifo holds 256 samples, each as ``{block_start, frame_start, channel[2:0],
sample[23:0]}`` in bits 28:0. The pointers are 9-bit binary counts with
registered Gray copies. The usb side reads through port 1 and keeps a
two-entry skid register, so ``aud_valid`` can stay high with ``aud_ready``
high in every cycle.

Presentation counter and timestamps
-----------------------------------

The presentation counter is a 48-bit binary count in usb_clk, incremented
every usb_clk cycle, with a registered Gray copy. The timestamp unit, placed
at the east edge, synchronizes the Gray copy in two flops, converts it to
binary with a parallel-prefix XOR and registers the result. Stamps take this
registered value. The video stamp is taken when a frame's first pixel pair
enters the output register, and the audio stamp at the sample tick that moves
a block's first sample into the history.

Register interface
------------------

The AHB-Lite slave keeps a shadow of every control register (CTRL, STEP, SERVO,
OUT_RATE) in hclk. A control write updates the shadow, toggles a request with
the register's index, and holds ``ahb_hreadyout`` low until the core's
acknowledge toggle comes back. The core takes the shadow's value, which is
held stable while the request is open, so the crossing is qualified by the
request toggle. A status read toggles a snapshot request; the core copies its
status registers into a holding register and toggles the acknowledge, and
the read completes from the holding register.

When the core reset flag falls in hclk, the slave sends the four control
registers again, one by one, before it takes another control write.
Interrupt causes are kept in hclk, set by one toggle per cause from the core.

Sizes and margins
-----------------

The MAC lanes set the size. A 24 x 16 multiplier is about 1,500 cells, so two
lanes with their accumulators, the coefficient interpolator and the history
addressing are about a third of the block. ``MAC_LANES`` stays 2 unless trial
synthesis shows another value nearer the 38,000 cells that the requirements
plan.

The seven macros cover 6 x 683.1 x 416.54 + 479.78 x 397.5 = 1.898 mm2. The
first full pass (route5) routed 0.504 mm2 of standard cells with taps, so
46% utilization counting the macros needs a core of 5.223 mm2. At 1.5:1
with a 10.1 um edge that is a core of 2,806.0 x 1,863.2 um (whole sites and
rows) and a die of 2,826.24 x 1,884.96 um, or 5.327 mm2. The die area limit
is 5.33 mm2, so one more row would break it.

Across the core the first three columns step by 27 strap pitches of
27.525 um (743.2 um, a 683.1 um macro and a 60 um gap) and the fourth is
479.8 um wide, 2,709.3 um in all. That leaves 96.7 um for the west and east
channels, 48.3 and 48.4 um. Only a few control pins of the first and last
columns (clk0, csb0, web0 and some address bits on the west side, csb1 and
some address bits on the east side) open into these channels, so the
channels were narrowed rather than moving ``u_out_fifo`` into the band,
where the video output register and the timestamp unit already sit at
the east edge. Down the core the outer channels stay at 70 um, because
every macro's far port opens into them, and the central band between the
macro halos is 867.6 um.

The SRAM Liberty allows a dout pin 27.6 fF at tt and ff. Each dout pin
drives its read register alone, and every read register is placed within
40 um of its pin, which keeps the pin well under that load.

Floorplan
---------

The macros stand in two rows of four columns that follow the data flow from
west to east: jitter FIFO, history, coefficients, output FIFO.

====== ============ ==================
Column North row    South row
====== ============ ==================
1      u_jitter0    u_jitter1
2      u_hist_even  u_hist_odd
3      u_coef_a     u_coef_b
4      u_out_fifo   usb_clk logic
====== ============ ==================

The lane front ends sit at the west edge within 100 um of their pins. The
central band between the rows carries the reader, the decoders, the video
pipeline with its repeater, the MAC lanes between columns 2 and 3, and the
timestamp unit with the video output register at the east edge. The AHB pins
and slave sit on the north edge above column 3, and the core_clk pin on the
north edge over the channel between columns 2 and 3. Macros are placed R0 or
MX so that the port that serves the central band faces it.

Scan
----

Every functional flop is replaced by a scan flop after synthesis and stitched
by location into chains that each stay in one domain: one chain for each lane,
one for usb_clk, one for hclk and seven for core_clk, of at most 1,000 flops
each. ``test_mode`` enables every clock gate and bypasses the reset
synchronizers. No chain ends on the first stage of a synchronizer.

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a later change
of logic can be made in metal alone. They sit in groups of 17 cells with a
tie cell of their own, and every register must lie within 150 um (x plus y)
of a group on the final database, which keeps an ECO's wires short.

Group
~~~~~

A group's cells take about 141 um2 and are placed in three rows, 20 um
wide. They are named ``spare_NN_<suffix>``, where NN is the group number in
two digits.

============= ===== ====================== ==================================
Cell          Count Suffixes               Use
============= ===== ====================== ==================================
sdfrtp_1      2     sdfrtp_a, sdfrtp_b     new register, with scan
mux2_1        1     mux2                   logic
nand2_1       2     nand2_a, nand2_b       logic
nor2_1        2     nor2_a, nor2_b         logic
inv_2         2     inv_a, inv_b           logic
a21oi_1       1     a21oi                  logic
o21ai_1       1     o21ai                  logic
xor2_1        1     xor2                   logic
buf_4         1     buf                    a long ECO wire
dlygate4sd3_1 1     dlygate                hold on a new register input
diode_2       2     diode_a, diode_b       antenna repair on ECO wires
conb_1        1     tie                    ties the group's inputs
============= ===== ====================== ==================================

The conb_1 drives the group's tie nets ``spare_NN_low`` and
``spare_NN_high``. RESET_B is tied high and every other input low (D, SCD,
SCE and CLK of the flops, the gate inputs and the mux select), and every
output is left open. The flops are scan flops, so that an ECO that gives
one a function can splice it into its domain's chain in metal. Until then
they are on no chain and in no clock tree.

The gates and the tie nets are dont_touch, set after the supplies are
connected. The flops are left free, because a dont_touch flop stops the
tree builder. Every spare is set FIRM after legalisation, so the tree,
repair, the ECO round and fill all leave it where it is.

Number of groups
~~~~~~~~~~~~~~~~

The free standard-cell area is the core, 2,806.0 x 1,863.2 um =
5,228,139 um2, less 1,897,943 um2 of SRAMs, about 3.33 mm2. A group reaches
the diamond of points within r (x plus y), of area 2 r^2, and such diamonds
tile the plane on a lattice of pitch 2r along x and r along y, with
alternate rows offset by r. At r = 150 um a group covers 45,000 um2, so an
ideal lattice of pitch 300 x 150 um needs 3.33 mm2 / 45,000 um2 = 74 groups,
the first estimate of about 75.

The flow places groups for a design reach of 140 um, which leaves 10 um of
the 150 um for legalisation and the later stages. That is 39,200 um2 a group,
or 85 groups on an ideal lattice. The free area is not one open field,
though. It is made of the outer channels, about 70 um deep along the north
and south edges, the 60 um channels between the columns, the lane strips
and the read registers along every macro edge, and a narrow channel uses
only a slice of each diamond. The greedy cover below therefore needs more
groups than the lattice:

======================================================= ================= =================
Figure                                                  r11a              rtl2c
======================================================= ================= =================
Registers                                               5,543             5,587
Groups for the 140 um cover                             96                98
Groups added beside the named units                     2                 2
Groups in all                                           98                100
Cells                                                   1,666             1,700
Farthest register from a group, final database          142.2 um          142.2 um
======================================================= ================= =================

r11a is the trial of release 1.1, whose release run, release11, placed every
spare where r11a did (its list of placed spares is equal line for line).
rtl2c is the layout of the current RTL, and it keeps the placement of run
rtl2b, whose 44 more registers and new placement took two more groups. A
group's area is about 140 um2, 3.0% of the routed standard-cell area in
all.

Placement
~~~~~~~~~

Groups are placed after global placement, so that they follow the registers
where the placer left them:

1. Candidate centres lie on a 20 um grid over the free standard-cell area.
   A group must stay 8 um clear of the macros, the lane strips and the core
   edge.
2. A greedy cover takes the candidate that reaches the most registers not
   yet within 140 um of a group, and repeats until every register is.
3. Each of u_ahb (the AHB slave), u_lane0 to u_lane2 (the lane front ends)
   and u_stamp (the timestamp unit) then gets groups, nearest to the
   centroid of its cells first, until four lie within 200 um of that
   centroid. A group added here stays at least 40 um from every other.

The lane strips, 90 um deep at the west edge, hold no group, and their
registers are served from beyond the strip's inner edge. Legalisation then
settles the groups with the rest of the cells, and placement lists every
spare with its master and position.

Checks
~~~~~~

=============================== ============================================================
Check                           Passes when
=============================== ============================================================
``make spare_coverage``         the farthest register is within 150 um of its nearest group, four groups lie within 200 um of each named unit's centroid, and no group is in a lane strip
``make spare_check``            at finish, every spare on the list written after legalisation is present, of its master, in its place and tied
floorplan and scan check        every flop is on a chain, except flops named ``spare_*`` whose clock is tied
scan flush                      every chain shifts, with the same exception
sign-off                        the committed spare map equals the one built
=============================== ============================================================

Each of the project's own checks has a fault run that must fail. The one
for the scan checks leaves one functional flop off its chain, so the
exception for spares cannot hide a real scan miss.
