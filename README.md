# AVTS: audio-video timestamp synchronizer

AVTS is the block of an HDMI-to-USB capture chip that sits between the HDMI
receiver PHY (west) and the USB 2.0 device controller (east). It takes the
three TMDS lanes on their recovered clocks, aligns and deskews them into a
75 MHz core clock and sends two pixels per core cycle east. Audio from the
data islands passes a jitter FIFO, a regenerated sample clock and a 32-phase,
64-tap polyphase resampler onto the USB time base, and every video frame and
audio block is stamped against a 48-bit presentation counter on the USB
clock. It is one flat level in sky130hd with seven SRAM macros and about
44,000 cells after synthesis, timed at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C.

![routed layout](runs/layout.png)

## Status

Not signed off. The last whole `signoff run` is route5's, on the earlier
outline (5.52 mm2), and it ends `SIGNOFF OPEN`: 27 checks pass (DRC, LVS, IR
drop, routing, antennas, slack in both modes at every corner, gatesim,
equivalence, crossings and the rest), and `clocks` (clock slew at tt) and
`electrical` (slew and load at ss) are open. Its outline also breaks the die
area limit of 5.33 mm2 that the specification has since set. Every open item
is a row of `signoff/pending` with its figure.

route6 is the first run on the new outline (2,826.24 x 1,884.96 um, 5.327
mm2) with the fixes for route5's misses: read registers beside the SRAM
pins, split clock leaves, repair margins at global route and an ECO round
that gets past DRT-1231. It was placed, its tree built and routed globally
with no overflow, no antenna net and no slew or load miss on the estimate,
but its detailed route stalled in lane 2's front-end strip, which its
placement had packed to full rows. route7 (bands of equal count in the
strips) stalled there again, and route8 (bands of equal cell width) had
routed globally with the same clean figures when this was written. The RTL is frozen at `0e34dd1`: a
later RTL change names in its commit the report, review or failing test that
calls for it. Each figure below names the run under `runs/` that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Eight channels at 192 kHz, frame time | at most 256 core cycles | 256 | route5 sign-off, bench `workload` |
| Video latency, elastic-buffer read to east output | fixed, at most 7 cycles | 6 cycles for every word, 0 to 4 characters of skew, +/-500 ppm | `make latency` |
| Setup, func and shift | not negative at ss, tt and ff | +0.185 ns (ss); per clock at ss core_clk +1.591, hclk +2.425, usb_clk +2.912, lanes above +3.5 ns | route5 |
| Hold, func and shift | not negative at ss, tt and ff | +0.081 ns (func, ff), +0.100 ns (shift, ff) | route5 |
| Lane inputs (0.5 to 5.4 ns at the pin) | not negative at ss and ff | setup +5.870 ns (ss), hold +0.392 ns (ff) | route5 |
| core_clk tree | skew 0.6 ns, insertion 3.5 ns | 0.371 ns, 3.009 ns (ss); 0.142 ns, 1.124 ns (ff) | route5 |
| Lane trees | skew 0.5 ns, insertion 3.0 ns | at most 0.136 ns, 1.559 ns (ss) | route5 |
| usb_clk, hclk trees | skew 0.6 ns | 0.050 ns, 0.280 ns (ss) | route5 |
| Clock slew at register pins (sign-off) | 150 ps at tt | 164.4 ps at 11 of 5,543 pins, a miss (route5); no pin over 0.20 ns at ss on the placement estimate after the leaf split (route6, not extracted) | route5, route6 |
| Slew and load (sign-off) | Liberty and 1.5 ns | 78 pins over 1.5 ns and 21 drivers over their load at ss, a miss (route5); none on route6's global-route estimate | route5, route6 |
| SRAM read-data load | 27.6 fF at tt and ff (Liberty) | 32.6 fF at `u_coef_a/u_macro/dout1[12]`, a miss (route5); every read register within 33.4 um of its pin, limit 40 um (route6, placed) | route5, route6 |
| Gray buses | each bit 6 ns, bits within 2 ns | 2.023 ns, spread 0.458 ns (ss, extracted) | route5 |
| Static IR drop | 2% per rail | 0.85 % (15.3 mV) | route5 |
| DRC, LVS | clean | 0 markers; LVS clean with the SRAMs as black boxes | route5 |
| Outline | 1.5:1, long side east-west, 46%, die at most 5,330,000 um2 | 2,826.24 x 1,884.96 um, 5,327,349 um2, 1.499:1, 45.2% with macros (placed) | route6 |
| Routed standard-cell area | | 448,489 um2 without taps, 504,464 um2 with 44,737 taps | route5 |
| Coverage | 90% of lines and branches | 96.4 % lines, 96.2 % branches | route5 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors are proved equivalent at their module's ports (`make mutant-proofs`) | route5 sign-off |
| Cells | planned about 38,000, limit 76,000 | 43,968 after synthesis (MAC_LANES 2), 53,242 routed without taps | route5 |

The project's own timing reports (Gray buses, clock trees, lane inputs) read
the SPEF that finish extracts with the kit's max and min rules. Sign-off's
own SPEF names 25 nets (Yosys names with source paths) that the database
does not match, and the reports fail on such a file.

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
| `make test` | The test command of CI: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with scan stitched (`make place-global`), then side by side, on a legalised copy of that database, `signoff run --early`, the floorplan and scan check with its fault runs, the supply check with its fault run and the scan flush with its fault run, beside the latency and four-state simulations. Ends with `N passed, M failed`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement, one database per stage under `build/flow/`. |
| `make signoff` | The whole flow to GDS and the views, ECO round included, then `signoff run signoff/avts.toml` and the project's own checks. Takes hours. |
| `make eco` | The ECO round on the routed database: extraction, slew, load and timing repair, incremental reroute. Finish takes its result (`ECO=0` takes the routed database). |
| `make views` | GDS, netlist, SPEF and SDC from finish, and the LEF abstract, Liberty at ss and ff and the pin order under `build/flow/views/`. |
| `make handoff` | Checks the views (`handoff_check`) and copies the abstract, both Liberty files and the pin order into `handoff/`. |
| `make handoff_reports` | The Gray-bus report on routed parasitics and the video latency report, under `build/handoff/`. |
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
