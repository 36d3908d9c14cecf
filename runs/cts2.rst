cts2: clock branches balanced on global-route latencies
========================================================

The tree of route3 (cts1's stage with the SRAM pin buffers added) missed
the core_clk insertion and skew limits and the hclk skew limit at ss once
the global-route estimate was read. The stage had balanced its branches on
the placement estimate, which takes every net straight over the SRAMs. Three
things added up:

- The north-strip core_clk taps stood on the spine, and their nets ran
  about 0.9 mm up the central channel between the SRAMs. Routed round the
  macros, that branch came out 0.26 to 0.4 ns later than estimated, while
  most other branches and the SRAM pins came out 0.05 to 0.15 ns earlier.
- The balance target was the latest branch before any stage went in. As
  the other taps took their first clkbuf_2 stages the spine sped up, the
  latest branch then fell short of its own old latency and took a stage too,
  which left the whole clock about 0.2 ns over the target.
- The hclk read registers of ``u_coef_a``, in the strip above the north
  row, hung on a leaf driver in the band, and their net ran round the macro
  (0.917 ns edge, 0.3 to 0.4 ns late).

The stage now routes globally three times with the routing stage's layers
and capacity cuts, keeps each branch's offset between routed and placed
latency, and balances on the placed latency plus that offset. The target is
the latest branch without a stage, taken afresh each round. SRAM and clock
gate taps stand on the trunk at the spine, the north-strip registers get
taps beside the root, and hclk gets a second clkbuf_16 on its port net for
the registers above the north row. The stage takes about 14 minutes on 4
threads instead of 4.

Clock report with the global-route estimate, before (the route3 tree) and
after (``excerpts/cts2_base_clock_ss.txt``, ``excerpts/cts2_clock_ss.txt``,
``excerpts/cts2_clock_ff.txt``), ns:

============  =====================  =====================  ==========
Clock, ss     before min-max / skew  after min-max / skew   Limit
============  =====================  =====================  ==========
core_clk      2.836-3.647 / 0.811    2.777-3.098 / 0.321    3.5 / 0.6
hclk          2.466-3.074 / 0.607    2.355-2.519 / 0.164    0.6 skew
usb_clk       0.320 skew             0.102 skew             0.6 skew
lane0/1/2     0.066 / 0.029 / 0.089  0.064 / 0.026 / 0.132  3.0 / 0.5
============  =====================  =====================  ==========

At ff every clock passes before and after (core_clk skew 0.313 before,
0.126 after). The stage's own report gives 50,974 cells with 1,219 clock
buffers and inverters (51,028 and 1,252 before) and 144 balance stages
(171). Setup and hold at the stage moved by a few tens of picoseconds:
hclk setup at ss 2.747 ns (2.793), lane2 4.095 (4.153), core_clk 1.932
(1.939), and the lane holds at ss 0.04 to 0.07 ns lower, while the binding
ff holds are unchanged or better.

Not checked here: the spread of the global-route estimate between runs,
seen at 0.07 to 0.1 ns, and why the lane holds at ss moved. The routed
figures of this tree are in route5.
