# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Routed layout with pads, seal ring and fill](runs/layout.png)

## Release 1.0

Release 1.0 is **not signed off**. The release build ran from a clean checkout of commit 192c9e7 (`make signoff RECORD=--record`, then `signoff run signoff/kenema_eco.toml --release`), as the run record "Release build from a clean checkout" gives in full. Three faults in the repository showed in that run (a supply point off its wire, an assertion that Icarus could not parse, and a stale pending row) and were fixed in commit 47870e3; commits c4a0097 and 71b161e then wrote the ECO's goal from the level's before map. None of them changes an input of the level's build (the synthesized netlist is byte-identical, and make rebuilt nothing of the level), and the ECO, its sign-off and the release verdict ran in the same clone after it was fast-forwarded to 71b161e. Every figure below comes from that clone unless its row says otherwise.

- Level `kenema` (commit 192c9e7): `SIGNOFF FAIL` with 27 checks passed; `ir` then passed when run again with the corrected supply point. Open: func setup -0.478 ns on one endpoint, slew and capacitance inside the die. The own checks pass; the four-state check and the IR map passed after the fixes of 47870e3.
- Drop ECO `kenema_eco` (commit 71b161e on that level): `SIGNOFF FAIL` with 27 checks passed (`make eco-signoff RECORD=--record`): hold misses by 0.0006 ns on one scan input in shift mode, the goal of 4.86 mV is missed at 4.878 mV, func setup is open at -0.960 ns on 138 endpoints, and slew and capacitance are open. DRC, LVS, routing, frozen, equivalence, crossings, the bench, power and the static drop pass.
- Release bars (`--release`): `SIGNOFF FAIL` with 28 checks passed, on slack, electrical and goals (`signoff run signoff/kenema_eco.toml --release`, which admits no open item).

Closed since the last level: the clock fanout, the register read misses (26 endpoints, now a two-cycle path on an RTL assertion that a new own check evaluates), and a supply point that lay off its wire. DRC, LVS, routing, antennas, crossings, equivalence, the bench on the RTL and both netlists, power and the static drop pass at both levels, and hold is met in both modes at every corner on the level. The RTL was frozen at commit 07ab48a; the only RTL change since is the packet engine's assertion, which synthesis ignores.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | 192c9e7, release build, sign-off (`bench_frame_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | 192c9e7, release build, sign-off |
| RTL assertions, every bench run with `--assert` | all pass | 12 of 12 runs; the planted fault fails | 192c9e7, release build, `make assertions` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | 192c9e7, release build, sign-off |
| RTL coverage | 90% of lines and branches | pass (3 of 3 items) | 192c9e7, release build, sign-off |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 55,325 synthesized at 2 bands | 192c9e7, release build (`synth_cells`) |
| Die area | at most 6,381,000 um2 | 6,380,676 um2 (2,526 um square) | 192c9e7, release build (goal `die_area_um2`) |
| Utilization | 53% (freeze: cells 910,223 + macros 726,972 um2) | 52.77% | 192c9e7, release build, `make utilization` |
| func setup WNS, slow corner | 0 | level -0.478 ns, 1 endpoint (open); ECO database -0.960 ns, 138 endpoints, TNS -86.4 ns (open) | 192c9e7 and 71b161e, release build, sign-off |
| Hold WNS, both modes, all corners | 0 | level +0.027 ns; ECO database -0.0006 ns (shift, fast, one scan input) | same |
| shift setup WNS | 0 | level +19.61 ns | 192c9e7, release build, sign-off |
| Slew, capacitance, fanout | none over | level 19, 2 and 0 pins over at the slow corner (open); ECO database 8, 1 and 0 | 192c9e7 and 71b161e, release build, sign-off |
| Clock insertion delay, slow / fast | 3.5 ns | level 3.100 / 1.329 ns; ECO database 3.144 / 1.349 ns | 192c9e7, `make clock-check`; 71b161e, `make eco-clocks` |
| Clock skew, slow / fast | 0.6 ns | level 0.530 / 0.196 ns; ECO database 0.534 / 0.195 ns | same |
| Power over the virus window, typical | none | level 96.9 mW; ECO database 97.0 mW | 192c9e7 and 71b161e, release build, sign-off |
| Static IR drop at virus power | 1.6% of 1.2 V | level 0.442% (5.30 mV, VSS); ECO database 0.407% (4.878 mV, VSS) | 47870e3 (`--only power,ir`) and 71b161e, release build |
| Static IR drop at 1.25 times virus power | 2% | level 0.55% (6.63 mV, linear from the above); ECO database 0.51% (6.10 mV) | same |
| ECO goal: worst drop | 4.86 mV (5.30 mV less half of the 0.87 mV in Metal5, vias and rails) | 4.878 mV (missed by 0.018 mV) | 71b161e, release build (goal `ir_drop_mv`) |
| Static IR drop in each BIST group | 1.6% of 1.2 V | level worst 5.42 mV (VSS) over the three groups; ECO database FFT banks 3.25 mV, FIR, window and accumulators 3.16 mV, history 2.65 mV (VSS) | 192c9e7, `make bist-ir`; 71b161e, `make eco-bist-ir` |
| Routing, antennas | clean | 0 router violations, 0 antenna nets, no open net at the level; the same on the ECO database | 192c9e7 and 71b161e, release build, sign-off |
| DRC (main rules, density), LVS | clean | level 0 markers, 27 of 27 LVS items; the same on the ECO database | same |
| Scan shift, BIST, four-state simulations on the final netlist | pass | pass | 192c9e7, release build, `make own-checks` (four-state run again at 47870e3) |

## Open items

- Func setup misses by 0.478 ns on one endpoint of the level, `pass_onehot[1]` to `fit_req[1]` in the power accumulator (`runs/worst_paths.txt`). On the ECO database func setup misses by 0.960 ns on 138 endpoints: the ECO repairs hold but not setup, and its whole-die route under the new straps lengthened a tree of single-strength buffers from the host receive FIFO into the packet engine's payload register. The next ECO needs a setup repair on its global route. Five attempts are on record (run record "Release build from a clean checkout"); the last, a trial that was not committed, reached -0.368 ns at the same endpoint in the fix stage's repair.
- Slew on 19 pins at the slow corner (bit 7 of accumulator 0's BIST address against the macro pin's 0.595 ns, and the fitter's trim register nets) and capacitance on two trim nets.
- One mutant (31, bit 10 of the frame count stuck at 0) shows only after 1,024 frames of one band, about 53 ms of simulated time, and three more change nothing that the pins show (`doc/verification.rst`).
- The drop ECO misses its goal by 0.018 mV (4.878 mV against 4.86 mV) and shift hold by 0.0006 ns on one scan input. Both are on the pending list, written after the run. The own hot-spot check `make eco-targets` fails at two VDD spots by under 0.02 mV (run record, "Drop by level and at the hot spots").
- The hand-off views were built by `make handoff` in the release clone from the ECO database, with its misses above.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` and `make gds` (flow stages, each rebuilt only when the content of its inputs changes), `make fix` (the repair stage on the routed database, which the final views are taken from), `make model-test`, `make mutants`, `make coverage`, `make eco` and `make eco-signoff` (the drop ECO on the final database and its sign-off), `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list in `build/handoff/`), and `make signoff`. It rebuilds the level to GDS, runs `signoff run signoff/kenema.toml` beside the ECO, then the own checks (`make own-checks`: the RTL assertions, scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop and the bad-input cases), then the ECO's sign-off, maps and scan description. `make signoff RECORD=--record` also writes both sign-off runs' figures to `runs/signoff.csv`. In the release build the level took 107 minutes from synthesis to the sealed GDS and its sign-off about 25 minutes; the ECO took 61 minutes before its sign-off and the sign-off 27.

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
