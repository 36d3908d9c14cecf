Runs
====

Every run from route4 to release11 is of the RTL frozen at commit
``0e34dd1``. rtl2a is of the mended RTL of commit ``391bb9f``, and rtl2b and
rtl2c of the RTL of commit ``1dd1c3b``, which adds the jitter FIFO mend. Each change
names in its commit the failing test that called for it.

Each row is a run of the flow that decided something. Slack is the worst at
ss_100C_1v60 with the global-route parasitic estimate unless the record says
otherwise; hold is the worst hold slack of any clock at the corner named. The
records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - synth1
     - synthesis, MAC_LANES 1, 2, 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `sizing.rst`_
   * - place1
     - detailed placement
     - -1.196 (hclk), -0.107 (core_clk)
     - not recorded
     - 0.513 (ss)
     - 0
     - not run
     - 365,095
     - `place1.rst`_
   * - cts1
     - clock tree
     - +0.708 (core_clk, ss)
     - 0
     - 0.100 (ff)
     - not run
     - not run
     - 389,268
     - `cts1.rst`_

   * - place2
     - detailed placement
     - -1.650 (hclk), +0.871 (core_clk)
     - not recorded
     - 0.512 (ss)
     - 0
     - not run
     - 383,445
     - `place2.rst`_

   * - route1
     - global route (detailed route not clean)
     - -0.645 (hclk), +1.407 (core_clk)
     - not recorded
     - 0.019 (ff)
     - 0
     - about 210 markers, not converging
     - 438,333
     - `route1.rst`_

   * - route2
     - detailed route, 0 markers before antenna diodes
     - -0.645 (hclk), +1.407 (core_clk), global route
     - not recorded
     - 0.019 (ff)
     - 0
     - 0, then 8,232 after the diodes (reroute unfinished)
     - 438,333
     - `route2.rst`_

   * - place3
     - detailed placement (CI)
     - +0.370 (core_clk), global route
     - not recorded
     - 0.512 (ss)
     - 0
     - not run
     - 380,849
     - `place3.rst`_
   * - route3
     - detailed route, 0 markers and 0 antenna nets, database lost in a crash after the router
     - +1.408 (core_clk), global route
     - not recorded
     - 0.103 (ff)
     - 0
     - 0 (router)
     - 448,586
     - `route3.rst`_

   * - route4
     - GDS and whole sign-off run (route3 again, cts1 tree)
     - +0.053 (func, ss), -0.429 (shift reset, ss)
     - not recorded
     - 0.087 (ff)
     - 0
     - 0 (DRC deck)
     - 448,764
     - `route4.rst`_
   * - cts2
     - clock tree balanced on global-route latencies
     - +1.932 (core_clk, ss, placement estimate)
     - not recorded
     - 0.100 (ff)
     - n/a
     - n/a
     - 441,268
     - `cts2.rst`_
   * - route5
     - GDS and whole sign-off run of record (SIGNOFF OPEN)
     - +0.185 (ss, sign-off)
     - 0
     - 0.081 (ff, sign-off)
     - 0
     - 0 (DRC deck)
     - 448,489
     - `route5.rst`_

   * - route6
     - detailed route on the new outline, stalled in lane 2's strip
     - +0.012 (all paths, ss), global route
     - not recorded
     - 0.106 (ff), global route
     - 0
     - 116 after 20 passes, stopped
     - 449,587
     - `route6.rst`_

   * - route7
     - detailed route, stopped at the landing (count bands in the lane strips)
     - +0.036 (all paths, ss), global route
     - not recorded
     - 0.108 (ff), global route
     - 0
     - 627 after 5 passes, 556 in lane 2's strip
     - 449,989
     - `route6.rst`_
   * - route8
     - detailed route, stopped at the landing (width bands in the lane strips)
     - +0.028 (all paths, ss), global route
     - not recorded
     - 0.101 (ff), global route
     - 0
     - 15,077 after 2 passes; rerun from its tree this session and stopped after 2 passes once route9 had routed globally
     - 450,593
     - `route6.rst`_
   * - route9
     - sign-off (leaf balance for core_clk)
     - +0.100 (all paths, both modes), extracted, ECO round
     - 0
     - 0.086 (all paths), extracted, ECO round
     - 0
     - 0 (router and sign-off DRC)
     - 450,990
     - `route9.rst`_
   * - route10
     - clock tree, stopped (lane strips 120 um deep)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `route9.rst`_
   * - release1
     - sign-off from an empty build, release 1.0 (commit e3b6948); route9's layout rebuilt
     - +0.100 (all paths, both modes), extracted, ECO round
     - 0
     - 0.086 (all paths), extracted, ECO round
     - 0
     - 0 (router and sign-off DRC)
     - 450,990
     - `release1.rst`_

   * - r11a
     - release 1.1 trial with 98 spare groups: GDS and whole sign-off run (SIGNOFF PASS), working build
     - +0.242 (func), +0.262 (shift), ss, sign-off
     - 0
     - 0.098 (ff, sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 464,136
     - `r11a.rst`_
   * - release11
     - make release from an empty build in a clean clone, release 1.1 (commit ff5f198): SIGNOFF PASS at the release bars; r11a's layout rebuilt
     - +0.242 (func), +0.262 (shift), ss, sign-off
     - 0
     - 0.098 (ff, sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 464,136
     - `release11.rst`_
   * - rtl2a
     - make signoff of the mended RTL (391bb9f) from an empty build in a clean clone, four invocations (ECO round fixes 7731f44 and 9dbacaf, views 073c888 and 40d4b1c): SIGNOFF PASS at 40d4b1c
     - +0.053 (both modes), ss, sign-off
     - 0
     - 0.077 (ff, sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 465,861
     - `rtl2a.rst`_
   * - rtl2b
     - make views of the RTL of 1dd1c3b from an empty build in a clean clone, three invocations (clock tree fix 439ff6f, ECO round fixes 0fd1a55 and 6306257), views a30ee81, then make signoff: SIGNOFF FAIL on slack and antenna
     - -0.013 (both modes), ss, sign-off
     - 0.038
     - 0.088 (ff, sign-off)
     - 0
     - 0 (router and sign-off DRC); 1 antenna net
     - 463,745
     - `rtl2b.rst`_

   * - rtl2c
     - rtl2b's stages to detailed routing, then make views with the ECO stage of 5eef7ce (two rounds, or2 rewrite; first invocation at 1f47640 stopped on RSZ-0074), views 17dd9dc, make signoff at bc81f0a: SIGNOFF PASS
     - +0.067 (both modes), ss, sign-off
     - 0
     - 0.088 (ff, sign-off)
     - 0
     - 0 (router and sign-off DRC); 0 antenna nets
     - 463,731
     - `rtl2c.rst`_

.. _rtl2c.rst: rtl2c.rst
.. _rtl2b.rst: rtl2b.rst
.. _rtl2a.rst: rtl2a.rst
.. _release11.rst: release11.rst
.. _r11a.rst: r11a.rst
.. _release1.rst: release1.rst
.. _route9.rst: route9.rst

.. _route6.rst: route6.rst
.. _route5.rst: route5.rst
.. _cts2.rst: cts2.rst
.. _route4.rst: route4.rst
.. _sizing.rst: sizing.rst
.. _place3.rst: place3.rst
.. _route3.rst: route3.rst
.. _route2.rst: route2.rst
.. _route1.rst: route1.rst
.. _place2.rst: place2.rst
.. _place1.rst: place1.rst
.. _cts1.rst: cts1.rst
