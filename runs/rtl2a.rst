rtl2a: the mended RTL laid out again from an empty build
=========================================================

Releases 1.0 and 1.1 carry the RTL frozen at ``0e34dd1``. Checking that RTL
against the requirements, HDMI 1.4 and the specification found seven
defects in the audio path, the elastic-buffer reader and a status field,
and one in the scan constraints. Each was mended in the RTL (or, for the
scan note, in the shift constraints), each with a bench check that fails
on the old RTL and passes on the new, and the block was laid out again once
for all of them. No ECO was tried: the mends touch the packet decoder, the
audio clock loop, the jitter FIFO, the frame pacer, the resampler, the ratio
servo and the reader, far beyond what the spare groups could take in metal.
No earlier ECO patch or metal-change script exists, so none is carried.

rtl2a ran in a clean clone (``/var/cache/avts/rtl2a``) with ``build/`` a
link to an empty folder, ``SIGNOFF_JOBS=10`` and every stage at the default
thread counts: 8 for synthesis and placement, 6 for the later stages, 8 for
the router. It is not one uninterrupted ``make signoff``: the ECO round
stopped twice and the committed views had to follow the layout, as told
below, and the stages before the ECO round were built once.

The mends
---------

Each mend, and the check that fails on the old RTL (run, failing line):

- Packets after the first in a data island were lost, because the decoder
  took a packet start only from lane 0 bit 3. The decoder now marks the
  island's first character and counts packets of 32 characters from it.
  ``check_island_packets`` (islands): ``jitter FIFO fill went from 0 to 17,
  expected 48 more``.
- CTS jitter preset the audio clock loop at every packet. Only a change of
  N, or of CTS by more than 8 counts, presets it now, and a nearer CTS sets
  the next interval's length. ``check_cts_jitter`` (servo): ``jitter FIFO
  fill went from 5 to 24 with CTS alternating``.
- Every preset at 176.4 and 192 kHz overflowed the jitter FIFO. While the
  loop has no rate or measures one, a full FIFO gives up its oldest frame,
  with no JIT_OVF. ``check_preset_overflow`` (servo): ``IRQ_STATUS 60 over
  a preset of 132 frames``.
- Output after each close read history never written in that epoch. The
  pacer gives each frame a tap limit until W reaches 128, and taps before
  sample 0 take a zero sample. ``check_history_epoch`` (resampler): ``frame
  0 after the preset, channel 0 (n = -8): 060e45, expected 000000``.
- TARGET 8 read samples not yet written. A frame waits until its newest
  sample is in the history, and HIST_RANGE reports a usb_sof that finds a
  frame waiting. ``check_history_epoch``: ``IRQ_STATUS 40 at TARGET 8 and
  192 kHz in STEP_HOLD``.
- FILL[15:8] was frozen under STEP_HOLD. The servo takes the distance in
  every mode. ``check_history_epoch``: ``history distance 0 in STEP_HOLD,
  target 8``.
- SKEW was raised after lane or core resets with legal skew. A given-up tag
  raises SKEW only once the lanes have been ready for 16 cycles.
  ``check_lane_release_skew`` (lane_reset) and ``check_core_release_skew``
  (resets): ``SKEW raised (IRQ_STATUS 04)``.
- ``hresetn`` was live in the shift mode. Case analysis holds it high in
  shift, and its port budget is the functional mode's only. ``make
  shift-resets``: ``FAIL hresetn: not held at 1 in shift``.

Taken together, the frame hold and the jitter FIFO mends showed one more
fault in the servo run: ACR_VALID stays set through a later preset, so
frames went on while the ticks were stopped, the held frame raised
HIST_RANGE at each usb_sof, and the credit grew for the frames after the
close. The pacer now starts no frame while the loop measures
(``check_preset_overflow``: ``IRQ_STATUS 40 over a preset of 132 frames``
before). The resets run also gained ``check_irq_after_core_reset``, which
catches a control mutant that the first draw of the new RTL left alive
(the core's interrupt toggle not cleared by a core reset).

The commits of the mends name their failing checks: ``be07ac0`` (packets),
``3fe644d`` (audio clock loop and jitter FIFO), ``a6029fb`` (history,
hold and FILL), ``022239b`` (pacer during a preset), ``047514f`` (reader),
``0c09540`` and ``9eefa50`` (shift resets).

How the run went
----------------

1. ``make signoff`` at ``391bb9f`` from the empty build, at 14:38. Every
   stage from synthesis to detailed routing ran once, and detailed routing
   ended with 0 markers and 0 antenna nets at 16:27. The ECO round, with 13
   setup endpoints at -0.012 ns on finish's extraction (the lane 2 to core
   crossing bound into ``u_reader`` ``read_next``), then stopped in
   ``repair_timing``::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_lane2/g_entry\[6\].stored\[21\]$_SDFFE_PP0P_/Q' and net
     'lane2_entries\[153\]' at grid (37950, 748650): found route to 1 pins, expected 3

   Rebuffering builds each net's tree from the global routes, which this
   net no longer had in full after detailed routing. Commit ``7731f44``
   repairs setup by sizing and pin swaps only and hold in a call of its own.
2. ``make signoff`` at ``7731f44`` (16:36). Only the ECO round and what
   follows were redone, because no earlier stage's inputs had changed. The
   round stopped once on DRT-1231 (``u_audio/u_frame_pacer/position[15]``),
   which the stage's retry handles, and ended at +0.048 ns. Sign-off then
   failed ``rebuilt``, 2 of 5, because the committed timing models and
   spare map were release 1.1's. It was stopped, and ``make handoff``
   committed rtl2a's views (``073c888``).
3. ``make signoff`` at ``073c888`` (16:52). Every check that ended passed
   except ``slack``::

     fail setup/func/ss_100C_1v60: -0.006187 ns (at least 0),
     u_lane2/g_entry[7].stored[21]$_SDFFE_PP0P_/Q to u_reader/g_lane[1].read_next[2]$_DFFE_PP_/DE;
     6 of 13516 endpoints miss, by 0.02888 ns in all

   and the same in shift. Sign-off's extraction read these paths 54 ps
   slower than finish's, where the round had left +0.048 ns. The run was
   stopped before its DRC and LVS steps ended. Commit ``9dbacaf`` gives the
   round's setup repair a margin of 0.1 ns.
4. ``make views`` at ``9dbacaf`` (17:04): the ECO round again (7 cells
   sized up, 3 pin swaps, the same DRT-1231 retry, setup +0.100 ns and hold
   +0.077 ns on finish's extraction), finish and the views. ``make
   handoff`` committed the new timing models (``40d4b1c``), and ``make
   signoff`` at ``40d4b1c`` (17:26) rebuilt nothing and ran the sign-off
   and the own checks beside it, which all passed. The worst-path excerpt
   that follows them failed::

     FAIL  shift ss_100C_1v60: no setup path for async reset any
     FAIL  shift ff_n40C_1v95: no hold path for async reset any

   With ``hresetn`` now held in shift, no reset input is live there, so no
   recovery or removal path exists. Commit ``dc92e41`` lets the report
   write "no path" for a mode whose case analysis holds every reset input
   of design.json, and fail as before otherwise. ``make worst_paths`` at
   ``dc92e41`` on the same sign-off run then passed, and a copy whose shift
   constraints leave ``hresetn`` free still fails on the empty class
   (``FAIL  shift ss_100C_1v60: no setup path for async reset any`` and the same at ff). This commit touches no stage and no sign-off input.

Verdict
-------

``SIGNOFF PASS avts: 29 passed; not applicable: lock, frozen, levels,
faults, record`` (``excerpts/rtl2a_signoff.txt``). The run wrote
``runs/signoff.csv``. The clone has no locked limits beside it, so ``lock``
had nothing to compare there; ``signoff run --only lock`` in the working
checkout, and CI, pass it (2 of 2). The project's own checks passed and
every fault run failed as intended (``excerpts/rtl2a_own_checks.txt``).

Stage times
-----------

From the dates of the databases, logs and views in the run's ``build/``:

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Synthesis, floorplan, power grid          14:39    2
Scan, global and detailed placement       15:00    21
Clock tree                                15:09    9
Global route with antenna repair          15:14    5
Detailed route and antenna rounds         16:27    73
ECO round, stopped on RSZ-0074            16:29    2
ECO round, two attempts (DRT-1231)        16:47    11
Finish and views                          16:51    4
Sign-off, stopped on ``rebuilt``          16:52    1
Sign-off, stopped after ``slack``         17:03    11
ECO round with the margin, two attempts   17:20    16
Finish and views                          17:25    5
Sign-off run, 10 jobs                     18:02    36
Own checks, beside the sign-off run       18:36    70
Worst-path excerpt at ``dc92e41``         18:47    2
========================================  =======  =======

Figures
-------

================================  ============================  ============================
Figure                            release11                     rtl2a
================================  ============================  ============================
Setup, ss                         +0.242 ns (func),             +0.053 ns (both modes)
                                  +0.262 ns (shift)
Setup, tt and ff                  +2.943, +4.032 ns             +2.902, +4.110 ns
Hold, ff                          +0.098 ns                     +0.077 ns
Hold, tt and ss                   +0.156, +0.347 ns             +0.162, +0.368 ns
Clock slew, tt                    122.8 ps                      128.3 ps
core_clk tree, ss                 skew 0.384, insertion 3.056   skew 0.597, insertion 3.228
usb_clk and hclk skew, ss         0.187, 0.219 ns               0.117, 0.457 ns
Lane inputs                       +6.257 (ss), +0.411 (ff)      +6.316 (ss), +0.392 (ff)
Gray buses, ss                    1.881 ns, spread 0.455 ns     1.864 ns, spread 0.480 ns
DRC, LVS                          0, clean (SRAM black boxes)   0, clean (SRAM black boxes)
IR drop                           0.84 %                        0.84 % (15.2 mV)
Power, tt                         107.3 mW                      107.5 mW
Cells after synthesis             43,917                        44,417
Standard-cell area, routed        464,136 um2                   465,861 um2
Coverage, lines and branches      96.4 %, 96.2 %                96.5 %, 96.4 %
Mutants, all and control          93.3 %, 95.0 %                93.3 %, 95.0 %
Bench time, 12 runs               21.3 s                        32.7 s (limit 40)
================================  ============================  ============================

The worst setup path in both modes is the lane 2 to core crossing bound of
6 ns, from ``u_lane2/g_entry[7].stored[21]`` to the enable of
``u_reader/g_lane[1].read_next[2]``, the same class as release 1.0's. The
worst hold path, +0.077 ns at ff in both modes, is the core_clk hop from
``u_audio/u_jitter_reader/pending_pair[1][0]`` to ``pending_pair[2][0]``.
``excerpts/rtl2a_worst_paths.txt`` lists every class.

Margins and what was not checked
--------------------------------

- The core_clk tree's skew at ss is 0.597 ns against its limit of 0.6 ns,
  against 0.384 ns in release11; the insertion range is 2.631 to 3.228 ns.
  hclk's skew rose from 0.219 to 0.457 ns. Neither was traced to its cause
  in this run.
- Setup at ss has 0.053 ns left. The ECO round reached +0.100 ns on
  finish's extraction, and sign-off's own extraction reads these paths
  about 0.05 ns slower.
- The bench took 32.7 s of its 40 s with the own checks running beside it,
  against 21.3 s alone at release 1.1.
- The spare groups came out as 99 rather than 98, from the same script on
  the new placement.
- Not simulated: the 16-bit wrap of W (0.34 s at 192 kHz), a three-lane
  resampler build, a preset in the middle of a frame whose slot 0 takes the
  new epoch's first sample, an odd line total (the interface states what
  the RTL does, read from the RTL).
- Known weaknesses left as they are, since this round adds no feature:
  when RUN rises in the same cycle as a tick, the reader can take the old
  head frame while the FIFO is cut, so one stale frame can start the
  history; with RUN and ACR_VALID set and the source's samples stopped,
  frames wait, HIST_RANGE is raised at each usb_sof and the credit grows
  to its cap; a CTS that drifts by 8 counts or less per packet never
  presets; a skew beyond the window whose tag is given up within the first
  16 ready cycles raises SKEW only at the next transition.
- Where the bench cases differ from the cases that found the defects: the
  history epoch is checked at 192 kHz and TARGET 8 after a later preset,
  and the STEP_HOLD distance walk uses a step a quarter below the servo's,
  so the distance grows.
