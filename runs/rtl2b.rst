rtl2b: the jitter FIFO mend laid out again from an empty build
================================================================

A check of main at ``9eed5d3`` found one more defect in the audio path.
When RUN rose in the same core_clk cycle as a regenerated sample tick, the
jitter FIFO reader latched the old head frame while the cut moved the read
pointer to the newest 56 frames, so the FIFO's oldest frame went into the
history ahead of the kept ones. The head now reads the cut's first frame in
that cycle and the read pointer moves one past it (``1dd1c3b``). The cut at
a preset cannot meet a tick, because the loop's increment is zero while it
measures, so the rise of RUN was the only place where the two met.

The bench check ``check_run_rise_cut`` (resampler run, ``75a1d9a``) marks
every frame as a block start, so that each tick that moves a frame shows
as an audio stamp one cycle later. It finds the CTRL write latency to the
core by bisection on the first stamped tick after each of 20 rises, aims
the later rises at a tick, and checks that the frames cut at each rise are
the fill above 56. On the RTL before the mend it fails at the first rise
that meets a tick::

  BENCH FAIL: RUN rise 6, 13 cycles before its first tick: fill 59, 2 frames cut, expected 3

On the mended RTL 4 of the 20 rises meet their tick and every cut is right.

No ECO was tried on rtl2a's database. rtl2a is not a release, so nothing
is frozen, and a new run builds every stage from the committed RTL with
the flow that signed rtl2a off, mended during the run as told below. No earlier ECO patch or metal-change script
exists, so none is carried.

rtl2b ran in a clean clone (``/var/cache/avts/rtl2b``) with ``build/`` a
link to an empty folder, ``SIGNOFF_JOBS=10`` and the default thread counts:
8 for synthesis and placement, 6 for the later stages, 8 for the router.

How the run went
----------------

1. ``make views`` at ``1dd1c3b`` from the empty build, at 19:54. Synthesis
   gave 44,446 cells (sign-off's count) and placement 51,140 (no taps). The clock tree
   stage read an hclk tree skew of 0.912 ns and a core_clk skew of 0.513
   ns on the placement estimate (rtl2a: 0.450 and 0.417)::

     hclk         2.429   3.341   0.912

   The tree builder had left ``u_coef_b/read0_pending`` on the branch net
   ``clknet_2_1_0_hclk_root_net_regs`` beside four leaf buffers, a stage
   ahead of every other hclk register. The core_clk leaves spread 0.43 ns
   on the stage's route estimate, which the leaf window of 0.35 ns allows,
   and rtl2a's 0.433 ns there had become 0.597 ns at sign-off. The run was
   stopped in detailed routing. Commit ``439ff6f`` gives a sink left on a
   branch net a copy of that net's buffers at its centre, and narrows the
   leaf window to 0.2 ns.
2. ``make views`` at ``439ff6f`` (20:39). The clock tree stage was redone:
   one buffer for ``read0_pending``, 57 delay stages ahead of early
   core_clk leaves (2 before), and tree skews of 0.442 ns (hclk) and 0.394
   ns (core_clk). The global route had no overflow and read -0.308 ns on
   the lane 1 to reader crossing bound, where ``u_reader/_2323_``, an
   a2111oi_4, drove 100 um of wire to the buf_2 that placement's repair had
   put at the load end (0.94 ns). Moved beside its driver as a buf_4 on a
   copy of that database, the path went to +0.10 ns on the same estimate.
   While detailed routing ran, ``0fd1a55`` added that move to the ECO
   round for every such buffer on a path under the margin, after sizing.
   Routing ended with 0 markers at 22:16. The round sized the worst
   endpoint from -0.148 to +0.047 ns on the routed extraction and then
   moved no buffer, because sizing had taken those paths above the margin.
   It was stopped in its reroute, and ``6306257`` moves the buffers before
   sizing.
3. ``make views`` at ``6306257`` (22:30): the extraction and the ECO round
   again. Two buffers moved to their drivers (``u_reader/place4227``, 101.6
   um, and ``u_reader/place4287``, 73.5 um), 34 cells changed, 73 nets
   were routed again with 0 markers, and the round ended at +0.033 ns in
   its session. Three diode rounds left one antenna net. ``make handoff``
   committed the views (``a30ee81``).
4. ``make signoff`` at ``a30ee81`` (23:25) rebuilt nothing and ran the
   sign-off and the own checks beside it. Every own check passed and every
   fault run failed as intended (``excerpts/rtl2b_own_checks.txt``), and
   the worst-path report passed. Its fault run then failed although the
   report had caught both faults::

     FAIL  func ss_100C_1v60: group path delay worst setup slack -0.0132 ns here, 0.9868 ns in setup.rpt

   The target's expected line took only a non-negative slack. With the
   pattern mended (``001d7e4``), ``make worst_paths-fault`` on the same
   sign-off run passes (``excerpts/rtl2b_worst_paths.txt``).

Verdict
-------

``SIGNOFF FAIL avts (not signed off): 27 passed; failed: antenna, slack;
not applicable: lock, frozen, levels, faults, record``
(``excerpts/rtl2b_signoff.txt``)::

  fail setup/func/ss_100C_1v60: -0.013181 ns (at least 0),
  u_lane2/g_entry[3].stored[20]$_SDFFE_PP0P_/Q to u_reader/g_lane[2].read_register[15]$_DFFE_PP_/DE;
  3 of 13519 endpoints miss, by 0.03816 ns in all
  fail nets: 1 nets break an antenna rule: u_reader/_0034_ on met1 at
  u_reader/g_lane[1].read_register[2]$_DFFE_PP_/D (ratio 479.30, at most 400.00)

and the same setup miss in shift. Both now stand in ``signoff/pending``,
and with those rows the two checks read ``OPEN`` on the same database. The
run wrote ``runs/signoff.csv``, which is therefore the record of a run that
is not signed off. The clone has no locked limits beside it, so ``lock``
had nothing to compare there; the working checkout and CI compare them.

The setup miss is the same class as rtl2a's worst path, the 6 ns bound from
a lane's elastic-buffer entries through the reader's lock decision, here
through ``u_reader/_2418_`` (an a2111oi_4, 0.48 ns) and the enable tree of
the lane 2 read register (an or2_4 of 0.55 ns and two buffers). The ECO
round read the endpoint at +0.033 ns in its session, and sign-off's own
extraction 0.046 ns lower, as in rtl2a. The buffer move made the round's
start worse in its session (-0.157 against -0.148 ns), because the moved
nets keep their old extraction there, and the stopped round that sized
first had reached +0.047 ns. Neither order reaches the 0.1 ns margin with
sizing and pin swaps alone. No fix has been tried.

The antenna net is one that the ECO round rerouted. Three diode rounds put
five diodes beside the flop, which joined the net above met1, and the run
ended with the violation. The split step of ``e6ad931``, run on a copy of
rtl2b's ECO database, put ``u_reader/g_lane[1].read_register[2]`` behind a
buf_4 half way along the wire (1.25 ns of slack there), after which
``check_antennas`` found no violation and the router 0 markers. It came
after the run, so rtl2b does not contain it.

Stage times
-----------

From the dates of the databases, the views and the logs in the run's
``build/``:

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Synthesis, floorplan, power grid          19:56    2
Scan, global and detailed placement       20:14    18
Clock tree                                20:24    10
Global route, detailed route stopped      20:39    15
Clock tree again (``439ff6f``)            20:48    9
Global route with antenna repair          20:54    6
Detailed route and antenna rounds         22:16    82
ECO round, stopped in its reroute         22:30    14
Extraction and ECO round (``6306257``)    23:18    48
Finish and views                          23:22    4
Sign-off run, 10 jobs                     00:01    36
Own checks, beside the sign-off run       00:41    76
Worst-path report and its fault run       00:44    3
========================================  =======  =======

Figures
-------

================================  ============================  ============================
Figure                            rtl2a                         rtl2b
================================  ============================  ============================
Setup, ss                         +0.053 ns (both modes)        -0.013 ns (both modes, 3
                                                                endpoints)
Setup, tt and ff                  +2.902, +4.110 ns             +2.836, +4.075 ns
Hold, ff                          +0.077 ns                     +0.088 ns
Hold, tt and ss                   +0.162, +0.368 ns             +0.185, +0.419 ns
Antenna nets                      0                             1
Clock slew, tt                    128.3 ps                      116.2 ps
core_clk tree, ss                 skew 0.597, insertion 3.228   skew 0.457, insertion 3.245
usb_clk and hclk skew, ss         0.117, 0.457 ns               0.185, 0.280 ns
Lane inputs                       +6.316 (ss), +0.392 (ff)      +6.167 (ss), +0.386 (ff)
Gray buses, ss                    1.864 ns, spread 0.480 ns     1.828 ns, spread 0.408 ns
DRC, LVS                          0, clean (SRAM black boxes)   0, clean (SRAM black boxes)
IR drop                           0.84 % (15.2 mV)              0.84 % (15.2 mV)
Power, tt                         107.5 mW                      107.3 mW
Cells after synthesis             44,417                        44,446
Standard-cell area, routed        465,861 um2                   463,745 um2
Spare groups                      99, farthest 141.7 um         100, farthest 142.2 um
Coverage, lines and branches      96.5 %, 96.4 %                96.5 %, 96.4 %
Mutants, all and control          93.3 %, 95.0 %                93.3 %, 95.0 %
Bench time, 12 runs               32.7 s (limit 40)             38.9 s (limit 40)
================================  ============================  ============================

The clock tree change did what it was for: core_clk's skew fell from
0.597 to 0.457 ns and hclk's from 0.457 to 0.280 ns at sign-off's corner.

Margins and what was not checked
--------------------------------

- The bench took 38.9 s of its 40 s in the sign-off run, against 32.7 s
  in rtl2a; the new check adds about 0.4 ms of simulated time to the
  resampler run.
- The hand-off timing models are rtl2b's, a layout with a setup miss.
- Not simulated: the 16-bit wrap of W (0.34 s at 192 kHz), a three-lane
  resampler build, a preset in the middle of a frame whose slot 0 takes the
  new epoch's first sample, an odd line total (the interface states what
  the RTL does, read from the RTL).
- Known weaknesses left as they are, since this round adds no feature:
  with RUN and ACR_VALID set and the source's samples stopped, frames wait,
  HIST_RANGE is raised at each usb_sof and the credit grows to its cap; a
  CTS that drifts by 8 counts or less per packet never presets; a skew
  beyond the window whose tag is given up within the first 16 ready cycles
  raises SKEW only at the next transition.
- The bench aims its rises by the audio stamps, so the check relies on the
  stamp rule of the interface (one cycle after the tick), and it meets a
  tick in 4 of 20 rises; a mend that held only for some write latencies
  would need more rises to be seen.
