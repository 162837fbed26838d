# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

![Placed design](runs/placement.png)

The design is **not signed off**. It is placed with its pads, macros and scan chains; the clock tree, routing, GDS and the full `signoff run` are the next work, and no gate-level simulation has run yet.

## Targets and measured results

| Target | Limit | Measured | Commit and run |
|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | e407925, same run (`bench_frame_cycles`) |
| Bench runs on the RTL | all pass | 12 of 12 | e407925, `bash .ci/run` on a clean clone (`make function`) |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 (86.7%), 14 of 20 (70%) | e407925, same run |
| RTL coverage | 90% of lines and branches | 99.4% lines, 98.9% branches | e407925, same run |
| Logic cells at the chosen N_BANDS | nearest 32,000 over 2 to 4 bands | 53,072 at 2 bands (about 64,000 at 3 with this mapping) | 07ab48a, `make flow-ci`, runs/04 |
| Utilization (outline sizing, with tree and hold allowance) | 53% | 53.0% (0.496 placed before the tree) | 07ab48a, runs/04 |
| func setup WNS, slow corner, placed | within 5% of 8.695 ns (-0.43 ns) | -0.16 ns | 07ab48a, runs/04 |
| shift setup WNS, slow corner, placed | met | +19.96 ns | 07ab48a, runs/04 |
| Hold, placed | met after hold repair | -0.54 ns (SRAM inputs, before repair) | 07ab48a, runs/04 |
| Clock insertion delay | 3.5 ns | not measured yet | |
| Clock skew | 0.6 ns | not measured yet | |
| Static IR drop, virus | 1.6% of 1.2 V | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Open items

- Clock tree, hold repair, routing, antenna repair, fill, GDS with seal ring and metal fill, and the full sign-off run have not been run.
- Static IR drop, power, DRC, LVS, equivalence, crossings and gate-level simulation are therefore unmeasured.
- Design review of the two-band change (doc/design_review.rst): R3-1 (host column density), R3-3 (macro hold across clock branches), R3-4 (shared multiplier select, -0.16 ns at placement), R3-5 (virus power estimate) and R3-6 (east pad order) are open.
- Ten mutants survive, most of them in paths that the pins cannot reach (BIST failure compare, counters past 1,024 frames); the bench cannot inject a memory fault, so BIST failure reporting is not exercised.
- The RTL is not frozen yet.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (flow stages, each rebuilt only when the content of its inputs changes), `make model-test`, `make mutants`, `make coverage` and `make signoff` (every check).

## Tools

The project needs the `signoff` command, which is the project's sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kenema` is the pad-ring top, `kenema_core` the core |
| `tb/` | self-checking bench `kenema_tb` and its data in `tb/vectors/` |
| `model/` | bit-exact reference model, packet codec, vector generator and their tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD and Yosys stages, floorplan, pad, macro and scan scripts, the floorplan check |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review and verification notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's own checks must reject |
