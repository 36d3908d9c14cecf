route9 and route10: leaf balance for core_clk, deeper lane strips
=================================================================

Both runs keep route6's outline and fixes and route8's lane spread (bands of
equal cell width). Each ran in a clean checkout of its commit, with
synthesis, floorplan and power grid (and for route9 also placement) taken
from route8's build, whose inputs they share byte for byte, so that make
found those stages' stamps current. Threads: 8 for placement, 6 for the
later stages and 8 for the router.

route8's tree
-------------

route8 (commit ``8abd908``) routed globally clean, with a core_clk tree skew
of 0.553 ns on the placement estimate. A probe of its global-route database
(OpenSTA, ss, global-route parasitics) listed every core_clk leaf driver with
its sinks' arrivals. Every one of the 17 leaves of
``core_clk_tap_east_band1`` came between 2.538 and 2.669 ns, while the latest
leaves (``core_clk_tap_trunk_south`` and the SRAM clock buffer of
``u_coef_a``) came at 3.04 to 3.14 ns: a tree skew of 0.599 ns on that
estimate, against the specification's 0.6. The branch balance of the tree
stage aligns each tap's latest sink, and one late sink of that tap held the
rest early.

route9 (commit ``ac72e56``)
-------------------------

The tree stage now ends with a leaf balance for core_clk: each leaf driver is
a branch of its own, and any leaf more than 0.35 ns and half a stage before
the latest leaf, on the global-route estimate, gets clkbuf_2 stages ahead of
its driver. The latest sink does not move, so insertion does not grow.

From ``6_cts.txt`` (late arrivals at ss, placement estimate):

============================  ========  ========
core_clk                      route8    route9
============================  ========  ========
Earliest sink                 2.630 ns  2.709 ns
Latest sink                   3.183 ns  3.183 ns
Tree skew                     0.553 ns  0.474 ns
Leaf stages added             none      12
core_clk setup at ss          2.426 ns  2.430 ns
============================  ========  ========

At global route (``7_grt.txt``): overflow 0, 694 antenna nets before repair
and 0 after, no slew or load miss on the estimate, setup +0.037 ns and hold
+0.101 ns over all paths (route8: +0.028 and +0.101). route8's router was
stopped once route9 had shown these figures.

route9's router went from 28,037 markers after its first pass (iteration 0)
to 742 after iteration 5 and 525 after iteration 7. The report of iteration
5 places 730 of the 742 in the lane strips: about 380 in lane 1's (x 10 to
60 um, y 890 to 1000 um) and 350 in lane 0's (y 1260 to 1350 um), shorts and
spacing faults on met1 (618) and met2 (121) between the lanes' own nets.
Lane 2's strip, where route6 and route7 stalled, held 19. A count of cell
area in 10 x 10 um bins of the placed strips gives 60 to 118 um2 in nearly
every bin between x 10 and 80 um: the cells are spread over 75 um of the
90 um strip depth, and the strip is 52 to 55% full only when counted over
its whole depth.

That looked like route6's stall, and route10 (commit ``0525aea``) was started
from placement with the strips 120 um deep, so that the same cells would
fill about half of them. But route9's router kept going down: 397, 342,
165, 79, 22, 22 and 0 markers after iteration 14, in 67 minutes of
detailed routing in all. route10 was stopped in its tree stage and the strip depth was
set back to 90 um (commit ``f9ed00c``), so the committed scripts are
route9's.

Detailed route and antennas
---------------------------

The router ended its first run at 0 markers after iteration 14. The check
after it found 65 nets over the antenna rule, and the stage's diode rounds
took them to 5 and then to 0, each round with a detailed route of its own
(``7_route.log``). ``8_drt.txt``: 0 router markers, 0 antenna nets,
450,984 um2 of standard cells without taps.

ECO round
---------

The ECO round read the extracted parasitics of the routed database, found
2 slew misses at the 10% margin and resized 2 cells, found no setup or hold
miss, and rerouted 5 nets to 0 markers and 0 antenna nets in its first
attempt, with no DRT-1231 (``9_eco.txt``). Worst slack over all paths and
both modes' constraints, extracted, before and after the round: setup
+0.100 ns, hold +0.086 ns. Finish took the round's database.

Finish
------

``final.txt``: 52,918 cells and 450,990 um2 without taps and fill, 44.9% of
the core with the SRAMs. Worst slack per clock on the extracted parasitics
at ss (setup) and ff (hold): core_clk +1.965 and +0.093 ns, hclk +2.322 and
+0.086 ns, usb_clk +3.113 and +0.150 ns, lanes at least +3.564 and
+0.160 ns.

Layout picture: ``layout.png`` (final database).

Sign-off
--------

``make signoff`` ran twice on route9's final database, each time in a clean
checkout with the database's stages found current by their stamps, and with
``SIGNOFF_JOBS`` at 12 and 10 (the sign-off's cores; the stages' thread
counts were the defaults):

1. At commit ``b6fd13c``, with ``signoff/pending`` still holding route5's
   rows: ``SIGNOFF FAIL``, 27 checks passed, and clocks, electrical and goals
   failed only because nothing failed under their pending rows ("remove the
   row"). DRC, LVS, IR drop, slack and every other check passed.
2. At commit ``c36362d``, with those rows and the closed ECO row removed:
   ``SIGNOFF PASS avts: 30 passed; not applicable: frozen, levels, faults,
   record``. This is the recorded run: ``signoff.csv`` comes from it, and its
   check lines are in ``excerpts/route9_signoff.txt``. Its views were rebuilt
   (the checkout dates ``flow/finish.tcl`` after them) and the ``rebuilt``
   check found them equal to the committed hand-off copies.

Figures of the recorded run (``report.json``): setup +0.100 ns at ss and
hold +0.086 ns at ff in both modes, clock slew 128.8 ps at tt (limit 150),
no slew or load miss, 0 DRC markers, LVS clean with the SRAMs as black
boxes, static IR drop 0.84% (15.2 mV), 107.9 mW at tt over the workload,
die 5,327,349 um2, 96.4% of lines and 96.2% of branches covered, 28 of 30
and 19 of 20 mutants killed.

The project's own checks in the same target, on the same database and
finish's parasitics (``excerpts/route9_*.txt``):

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
Scan flush                     13 passed, 0 failed, 5,543 flops on 12 chains
Video latency                  56 passed, 0 failed
Four-state outputs             13 passed, 0 failed
=============================  =================================================

Before and after
----------------

============================================  =================  ==================
Figure                                        route5             route9
============================================  =================  ==================
Die, um2                                      5,519,894          5,327,349
Sign-off verdict                              OPEN (clocks,      PASS
                                              electrical)
Clock slew at tt, worst register pin          164.4 ps           128.8 ps
Slew and load misses at ss                    78 and 21          0 and 0
core_clk tree skew at ss, extracted           0.371 ns           0.467 ns
Worst setup / hold, sign-off                  +0.185 / +0.081    +0.100 / +0.086
ECO round                                     stopped,           ran through,
                                              DRT-1231           first attempt
============================================  =================  ==================

Hand-off
--------

``make views`` built the GDS, netlist, SPEF at both corners, the LEF
abstract, the Liberty models at ss and ff (one session a corner) and the pin
order from route9's final database. ``make handoff`` passed its checks (322
pins in each model, none resting on the SRAM Liberty; 320 signal pins in the
pin order, the abstract and both models; the pin order equal to the
floorplan and the final database) and copied the four files into
``handoff/``. ``make handoff_reports`` gave the Gray-bus report on finish's
parasitics (every bus PASS at ss and ff) and the latency report (56 passed,
0 failed): ``excerpts/route9_handoff_gray_bus.txt`` and
``excerpts/route9_handoff_latency.txt``.
