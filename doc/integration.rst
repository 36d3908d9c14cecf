AVTS integration notes
======================

``avts`` is delivered as one hardened block for sky130hd, with the views that
``make views`` writes under ``build/views/``: GDS, LEF abstract, Liberty timing
models at the slow and fast corners, the final netlist, SPEF at each corner,
the SDC of each mode and the pin order. These notes cover what the chip level
must provide around it.

Placement and power
-------------------

The block's long side runs east-west. The HDMI receiver PHY belongs on the west
side, where the lane pins are, and the USB controller on the east side, where
the video, audio and start-of-frame pins are. The AHB pins and the core clock
are on the north edge, and the test pins on the south edge.

The block routes on met1 to met4 and leaves met5 to the chip. Its supply pins
are the met4 vertical straps of ``VPWR`` and ``VGND``, which the chip's met5
grid must cross and via down to along their whole length. The static IR-drop
limit of 2% per rail is shared between the chip grid and the block, because
their drops add; the block's own share is measured with the straps fed from
above.

Clocks and resets
-----------------

The six clocks are asynchronous to one another and need no phase relation at
the chip level. The lane clocks must come from one TMDS clock, so that they
share one frequency. The core clock must be at least 0.95% faster than the
lane clocks, which 75 MHz against 74.25 MHz gives.

Every reset is active low and must be held for at least 16 cycles of its own
clock with the clock running. ``hresetn`` must be released in step with hclk,
as AHB requires, since the block takes it without a synchronizer.

Timing at the boundary
----------------------

The port budgets of the AVTS interface document are the ones the block is
signed off against: lane data 0.5 to 5.4 ns after the lane clock at the pin,
video outputs 6.7 ns on core_clk, audio and start-of-frame 7.5 ns on usb_clk,
AHB 10 ns on hclk. The lane budget counts from the clock at the block's pin,
so the chip must deliver each lane clock and its data to the west edge with
matched delay.

Scan
----

``test_mode`` high enables every clock gate and bypasses the reset
synchronizers. With ``scan_en`` high, twelve chains shift at 20 MHz: chains 0
to 2 on the lane clocks, chain 3 on usb_clk, chain 4 on hclk and chains 5 to
11 on core_clk. Each chain stays in one clock domain, so the tester needs no
lockup latches between them.

The tester must hold every reset input (``core_rst_n``, ``lane0_rst_n`` to
``lane2_rst_n``, ``usb_rst_n``) high while it shifts. With the synchronizers
bypassed a reset reaches every flop of its domain directly, and the shift
constraints time no path from these ports.
