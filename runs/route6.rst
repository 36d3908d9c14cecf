route6: the 46% outline, read registers at the SRAMs, split clock leaves and the ECO round
==========================================================================================

route6 is the first run on the outline that the die area limit sets: a die
of 2,826.24 x 1,884.96 um (5,327,349 um2 against 5,330,000, aspect 1.499),
with the west and east channels narrowed to 48.3 and 48.4 um and the central
band at 867.6 um. It also carries every fix that route5's sign-off misses
called for. It ran stage by stage in build/ from the committed scripts, with
8 threads for synthesis and placement, 6 for the later stages and 8 for the
router.

Placement
---------

In route5's placement 170 of the 448 connected dout pins drove a repair
buffer rather than their read register, because the register stood too far
away, and ``u_coef_a/u_macro/dout1[12]`` drove 32.6 fF against the
Liberty's 27.6 fF at tt. Each read register is now set just
outside the macro edge facing its pin right after global placement, and the
3 buffers that timing-driven placement had put between a pin and its
register are taken out. After legalisation all 448 registers stand within
33.4 um of their pins (the specification allows 40), and the floorplan check
passes on every item::

    PASS  outline            2826.24 x 1884.96 um, 5327349 um2 (at most 5330000), aspect 1.499
          utilization        45.2% of the core with macros, standard cells 467571 um2 at 14.0% of the area beside the macros
    PASS  read_registers     448 dout pins, each register within 33.4 um (40), farthest at u_out_fifo/u_macro/dout1[10]

Its fault run fails the outline at one row more (5,335,037 um2) and the read
registers with one moved 217.0 um away.

Clock tree
----------

route5's clock slew miss at tt came from leaves that the tree builder had
strung along a whole column of the band: 12 sinks over 685 um under one
clkbuf_16, with ``u_coef_b``'s read registers at the far end (0.276 ns at ss
on the placement estimate, 0.258 ns extracted, 164.4 ps at tt). The tree
stage now splits every leaf along its long side where its sinks lie more
than 100 um apart or a group would span 200 um, and gives each further
group a copy of the leaf driver beside it, so the tree keeps its depth. In
route6 69 leaves were split with 85 copies, and no register clock pin is
over 0.20 ns at ss on the placement estimate.

The balance passes then met their targets (core_clk 2.982 ns on the
global-route estimate), but the split leaves reach their sinks sooner, so
the spread inside a branch grew. Late arrivals at ss on the placement
estimate (route5 in brackets): core_clk 2.630 to 3.183 ns, skew 0.553 ns
(0.348), hclk 0.380 ns (0.315).

Global route
------------

route5's repair at global route had left no miss on the estimate, yet 21
drivers ended up to 42% over their load and 78 pins over the 1.5 ns slew
limit at ss once extracted. The worst were buffers in the north channel
whose nets go round ``u_coef_a`` to the band (``u_ahb/place5493``, a
buf_2 driving 282.5 fF). A fresh global route of route5's database still
showed them over (``u_ahb/place5497`` 0.26 pF against 0.20), so the reroute
of the repaired nets and the diodes had reopened them. The repair now runs
with 25% slew and 30% load margins. route6 at global route: overflow 0, 758
antenna nets before repair and 0 after, no slew or load miss on the
estimate, setup +0.012 ns and hold +0.106 ns over all paths.

Detailed route
--------------

The router went from 28,389 markers after its first pass to 254 after the
ninth, and then crept: 168, 150, 100, 94, 92, 87, and back up to 412 and 240
when it widened its rip-up. Every marker after the fifth pass lay in lane
2's front-end strip (x 0 to 100 um, y 600 to 800 um), 186 shorts and 67
spacing faults on met1 and met2 between lane 2 nets and its clock leaves::

    Viol/Layer        met1   met2
    Metal Spacing       44     23
    Short              146     40

With the faults in one place the router works them in a single worker, so
each pass took 3 to 13 minutes. The placement picture shows the cause. The
strip is filled to 54.1% overall (route5 52.6%, lanes 0 and 1 52.5% and
52.3%), but its rows are full in a wedge along the diagonal from the lower
left to the upper right and nearly empty below it. The placement stage
spread the strip's cells by a rank of their own along each axis, and the two
ranks stayed correlated, so the cells lay along a diagonal that the
legaliser then packed solid. route5 had routed the same pattern with 5% more
strip height.

The router was stopped after its 20th pass, at 116 markers, all in that
strip. Picture of the strip after placement: ``route6_lane2.png`` (x 0 to
200 um, y 480 to 830 um, the SRAM ``u_jitter1`` at the bottom).

Follow-up runs
--------------

route7 (commit ``606cde0``) spreads each strip in two levels, by y into
bands of equal count and by x within each band. Its placement picture still
showed the bands that hold the flops nearly full, because a band of equal
count holds more area where the cells are wide. Its route stage was stopped
by mistake during the repair at global route (a process filter that was
meant for route6 matched it too) and was started again from its tree.

route8 (commit ``8abd908``) bands each strip by cell width and gives each
cell its own width of its band. A trial of that spread on route6's global
placement, legalised, fills the strip at about 55 to 65% from top to bottom
(``route8_lane2_trial.png``, same window). route8 runs the flow from
synthesis in a clean checkout of that commit.

At the time of this record route7's router was past its fifth pass with
627 markers, 556 of them again in lane 2's strip (y 600 to 700 um), against
630 for route6 at the same pass. Bands of equal count did not relieve it.
route8 had built its tree and routed globally: overflow 0, 705 antenna nets
before repair and 0 after, no slew or load miss on the estimate, setup
+0.028 ns and hold +0.101 ns over all paths. Its strips hold 54.5% (lane 2)
and its tree the same core_clk skew as route6 (0.553 ns on the placement
estimate). Its router had begun (27,339 markers after the first pass,
15,077 after the second). Neither run reached the ECO round or finish.

Before and after
----------------

============================================  =================  ==================
Figure                                        route5             route6
============================================  =================  ==================
Die                                           2,870.40 x         2,826.24 x
                                              1,923.04 um        1,884.96 um
dout pins driving a buffer, placed            170 of 448         0 of 448
Farthest read register from its dout pin      not checked        33.4 um
Worst clock-pin slew at ss, placement est     0.276 ns           0.200 ns
core_clk tree skew at ss, placement est       0.348 ns           0.553 ns
Slew and load misses, global-route estimate   not counted        0 and 0
Antenna nets after global-route repair        1                  0
Worst setup and hold, global-route estimate   +0.005 / +0.113    +0.012 / +0.106
Detailed route markers                        0                  116 after 20 passes,
                                                                 stopped
============================================  =================  ==================

Not run on route6: the ECO round, finish, the views and sign-off. The clock
tree skew at ss grew with the split leaves and is the first figure to watch
on route7's extracted parasitics, against the limit of 0.6 ns.

ECO round
---------

route5's ECO round stopped in its detailed route with DRT-1231 on RESET_B
of ``u_reader/u_realign_sync/stage2[2]``. A probe of that round found the
cell unchanged, none of its nets touched and no changed cell within 30 um,
so the earlier reading (a neighbour moved by the legaliser) was wrong. The
router aborts the whole session on this error, so no retry inside the
session is possible. make now reruns the round with the stuck cell listed,
and the wires of all that cell's nets are destroyed with the touched ones.
On route5's database the second attempt routed through to 0 markers at
the first pass. The antenna rounds of the ECO took 5 iterations and a 30%
margin, flagged 42 nets for one violation and restarted the router at 455
markers, so they now take one iteration and 10%, as in the route stage.

