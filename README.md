# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Routed layout with pads, seal ring and fill](runs/layout.png)

## Release 1.0

Release 1.0 is the drop ECO database `kenema_eco` of commit 879f446, built on the level of the third release build, and it is **signed off**: `signoff run signoff/kenema_eco.toml` ended in `SIGNOFF PASS` (30 checks passed) and the `--release` run in `SIGNOFF PASS` (31 checks passed). The run record "Drop ECO signed off on the third release build's level" gives it in full. The clean checkout of the third release build (run record "Third release build from a clean checkout": the level's final route from commit c2d7f14 and its final views from d8e3ff8) was fast-forwarded to a0f743e, where `make signoff RECORD=--record` signed off the unchanged level and ran the own checks, then to 879f446 and fa9bca9, where `make eco-signoff RECORD=--record` built and signed off the ECO; the `--release` run and `make handoff` ran in the same checkout. Every figure below comes from that checkout unless its row says otherwise.

- Drop ECO `kenema_eco`, the database that is handed off: setup (+0.483 ns) and hold (+0.046 ns) met in both modes at every corner, no slew, capacitance or fanout pin over its limit, the drop goal met (4.591 mV against 4.85 mV), and DRC, LVS, frozen, routing, antennas, equivalence, rtl, crossings, the bench, power and the static drop pass. The own clock check passes on it: insertion 3.211 ns and skew 0.600 ns at the slow corner, at the limit, and 1.353 / 0.204 ns at the fast corner (`make eco-clocks`). The chain test through all four chains and the memory BIST of all nine macros pass on its netlist.
- Level `kenema`: `SIGNOFF OPEN` with 28 checks passed; func setup misses by 0.566 ns on 11 endpoints and one scan enable buffer is over the capacitance limit in shift mode, with its eight loads over their slew limit, each on its pending row. 13 of the 14 own checks pass; the clock check reads 0.623 ns of core clock skew at the slow corner.

The ECO's two slew pins of the third release build were a buffer that setup repair added after the last slew repair; each round now repairs slew, capacitance and fanout after setup and after hold repair. The RTL was frozen at commit 07ab48a; the only RTL changes since are the packet engine's and the power accumulator's assertions, which synthesis ignores.

## Targets and measured results

Level: final route of commit c2d7f14, final views at d8e3ff8, signed off again at a0f743e; ECO database at 879f446 on that level, signed off at fa9bca9; all in the third release build's checkout.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | level and ECO database, sign-off (`bench_frame_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | level and ECO database, sign-off |
| RTL assertions, every bench run with `--assert` | all pass | 12 of 12 runs; both planted faults fail | level, `make assertions`, `make assertions-case` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | level, sign-off |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | level, sign-off |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 55,325 synthesized at 2 bands | level (`synth_cells`) |
| Die area | at most 6,381,000 um2 | 6,380,676 um2 (2,526 um square) | level and ECO database (goal `die_area_um2`) |
| Utilization | 53% (freeze: cells 910,223 + macros 726,972 um2) | level 52.77% (`make utilization`); ECO database 53.49% (sign-off's figure) | level, `make utilization`; ECO database, sign-off |
| func setup WNS, slow corner | 0 | ECO database +0.483 ns; level -0.566 ns, 11 endpoints, TNS -1.52 ns (open) | ECO database and level, sign-off |
| Hold WNS, both modes, all corners | 0 | ECO database +0.046 ns; level +0.019 ns (shift, fast) | same |
| shift setup WNS | 0 | ECO database +19.31 ns; level +19.41 ns | same |
| Slew, capacitance, fanout | none over | ECO database 0, 0 and 0 pins over; level 8, 1 and 0 (open) | same |
| Clock insertion delay, slow / fast | 3.5 ns | ECO database 3.211 / 1.353 ns; level 3.220 / 1.378 ns | `make eco-clocks`; level `make clock-check` |
| Clock skew, slow / fast | 0.6 ns | ECO database 0.600 / 0.204 ns (at the limit at the slow corner); level 0.623 ns (over, open) / 0.239 ns | same |
| Power over the virus window, typical | none | ECO database 98.3 mW; level 97.5 mW | sign-off |
| Static IR drop at virus power | 1.6% of 1.2 V | ECO database 0.383% (4.591 mV, VSS); level 0.441% (5.289 mV, VSS) | sign-off |
| Static IR drop at 1.25 times virus power | 2% | ECO database 0.48% (5.74 mV, linear from the above); level 0.55% (6.61 mV) | same |
| ECO goal: worst drop | 4.85 mV (5.289 mV less half of the 0.87 mV in Metal5, vias and rails) | 4.591 mV | ECO database (goal `ir_drop_mv`) |
| Static IR drop in each BIST group | 1.6% of 1.2 V | ECO database, VSS: FFT banks 3.02 mV, FIR, window and accumulators 2.95 mV, history 2.45 mV; level worst 7.31 mV (VSS) | `make eco-bist-ir`; level `make bist-ir` |
| Routing, antennas | clean | 0 router violations, 0 antenna nets on both | sign-off |
| DRC (main rules, density), LVS | clean | 0 markers, 27 of 27 LVS items on both | sign-off |
| Scan shift, BIST, four-state simulations on the final netlist | pass | scan shift and BIST pass on the ECO netlist; scan shift, BIST and four-state pass on the level's | `make eco-bist-ir` and `make scan-shift` on the ECO netlist (the steps of `make eco-tests`); level `make own-checks` |

## Open items

- Core clock skew, 0.623 ns on the level at the slow corner, against 0.6 ns (own clock check); the ECO database reads 0.600 ns, at the limit. The H-tree level spreads over 1 ns; the level's earliest sinks are the tune fitter's `trim[43]` and the FIR's `product_q[23]`. Attempts on record: the planned trunk and H-tree (run record "Clock tree to the plan"), the region balance on placement estimates and the test clock balance (third release build), and a region balance on extracted clock wires (fourth build: 0.529 ns, passing, not merged).
- The level misses func setup by 0.566 ns on 11 endpoints (a single-strength gate driving 215 fF on the final route, which repairs only shift hold), and one scan enable buffer (`fanout18664`) is over the capacitance limit in shift mode, with its loads over their slew limit; the ECO's sessions repair both on their own route and met them. Attempts on record: the fix stage on the routed database, the post-route repair (withdrawn; third release build), and the fix route in two sessions (fourth build: electrical closed, setup -0.224 ns on one endpoint, not merged).
- The ADC data setup at the pins is 5.36 ns against 6.0 ns on this ECO database (4.54 ns on the second release's): with the test clock muxes' trees balanced to the core tree, the tester inputs need more shift-mode hold delay, and it lies on the ADC input paths.
- One mutant (31, bit 10 of the frame count stuck at 0) shows only after 1,024 frames of one band, about 53 ms of simulated time, and three more change nothing that the pins show (`doc/verification.rst`).
- `make eco-targets` fails: the worst drop of each rail meets its target, but 7 of the 12 named hot spots stay up to 0.18 mV above the target that the before map gives them (run record "Drop ECO signed off on the third release build's level"); the ECO's goal, the worst VSS drop at 4.85 mV, is met.
- The four-state simulation and the simulation cases ran on the level's netlist only. The IR maps before and after the ECO, on one scale, are `runs/ir_eco_release.png` (`make eco-map`); the level's map is `runs/ir_map_release.png`; the layout picture is the ECO database.
- A fourth build (run record "Fourth release build: clock regions balanced again and the fix route in two sessions", branch `level-func-last`, not merged) balances the clock regions again before the final route and repairs func setup on the level's final global route: the level then passes electrical and the own clock check (skew 0.529 ns) and misses setup by 0.224 ns on one endpoint, but its ECO database missed func setup by 0.442 ns on the same `clear` path, which single-strength buffers on a broadcast net limit, so it is not the release.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` and `make gds` (flow stages, each rebuilt only when the content of its inputs changes), `make fix` (the repair stage on the routed database, which the final views are taken from), `make model-test`, `make mutants`, `make coverage`, `make eco` and `make eco-signoff` (the drop ECO on the final database and its sign-off), `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list in `build/handoff/`), and `make signoff`. It rebuilds the level to GDS, runs `signoff run signoff/kenema.toml` beside the ECO, then the own checks (`make own-checks`: the RTL assertions, scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop and the bad-input cases), then the ECO's maps, bad inputs and scan description, and last `make eco-tests` (the chain test and the memory BIST with each group's drop on the ECO netlist). `make signoff RECORD=--record` also writes both sign-off runs' figures to `runs/signoff.csv`. In the third release build the level took 128 minutes from synthesis to its final route and its sign-off 40 minutes beside the ECO; in the release build the ECO took 73 minutes from its shift session to its GDS and its sign-off 41.

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog 13, KLayout and its Python module for python3, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kenema` is the pad-ring top, `kenema_core` the core |
| `tb/` | self-checking bench `kenema_tb` and its data in `tb/vectors/` |
| `model/` | bit-exact reference model, packet codec, vector generator and their tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages, floorplan, pad, macro and scan scripts, the floorplan check |
| `eco/` | the drop ECO: hot spots, straps and via stacks, clock buffer moves, its maps |
| `handoff/` | scripts for the hand-off views |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration, test, design review, verification and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | own checks: netlist simulations, utilization, BIST IR drop and the IR map |
| `tests/cases/` | bad inputs that the project's own checks must reject |
| `tests/faults/` | a planted fault that the sign-off command must see caught |
