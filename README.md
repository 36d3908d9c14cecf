# AVTS: audio-video timestamp synchronizer

AVTS is the block of an HDMI-to-USB capture chip that sits between the HDMI
receiver PHY (west) and the USB 2.0 device controller (east). It takes the
three TMDS lanes on their recovered clocks, aligns and deskews them into a
75 MHz core clock and sends two pixels per core cycle east. Audio from the
data islands passes a jitter FIFO, a regenerated sample clock and a 32-phase,
64-tap polyphase resampler onto the USB time base, and every video frame and
audio block is stamped against a 48-bit presentation counter on the USB
clock. It is one flat level in sky130hd with seven SRAM macros and about
44,000 cells, timed at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C.

![placed layout](runs/layout.png)

## Status

Not signed off. The design is placed and clock-tree built with every
placement check passing; routing to GDS and the full `signoff run` are open
(see the table and `signoff/pending`). The figures come from commits
`8f74561` to `a5903a8`; each names the run that gave it, recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Eight channels at 192 kHz, frame time | at most 256 core cycles | 256 | bench `workload` |
| Video latency, elastic-buffer read to east output | fixed, at most 7 cycles | 6 cycles for every word, 0 to 4 characters of skew, +/-500 ppm | `make latency` |
| Setup at ss, placed, func | within about 5% of each period | every clock positive: core_clk +0.370 ns, hclk +2.140 ns, others above +2.8 ns (global-route estimate) | place3 |
| Setup at ss, placed, shift | within about 5% | every clock above +19 ns | place3 |
| Hold, clock tree built | not negative at ss and ff | worst +0.019 ns (ff, global-route estimate) | route1 |
| Lane inputs (0.5 to 5.4 ns at the pin) | not negative at ss and ff | setup +5.985 ns, hold +0.397 ns (ff) | cts1 |
| core_clk tree | skew 0.6 ns, insertion 3.5 ns | 0.384 ns, 3.395 ns (ss) in route1; 0.811 ns, 3.647 ns (ss, global-route estimate) in route3, a miss | route1, route3 |
| Lane trees | skew 0.5 ns, insertion 3.0 ns | 0.092 ns, 1.529 ns (ss) | route1 |
| usb_clk, hclk trees | skew 0.6 ns | 0.186 ns, 0.252 ns (ss) | route1 |
| Gray buses | each bit 6 ns, bits within 2 ns | 2.027 ns, spread 0.425 ns (global-route estimate, not routed parasitics) | route3 |
| Outline | 1.5:1, long side east-west, 46% | 1.493:1, 43.1% with macros (placed) | place3 |
| Lane capture flops | within 100 um of their pins | 22 um | place3 |
| Routing | met1 to met4, clean | 0 overflow, 0 antenna nets at global route; detailed route 0 markers and 0 antenna nets, database then lost in a crash | route3 |
| Static IR drop | 2% per rail | not run | |
| Coverage | 90% of lines and branches | passes | `make test`, function step |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (helper run of bench, coverage, mutants) | `make test`, function step |
| Cells | planned about 38,000, limit 76,000 | 43,999 after synthesis (MAC_LANES 2) | synth1 |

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
| `make test` | The test command of CI: model self-checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its fault run, the latency and four-state simulations and the scan flush. Ends with `N passed, M failed`. |
| `make place` | Synthesis, floorplan, power grid, scan, global and detailed placement, one database per stage under `build/flow/`. |
| `make signoff` | The whole flow to GDS and the views, then `signoff run signoff/avts.toml` and the project's own checks. Takes hours. |
| `make views` | GDS, LEF, Liberty at ss and ff, netlist, SPEF and SDC under `build/flow/views/`. |

Stages are redone when the content of their inputs changes. `THREADS`
(default 8) pins the thread count, so runs repeat.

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
