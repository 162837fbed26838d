# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Routed layout with pads, seal ring and fill](runs/layout.png)

## Release 1.0

Release 1.0 is **not signed off**. It comes from the second release build, which the run record "Second release build from a clean checkout" gives in full: the level `kenema` was built from a clean checkout of commit 7e14d1d and signed off there at 556c895 (`make signoff RECORD=--record`; the commits between change no input of the level), and the drop ECO `kenema_eco` ran at commit 01eed0b in a second clean checkout on that level (`make eco-signoff RECORD=--record`, then `signoff run signoff/kenema_eco.toml --release`, `make eco-clocks`, the ECO's maps, scan description and BIST drop, and `make handoff`). `make signoff` did not run as one command in this build, since the ECO's order of sessions changed after the level was built. Every figure below comes from those two clones unless its row says otherwise.

- Drop ECO `kenema_eco` (01eed0b), the database that is handed off: setup (+0.540 ns) and hold (+0.0007 ns) are met in both modes at every corner, and the drop goal is met (4.601 mV against 4.85 mV). DRC, LVS, routing, antennas, frozen, equivalence, rtl, crossings, the bench, power and the static drop pass. `SIGNOFF FAIL` with 27 checks passed: electrical is open on one slew pin and three capacitance pins, and slack and goals failed only on pending rows that nothing failed under any more, removed after the run. The own clock check reads 0.617 ns of core clock skew at the slow corner, over 0.6 ns.
- Release bars (`--release`): `SIGNOFF FAIL` with 28 checks passed, record among them; electrical failed, and slack and goals on the same stale pending rows.
- Level `kenema` (7e14d1d): `SIGNOFF FAIL` with 28 checks passed; func setup misses by 0.921 ns on 139 endpoints and hold by 0.121 ns on one macro input, capacitance by two pins. All fourteen own checks pass.

Closed in this build: slew at the level (19 pins to 0), the level's pass end path (now two cycles on an RTL assertion), and on the ECO database setup (-0.960 to +0.540 ns), shift hold and the drop goal. The RTL was frozen at commit 07ab48a; the only RTL changes since are the packet engine's and the power accumulator's assertions, which synthesis ignores.

## Targets and measured results

Level is commit 7e14d1d, ECO database commit 01eed0b on that level, both from the second release build.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | level and ECO database, sign-off (`bench_frame_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | level and ECO database, sign-off |
| RTL assertions, every bench run with `--assert` | all pass | 12 of 12 runs; both planted faults fail | level, `make assertions`, `make assertions-case` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | level, sign-off |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | level, sign-off |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 55,325 synthesized at 2 bands | level (`synth_cells`) |
| Die area | at most 6,381,000 um2 | 6,380,676 um2 (2,526 um square) | level and ECO database (goal `die_area_um2`) |
| Utilization | 53% (freeze: cells 910,223 + macros 726,972 um2) | level 52.79% (`make utilization`); ECO database 53.28% (sign-off's figure) | level, `make utilization`; ECO database, sign-off |
| func setup WNS, slow corner | 0 | ECO database +0.540 ns; level -0.921 ns, 139 endpoints, TNS -67.8 ns (open) | ECO database and level, sign-off |
| Hold WNS, both modes, all corners | 0 | ECO database +0.0007 ns (shift, fast); level -0.121 ns (slow, one macro input, open) | same |
| shift setup WNS | 0 | ECO database +19.33 ns; level +19.31 ns | same |
| Slew, capacitance, fanout | none over | ECO database 1, 3 and 0 pins over (open); level 0, 2 and 0 | same |
| Clock insertion delay, slow / fast | 3.5 ns | ECO database 3.181 / 1.360 ns; level 3.132 / 1.353 ns | `make eco-clocks`; level `make clock-check` |
| Clock skew, slow / fast | 0.6 ns | ECO database 0.617 ns (over, open) / 0.244 ns; level 0.462 / 0.209 ns | same |
| Power over the virus window, typical | none | ECO database 98.0 mW; level 97.4 mW | sign-off |
| Static IR drop at virus power | 1.6% of 1.2 V | ECO database 0.383% (4.601 mV, VSS); level 0.441% (5.286 mV, VSS) | sign-off |
| Static IR drop at 1.25 times virus power | 2% | ECO database 0.48% (5.75 mV, linear from the above); level 0.55% (6.61 mV) | same |
| ECO goal: worst drop | 4.85 mV (5.286 mV less half of the 0.87 mV in Metal5, vias and rails) | 4.601 mV | ECO database (goal `ir_drop_mv`) |
| Static IR drop in each BIST group | 1.6% of 1.2 V | ECO database FFT banks 3.04 mV, FIR, window and accumulators 2.96 mV, history 2.47 mV (VSS); level worst 6.64 mV | `make eco-bist-ir` commands; level `make bist-ir` |
| Routing, antennas | clean | 0 router violations, 0 antenna nets on both | sign-off |
| DRC (main rules, density), LVS | clean | 0 markers, 27 of 27 LVS items on both | sign-off |
| Scan shift, BIST, four-state simulations on the final netlist | pass | pass on the level's netlist; BIST passes on the ECO netlist | level `make own-checks`; ECO `scripts/bist.py` |

## Open items

- Electrical on the ECO database: slew on bit 7 of FFT bank 1's BIST address (0.643 ns against the macro pin's 0.595 ns), capacitance on two trim register nets (worst 316 fF) and, in shift mode, on one buffer of the scan enable tree (372 fF), which func mode holds constant so the ECO's func-mode repair skips it. Two attempts on record for slew and capacitance (the fix stage's margins, then the repair on the final global route), which took the level's slew from 19 pins to 0.
- Core clock skew on the ECO database, 0.617 ns at the slow corner against 0.6 ns (`make eco-clocks`): the earliest sink, the power accumulator's `b_addr[6]`, is 0.106 ns earlier than on the level.
- The level misses func setup by 0.921 ns on 139 endpoints: the final route's shift-mode hold repair put three delay cells (2.07 ns) on the host receive FIFO's read logic, because in test mode the host tree reaches its flops about 1.8 ns before the core tree; the ECO's func session repaired it on the ECO database. The next level should balance the test clock into the host and ADC trees with the core tree. Six attempts on the level are on record (run records "Release build from a clean checkout" and "Second release build from a clean checkout"). The level also misses hold by 0.121 ns on one macro input.
- One mutant (31, bit 10 of the frame count stuck at 0) shows only after 1,024 frames of one band, about 53 ms of simulated time, and three more change nothing that the pins show (`doc/verification.rst`).
- The hand-off views were built by `make handoff` in the ECO clone from the ECO database, with its misses above.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` and `make gds` (flow stages, each rebuilt only when the content of its inputs changes), `make fix` (the repair stage on the routed database, which the final views are taken from), `make model-test`, `make mutants`, `make coverage`, `make eco` and `make eco-signoff` (the drop ECO on the final database and its sign-off), `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list in `build/handoff/`), and `make signoff`. It rebuilds the level to GDS, runs `signoff run signoff/kenema.toml` beside the ECO, then the own checks (`make own-checks`: the RTL assertions, scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop and the bad-input cases), then the ECO's sign-off, maps and scan description. `make signoff RECORD=--record` also writes both sign-off runs' figures to `runs/signoff.csv`. In the second release build the level took 120 minutes from synthesis to the sealed GDS and its sign-off about 30 minutes beside other runs; the ECO took 65 minutes from its shift session to its GDS, and its sign-off 37.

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
