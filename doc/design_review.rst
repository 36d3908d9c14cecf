AVTS design review
==================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clocks and power, and the design's own hazards. Rows
R1 to R15 came from the first review of the plan, rows S1 to S5 from a second
review, and rows P1 to P3 from writing the specification. Each row gives the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At phase 31 a frame needs h(32, k) = h(0, k+1). With two taps per word and one core port per coefficient macro, two lanes working on taps k+1 and k+2 of phase 0 need two words of u_coef_a in one cycle.
     - serious
     - Lanes share one tap and work on different channels, so each cycle needs one pair h(p, k), h(p+1, k), one word from each macro. Phase 32 is read as phase 0 at tap k+1, with h(0, 64) = 0. The history is laid out by (channel + sample) mod 2.
     - ``resampler`` (step just below 1.0 reaches every phase, bit-exact against the model)
   * - R2
     - A servo that filters only the rate lets the jitter FIFO drift at 1 ppm of residual step error and keeps a permanent fill error after a 1,000 ppm start.
     - serious
     - The servo closes on position: history write position with the loop's fractional phase, minus the read position, through a PI filter.
     - ``servo`` (+1,000 and -1,000 ppm, accelerated start-of-frame)
   * - R3
     - Audio reaches the block only in horizontal blanking, so a stamp at packet arrival varies by up to 12.9 us from block to block.
     - serious
     - The jitter FIFO is drained into the history at the regenerated sample tick, and the audio stamp is taken at that tick.
     - ``packets`` (same audio at different line phases, stamp spacing within two counts, since the tick and the counter are each taken on a core edge)
   * - R4
     - A coefficient write followed by a read needs port 0 twice in one edge, and a write just after a start is accepted while port 1 reads.
     - minor
     - Coefficient writes take one wait state and reads two. Write permission is owned by hclk (R9).
     - ``ahb`` (write then read of one word, back to back)
   * - R5
     - Three MAC lanes need three history reads a cycle from macros with two core ports.
     - minor
     - The shared-tap schedule lets a third lane read through port 0 when no history write is due, and stall one cycle otherwise.
     - unit simulation of the resampler at MAC_LANES 1 and 3 (the block is built with 2)
   * - R6
     - A reset of one lane stops the joint read, the other buffers overflow and lap, and reads after recovery take words being written. Lanes leaving reset at different times do the same.
     - serious
     - Until every lane is aligned and deskewed, each buffer is drained on its own. A lane's reset flag, overflow or lost alignment returns the reader to draining.
     - ``lane_reset``
   * - R7
     - At four characters of skew the leading lane holds 7 of 8 words, and a full check on the stale read pointer would fire on a legal stream.
     - serious
     - The buffer stays at eight entries. The specification derives the occupancy (at most 4 words for the lagging lane and 7 for the leading one), a waiting lane gives up before it could fill, and overflow is raised only for a write pointer more than eight words ahead. The limit case is tested at ten characters, which must raise SKEW and never lock, because skews of five to six characters may still lock safely.
     - ``skew`` at +500 and -500 ppm (flags clear), ``islands`` (ten characters)
   * - R8
     - A lane reset clears its write pointer, which the audio clock loop would count as 20 characters of traffic.
     - minor
     - The loop skips any CTS interval with a lane 0 reset flag, realignment or lock change.
     - ``lane_reset``
   * - R9
     - hclk acted on status one crossing behind: a coefficient write right after RUN = 1 lands while the MAC reads, and control writes just before a core reset are lost while read-back shows them.
     - serious
     - hclk owns write permission (RUN clear and STOPPED seen), control writes hold ``ahb_hreadyout`` until acknowledged, and every control register is sent again after a core reset.
     - ``ahb`` (RUN then coefficient write gets ERROR), ``resets`` (core reset alone, then read-back and behaviour)
   * - R10
     - An AHB transfer in the first cycle after ``hresetn`` rises was taken with OKAY while the slave was still held by its synchronizer.
     - serious
     - The hclk logic takes ``hresetn`` directly, since the fabric releases it in step with hclk. STA checks recovery and removal.
     - ``resets`` (transfer in the first cycle after ``hresetn``)
   * - R11
     - A step from 32 to 192 kHz fills the jitter FIFO before the filtered servo follows.
     - minor
     - A change of N, or of CTS by more than 8 counts, presets the loop and the servo and re-centres the FIFO. While the loop measures, a full FIFO gives up its oldest frame instead of the new one.
     - ``servo`` (rate change mid-stream)
   * - R12
     - The lane window read as a same-edge valid window needs a lane tree of 2.85 to 3.0 ns at ss.
     - serious, partly accepted
     - The window is the arrival range of new data (``-min 0.5 -max 5.4`` at the pin). Hold binds at every corner because the tree scales with the corner and 0.5 ns does not, so delay cells on the lane data are sized at ss and ff on a lane tree of about 1 ns.
     - placed and routed STA of the lane inputs at ss and ff
   * - R13
     - One wait state cannot return coefficient read data, which arrives after the falling edge and must be registered.
     - serious
     - Two wait states for coefficient reads.
     - ``ahb``
   * - R14
     - An outline sized from synthesized area reads about 48.7% utilization once scan, taps, tree and repair are in.
     - serious
     - The outline is fixed from the routed cell area of the first full pass. The core is at least 2,709 um wide for four macro columns, otherwise u_out_fifo moves into the central band.
     - utilization check on the routed database
   * - R15
     - A stock core tree from a north pin to the south-west macros reaches 3.1 to 4.1 ns at ss against 3.5 ns.
     - minor
     - A designed trunk and spine with a budget of 0.3 + 1.8 + 0.8 ns.
     - clock-tree check at the first tree trial and on the final database
   * - S1
     - Nothing paced output frames, so ``aud_ready`` set the sample rate: held high it let the resampler run at 293,000 frames/s, held low for 1.5 ms it pushed the history past its 64-sample margin.
     - serious
     - Output frames start from a frame credit that each ``usb_sof`` raises by OUT_RATE. A frame that finds the output FIFO without room is dropped whole and the read position still advances.
     - ``servo`` (``aud_ready`` held high, and held low for a long time)
   * - S2
     - Deskew could lock on a data island at an odd character offset and split every later pixel pair.
     - serious
     - Lanes 0 and 2 tag only video guard bands, so the reader locks only at the start of active video, where the first pixel is in the first half of a word.
     - ``islands`` (islands at odd offsets)
   * - S3
     - The block flag is lost when the resampler skips the flagged input sample and doubled when it repeats it.
     - serious
     - The flagged sample's history position is kept pending, and the flag goes on the first frame whose newest sample is at or past it.
     - ``resampler`` (skip and repeat at a flagged sample)
   * - S4
     - Reset-status flags asserted asynchronously into running logic, so some flops of the reader saw a lane reset and others did not.
     - serious
     - Reset flags cross through plain two-flop synchronizers, so both edges are synchronous in the receiving clock. Crossing pointers are cleared eight cycles into a reset, after the far side holds the flag, and the minimum reset length of 16 cycles includes that delay.
     - ``reset_min``, ``lane_reset``
   * - S5
     - A video stamp and an audio stamp due in the same cycle share one output, so one is lost.
     - minor
     - The video stamp goes first and the audio stamp, held with its captured value, in the next cycle.
     - ``islands`` (forced collision)
   * - P1
     - Lane 1 carries the same guard band for video and data islands, so a lock that waits on lane 1's transitions can stall on an island and fall behind by several words.
     - serious
     - Lane 1 tags both kinds, a waiting lane gives up after five cycles and a draining lane discards its whole backlog, so a false wait costs nothing at the next video transition, which comes at least 23 words later.
     - ``lane_reset``, ``skew``
   * - P2
     - Detecting the transition after the read register and then rewinding the read pointer leaves the leading lane with up to nine words at four characters of skew.
     - serious
     - Transitions are tagged on the write side, and the reader holds a lane at its tagged word, so the tagged words are read together and the leading lane holds at most seven.
     - ``skew``
   * - P3
     - A reset that clears a crossing pointer at once lets the far side sample a multi-bit jump before its flag arrives.
     - serious
     - Same fix as S4.
     - ``reset_min``

Rows E1 to E6 come from a review of the spare-cell and metal-only ECO plan
for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - About 150 spare flops sit on no chain. The floorplan and scan check flags every flop without scan and the scan flush expects none, so CI fails as soon as the spare step is in the flow.
     - serious
     - The scan checks pass over flops named ``spare_*`` whose clock is tied, and still fail on any other flop without scan.
     - floorplan and scan check, with a fault run that leaves one functional flop off its chain; scan flush on release 1.1
   * - E2
     - The interrupt bits of release 1.2 would sit on plain reset flops, which metal alone cannot put on a chain, so the ECO would leave functional flops without scan.
     - serious
     - Spare flops are sdfrtp_1 with SCD and SCE tied low. An ECO that uses one connects SCE to ``scan_en`` and splices the flop into its domain's chain.
     - scan flush of release 1.2, with the new flops on the hclk chain (not yet run)
   * - E3
     - Fifty groups over about 3.3 mm2 of free core give a pitch near 258 um, so a register midway between groups lies about 258 um from one, beyond 150 um, and ECO wires grow long enough to need slew and antenna repair.
     - serious
     - Groups are placed by a greedy cover of the registers at 140 um reach, plus four beside each of the AHB slave, the lane front ends and the timestamp unit, so that every register is within 150 um.
     - ``make spare_coverage`` on release 1.1's final database
   * - E4
     - An ECO wire to a new register input from the AHB pins starts at 0 ns of input delay, where hclk hold closed at +0.086 ns at ff, and a group had no delay cell.
     - minor
     - Every group has a dlygate4sd3_1, and a new flop is clocked from a register leaf driver, never from an SRAM clock buffer.
     - hold at ff in release 1.2's sign-off (not yet run)
   * - E5
     - The routed flow's ECO stage runs repair steps and diode insertion, which add cells and so fail a metal-only change, and dont_touch spares refuse every connection.
     - minor
     - The metal-only ECO adds, removes and resizes no cell. Supplies are connected before dont_touch is set, and the ECO clears dont_touch on the spares it uses.
     - ``frozen`` with base_layers kept, in release 1.2's sign-off (not yet run)
   * - E6
     - The ECO's sign-off configuration judged only the netlist. Its design, bench and rtl checks would read the old RTL, and both releases' views were compared with one committed set.
     - minor
     - The ECO configuration names the patched copy's design description and its own committed views. The new cause is tested inside the existing ``ahb`` run, because twelve runs are the testbench's limit.
     - release 1.2's sign-off run (not yet run)
