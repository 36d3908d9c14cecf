release1: release 1.0, ``make signoff`` from an empty build
=============================================================

Release 1.0 is commit ``e3b6948``. Its run, release1, was ``make signoff``
in a clean clone of that commit with ``build/`` a link to an empty folder,
with ``SIGNOFF_JOBS=10`` (the sign-off's cores) and every stage at the
default thread counts: 8 for synthesis and placement, 6 for the later
stages, 8 for the router. Every stage ran, from synthesis to the views, then
``signoff run signoff/avts.toml --record`` and the project's own checks. The
run started at 08:50 and ended at 13:40 UTC on 2026-12-25: 4 h 49 min
in all, of which detailed routing with its antenna rounds took 2 h 4 min.

Verdict
-------

``SIGNOFF PASS avts: 30 passed; not applicable: frozen, levels, faults,
record`` (``excerpts/release1_signoff.txt``). The project's own checks in
the same target all passed, and every fault run failed as intended
(``excerpts/release1_own_checks.txt``). ``runs/signoff.csv`` is the file
that this run's ``--record`` wrote; it is equal to route9's.

Stage times
-----------

From the dates of the databases and reports in the run's ``build/``:

========================================  =======  =======
Stage                                     Ended    Minutes
========================================  =======  =======
Synthesis, floorplan, power grid          08:52    2
Scan, global and detailed placement       09:17    25
Clock tree                                09:33    16
Global route with antenna repair          09:39    6
Detailed route and antenna rounds         11:43    124
ECO round                                 12:00    17
Finish                                    12:02    2
Views (abstract, Liberty, pin order)      12:06    4
Sign-off run, 10 jobs                     12:58    52
Own checks and their fault runs           13:40    42
========================================  =======  =======

Reproduction of route9
----------------------

With the thread counts pinned, each stage gave route9's result:

- The stage reports (``5_dpl.txt``, ``6_cts.txt``, ``7_grt.txt``,
  ``8_drt.txt``, ``9_eco.txt`` and ``final.txt``) are equal to route9's line
  for line.
- The netlist differs from route9's only in the source paths that Yosys
  writes into attributes and into a few net names (the clone's folder name).
  With those paths made equal, the two netlists are the same.
- The router took route9's course: 28,037 markers after its first pass, 742
  after iteration 5 and 0 after iteration 14. The antenna check then found
  65 nets, and the diode rounds took them to 5 and then 0.
- The ECO round resized 2 cells and rerouted 5 nets in its first attempt, to
  0 markers and 0 antenna nets. Extracted slack before and after was setup
  +0.100 ns and hold +0.086 ns.
- The LEF abstract, both Liberty models and the pin order are equal to the
  committed copies under ``handoff/``. Sign-off's ``rebuilt`` check passed
  on them, 4 of 4.
- The own timing reports (``excerpts/release1_clock_ss.txt``,
  ``release1_clock_ff.txt``, ``release1_gray_bus.txt`` and
  ``release1_lane_input.txt``) are equal to route9's below their headers,
  which name the clone's paths.

Figures
-------

Sign-off (``report.json`` and ``signoff.csv``):

- Setup +0.100 ns at ss and hold +0.086 ns at ff, in both modes.
- Clock slew 128.8 ps at tt, no slew or load miss.
- DRC: 0 markers over 236 KLayout rules. LVS is clean with the SRAMs as
  black boxes.
- Static IR drop 0.84% (15.2 mV).
- 107.9 mW at tt over the workload.
- Die 5,327,349 um2, 450,990 um2 of standard cells, 43,968 cells after
  synthesis.
- Coverage: 96.4% of lines and 96.2% of branches.
- Mutants: 28 of 30 killed (93.3%), and 19 of 20 in control (95%).

One item differs from route9's recorded run: the mutant draw. The draw sets
aside, without proof, mutants that change only an SRAM's idle pins, unused
reads, word order or scan mode, and draws again. route9's run set aside 6
and 26, and this run 26 only. The survivors are therefore numbered 4, 13 and
106 here, against 4, 13 and 107 in route9's run. Mutant 106 here and 107
there are the same edit, the one that ``tb/mutant_equivalence.rst`` proves
as ``m106``. The percentages are the same.

The project's own checks, on the same database and finish's parasitics:

=============================  =================================================
Check                          Result
=============================  =================================================
core_clk tree, ss              skew 0.467 ns, insertion 2.529 to 2.996 ns: PASS
core_clk tree, ff              skew 0.164 ns, insertion 0.969 to 1.134 ns: PASS
Lane trees, ss                 skew at most 0.129 ns, insertion at most 1.587 ns
usb_clk, hclk trees, ss        skew 0.092 and 0.334 ns
Gray buses                     slowest bit 2.093 ns, widest spread 0.431 ns (ss)
Lane inputs                    setup at least +6.259 ns (ss), hold at least
                               +0.395 ns (ff)
Floorplan and scan             every item PASS, read registers within 33.4 um
Supplies                       PASS
Scan flush                     13 passed, 0 failed, 5,543 flops on 12 chains
Video latency                  56 passed, 0 failed
Four-state outputs             13 passed, 0 failed
Mutant proofs                  4 proofs passed; the 3 broken mutants refuted
Pin order, hand-off views      320 pins in the floorplan and final database
                               equal the pin order; hand-off check PASS
=============================  =================================================

Hand-off reports
----------------

``make handoff_reports`` ran in the same clone after the run. The Gray-bus
report on finish's parasitics passed for every bus at ss and ff (slowest bit
2.093 ns, widest spread 0.431 ns at ss), and the latency report gave 56
passed, 0 failed, 6 cycles for every word
(``excerpts/release1_handoff_gray_bus.txt`` and
``excerpts/release1_handoff_latency.txt``). Both equal route9's below the
headers.
