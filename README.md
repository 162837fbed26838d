# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Routed layout with pads, seal ring and fill](runs/layout.png)

The design is **not signed off**, and release 1.0 has not been made: `make signoff` has not run from a clean checkout, and `signoff run signoff/kenema_eco.toml --release` has not run. The figures below come from the working build. The level `kenema` ran from the netlist to a sealed and filled GDS with the flow of commit 086f6cb (run record "Sign-off parasitics in the flow"), and the drop ECO `kenema_eco` ran on that database with the ECO scripts of commit cccecbc (run record "Drop ECO with the whole die routed again"). The level's sign-off run ended in `SIGNOFF FAIL`: on setup, slew, capacitance and fanout, and on a stale crossing entry and two hold rows of the pending list, both since corrected (crossings passed when run again alone). The ECO's `--record` run ended in `SIGNOFF OPEN`, with only the level's setup, slew, capacitance and fanout misses open. DRC, LVS, routing, the rtl and equivalence checks, crossings, the bench on RTL and netlists, power and the static drop pass at both levels, and hold is met in both modes at every corner. Func setup, slew, capacitance and one clock fanout stand open in `signoff/pending`. The RTL is frozen at commit 07ab48a: from there on every RTL change names its reason (a report, a review finding or a failing test), and none has been needed.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | 086f6cb, sign-off (`bench_frame_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | 086f6cb, sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | 086f6cb, sign-off |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | 086f6cb, sign-off |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 55,279 synthesized at 2 bands | 086f6cb, sign-off (`synth_cells`) |
| Die area | at most 6,381,000 um2 | 6,380,676 um2 (2,526 um square) | 086f6cb, sign-off (goal `die_area_um2`) |
| Utilization | 53% (freeze: cells 910,223 + macros 726,972 um2) | 52.72% (cells 915,660 um2) | 086f6cb, `make utilization` |
| func setup WNS, slow corner | 0 | -0.656 ns, 26 endpoints, TNS -3.20 ns (open); ECO database -0.920 ns, 11 endpoints, TNS -2.01 ns (open) | 086f6cb and cccecbc, sign-off |
| Hold WNS, both modes, all corners | 0 | +0.057 ns; ECO database +0.055 ns | 086f6cb and cccecbc, sign-off |
| shift setup WNS | 0 | +19.41 ns | 086f6cb, sign-off |
| Slew, capacitance, fanout | none over | 10, 11 and 1 pins over at the slow corner (open); ECO database 22, 15 and 1 | 086f6cb and cccecbc, sign-off |
| rtl and equivalence checks | pass | pass at both levels | 086f6cb and cccecbc, sign-off |
| Clock insertion delay, slow / fast | 3.5 ns | 3.145 / 1.345 ns; ECO database 3.247 / 1.407 ns | 086f6cb, `make clock-check`; cccecbc, `make eco-clocks` |
| Clock skew, slow / fast | 0.6 ns | 0.503 / 0.210 ns; ECO database 0.537 / 0.259 ns | same |
| Power over the virus window, typical | none | 96.0 mW; ECO database 96.1 mW | 086f6cb and cccecbc, sign-off |
| Static IR drop at virus power | 1.6% of 1.2 V | 0.45% (5.39 mV, VSS); ECO database 0.40% (4.85 mV, VSS) | 086f6cb and cccecbc, sign-off |
| Static IR drop at 1.25 times virus power | 2% | 0.56% (6.74 mV, linear from the above); ECO database 0.50% (6.06 mV) | same |
| ECO goal: worst drop | 4.95 mV (5.39 mV less half of the 0.87 mV in Metal5, vias and rails) | 4.85 mV | cccecbc, sign-off (goal `ir_drop_mv`) |
| Static IR drop in each BIST group, ECO database | 1.6% of 1.2 V | FFT banks 3.26 mV, FIR, window and accumulators 3.09 mV, history 2.63 mV (VSS) | cccecbc, `make eco-bist-ir` |
| Routing, antennas | clean | 0 router violations, 0 antenna nets, no open net at both levels | 086f6cb and cccecbc, sign-off |
| DRC (main rules, density), LVS | clean | 0 markers, 27 of 27 LVS items at both levels | 086f6cb and cccecbc, sign-off |
| Scan shift, BIST, four-state simulations on the final netlist | pass | pass | 086f6cb, `make own-checks` |

## Open items

- Func setup misses by 0.656 ns on 26 endpoints (TNS -3.20 ns) at the level and by 0.92 ns on 11 endpoints on the ECO database. The paths run from the packet engine's command decode through the register file's read mux into the response word (`runs/worst_paths.txt`). The fix stage repaired them on the routed database, but it estimated the nets that it changed from their placement, and the whole-die route after it gave the slack back. Commit 426e035 estimates those nets from a global route instead. A trial of it on the same routed database read -0.41 ns with the flow's extraction at the sign-off corners, which is still a miss, and sign-off has not run on it. Three attempts are on record (the fix stage of commit e47d031, the fix stage of 086f6cb and that trial).
- `clock_htree_0_0_branches/X` drives nine clock pins against the kit's fanout limit of 8. The clock tree stage gives the early branches above the H-tree taps one shared buffer and does not split it at nine.
- Slew on 10 pins and capacitance on 11 pins at the slow corner, on the fitter's trim register nets (22 and 15 pins on the ECO database).
- Release 1.0: `make signoff` from a clean checkout, then `signoff run signoff/kenema_eco.toml --release`, has not run, and the release notes are not written. The hand-off views were built from the ECO database with `make handoff HANDOFF_DB=...` on a copy of it.
- One mutant (31, bit 10 of the frame count stuck at 0) survives. It shows only after 1,024 frames of one band, about 53 ms of simulated time.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` and `make gds` (flow stages, each rebuilt only when the content of its inputs changes), `make fix` (the repair stage on the routed database, which the final views are taken from), `make model-test`, `make mutants`, `make coverage`, `make eco` and `make eco-signoff` (the drop ECO on the final database and its sign-off), `make handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list in `build/handoff/`), and `make signoff`. It rebuilds the level to GDS, runs `signoff run signoff/kenema.toml`, the own checks (`make own-checks`: scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop and the bad-input cases), then the ECO and its sign-off. The level took about 130 minutes from the netlist to GDS at commit 086f6cb, its sign-off 31 minutes, and the ECO 75 minutes before its sign-off; the whole target has not run end to end from a clean checkout.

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
