route3: SRAM pin buffers and a wire limit, antennas clean at global route
=========================================================================

route2 showed that the antenna repair at global route could not converge.
A check of its global routes found 960 nets over the ratio. Most were gate
segments on a lower layer than the driver connection, which jumpers and one
diode fix. The rest (206 nets of cells and 42 of SRAM pins) were over the
ratio with the driver's diffusion already counted, so each diode raised
their limit by only about 6 %, and the repair piled up 11,703 diodes and
still left 18 nets. SRAM inputs carry 0.06 um2 of gate in the run-time
LEF, so a long met4 net into one was up to 10 times over.

The flow now places a buf_2 just outside the macro edge facing each driven SRAM
input (369 of them) and a clkbuf_4 beside each SRAM clock pin (14), and
repair_design holds wires to 300 um. The nets from buffer to pin are held
against further repair.

============================ ======================= =======================
Global route                 route2 (old RTL)        route3
============================ ======================= =======================
Antenna nets before repair   960 (separate trial)    739
Diodes inserted              11,703                  2,074
Antenna nets after repair    18                      0
Overflow                     0                       0
============================ ======================= =======================

Timing at global route, ss, from ``build/flow/reports/7_grt.txt``::

    core_clk   slow     1.408   0.501
    hclk       slow     2.106   0.693
    usb_clk    slow     2.414   0.722
    all paths           0.013   0.103

Detailed routing reached 0 markers at 11:53 after about 95 minutes on 8
threads (15,293 markers in the first pass, 3,100 after the third, 0 at the
end). ``check_antennas`` then found 2 nets, repaired with 2 diodes, and the
reroute was clean again with 0 antenna nets. The stage then stopped without
an error message before its report, and make removed both routed databases
(``.DELETE_ON_ERROR``). So there is no routed database, GDS or sign-off
verdict from this run. The stage now writes ``8_drt.odb`` right after the
router, and the routed databases are kept when a stage fails.

The clock tree of this run misses its own limits at ss on the global-route
estimate: core_clk skew 0.811 ns and insertion 3.647 ns (limits 0.6 and 3.5)
and hclk skew 0.607 ns (limit 0.6). The extra stage at each SRAM clock pin
is the likely cause for core_clk and has not been balanced yet.
