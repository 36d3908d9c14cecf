# AVTS: audio-video timestamp synchronizer

AVTS is the block of an HDMI-to-USB capture chip that sits between the HDMI
receiver PHY (west) and the USB 2.0 device controller (east). It takes the
three TMDS lanes on their recovered clocks, aligns and deskews them into a
75 MHz core clock and sends two pixels per core cycle east. Audio from the
data islands passes a jitter FIFO, a regenerated sample clock and a 32-phase,
64-tap polyphase resampler onto the USB time base, and every video frame and
audio block is stamped against a 48-bit presentation counter on the USB
clock. It is one flat level in sky130hd with seven SRAM macros and about
44,400 cells after synthesis, timed at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

## Status

**Main** carries mends of the RTL frozen for releases 1.0 and 1.1: packets
after the first in a data island are decoded, CTS jitter no longer presets
the audio clock loop, a preset at 176.4 or 192 kHz no longer overflows the
jitter FIFO, history that an epoch has not written counts as zero, a frame
waits for its newest sample (TARGET 8 at 192 kHz), FILL shows the history
distance under STEP_HOLD, resets near a video start raise no false SKEW,
the shift mode holds `hresetn` high, and a rise of RUN in the cycle of a
sample tick cuts the jitter FIFO like any other. Each mend has a bench
check or own check that fails before it, named in its commit.

Main's layout is run rtl2c, of the RTL at `1dd1c3b`, and it is **signed
off**: `make signoff` at `bc81f0a` ended `SIGNOFF PASS avts: 29 passed`
(not applicable: lock, frozen, levels, faults, record), and every own
check passed (`runs/rtl2c.rst`). rtl2c keeps the stages of run rtl2b up to
detailed routing, which were built in a clean clone from an empty `build/`
(`runs/rtl2b.rst`), and redoes the ECO stage of `5eef7ce`: two rounds, each
on a fresh extraction of its input, in which an or2 behind an inverter on a
late path becomes a nand2 and a net that diodes don't mend is split by a
buffer. The stages before the ECO stage were not run again, because the
content of their inputs had not changed; a single `make signoff` of this
commit from an empty build has not been run. rtl2b, the same RTL with the
earlier ECO stage, missed setup by 0.013 ns and had one antenna net; it
rebuilds from `a30ee81` and is not signed off. The clone has no locked
limits beside it, so `lock` had nothing to compare there; the working
checkout and CI compare them (2 of 2). No ECO patch or metal-change script
was written for releases 1.0 and 1.1, so none is carried.

**Release 1.0** is commit `e3b6948`, and it is signed off. Its run
(release1) was `make signoff` in a clean clone of that commit with an empty
`build/`: every stage from synthesis to the views, then the sign-off and the
project's own checks, in 4 h 49 min. The run ended `SIGNOFF PASS avts: 30
passed` (not applicable: frozen, levels, faults, record), and every own
check passed. The record is `runs/release1.rst`. Release 1.0 stays
buildable from its commit.

**Release 1.1** is commit `ff5f198`, and it is signed off. It puts spare
cells into the base layers for later metal-only ECOs: 98 groups of 17
cells (1,666 cells), so that every register lies within 150 um of a group.
It also mends what the review of release 1.0's records found: synthesis
writes no checkout folder into the netlist, the latency spread in finish's
report is no longer headed "skew", the worst path of every class is
recorded, and `make release` runs the sign-off at the release bars. Its
run (release11) was `make release` in a clean clone with an empty
`build/`, and ended `SIGNOFF PASS avts: 31 passed` (not applicable: frozen,
levels, faults) at the release bars, its figures within 2% of the record
(`runs/release11.rst`). Every own check passed. The run took two
invocations of `make release` in that clone and build: the first, at
`d96fa67`, built every stage from the empty build in 2 h 25 min and then
stopped at sign-off, which refuses `--record` in a release run; the second,
at `ff5f198` (that flag dropped from the target, nothing a stage reads
changed), rebuilt nothing and ran the sign-off and the own checks. Every
stage report, the netlist and every hand-off view equal those of the trial
run r11a (`runs/r11a.rst`), which wrote `runs/signoff.csv`. Release 1.1
stays buildable from its commit.

route5, the last whole run before route9, was on the earlier and larger outline
and ended `SIGNOFF OPEN` with clock slew and electrical misses. route6 to
route8 fixed those misses at their causes and then stalled or were stopped
in detailed routing in the lane strips; route9 added a leaf balance for the
core_clk tree, routed to 0 markers in 15 router passes and went through the
ECO round in one attempt. Releases 1.0 and 1.1 carry the RTL frozen at
`0e34dd1`; every later RTL change names in its commit the report, review or
failing test that calls for it. Each figure below names the run under
`runs/` that gave it, and release 1.0's figures are in `runs/release1.rst`.

| Target | Limit | rtl2c (main) | release11 (release 1.1; r11a equal) | From |
|---|---|---|---|---|
| Eight channels at 192 kHz, frame time | at most 256 core cycles | 256 | 256 | sign-off, bench `workload` |
| Video latency, elastic-buffer read to east output | fixed, at most 7 cycles | 6 cycles for every word, 56 of 56 cases | 6 cycles, 56 of 56 | `latency` (0 to 4 characters of skew, +/-500 ppm) |
| Setup, func and shift | not negative at ss, tt and ff | +0.067 ns (ss, both modes), +2.878 ns (tt), +4.030 ns (ff) | +0.242 ns (ss, func), +0.262 ns (ss, shift), +2.943 ns (tt), +4.032 ns (ff) | sign-off |
| Hold, func and shift | not negative at ss, tt and ff | +0.088 ns (ff, both modes), +0.185 ns (tt), +0.419 ns (ss) | +0.098 ns (ff, both modes), +0.156 ns (tt), +0.347 ns (ss) | sign-off |
| Lane inputs (0.5 to 5.4 ns at the pin) | not negative at ss and ff | setup +6.170 ns (ss), hold +0.385 ns (ff) | setup +6.257 ns (ss), hold +0.411 ns (ff) | `lane_input_report` |
| core_clk tree | skew 0.6 ns, insertion 3.5 ns | 0.462 ns, 3.248 ns | 0.384 ns, 3.056 ns | `clock_report` (ss, extracted) |
| Lane trees | skew 0.5 ns, insertion 3.0 ns | at most 0.061 ns, 1.483 ns | at most 0.077 ns, 1.492 ns | `clock_report` (ss, extracted) |
| usb_clk, hclk trees | skew 0.6 ns | 0.185 ns, 0.282 ns | 0.187 ns (moved: `runs/release11.rst`), 0.219 ns | `clock_report` (ss, extracted) |
| Clock slew at register pins | 150 ps at tt | 116.2 ps | 122.8 ps | sign-off |
| Slew and load | Liberty and 1.5 ns | no miss | no miss | sign-off (`electrical`) |
| SRAM read-data registers | within 40 um of the dout pin | all 448 within 33.4 um | all 448 within 33.4 um | `check-floorplan` |
| Gray buses | each bit 6 ns, bits within 2 ns | 1.830 ns (`lane2_wr_gray`), spread 0.407 ns (`count_gray`) | 1.881 ns, spread 0.455 ns (`fifo_write_gray`; why it moved: `runs/release11.rst`) | `gray_bus_report` (ss, extracted) |
| Spare groups | every register within 150 um, four by each named unit | 100 groups, 1,700 cells; farthest register 142.2 um; 5, 5, 6, 4 and 4 groups by u_ahb, u_lane0 to u_lane2 and u_stamp | 98 groups, 1,666 cells; farthest register 142.2 um; 4, 7, 6, 6 and 4 groups by u_ahb, u_lane0 to u_lane2 and u_stamp | `spare_coverage` |
| Static IR drop | 2% per rail | 0.84 % (15.2 mV) | 0.84 % (15.2 mV) | sign-off |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | the same | sign-off |
| Antenna rule | no net over its ratio | none | none | sign-off (`antenna`) |
| Outline | 1.5:1, long side east-west, 46%, die at most 5,330,000 um2 | 2,826.24 x 1,884.96 um, 5,327,349 um2, 1.499:1, 46.2% with macros, taps and spares | the same outline, 46.2% with macros, taps and spares | sign-off |
| Routed standard-cell area | | 463,731 um2 with the spares | 464,136 um2, of it about 13,900 um2 of spares | sign-off |
| Power, tt, sign-off workload | | 107.3 mW (61.2 mW of it the SRAMs) | 107.3 mW (61.2 mW of it the SRAMs) | sign-off |
| Coverage | 90% of lines and branches | 96.5 % lines, 96.4 % branches | 96.4 % lines, 96.2 % branches | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 93.3 % (28 of 30), 95.0 % (19 of 20); the three survivors are proved equivalent at their module's ports (`make mutant-proofs`) | the same | sign-off |
| Cells | planned about 38,000, limit 76,000 | 44,446 after synthesis, 54,803 routed with the spares | 43,917 after synthesis, 54,557 routed with the spares | sign-off |

In rtl2c the worst setup slack, +0.067 ns at ss in both modes, is set by
the 6 ns bound on the lane 2 to core crossing, from the elastic-buffer
entry `u_lane2/g_entry[1].stored[20]` through the reader's lock decision to
`u_reader/g_lane[2].read_pointer[2]`. The read-enable endpoints that missed
in rtl2b now follow a nand2 that the ECO stage put in place of an inverter,
a buffer and an or2. The worst hold slack is +0.088 ns at ff in both modes.
Every class is listed in `runs/excerpts/rtl2c_worst_paths.txt`.

In release11 (and r11a, its trial, equal), the worst setup slack is +0.242 ns at
ss in func, set by the 6 ns bound on the core to lane 2 crossing of the
core reset flag (`u_core_reset/stage2` to
`u_lane2/u_core_flag_sync/stage1`), and +0.262 ns in shift, set by the
elastic-buffer entry `u_lane2/g_entry[2].stored[20]` into
`u_reader/g_lane[2].read_pointer[3]` under the lane 2 to core bound. The
worst hold slack, +0.098 ns at ff in both modes, is a core_clk scan-chain
hop from `u_audio/u_jitter_reader/hist_wdata_odd[2]` into the SCD of
`hist_wdata_odd[16]`. Every class is listed in
`runs/excerpts/release11_worst_paths.txt`.

The worst setup slack of release1, +0.100 ns at ss in both modes, is set
by the 6 ns bound on the lane 2 to core crossing: from the elastic-buffer
entry `u_lane2/g_entry[2].stored[21]` through the reader's lock decision to
`u_reader/g_lane[0].read_pointer[3]`. The bound does not scale with the
50 ns shift period, so the shift mode has the same worst path. The entry
is stable from its write until the synchronized pointer shows it written,
as the specification's section on the elastic-buffer reader explains. The
worst hold slack, +0.086 ns at ff in both modes, is set by `scan_in[4]`
into `u_coef_b/rdata0[0]` (SCD, hclk). The worst path of every class (each
clock's register, input and output paths, each crossing bound, reset
recovery and removal) is listed in `runs/excerpts/release1_worst_paths.txt`,
which `make worst_paths` wrote from release1's sign-off reports.

The project's own timing reports (Gray buses, clock trees, lane inputs) read
the SPEF that finish extracts with the kit's max and min rules from the
final database, in the session that has that database loaded, so every net
is annotated and the reports can run beside the sign-off run. Sign-off
extracts from its own export of the database, whose net names lose the
escape before a `/`. Read with `build/flow/final.odb`, release1's sign-off
SPEF left 74 nets unannotated: 71 nets of the gated `u_resampler/mac_clk`
tree, whose names hold an escaped `/`, and 3 nets whose Yosys names held
the checkout's folder. Release 1.1's synthesis writes no folder into the
netlist, and two checkouts give equal netlists
(`runs/excerpts/r11a_synth_checkouts.txt`).

## Tools

The project needs, on the PATH or at the usual places:

- `signoff` (installed), the project's sign-off: only `SIGNOFF PASS` is
  signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys, KLayout.
- Verilator and Icarus Verilog, Python 3.
- The sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` at
  `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command of CI: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with scan stitched (`make place-global`), then side by side, on a legalised copy of that database, `signoff run --early`, the floorplan and scan check with its fault runs, the supply check with its fault run and the scan flush with its fault run, beside the latency and four-state simulations and the check that the shift constraints hold every reset input high (`shift-resets`, with its fault run). Ends with `N passed, M failed`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement, one database per stage under `build/flow/`. |
| `make signoff` | The whole flow to GDS and the views, ECO round included, then `signoff run signoff/avts.toml --record` with the project's own checks beside it, and the worst-path excerpt of that sign-off run (`make worst_paths`). From an empty `build/` release 1.0's run took 4 h 49 min (release1), with the own checks after the sign-off run; release 1.1's took 2 h 25 min to the views and 1 h 39 min for the sign-off target, own checks beside the sign-off run (release11). |
| `make release` | A release run: `make signoff` at the release bars (`signoff run --release`), where an open item fails and the figures must lie within 2% of the committed record `runs/signoff.csv`. Sign-off refuses `--record` in such a run, so the record comes from an earlier `make signoff`. Each release is one such run from an empty `build/`. |
| `make eco` | The ECO stage on the routed database, in two rounds (`9_eco1`, then `9_eco`), each on a fresh extraction of its input: slew and load repair, far buffers moved to their drivers, an or2 or and2 behind an inverter on a late path rewritten as a nand2 or nor2, sizing and pin swaps, hold repair, incremental reroute, diode rounds and a split of any net that diodes don't mend. Finish takes its result (`ECO=0` takes the routed database). |
| `make views` | GDS, netlist, SPEF and SDC from finish, and the LEF abstract, Liberty at ss and ff, the pin order and the spare map under `build/flow/views/`. |
| `make handoff` | Checks the views (`handoff_check`) and copies the abstract, both Liberty files, the pin order and the spare map into `handoff/`. |
| `make handoff_reports` | The Gray-bus report on routed parasitics and the video latency report, under `build/handoff/`. |
| `make spare_check`, `make spare_coverage` | Every spare of the final database present, unresized, in its place and tied; the farthest register from its nearest spare group against 150 um, and the groups beside the AHB slave, the lane front ends and the timestamp unit. Each has a `-fault` run. |
| `make spare_picture` | The spare groups with their 150 um reach, the registers, SRAMs and lane strips, and the farthest register, painted from the final database into `runs/spares.png` (`SPARE_PICTURE=` names another file). |
| `make worst_paths` | The worst path of every class in each mode, setup at ss and hold at ff, from the sign-off run's timing sessions, under `build/reports/`. |
| `make mutant-proofs` | SymbiYosys proofs that the surviving mutants cannot change the ports, and `mutant-proofs-fault` on broken mutants. |

Stages are redone when the content of their inputs changes. `THREADS`
(default 8) pins the thread count of synthesis and placement, and
`STAGE_THREADS` (6) and `ROUTE_THREADS` (8) those of the later stages, so runs
repeat. The recorded run used these defaults.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `avts` |
| `tb/` | the self-checking testbench of the sign-off |
| `tests/` | own simulations (latency, four-state, scan flush) and the model's case files |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | own checks and reports |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
