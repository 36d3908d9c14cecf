release11: release 1.1, ``make release`` from an empty build
=============================================================

Release 1.1 is commit ``ff5f198``. Its run, release11, was ``make release``
in a clean clone (``/var/cache/avts/release11``) with ``build/`` a link to an
empty folder, with ``SIGNOFF_JOBS=10`` and every stage at the default thread
counts: 8 for synthesis and placement, 6 for the later stages, 8 for the
router.

The run took two invocations of ``make release`` in the same clone and
build, and the record says so plainly:

1. The first, at commit ``d96fa67`` from the empty build (23:43 on
   2026-12-25), ran every stage from synthesis to the views and ended them
   at 02:08. Its sign-off call, ``signoff run --release --record``, then
   stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
   with the record; write it in a run of your own``: sign-off compares a
   release run's figures with the committed record, so it does not write
   the record in the same run. The own checks that had started beside it
   were stopped.
2. Commit ``ff5f198`` changed only the ``release`` target in ``ci.mk`` (the
   flags ``--release`` without ``--record``) and the README's line on it,
   which no stage reads. The clone was moved to it, the sign-off folder
   left by the stopped call was removed, and ``make release`` ran again at
   02:46. Every stage stamp matched, so make rebuilt nothing and went
   straight to ``signoff run signoff/avts.toml -j 10 --release``, the own
   checks beside it and the worst-path excerpt.

One stray call is also on record: between the two, a dry run
(``make -n release``) of the fixed target was started to list what would
rerun. Make runs a recipe line that calls ``$(MAKE)`` even under ``-n``, and
the sign-off recipe is one such line, so it started a real ``signoff run
--release`` at 02:14. It was stopped before it ended (at 02:45, in its DRC
step), its folder was removed, and nothing of it is used here. The dry run
changed no stamp or database: its stage recipes only printed.

Verdict
-------

``SIGNOFF PASS avts: 31 passed; not applicable: frozen, levels, faults``
at the release bars (``excerpts/release11_signoff.txt``). The ``record``
check passed, 16 of 16: every main figure lies within 2% of
``runs/signoff.csv``, which r11a wrote, and every figure on the run's
``figures:`` line equals r11a's. The project's own checks all passed, and
every fault run failed as intended (``excerpts/release11_own_checks.txt``).

Stage times
-----------

From the dates of the databases, logs and views in the run's ``build/``:

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Synthesis, floorplan, power grid          23:45    2
Scan, global and detailed placement       00:08    23
Clock tree                                00:21    13
Global route with antenna repair          00:26    5
Detailed route and antenna rounds         01:48    82
ECO round, two attempts                   02:03    15
Finish and views                          02:08    5
Sign-off run, 10 jobs                     03:27    41
Own checks, beside the sign-off run       04:20    94
Worst-path excerpt and its fault run      04:25    5
========================================  =======  =======

From the empty build to the views took 2 h 25 min; the sign-off target,
started at 02:46, took 1 h 39 min, against r11a's 1 h 42 min.

Reproduction of r11a
--------------------

With the thread counts pinned, the clean clone rebuilt r11a
(``excerpts/release11_reproduction.txt``):

- Synthesis in the clone gave a netlist byte-equal to r11a's from the
  working checkout in another folder, and the hand-off netlist
  ``views/avts.v`` is equal too. Neither has a line that names a folder
  (``excerpts/release11_netlists.txt``).
- Every stage report (floorplan, grid, placement, spare list, scan chains,
  tree, global route, ECO and final) equals r11a's line for line. The
  detailed-route report differs only in the header of its latency spread
  column, which commit ``5badde4`` renamed after r11a's route stage ran.
- The router took r11a's course: 727 markers after iteration 5 and 0
  after iteration 13, then two antenna rounds (61 nets, then 4), each
  rerouted to 0 markers, and the check then found none. The ECO round's first
  attempt stopped on DRT-1231 at ``u_reader/u_flag_sync/stage1[0]/SCE``, as
  r11a's did, and the second rerouted 6 nets to 0 markers and 0 antenna
  nets, with setup +0.244 ns and hold +0.097 ns before and after on
  finish's extraction.
- The LEF abstract, both Liberty models, the pin order and the spare map
  are equal to the committed copies under ``handoff/``, and sign-off's
  ``rebuilt`` check passed on them, 5 of 5. Finish's SPEF files differ
  from r11a's only in their ``*DATE`` line.
- The layout picture drawn from the final database with the commands of
  ``make picture`` (``scripts/layout_picture.tcl``, then
  ``scripts/scale_picture.py`` at 640 pixels) is byte-equal to
  ``runs/layout.png``, and the spare outline that ``make spare_picture``
  reads is equal to r11a's line for line.

One item differs from r11a's sign-off output: the mutant draw numbers the
control survivor 107 here and 106 in r11a. It is the same edit at
``rtl/avts_out_fifo.v:192``, the one that ``tb/mutant_equivalence.rst``
proves as ``m106``; the percentages are the same.

Spare groups
------------

.. image:: release11_spares.png

SRAMs grey, lane strips orange, registers blue, each of the 98 groups a red
square inside its pale red 150 um reach diamond (x plus y), the farthest
register ringed, and a 500 um bar under the die. ``make spare_picture``
(``scripts/spare_outline.tcl`` and ``scripts/spare_picture.py``, commit
``a309436``, after the release commit; the picture only reads the
database) drew it from this run's final database.

Figures
-------

Sign-off (``report.json``) and the own checks, on the final database and
finish's parasitics, against release 1.0's run:

==============================  ==============================  ==============================
Figure                          release1 (release 1.0)          release11 (release 1.1)
==============================  ==============================  ==============================
Setup, ss (func, shift)         +0.100, +0.100 ns               +0.242, +0.262 ns
Hold, ff                        +0.086 ns                       +0.098 ns
Setup, hold at tt               +2.808, +0.162 ns               +2.943, +0.156 ns
Clock slew at tt                128.8 ps                        122.8 ps
DRC markers, router markers     0, 0                            0, 0
IR drop                         0.84% (15.2 mV)                 0.84% (15.2 mV)
Power, tt workload              107.9 mW                        107.3 mW
Standard-cell area              450,990 um2                     464,136 um2
Cells after synthesis           43,968                          43,917
Wire length                     3.053 m                         3.057 m
core_clk tree, ss               skew 0.467 ns, insertion        skew 0.384 ns, insertion
                                2.996 ns                        3.056 ns
Gray buses, ss                  slowest bit 2.093 ns, spread    slowest bit 1.881 ns, spread
                                0.431 ns                        0.455 ns
Lane inputs                     setup +6.259 ns, hold +0.395    setup +6.257 ns, hold +0.411
                                ns                              ns
Spare groups                    none                            98 groups, 1,666 cells,
                                                                farthest register 142.2 um
Coverage, lines and branches    96.4%, 96.2%                    96.4%, 96.2%
Mutants, all and control        93.3%, 95.0%                    93.3%, 95.0%
==============================  ==============================  ==============================

Every figure equals r11a's. Three figures keep less margin than in
release1:

- usb_clk skew at ss rose from 0.092 to 0.187 ns against its 0.6 ns limit
  (``excerpts/release11_clock_ss.txt``). Its earliest sink is now
  ``u_pres/count_high[0]`` at 2.288 ns (release1: 2.352 ns at
  ``u_fifo/write_pointer_usb[4]``) and its latest ``u_fifo/skid_tail[9]``
  at 2.474 ns (release1: 2.443 ns). The chains of both
  (``excerpts/release11_usb_clk_chains.txt``, from
  ``scripts/clock_chain.tcl``) show why: in release11 both hang on the
  same first-level branch, ``clkbuf_1_0_``, where the tree builder put one
  balance buffer ahead of leaf 17 (``u_pres/count_high[0]``) and two
  ahead of leaf 10 (``u_fifo/skid_tail[9]``). Leaf 17's input is reached
  at 2.013 ns and leaf 10's at 2.202 ns, and that 0.19 ns is the skew. In
  release1 the earliest sinks sat on the other branch, ``clkbuf_1_1_``,
  with no balance buffer, which arrived about as late as the two-buffer
  leaves of ``clkbuf_1_0_``.
- Lane input setup slack at ss fell by 2 ps, from +6.259 to +6.257 ns.
- The widest Gray-bus spread rose from 0.431 ns (``count_gray`` in
  release1) to 0.455 ns (``fifo_write_gray``), a margin of 1.545 ns
  against the 2 ns bound where release1 had 1.569 ns. ``count_gray``
  itself rose from 0.431 to 0.441 ns.

core_clk skew (0.384 against 0.467 ns), the slowest Gray bit (1.881
against 2.093 ns), the lane and hclk trees, clock slew and every slack
keep at least release1's margin. The Gray-bus spread moved with
the placement that the spare groups changed
(``excerpts/release11_gray_bits.txt``, each bit of ``fifo_write_gray`` at
ss from ``gray_bus_report.tcl`` with ``GRAY_BITS=1`` on both runs' final
databases):

- In release1 the nine launch flops lay 127 to 177 um (x plus y) from their
  first synchronizer stage, and every bit's late delay was 1.124 to
  1.227 ns.
- In release11 they lie 34 to 78 um apart. Bits 2, 3 and 6 got 0.14 to
  0.16 ns faster (bit 3: late 0.960 ns, early 0.720 ns), while bit 5, 34 um
  from its stage, stayed at 1.175 ns late. Its delay did not fall with
  the distance; what holds it (the net's other load or its route) was not
  traced.
- The spread is the latest late delay less the earliest early delay, so it
  rose from 1.227 - 0.869 = 0.358 ns to 1.175 - 0.720 = 0.455 ns while the
  slowest bit got 0.052 ns faster.

The spare cells add about 13,900 um2, the whole rise in cell area. The
other figures' causes are in ``r11a.rst``.

The worst path of each class, from this run's sign-off sessions, is in
``excerpts/release11_worst_paths.txt``. It equals r11a's but for the
folders and the session time, and every group's worst slack in it equals
sign-off's report. Setup: +0.242 ns at ss in func (``u_core_reset/stage2``
to ``u_lane2/u_core_flag_sync/stage1`` under the core to lane 2 bound) and
+0.262 ns in shift (``u_lane2/g_entry[2].stored[20]`` to
``u_reader/g_lane[2].read_pointer[3]``). Hold: +0.098 ns at ff, a core_clk
chain hop from ``u_audio/u_jitter_reader/hist_wdata_odd[2]`` into the SCD
of ``hist_wdata_odd[16]``.

Own checks
----------

The own checks ran on the final database with finish's parasitics, beside
the sign-off run (``excerpts/release11_own_checks.txt``; the timing and
spare reports as ``excerpts/release11_clock_ss.txt``, ``_clock_ff``,
``_gray_bus``, ``_lane_input`` and ``_spare_coverage``, each equal to
r11a's below the lines that name folders):

=============================  =================================================
Check                          Result
=============================  =================================================
core_clk tree, ss              skew 0.384 ns, insertion 2.672 to 3.056 ns: PASS
core_clk tree, ff              skew 0.175 ns, insertion 0.993 to 1.168 ns: PASS
Lane trees, ss                 skew at most 0.077 ns, insertion at most 1.492 ns
usb_clk, hclk trees, ss        skew 0.187 and 0.219 ns
Gray buses                     slowest bit 1.881 ns, widest spread 0.455 ns (ss)
Lane inputs                    setup at least +6.257 ns (ss), hold at least
                               +0.411 ns (ff)
Floorplan and scan             every item PASS, read registers within 33.4 um,
                               196 tied spare flops off the chains
Supplies                       PASS
Scan flush                     13 passed, 0 failed, 5,543 flops on 12 chains
Video latency                  56 passed, 0 failed
Four-state outputs             13 passed, 0 failed
Mutant proofs                  4 proofs passed; the broken mutants refuted
Pin order, hand-off views      320 pins in the floorplan and final database
                               equal the pin order; hand-off check PASS
Spare check                    1,666 spares of 98 groups in place, unresized,
                               3,430 inputs tied, every output open
Spare coverage                 PASS, farthest register 142.2 um
                               (``u_audio/u_acr_loop/cycles[21]``, group 30)
Worst paths                    PASS, every group equal to sign-off's reports
=============================  =================================================

Every fault run failed as intended: the Gray-bus, clock and lane-input
reports, the mutant proofs, the pin order and hand-off checks, the spare
check and coverage, and the worst-path report.

Hand-off reports
----------------

``make handoff_reports`` ran in the same clone after the run (04:25 to
04:46). The Gray-bus report on finish's parasitics passed for every bus at
ss and ff, with the same figures as the own report (slowest bit 1.881 ns,
widest spread 0.455 ns at ss), and the latency report gave 56 passed, 0
failed, 6 cycles for every word (``excerpts/release11_handoff_gray_bus.txt``
and ``excerpts/release11_handoff_latency.txt``).

Not run, and open
-----------------

- No ``make signoff`` (with ``--record``) ran on this build: the committed
  ``runs/signoff.csv`` is r11a's, and this run's ``record`` check found
  every main figure within 2% of it (each is equal).
- The release run is not a single ``make`` invocation from the empty
  build: the first built every stage and stopped at sign-off, the second
  rebuilt nothing and ran sign-off (see the top of this record). A single
  uninterrupted ``make release`` of commit ``ff5f198`` from an empty build
  has not been run; it needs about 4 h 5 min on this machine.
- The SRAM timing and power figures remain estimates: their Liberty is
  typical only, and each macro is taken at 5 mW.
