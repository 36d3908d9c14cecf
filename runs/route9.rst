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
