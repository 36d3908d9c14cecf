route5: cts2's tree routed, the whole sign-off run of record
============================================================

route5 routes the cts2 tree (``flow/cts.tcl`` balanced on global-route
latencies) with the routing stage of route4, on 6 stage threads and 8
router threads. Global routing gave 745 antenna nets before repair and 1
after, overflow 0. Detailed routing reached 0 markers, the antenna loop found
52 nets (75 diodes), then 2 (2 diodes), and ended with 0 antenna nets and 0
markers. The reroute after the first diodes started from 3,125 markers and
took about 40 minutes, twice route4's.

The whole ``signoff run signoff/avts.toml -j 6 --record`` on this database
gave ``SIGNOFF OPEN`` with 27 checks passed and two open
(``excerpts/route5_signoff.txt``). It wrote ``runs/signoff.csv``.

====================  =========================================================
Check                 route5
====================  =========================================================
slack                 passes in both modes at every corner: setup +0.185 ns
                      (func and shift, ss), hold +0.081 ns (func, ff)
drc, lvs              0 markers over 236 rules; 475,015 instances, 51,731 nets
                      and 322 ports compared, no open or short
ir                    0.85 % (15.3 mV) on VDD and VSS, limit 2 %
routing, antenna      clean
gatesim, equiv, rtl   pass on the final netlist
clocks                open: clock slew at tt 164.4 ps at
                      ``u_coef_b/rdata1[2]`` (limit 150 ps), 11 of 5,543 pins
electrical            open: at ss 78 pins over the 1.5 ns slew limit (worst
                      2.206 ns) and 21 drivers over their load limit (worst
                      282.5 fF for 198.7 fF); at tt and ff two SRAM data
                      outputs of ``u_coef_a`` drive up to 32.6 fF (27.6 fF)
====================  =========================================================

Worst slack per clock with finish's extracted parasitics, ns
(``excerpts/route5_final.txt``, ``excerpts/route5_slack_shift.txt``):

==========  ============  ============  ============  ============
Clock       func ss       func ff       shift ss      shift ff
            setup / hold  setup / hold  setup / hold  setup / hold
==========  ============  ============  ============  ============
core_clk    1.591 / 0.404 4.421 / 0.101 18.83 / 0.404 21.65 / 0.101
lane0_clk   3.575 / 0.461 6.520 / 0.199 24.01 / 0.800 26.96 / 0.199
lane1_clk   3.797 / 0.748 6.594 / 0.180 24.23 / 0.748 27.05 / 0.180
lane2_clk   3.837 / 0.547 6.596 / 0.177 24.27 / 0.745 27.03 / 0.177
usb_clk     2.912 / 0.698 6.583 / 0.157 20.36 / 0.698 22.25 / 0.157
hclk        2.425 / 0.538 7.119 / 0.143 18.96 / 0.538 21.74 / 0.143
==========  ============  ============  ============  ============

Sign-off's worst func setup at ss is +0.185 ns, below these per-clock
figures, because it counts the crossings' 6 ns bounds and the port budgets
as paths of their own.

Routed standard-cell area from ``final.odb`` (fill left out), um2:

=======================================  ========  ========
Cells                                    Count     Area
=======================================  ========  ========
Logic and flops                          36,988    327,120
Buffers and inverters (netlist, repair)  12,836    94,177
Clock tree (clkbuf, clkinv)              1,229     21,715
Antenna diodes                           2,189     5,478
Taps                                     44,737    55,975
Total                                    97,979    504,464
=======================================  ========  ========

Without taps this is sign-off's 448,489 um2. The core is 5.419 mm2 with
1.898 mm2 of SRAMs, so the cells and taps fill 14.4 % of the area beside the
macros, and the outline (2870.4 x 1923.0 um, aspect 1.493) is set by the
SRAM rows, not by the logic.

The project's reports on the same database and finish's SPEF all pass. The
clock trees at ss (``excerpts/route5_clock_ss.txt``): core_clk 2.638 to
3.009 ns, skew 0.371 ns (limits 3.5 and 0.6), lanes at most 1.559 ns and
0.136 ns, usb_clk 0.050 ns and hclk 0.280 ns of skew. At ff
(``excerpts/route5_clock_ff.txt``) core_clk skew is 0.142 ns. The Gray buses
(``excerpts/route5_gray_bus.txt``) reach their first synchronizer flop in at
most 2.023 ns (lane2_wr_gray at ss) with a widest spread of 0.458 ns
(count_gray). The lane inputs (``excerpts/route5_lane_input.txt``) keep
setup of at least 5.870 ns and hold of at least 0.392 ns (ff). The scan flush
passes all 13 runs on the routed netlist, and its broken-chain copy fails.

The ECO stage (``make eco``) on this database repaired 36 slew and 22 load
misses (32 cells resized, 13 buffers), but its detailed route stopped with
DRT-1231: ``u_reader/u_realign_sync/stage2[2]`` RESET_B had no access point
after the legaliser moved its neighbours. A first try had stopped earlier on
DRT-1010 (non-orthogonal wires) after extracting in the same session, so
extraction now runs in a session of its own. Finish therefore still takes
the routed database (``ECO=0``). The next step is to destroy the wires of
the nets at such pins as well, and to split the leaf of ``u_coef_b``'s read
registers for the clock slew.

``runs/layout.png`` is finish's picture of this database, and
``route5_clocks.png`` shows the clock wiring.
