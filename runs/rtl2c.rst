rtl2c: the jitter FIFO mend signed off after two ECO rounds on rtl2b's routed database
======================================================================================

rtl2b laid out the RTL of ``1dd1c3b`` (the jitter FIFO mend) from an empty
build and missed sign-off on two items: setup by 0.013 ns at ss on the lane
2 to core crossing bound, and one antenna net (``rtl2b.rst``). rtl2c keeps
every stage of rtl2b up to detailed routing and changes the ECO stage only.
The RTL, the constraints and every script before the ECO stage are those
of rtl2b, so their stage stamps matched and those stages were not run
again. No earlier ECO patch or metal-change script exists, so none is
carried; nothing is frozen, since the layout is not a release.

What changed in the ECO stage
-----------------------------

Three faults of rtl2b's round were read from its paths and its logs:

- The round sized on one extraction of ``8_drt`` and then rerouted. The
  nets of the two buffers it moved and of the cells it resized kept their
  old parasitics in the session, so the round read +0.033 ns where
  sign-off read -0.013 ns. The buffer move also made the round's start
  worse in its session (-0.157 against -0.148 ns), for the same reason.
- The lane to reader paths end in ``_2429_`` (nand2_4), ``_3140_``
  (inv_6), ``place4105`` (buf_8) and ``_4008_`` (or2_4) into the read
  enable: 0.90 ns of the 6 ns bound, of which the or2_4 alone took 0.55
  ns. Sizing and pin swaps stopped near +0.03 ns on sign-off's own
  parasitics of rtl2b (a diagnostic session outside the flow, on rtl2b's
  final database with sign-off's SPEF: -0.013 to +0.033 ns).
- The antenna split step of ``e6ad931`` came after rtl2b.

The stage now runs two rounds (``1f47640``), each in a session of its own
after an extraction of its input: ``8_drt`` to ``9_eco1``, then ``9_eco1``
to ``9_eco``. The second round sizes on the first one's new wires. The
extraction takes the kit's cut resistances, as sign-off does (mcon 9.3,
via 4.5, via2 and via3 3.41, via4 0.38 ohm, from the kit's Magic
technology file); on rtl2b's routed database that adds 0.4% to the slow
corner's extracted resistance. Before sizing, an or2 whose late input comes
from an inverter, through buffers or not, becomes a nand2 of that
inverter's input and of an inverted copy of its other input (an and2 a
nor2), with the same function. The new cells take the round's name
(``eco1_``, ``eco2_``). In round 1's session on ``8_drt``, 7 endpoints
lay under the 0.1 ns margin after the rewrite, against 101 at the start of
rtl2b's round, and sizing took them to +0.127 ns.

Setup repair also skips buffer removal (``5eef7ce``): like rebuffering, it
builds a net's tree from the global routes, and in the first invocation it
stopped the second round on a net without one::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_reader/place4073/X' and net 'u_reader/net4072' at grid (1010850, 893550): found route to 1 pins, expected 2

How the run went
----------------

The run was in a clean clone (``/var/cache/avts/rtl2c``), with ``build/`` a
link to a copy of rtl2b's build folder without its sign-off folder,
``SIGNOFF_JOBS=10`` and the default thread counts (6 for the stages, 8 for
the router).

1. ``make views`` at ``1f47640`` (01:34). Only the ECO stage's stamp had
   changed. Round 1 moved the same two buffers as rtl2b
   (``u_reader/place4227``, 101.6 um, and ``u_reader/place4287``, 73.5
   um), rewrote ``u_reader/_4008_`` as ``eco1_demorgan_0`` (nand2_4) and
   ``eco1_invert_0``, sized 9 cells and swapped 5 pins, and read +0.127 ns
   in its session. Three diode rounds left the antenna net of rtl2b, and
   the split step put ``u_reader/g_lane[1].read_register[2]`` behind
   ``eco1_antenna_split_0``: 0 antenna nets, 0 router markers. Round 2
   read -0.015 ns on the new extraction, on
   ``u_reader/g_lane[2].read_pointer[3]``, and stopped at 02:21 on
   RSZ-0074 in setup repair.
2. ``make views`` at ``5eef7ce`` (02:30). Both rounds again, since the
   stage's script had changed. Round 1's report equals that of the first
   invocation line for line. Round 2 started at -0.015 ns, sized 16 cells
   up and swapped 3 pins to +0.096 ns in its session, and rerouted 31 nets
   with 0 markers and 0 antenna nets. The views ended at 03:35, and ``make
   handoff`` passed; its timing models were committed as ``17dd9dc`` (the
   abstract, the pin order and the spare map are unchanged).
3. ``make signoff`` at ``17dd9dc`` (03:38). The slack and antenna checks
   passed, and each then failed on its pending row from rtl2b::

     fail pending/*: nothing fails under the pending row avts:slack: remove the row

   The setup slack at ss was +0.067 ns in both modes. The run was stopped,
   the two rows were removed (``bc81f0a``), and its own checks, stopped
   with it, were not read.
4. ``make signoff`` at ``bc81f0a`` (03:50) rebuilt nothing and ran the
   sign-off, the own checks beside it and the worst-path report. Sign-off
   ended ``SIGNOFF PASS`` at 04:26. Every own check passed and every
   fault run failed as intended (``excerpts/rtl2c_own_checks.txt``), and
   the worst-path report and its fault run passed
   (``excerpts/rtl2c_worst_paths.txt``). The target ended at 05:10.

The ECO round's excerpt is ``excerpts/rtl2c_eco.txt``.

Verdict
-------

``SIGNOFF PASS avts: 29 passed; not applicable: lock, frozen, levels,
faults, record`` (``excerpts/rtl2c_signoff.txt``)::

  PASS  antenna      1 of 1 items passed, 401 s
  PASS  slack        42 of 42 items passed, 411 s
  figures: ... setup_slack_ns=0.067101 hold_slack_ns=0.087713 ...

The run wrote ``runs/signoff.csv``. The clone has no locked limits beside
it, so ``lock`` had nothing to compare there; the working checkout and CI
compare them.

The worst setup path is the 6 ns bound from the elastic-buffer entry
``u_lane2/g_entry[1].stored[20]`` through the reader's lock decision to
``u_reader/g_lane[2].read_pointer[2]``, +0.067 ns in both modes. The read
enable endpoints of rtl2b's miss now follow ``eco1_demorgan_0``.

Stage times
-----------

From the dates of the databases, the views and the logs in the run's
``build/``. The stages up to detailed routing are rtl2b's (``rtl2b.rst``).

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Both rounds (``1f47640``), stopped        02:21    47
Extraction and round 1 (``5eef7ce``)      03:19    49
Extraction and round 2                    03:30    11
Finish and views                          03:35    5
Sign-off, stopped on the pending rows     03:50    12
Sign-off run, 10 jobs                     04:26    36
Own checks, beside the sign-off run       05:05    75
Worst-path report and its fault run       05:10    5
========================================  =======  =======

Figures
-------

================================  ============================  ============================
Figure                            rtl2b                         rtl2c
================================  ============================  ============================
Setup, ss                         -0.013 ns (both modes, 3      +0.067 ns (both modes)
                                  endpoints)
Setup, tt and ff                  +2.836, +4.075 ns             +2.878, +4.030 ns
Hold, ff                          +0.088 ns                     +0.088 ns
Hold, tt and ss                   +0.185, +0.419 ns             +0.185, +0.419 ns
Antenna nets                      1                             0
Clock slew, tt                    116.2 ps                      116.2 ps
core_clk tree, ss                 skew 0.457, insertion 3.245   skew 0.462, insertion 3.248
usb_clk and hclk skew, ss         0.185, 0.280 ns               0.185, 0.282 ns
Lane inputs                       +6.167 (ss), +0.386 (ff)      +6.170 (ss), +0.385 (ff)
Gray buses, ss                    1.828 ns, spread 0.408 ns     1.830 ns, spread 0.407 ns
DRC, LVS                          0, clean (SRAM black boxes)   0, clean (SRAM black boxes)
IR drop                           0.84 % (15.2 mV)              0.84 % (15.2 mV)
Power, tt                         107.3 mW                      107.3 mW
Cells after synthesis             44,446                        44,446
Cells routed                      54,799                        54,803
Standard-cell area, routed        463,745 um2                   463,731 um2
Spare groups                      100, farthest 142.2 um        100, farthest 142.2 um
Coverage, lines and branches      96.5 %, 96.4 %                96.5 %, 96.4 %
Mutants, all and control          93.3 %, 95.0 %                93.3 %, 95.0 %
Bench time, 12 runs               38.9 s                        40.2 s
================================  ============================  ============================

The ECO stage's second round read +0.096 ns in its session and sign-off
+0.067 ns. The session does not see the new wires of the 14 cells that the
round itself changed, and the gap is 0.029 ns, against 0.046 ns between
rtl2b's single round and its sign-off. The clock figures moved by a few
picoseconds, from the cells that the two rounds changed and the reroute
around them.

Margins and what was not checked
--------------------------------

- The stages up to detailed routing were not run again. Their inputs, by
  content, are the committed ones, so ``make signoff`` from an empty build
  at this commit runs them from the same inputs as rtl2b did. That whole
  run was not made, so it is not shown that it gives the same databases.
- The rewrite step recognises only an or2 or an and2 behind an inverter,
  and only on paths under the margin. It changed one gate in this run.
- The round's session still misses the new wires of the cells it changes,
  which is why the second round exists; the second round's own changes
  (14 cells, 31 nets) are seen first by the finish stage and by sign-off.
- The bench took 40.2 s in the sign-off run (38.9 s in rtl2b, of the same
  RTL and bench), over the 40 s past which sign-off notes that gatesim and
  mutants get slow. This is a note of the bench check, which passed, and
  the time follows the load of the machine, since the own checks ran
  beside it.
- The mutant draw named the output FIFO survivor 106 here and 105 in
  rtl2b, for the same RTL. ``tb/mutant_equivalence.rst`` now gives rtl2c's
  number; the proof ``m106`` covers it.
- Not simulated, and weaknesses left as they are, as in ``rtl2b.rst``: the
  RTL and the bench are the same.
