r11a: release 1.1 trial, spare cells in the base layers
=======================================================

r11a is the first whole run of release 1.1: the flow from synthesis with
the spare step after global placement, then ``make handoff`` and
``make signoff``. It ran in the working build (``build/`` linked to
``/var/cache/avts/r11_build``), not in a clean clone, with every stage at the
default thread counts (8 for synthesis and placement, 6 for the later
stages, 8 for the router) and ``SIGNOFF_JOBS=10``. The input of every stage
equals that of commit ``8102819``. The placement stage was started once
with the first spare step, which left the spare flops' clock pins open, and
was stopped and run again with the fix (``0c39a36``) before anything read
its result.

The hand-off views were copied from this build into ``handoff/`` before the
sign-off run, so sign-off's ``rebuilt`` check compares the committed files
with the build that made them. Release 1.1's release run, ``make release``
from an empty build at the release commit, is still to be made, and release
1.1 is not signed off until it passes.

Verdict
-------

``SIGNOFF PASS avts: 30 passed; not applicable: frozen, levels, faults,
record`` (``excerpts/r11a_signoff.txt``). ``runs/signoff.csv`` is the file
that this run's ``--record`` wrote. The project's own checks in the same
target are listed below.

Spare cells
-----------

The spare step found 5,543 registers and 7,294 free places on the 20 um
grid. The greedy cover needed 96 groups to bring every register within
140 um, and two more were added so that four groups lie within 200 um of
each named unit: 98 groups and 1,666 cells.

====================================  ===========  ==========
Figure                                placed       final
====================================  ===========  ==========
Farthest register from a group (um)   142.2        142.2
Groups by u_ahb, u_lane0, u_lane1,    4, 7, 6,     4, 7, 6,
u_lane2, u_stamp                      6, 4         6, 4
Spares in lane strips                 0            0
Spare flops off the chains, tied      196          196
====================================  ===========  ==========

The final figures are those of ``make spare_coverage`` on the final
database (``excerpts/r11a_spare_coverage.txt``). The farthest register is
``u_audio/u_acr_loop/cycles[21]``, 142.2 um from group 30, 7.8 um inside the
limit. Legalisation took 2.2 um of the 10 um margin, and the later stages
moved nothing further.

``r11a_spares.png`` shows the groups over the floorplan: SRAMs grey, lane
strips orange, registers blue, each group a red square inside its pale red
150 um reach diamond (x plus y), the farthest register ringed, and a 500 um
bar under the die. ``make spare_picture`` drew it from the final database
(``scripts/spare_outline.tcl`` and ``scripts/spare_picture.py``, added after
the run; the picture reads the database only).

.. image:: r11a_spares.png

The floorplan and scan check, the scan flush and CI's checks on the
globally placed database passed with the 196 tied spare flops off the
chains. ``signoff run --only structure,crossings,equiv,size`` on the placed
database also passed before the tree was built.

Netlist names
-------------

Synthesis in this checkout and in a clone of the same synthesis inputs in
another folder gave byte-equal netlists, with no line that names a folder
(``excerpts/r11a_synth_checkouts.txt``). Release1's netlist had 12,378 such
lines. The hand-off netlist ``build/flow/views/avts.v`` has none either.

Stage times
-----------

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Scan, global and detailed placement       19:07    18
Clock tree                                19:20    11
Global route with antenna repair          19:25    5
Detailed route and antenna rounds         20:47    82
ECO round, two attempts                   21:01    13
Finish and views                          21:06    5
Sign-off run, 10 jobs                     21:52    45
Own checks, beside the sign-off run       22:42    95
Worst-path excerpt and its fault run      22:48    6
========================================  =======  =======

The own checks ran beside the sign-off run for the first time. Sharing the
cores, they took 95 minutes against release1's 42 after the sign-off run,
so the target ended 1 h 42 min after the views, against 1 h 34 min for
release1. Run beside each other, the two gain nothing on this machine.

Routing and the ECO round
-------------------------

Global routing had no congested cell, and its antenna repair took 727 nets
to 1. The router went from 28,375 markers after its first pass to 727 after
iteration 5 and to 0 after iteration 13, against route9's 15 passes. Two
antenna rounds followed: 61 nets, then 4, each rerouted to 0 markers, and
the check then found none.

The ECO round's first attempt stopped on DRT-1231 at
``u_reader/u_flag_sync/stage1[0]/SCE``. The second, with that cell's nets
rerouted from scratch, went through: 6 nets rerouted, 0 markers, 0 antenna
nets, and slack unchanged at setup +0.244 ns and hold +0.097 ns on finish's
extraction.

Figures
-------

==============================  ==============================  ==============================
Figure                          release1                        r11a
==============================  ==============================  ==============================
Setup, ss (func, shift)         +0.100, +0.100 ns               +0.242, +0.262 ns
Hold, ff                        +0.086 ns                       +0.098 ns
Setup, hold at tt               +2.808, +0.162 ns               +2.943, +0.156 ns
Clock slew at tt                128.8 ps                        122.8 ps
DRC markers, router markers     0, 0                            0, 0
IR drop                         0.84% (15.2 mV)                 0.84% (15.2 mV)
Power, tt workload              107.9 mW                        107.3 mW
Standard-cell area              450,990 um2                     464,136 um2
Placed cells                    52,918                          54,557
Cells after synthesis           43,968                          43,917
Wire length                     3.053 m                         3.057 m
Coverage, lines and branches    96.4%, 96.2%                    96.4%, 96.2%
Mutants, all and control        93.3%, 95.0%                    93.3%, 95.0%
==============================  ==============================  ==============================

The spare cells add 13,900 um2, which accounts for the whole rise in cell
area. Setup at ss rose from +0.100 to +0.242 ns because the elastic-buffer
entry path into the reader, which set release1's worst slack, came out
shorter. The worst setup path in func is now the core reset flag into lane
2's synchronizer under the core to lane 2 bound (``u_core_reset/stage2`` to
``u_lane2/u_core_flag_sync/stage1``, +0.242 ns), and in shift, where that
bound is not timed, the entry ``u_lane2/g_entry[2].stored[20]`` into
``u_reader/g_lane[2].read_pointer[3]`` (+0.262 ns). The worst hold path, in
both modes, is a core_clk chain hop from
``u_audio/u_jitter_reader/hist_wdata_odd[2]`` into the SCD of
``hist_wdata_odd[16]`` (+0.098 ns at ff). The worst path of each class is in
``excerpts/r11a_worst_paths.txt``.

Own checks
----------

The own checks ran on the final database with finish's parasitics.

=============================  =================================================
Check                          Result
=============================  =================================================
core_clk tree, ss              skew 0.384 ns, insertion 2.672 to 3.056 ns: PASS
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
Spare coverage                 PASS (figures above)
Worst paths                    PASS, every group equal to sign-off's reports
=============================  =================================================

After the run
-------------

Commit ``5badde4``, after the run, changed only report lines of the
tree and route stages (the latency spread column). A ``make`` in this build
then reran the tree stage and global routing with them before it was
stopped in detailed routing. Its global-route report equals r11a's line for
line, so those stages repeat with the pinned thread counts.

Not run
-------

``make handoff_reports`` was not run for r11a. Its Gray-bus report is the
same script on the same parasitics as ``gray_bus_report`` above, and its
latency report depends on the frozen RTL alone. The release run of 1.1 has
not been made, so nothing here shows that a clean clone rebuilds r11a.
