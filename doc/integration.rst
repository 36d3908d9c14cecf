AVTS integration notes
======================

``avts`` is delivered as one hardened sky130hd block with seven SRAM macros.
It routes on met1 to met4 and leaves met5 to the chip. These notes are for
the owner of the chip level and say what the chip must provide around the
block. Figures that come from a layout name the run that gave them. Release
1.0's figures come from route9, whose final database release1 (``make
signoff`` from an empty build at the release commit) rebuilt stage for
stage and signed off. Release 1.1 adds spare cells, and its figures come
from its trial run r11a, which ended ``SIGNOFF PASS`` in the working build.
Its release run, release11 (``make release`` from an empty build in a clean
clone), rebuilt every stage report, the netlist and every hand-off view of
r11a unchanged and signed off at the release bars, so r11a's figures are
release 1.1's. The RTL mends on main are laid out as run rtl2c, which
signed off. It keeps the stages of run rtl2b up to detailed routing, built
from an empty build in a clean clone, with a new ECO stage. The committed
views and the figures of the current design are rtl2c's. route5's figures,
on the earlier and larger outline, are kept beside them for comparison.

Views
-----

``make views`` writes the GDS as ``build/flow/final.gds`` and the other
views from the final database under ``build/flow/views``. ``make handoff``
checks them and copies the abstract, the timing models, the pin order and
the spare map into ``handoff/``. Sign-off compares the committed copies with
the ones just built, so they must be renewed whenever the layout changes.
The committed copies are rtl2c's. Its abstract and pin order equal those of
releases 1.0 and 1.1, since the outline and pins did not move, and its
timing models and spare map differ from release 1.1's by the new logic,
placement and routing. Release 1.1's copies are those of its commit.

=========================== =========== ==============================================
View                        Committed   Contents
=========================== =========== ==============================================
``avts.lef``                yes         abstract with the pins and their layers, supplies on met4 and obstructions on met1 to met4
``avts_slow.lib``           yes         timing model at ss_100C_1v60, library ``avts_ss_100C_1v60``
``avts_fast.lib``           yes         timing model at ff_n40C_1v95, library ``avts_ff_n40C_1v95``
``avts_pin_order.txt``      yes         pins of each edge in order, with layer and position
``avts_spare_map.txt``      yes         every spare cell with its master, group, position and orientation
``final.gds``               no          layout, with the SRAM cells from the PDK
``avts.v``                  no          final netlist without fill, tap and decap cells
``avts_slow.spef``          no          parasitics with the kit's maximum RC rules
``avts_fast.spef``          no          parasitics with the kit's minimum RC rules
``avts_func.sdc``           no          constraints of the functional mode
``avts_shift.sdc``          no          constraints of the scan shift mode
=========================== =========== ==============================================

The first line of every committed view names the script that writes it. The
views hold no date, path or host name, so two builds of one layout give the
same files. Both SDC files call ``at_mean_arrival`` from the sign-off tool's
SDC helpers, so the chip must read those helpers with them.

Pins
----

Every signal pin sits on the die edge. West and east pins are met3
rectangles of 1.2 x 0.3 um on the 0.68 um track grid, and north and south
pins are met2 rectangles of 0.14 x 1.2 um on the 0.46 um grid. Each group is
spread evenly over its stretch of edge in bit order.

===== ===== ===== ==========================================================================
Edge  Layer Pins  Groups
===== ===== ===== ==========================================================================
west  met3  66    lane 0, lane 1 and lane 2 from north to south, one stretch each across the central band (clock, reset and 20 data bits)
east  met3  136   ``vid_*`` across the central band, ``usb_*`` and ``aud_*`` below it
north met2  92    ``hclk``, ``hresetn`` and ``ahb_*`` over the third SRAM column, ``core_clk`` and ``core_rst_n`` over the channel between the second and third columns
south met2  26    ``test_mode``, ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]`` under the second and third columns
===== ===== ===== ==========================================================================

The pin order file gives every pin's position. It is written from the
placed database by the pin order generator, and the floorplan and final
databases are checked against it (``make pin_order_check``). West and east
pins are listed from south to north and north and south pins from west to
east, each with its layer and the centre of its rectangle in um from the
lower left corner of the die. For example, the first west pin is
``lane2_clk`` and the last is ``lane0_rst_n``. The die is 2,826.24 x 1,884.96 um.

The HDMI receiver PHY belongs on the west side and the USB controller on the
east side. The lane budget counts from the lane clock at the block's pin, so
the chip must bring each lane clock and its 20 data bits to the west edge
with matched delay.

Clocks and resets
-----------------

The six clocks are asynchronous to one another and need no phase relation.
The three lane clocks must come from one TMDS clock, so that they share one
frequency within +/-500 ppm of 74.25 MHz. The core clock must be at least
0.95% faster than the lane clocks, which 75 MHz gives.

Every reset is active low, asserts asynchronously and must be held for at
least 16 cycles of its own clock with that clock running.

========= =========== ============ =========== ===================== =============
Clock     func period shift period Reset       Release               Minimum reset
========= =========== ============ =========== ===================== =============
lane0_clk 13.468 ns   50 ns        lane0_rst_n two-flop synchronizer 215.5 ns
lane1_clk 13.468 ns   50 ns        lane1_rst_n two-flop synchronizer 215.5 ns
lane2_clk 13.468 ns   50 ns        lane2_rst_n two-flop synchronizer 215.5 ns
core_clk  13.333 ns   50 ns        core_rst_n  two-flop synchronizer 213.3 ns
usb_clk   16.667 ns   50 ns        usb_rst_n   two-flop synchronizer 266.7 ns
hclk      20.000 ns   50 ns        hresetn     taken directly        320.0 ns
========= =========== ============ =========== ===================== =============

``hresetn`` has no synchronizer in the block, so the chip must release it in
step with hclk, as AHB requires. It is timed like an AHB input.

Port budgets
------------

The budgets below are the delays outside the block that sign-off allows in
each mode. An input figure is the time from the clock edge to the pin, given
as minimum and maximum. An output figure is the time the chip needs after
the pin before the capturing edge, with 0 ns of hold. All of them count from
the mean arrival of the clock at the block's registers, except the lane
inputs in the functional mode, which count from the lane clock at its pin.
Every port is signed off with a ``sky130_fd_sc_hd__buf_2`` driver and a
15 fF load.

============================================== =========== ===================== =====================
Ports                                          Clock       func                  shift
============================================== =========== ===================== =====================
``lane*_data*`` in                             lane clock  0.5 to 5.4 ns at pin  0.5 to 5.4 ns
``vid_*`` out                                  core_clk    6.7 ns                6.7 ns
``aud_ready``, ``usb_sof`` in                  usb_clk     0 to 7.5 ns           0 to 7.5 ns
``aud_*`` out                                  usb_clk     7.5 ns                7.5 ns
``ahb_*`` in                                   hclk        0 to 10 ns            0 to 10 ns
``ahb_*`` out                                  hclk        10 ns                 10 ns
``scan_in[n]`` in, ``scan_out[n]`` out         chain clock 5 ns each way         20 ns each way
``hresetn`` in                                 hclk        0 to 10 ns            held high
``lane*_rst_n``, ``core_rst_n``, ``usb_rst_n`` none        asynchronous          held high
``test_mode``                                  none        held low              held high
``scan_en``                                    none        held low              held high
============================================== =========== ===================== =====================

In the functional mode the paths from the asynchronous resets are held to
6 ns inside the block, without a hold check.

The timing models are written in the functional mode from the routed
netlist and the extracted parasitics, without the port drivers, so their
arcs take the slew and load that the chip gives. Every input has setup and
hold arcs, every output a clock-to-output arc and every clock port its
minimum and maximum insertion delay. The models differ from the functional
constraints in two ways. ``scan_en`` is timed into the scan flops instead of
being held low, because the tester switches it while the clocks run. Its
setup arcs are several nanoseconds long, since it reaches every scan flop,
so the chip must hold it low in its own functional timing as the block
does. The asynchronous resets carry their recovery and removal checks at
the synchronizer as setup and hold arcs, which the chip may leave untimed.
``test_mode`` is static in every mode and has no arc, and ``ahb_htrans[0]``
is never read (BUSY is taken like IDLE), so it has none either.
``VDD`` and ``VSS`` are power and ground pins.

Power
-----

The supply pins are ``VDD`` and ``VSS``. Both are vertical met4 straps,
1.74 um wide, in pairs of ``VSS`` west and ``VDD`` east with 1.66 um between
them, at a pair pitch of 27.525 um over the whole core. Over each SRAM the
straps break off 8 um before the macro edges, and the block joins the SRAM's
own met4 supply strips itself. In route9 ``VDD`` has 269 pin
shapes and ``VSS`` 270.

The chip's met5 grid must run horizontal straps across the block and drop
a via4 onto every strap it crosses, along the whole height. The abstract
has no shape on met5 and no obstruction there. Its met4 obstruction leaves
0.3 um (the met4 spacing) clear around every strap, so the chip's vias land
on the pins without a spacing conflict. The same clearance of each layer's
spacing is left around every signal pin.

The static IR-drop limit is 2% per rail for the chip grid and the block
together, because their drops add. The block's own share is measured with
every strap pin held at the ideal supply, at the power of the sign-off
workload at tt with each SRAM taken at 5 mW. The SRAM power is not
simulated, so the share is an estimate.

======================== ================== ================== ================== ==================
Figure                   route5             route9             r11a               rtl2c
======================== ================== ================== ================== ==================
Power, tt, workload      105.8 mW           107.9 mW           107.3 mW           107.3 mW
Block drop, worst rail   0.85% (15.3 mV)    0.84% (15.2 mV)    0.84% (15.2 mV)    0.84% (15.2 mV)
Left for the chip grid   1.15% (20.7 mV)    1.16% (20.8 mV)    1.16% (20.8 mV)    1.16% (20.8 mV)
======================== ================== ================== ================== ==================

The drop of the chip grid from its supply pads to the block's straps, at
the same power, must stay within the last row.

Scan
----

``test_mode`` high enables every clock gate and bypasses the reset
synchronizers, and ``scan_en`` high makes every scan flop take its chain
input. Twelve chains shift at 20 MHz, each on the clock of its domain, so
the tester needs no lockup latches between them. The chain lengths follow
from the flop count of each domain. Those below are from the placed
databases of route9 and r11a, which have the same chains. The spare flops
of r11a are on no chain.

======= ========= ====== ==================================
Chain   Clock     Flops  Ports
======= ========= ====== ==================================
0       lane0_clk 249    ``scan_in[0]``, ``scan_out[0]``
1       lane1_clk 249    ``scan_in[1]``, ``scan_out[1]``
2       lane2_clk 249    ``scan_in[2]``, ``scan_out[2]``
3       usb_clk   258    ``scan_in[3]``, ``scan_out[3]``
4       hclk      324    ``scan_in[4]``, ``scan_out[4]``
5 to 11 core_clk  602    ``scan_in[5]`` to ``scan_out[11]``
======= ========= ====== ==================================

The tester must hold every reset input (``core_rst_n``, ``lane0_rst_n`` to
``lane2_rst_n``, ``usb_rst_n`` and ``hresetn``) high while it shifts, because
a flop in reset can't shift. With the synchronizers bypassed a reset reaches
every flop of its domain directly, and ``hresetn`` always reaches the hclk
flops of chain 4 directly, so the shift constraints time no path from these
ports.

Spare cells and metal-only ECOs
-------------------------------

From release 1.1 the block carries groups of spare cells in its base
layers, so that a later change of logic can be made in the metal masks
alone. Every register has a group within 150 um. The Spare cells section of
the AVTS specification gives the group, its placement and its checks. Spare
flops are on no scan chain and in no clock tree until an ECO uses them, so
the chains keep the lengths given above.

The spare map, ``handoff/avts_spare_map.txt``, lists every spare with its
master, group, position in um and orientation. It is committed, and
sign-off compares it with the map of each build, so a build that moves,
resizes or loses a spare fails. Its first line names its generator,
``scripts/spare_map.tcl``.

A metal-only ECO starts from the frozen release, whose RTL and scripts
stay as they are. The ECO is a script run on the release's final database.
It maps the changed logic onto spares of the nearest group and routes only
the changed nets, and every other wire is held. It adds, removes and
resizes no cell, so no repair step, filler or diode insertion runs. An
antenna is mended by a change of layer or by the group's diodes, a hold
miss by its dlygate4sd3_1 and a long wire by its buf_4. The script clears
dont_touch on the spares it uses and moves their inputs off the tie net,
and the unused spares stay tied.

A spare flop that is used takes its clock from the nearest register leaf
driver of its domain, never from an SRAM clock buffer, and its SCE from
``scan_en``, and is spliced into its domain's chain. The clock report then
shows the change at that leaf, and the chain grows by the flops added.
Sign-off's ``frozen`` check, with ``keep`` set to base_layers, pins,
pin_order and outline, confirms that the ECO changed metal and vias only.

The first such ECO planned is release 1.2, which adds an interrupt cause
to the hclk register interface, about two flops and a dozen gates.

Estimates
---------

The SRAMs come with a Liberty file at the typical corner only, which every
corner uses with a derate of 10% both ways. A timing-model pin whose arcs
start or end at an SRAM is marked as an estimate in a comment. In the
models built from the final databases of route9 and r11a no pin is marked, because
every port path starts or ends at a standard-cell register, and each
library's comment says so. The SRAM power is taken at 5 mW per macro, so
the power and the block's IR drop rest on that figure. Everything else
comes from the routed layout with extracted parasitics.

Hand-off reports
----------------

``make handoff_reports`` writes two reports under ``build/handoff``.
route9's are committed as ``runs/excerpts/route9_handoff_gray_bus.txt`` and
``runs/excerpts/route9_handoff_latency.txt``, and release1's, equal to them
below their headers, as ``runs/excerpts/release1_handoff_gray_bus.txt`` and
``runs/excerpts/release1_handoff_latency.txt``. The
Gray-bus report times each Gray-coded crossing from its launch flop to the
first synchronizer stage on finish's parasitics at ss and ff, against 6 ns
per bit and 2 ns between the bits of a bus.

============================== ========== =============== =============== ===============
Gray buses at ss               route5     route9          r11a            rtl2c
============================== ========== =============== =============== ===============
Slowest bit                    2.023 ns   2.093 ns        1.881 ns        1.830 ns
Widest spread within a bus     0.458 ns   0.431 ns        0.455 ns        0.407 ns
============================== ========== =============== =============== ===============

The widest spread of release 1.1 is on ``fifo_write_gray``. Its launch
flops now lie 34 to 78 um from their first synchronizer stage, against 127
to 177 um in release 1.0, so most bits got faster while bit 5 did not; the
spread, the latest late delay less the earliest early delay, rose with
them (``runs/release11.rst``).

The latency report simulates the RTL video path with 0 to 4 characters of
skew between the lanes, at +500 and -500 ppm on the lane clocks. Every word
takes 6 cycles from the elastic-buffer read register to the east output
register in all 56 cases, within the limit of 7. It depends on the RTL
alone, so it holds for every layout of one RTL.

The project's own timing reports read the parasitics that the finish stage
extracts with the kit's maximum and minimum rules
(``build/flow/views/avts_slow.spef`` and ``avts_fast.spef``), in the same
session as the final database, so every net of the database is annotated.
In release 1.0, 25 net names in the sign-off SPEF did not match the
database, because synthesis had put the checkout's absolute folder into
them. Release 1.1's synthesis drops those names, so two checkouts of one
commit give the same netlist.
