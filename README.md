# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Routed layout with pads, seal ring and fill](runs/layout.png)

## Release 1.2

Release 1.2 is the drop ECO database `kenema_eco` built on the level of the route ECO stage, flow at commit d3b2b72 (run record "Release 1.2 build: the drop ECO on the route ECO's level, with a route ECO of its own"). One `make signoff RECORD=--record` pass at that commit ended in `SIGNOFF PASS` for both the level (30 checks passed) and the ECO database (30 checks passed), and the ECO database's `--release` run, after it, in `SIGNOFF PASS` (31 checks passed). The checkout kept by their content stamps every stage whose inputs were unchanged: synthesis to the fix stage from the third release build, the clock balance and the fix route's shift session from the fifth, the fix route's func session and the ECO's stages up to its func session from earlier passes of the same checkout. Every figure below comes from that checkout unless its row says otherwise. Commit d2d49d1 changes only how the route ECO stage's slew and capacitance stop is laid out and tested, and the databases that it builds are the same. It supersedes release 1.1, the fifth release build's ECO database, whose start level had missed hold at one endpoint.

- Drop ECO `kenema_eco`, the database that is handed off: setup (+0.577 ns) and hold (+0.049 ns) met in both modes at every corner, no slew, capacitance or fanout pin over its limit, the drop goal met (4.616 mV against 4.85 mV), and DRC, LVS, frozen, routing, antennas, equivalence, rtl, crossings, the bench, power and the static drop pass. The own clock check passes on it: insertion 3.203 ns and skew 0.491 ns at the slow corner, 1.421 / 0.261 ns at the fast corner (`make eco-clocks`). The chain test through all four chains, the four-state simulation and the memory BIST of all nine macros pass on its netlist (`make eco-tests`, in the same pass), and `make handoff` built every view from it.
- Level `kenema`: `SIGNOFF PASS` (30 checks passed): func setup +0.587 ns, hold +0.057 ns (shift, fast corner), no slew, capacitance or fanout pin over. All 14 own checks pass in the same pass (`make own-checks`). A clone that started from an empty `build/` ran `make signoff RECORD=--record` to its end at d2d49d1 (run record "Clean checkout: make signoff from an empty build folder"): both sign-off runs ended in `SIGNOFF PASS` with the same figures, all 14 own checks and the ECO's checks passed, and both databases came out byte for byte the same as this build's (equal MD5 sums; the GDS streams equal but for their dates).
- New in this release: the ECO runs the flow's route ECO stage on its routed database. A pin over its slew or capacitance limit on the extracted wires gets a buffer after its driver. The ECO's first build on this level had missed capacitance at one macro output (72.9 fF against 64 fF), on wires that its global route had put under its margin.

What closed the level's setup and the ECO's: the detailed route of a net that crosses a macro tier can come out far longer than the global route that repair reads, and single-strength drivers lose about 4.3 ns per pF of it at the slow corner. Each func round of the fix route and of the ECO now gives every driver of strength 1 or 2 on a path within 1.0 ns of failing, loaded over 40 fF, a stronger cell or a 4x buffer (`flow/route_margin.tcl`). The RTL was frozen at commit 07ab48a; the only RTL changes since are the packet engine's and the power accumulator's assertions, which synthesis ignores.

## Targets and measured results

Both databases come from one checkout at commit d3b2b72 and one `make signoff RECORD=--record` pass (run record "Release 1.2 build: the drop ECO on the route ECO's level, with a route ECO of its own"): the level signed off with an empty pending list, and the ECO database with `--record` and `--release`.

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | d3b2b72, level and ECO database, sign-off (`bench_frame_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | same |
| RTL assertions, every bench run with `--assert` | all pass | 12 of 12 runs; both planted faults fail | d3b2b72, `make assertions`, `make assertions-case` (in `make own-checks`) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | d3b2b72, sign-off |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | d3b2b72, sign-off |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 55,325 synthesized at 2 bands | level (`synth_cells`) |
| Die area | at most 6,381,000 um2 | 6,380,676 um2 (2,526 um square) | level and ECO database (goal `die_area_um2`) |
| Utilization | 53% (freeze: cells 910,223 + macros 726,972 um2) | level 53.17% (`make utilization`); ECO database 53.50% (sign-off's figure) | d3b2b72, `make utilization`; ECO database, sign-off |
| func setup WNS, slow corner | 0 | ECO database +0.577 ns; level +0.587 ns | d3b2b72, sign-off |
| Hold WNS, both modes, all corners | 0 | ECO database +0.049 ns (shift, fast); level +0.057 ns (shift, fast) | same |
| shift setup WNS, slow corner, registers / `scan_out` | 0 | ECO database +21.99 / +19.35 ns; level +22.23 / +19.24 ns | same |
| Slew, capacitance, fanout | none over | 0, 0 and 0 pins over on both | same |
| Clock insertion delay, slow / fast | 3.5 ns | ECO database 3.203 / 1.421 ns; level 3.202 / 1.418 ns | `make eco-clocks`; level also `make clock-check` |
| Clock skew, slow / fast | 0.6 ns | ECO database 0.491 / 0.261 ns; level 0.564 / 0.292 ns | same |
| Power over the virus window, typical | none | ECO database 98.3 mW; level 98.0 mW | d3b2b72, sign-off |
| Static IR drop at virus power | 1.6% of 1.2 V | ECO database 0.385% (4.616 mV, VSS); level 0.443% (5.31 mV, VSS) | d3b2b72, sign-off |
| Static IR drop at 1.25 times virus power | 2% | ECO database 0.48% (5.77 mV, linear from the above); level 0.55% (6.64 mV) | same |
| ECO goal: worst drop | 4.85 mV (set on the third release build's level: 5.289 mV less half of the 0.87 mV in Metal5, vias and rails) | 4.616 mV | d3b2b72, ECO database (goal `ir_drop_mv`) |
| Static IR drop in each BIST group | 1.6% of 1.2 V | ECO database, VSS: FFT banks 3.04 mV, FIR, window and accumulators 2.96 mV, history 2.46 mV; level worst 7.00 mV (VSS) | `make eco-tests` (its `eco-bist-ir` step); level `make bist-ir` |
| Routing, antennas | clean | 0 router violations, 0 antenna nets on both | d3b2b72, sign-off |
| DRC (main rules, density), LVS | clean | 0 markers, 27 of 27 LVS items on both | d3b2b72, sign-off |
| Scan shift, BIST, four-state simulations on the final netlist | pass | all three pass on the ECO netlist and on the level's | `make eco-tests` on the ECO netlist; level `make own-checks` |

## Open items

- `make signoff` from an empty folder ended in `SIGNOFF PASS` with every own check passing, but over four passes at four commits (e697f21, d3b2b72, fe1ca55, d2d49d1) in one clone, each resuming from the stages that the one before had built; it has not run from empty to end in one pass at one commit. The last pass, at d2d49d1, rebuilt the stages that the later commits changed (both route ECO stages) and ran both sign-offs and all checks (run record "Clean checkout: make signoff from an empty build folder").
- The route ECO stage now stops on any marker that its detailed route leaves, so the drop ECO no longer builds past that stage on this level. On the release 1.2 ECO it leaves one Metal4 spacing marker between the history macro and an H-tree net under the clock routing rule, which sign-off's routing check, holding such nets to the LEF's spacing, passed (run record "Route ECO: stop on router markers, ECO stamps, hot-spot targets in sign-off").
- The ADC data setup at the pins is 5.37 ns against a limit of 6.0 ns on the release 1.2 ECO database (4.54 ns on the second release's). With the test clock muxes' trees balanced to the core tree, the tester inputs need more shift-mode hold delay, and that delay lies on the ADC input paths.
- One mutant (31, bit 10 of the frame count stuck at 0) shows only after 1,024 frames of one band, about 53 ms of simulated time, and three more change nothing that the pins show (`doc/verification.rst`).
- `make eco-targets` fails. The worst drop of each rail meets its target, but 6 of the 12 named hot spots (VDD-4, VDD-5 and VSS-4 to VSS-7) stay up to 0.17 mV above the targets that the before map gives them. This was so in the release 1.2 build and in the fifth. The ECO's goal, a worst VSS drop of 4.85 mV, is met.
- The simulation cases ran on the level's netlist only. The IR maps before and after the ECO, on one scale, are `runs/ir_eco_release.png` (`make eco-map`); the level's own map is `runs/ir_map_release.png` (`make ir-map`); the layout picture is the ECO database.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` and `make gds` (flow stages, each rebuilt only when the content of its inputs changes), `make fix` (the repair stages on the routed database: the fix, the clock balance, the fix route in shift and func sessions, and the route ECO, which buffers any pin over its slew or capacitance limit and repairs the last hold misses on the extracted wires, and routes only the changed nets and the clock routing rule's nets again; the final views are taken from it), `make model-test`, `make mutants`, `make coverage`, `make eco` and `make eco-signoff` (the drop ECO on the final database, ending with the same route ECO stage on its routed database, and its sign-off), `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list in `build/handoff/`), and `make signoff`. It rebuilds the level to GDS, runs `signoff run signoff/kenema.toml` beside the ECO, then the own checks (`make own-checks`: the RTL assertions, scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop and the bad-input cases), then the ECO's maps, bad inputs and scan description, `make eco-tests` (the chain test, the four-state simulation and the memory BIST with each group's drop on the ECO netlist) and last `make eco-targets` (the drop of each hot spot against its target from the before map). `make signoff RECORD=--record` also writes both sign-off runs' figures to `runs/signoff.csv`. In the third release build the level took 128 minutes from synthesis to its final route; in the fifth release build the clock balance, the fix route's two sessions and the final views took 97 minutes, and the route ECO stage takes about 10 minutes more. In the release 1.2 build the ECO took 77 minutes from its shift session to the end of its func session, with other runs beside it, and 15 more for its route ECO, views and GDS. Its sign-off took 39 minutes, with the level's sign-off (45 minutes) beside it. The own checks took 24 minutes and the ECO's checks 13.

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
