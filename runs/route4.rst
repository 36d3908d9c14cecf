route4: first routed database, GDS and whole sign-off run
=========================================================

route4 is route3 run again from the same clock-tree database (cts1's tree
with the SRAM pin buffers). Global routing repeated route3 exactly (739
antenna nets before repair, 0 after, overflow 0). Detailed routing reached 0
markers in about 80 minutes on 8 threads. The antenna loop then found 53
nets (69 diodes) and, after the reroute, 2 nets, and ended with 0 antenna
nets and 0 markers. The stage again stopped after writing ``8_drt.odb``: the
report summed wire length with ``dbWire getLength``, which returns a pointer
in Tcl, so ``expr`` failed. That line is gone, and the view stages, which
failed on ``return`` outside a proc after writing their Liberty, now end
with ``exit``. The views of this run were written by hand with the fixed
script.

The whole ``signoff run`` on ``final.odb`` and ``final.gds`` took 52 minutes
on 6 jobs, 50 of them in DRC (``excerpts/route4_signoff_verdicts.txt``).
Every layout, deck, logic and function check passed: DRC 0, LVS clean with
the SRAMs as black boxes, routing and antennas clean, IR drop 0.85 % (15.3
mV at ``u_hist_even``), gatesim, equivalence and the RTL comparison passed.
The checks that only failed on their stale pending rows are listed as
``fail pending/*`` in the excerpt. The real misses were:

============  ================================================================
Check         Miss
============  ================================================================
slack         shift mode at ss only: core_rst_n through the bypassed reset
              synchronizers, recovery -0.110 ns (51 endpoints) and setup
              -0.429 ns (12 endpoints), against the 6 ns bound
electrical    at ss 196 pins over 1.5 ns slew (worst 2.248 ns) and 21 over
              their capacitance limit; at tt and ff, SRAM address pins over
              the Liberty's 0.04 ns
clocks        clock slew at tt 168.7 ps at ``u_coef_b/rdata1[2]`` (limit
              150 ps), 21 of 5,543 pins
============  ================================================================

Functional timing met at every corner: setup +0.053 ns (ss), hold +0.087 ns
(ff). The shift misses are gone with the reset inputs held high in the shift
constraints, as the tester must hold them during shift. The SRAM address
and mask pins are now listed as macro pins held to the SDC's limit. The slew
and capacitance misses are long nets that the global-route estimate under-
counted, which the ECO stage repairs with ``repair_design`` on the
extracted parasitics.

An ECO trial on this database (``eco4``, 4 threads, about 50 minutes with
other runs beside it) resized 20 cells and added 1 buffer on 27 nets,
rerouted 67 nets with 0 markers and 0 antenna nets, and left setup and hold
at +0.053 and +0.088 ns on finish's parasitics.

The project's reports on the finish-stage SPEF
(``excerpts/route4_gray_bus.txt``, ``excerpts/route4_clock_ss.txt``) show
every Gray bus within its limits (worst bit 2.065 ns, widest spread 0.455 ns,
at ss), and this tree missing at ss as cts2 predicted: core_clk skew 0.879 ns
and insertion 3.556 ns. hclk passes here with 0.374 ns. Sign-off's own SPEF
names 25 nets with Yosys source paths that the database does not match, so
the reports read finish's extraction with the same max and min rules.
