# Kenema-SSP

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. It takes a 14-bit, 100 MSPS ADC stream, mixes it into two harmonic bands (N_BANDS = 2, chosen by measured cell count), decimates each to 781.25 kSPS complex, windows it, runs a 512-point FFT every 128 samples and integrates the power spectrum in two-port SRAM. A fitter finds the two betatron sidebands of each band, reports the tune and trims the band's NCO. Configuration, spectrum readout and memory BIST run over a byte-wide host link with framed packets.

The RTL at this commit carries nine functional repairs made after release 1.3: a power pass met by a gap writes every bin, a frame holds exactly the window that FRAME_END names, REV_CONFIG, LOOP_GAINS and HARMONIC are taken once per window, fit or sequence, the reset status keeps the core reset's cause across a link reset, and the ADC and link resets reach core logic only through synchronizers (design review, section "Review of the release 1.3 RTL"; run record "Functional repairs of the release 1.3 RTL"). The layout was built again for them. A clock ECO stage, new in the flow, takes out the balance stages that had left the frame path's macros latest of the die, which brought the level's core_clk skew from 0.617 ns, over the 0.6 ns limit, to 0.408 ns (run record "Clock ECO on the repaired level"). Release 1.4 is the drop ECO database `kenema_eco` of commit 870647e: the level and the ECO database each ended in `SIGNOFF PASS` with 30 checks passed, and the ECO database's `--release` run after it ended in `SIGNOFF PASS` with 31 checks passed. All 16 own checks pass on the level, and the chain test, the four-state simulation and the memory BIST pass on the ECO netlist. Release 1.3 (commit 4c1d60c) is the release before it. Commits after 870647e change only documents, run records, generated views and one bench step, and a pass from an empty build folder at 7b216b5 built the same level byte for byte and signed it off (run record "Release 1.4 level: one pass from an empty build folder"). Both release 1.4 databases break the kit's antenna rule at SRAM pins and its recommended rule TM2.bR between the core rings, which the sign-off command does not report (see "Known issues"). Commit f91a02a puts a diode beside every SRAM input and every cell input that an SRAM output drives, sets the core rings 5.0 um apart, and checks both rules on the GDS (`make kit-antenna`, `make kit-tm2`). The level that its flow built from an empty build folder ended in `SIGNOFF PASS` with 30 checks passed and passes both rules and every own check; its drop ECO was not finished, so release 1.4 stays the release (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart").

![Routed layout with pads, seal ring and fill](runs/layout.png)

## Targets and measured results

The release 1.3 column comes from one clean checkout of commit 4c1d60c and one `make signoff RECORD=--record` pass: the level and the drop ECO database `kenema_eco` each ended in `SIGNOFF PASS`, and the ECO database's `--release` run after it ended in `SIGNOFF PASS` with 31 checks passed. The release 1.4 column comes from a clean clone of commit 867d7be whose build folder was seeded with the stages of the repaired level's build (flow at fbf70d0, which differs from 867d7be in the flow only by the clock ECO stage). Its `make signoff RECORD=--record` rebuilt the level from the clock ECO stage on and signed it off; its drop ECO stopped in the route ECO stage on a buffer name, which commit 870647e mends, and `make eco-signoff RECORD=--record` at 870647e then built the level's route ECO stage again byte for byte, finished the ECO and signed it off. The own checks and the ECO's checks were run by hand in the same clone (run record "Clock ECO on the repaired level"). The column "Level at f91a02a" comes from one build of the flow of commit f91a02a from an empty build folder, which puts a diode beside every SRAM pin and sets the core rings 5.0 um apart: its level ended in `SIGNOFF PASS` with 30 checks passed, and its own checks were run by hand on it; its drop ECO was not finished, so that column has level figures only (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart"). The goals are in `signoff/kenema.toml` and `signoff/kenema_eco.toml`.

| Target | Limit or goal | Release 1.3 | Release 1.4 | Level at f91a02a | Source in the builds |
|---|---|---|---|---|---|
| Longest frame, workload run | 4,000 core cycles | 3,417 | 3,417 | 3,417 | sign-off (`bench_frame_cycles`) |
| Bench on the RTL and both netlists | all pass | 17 bench items, 24 gatesim items pass | 17 bench items, 24 gatesim items pass on both databases | 17 bench items, 24 gatesim items pass | sign-off |
| RTL assertions, every bench run | all pass | 12 of 12 runs; both planted faults fail | 12 of 12 runs; both planted faults fail | 12 of 12 runs; both planted faults fail | `make assertions`, `make assertions-case` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off |
| RTL coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.4% of lines, 99.0% of branches | 99.4% of lines, 99.0% of branches | sign-off |
| Synthesized cells | under 55,325, by unit | 54,551 (specification, section "Mapping in the flow") | 54,889 | 54,889 | synthesis (`synth_cells`) |
| Die | 2,526 um square | 2,526 um (6,380,676 um2) | 2,526 um | 2,526 um | goal `die_area_um2` |
| Utilization, project's script | reported | 51.21% in the outline fixed at RTL freeze | 51.72% | 52.04% | `make utilization` on the level |
| func setup WNS, slow | at least +0.43 ns | ECO +0.539 ns, level +0.614 ns | ECO +0.509 ns, level +0.544 ns | level +0.506 ns | sign-off |
| Hold WNS, both modes, every corner | 0 | ECO +0.028 ns, level +0.054 ns (fast) | ECO +0.073 ns, level +0.077 ns (fast) | level +0.055 ns (fast) | sign-off |
| shift setup WNS, slow | 0 | ECO +19.36 ns, level +19.64 ns | ECO +19.66 ns, level +19.65 ns | level +19.40 ns | sign-off |
| Slew, capacitance, fanout | none over | 0 on both | 0 on both | 0 | sign-off |
| core_clk insertion / skew, slow | 3.2 / 0.5 ns | ECO 2.800 / 0.443 ns, level 2.701 / 0.395 ns | ECO 2.736 / 0.438 ns, level 2.667 / 0.408 ns | level 2.746 / 0.414 ns | `make eco-clocks`, `make clock-check` |
| core_clk insertion / skew, fast | 3.5 / 0.6 ns | ECO 1.273 / 0.238 ns, level 1.158 / 0.177 ns | ECO 1.206 / 0.215 ns, level 1.206 / 0.251 ns | level 1.213 / 0.204 ns | same |
| Virus power, typical | at most 88.0 mW | ECO 69.9 mW, level 69.8 mW | ECO 71.5 mW, level 71.3 mW | level 71.3 mW | sign-off |
| Clock network power, typical | at most 27 mW | ECO 13.5 mW, level 13.5 mW | ECO 14.4 mW, level 14.3 mW | level 14.4 mW | sign-off (`clock_power_mw`) |
| Static drop at virus power, VSS | ECO goal 3.48 mV; 1.6% of 1.2 V | ECO 3.409 mV (0.284%), level 3.885 mV | ECO 3.454 mV (0.288%), level 3.934 mV (0.33%) | level 3.882 mV (0.32%) | sign-off |
| Static drop at 1.25 times virus power | 2% | ECO 0.355% (4.26 mV, linear) | ECO 0.360% (4.32 mV, linear) | level 0.40% (4.85 mV, linear) | from the above |
| Static drop in each BIST group | 1.6% | ECO 2.14 mV (VSS, FFT banks), level 5.88 mV (VDD, history) | ECO 2.17 mV (VSS, FFT banks), level 3.52 mV (VDD, history) | level 3.61 mV (VDD, history) | `make eco-tests`, `make bist-ir` |
| Routing, antennas, DRC, LVS | clean | 0 router markers, 0 antenna nets, DRC clean, 27 of 27 LVS items on both | 0 router markers, 0 antenna nets, DRC clean, 27 of 27 LVS items on both | 0 router markers, 0 antenna nets, DRC clean, 27 of 27 LVS items | sign-off |
| Scan shift, BIST, four-state simulation on the final netlist | pass | chain test (5,710 bits), four-state simulation and BIST of all nine memories pass on the ECO netlist and on the level's | chain test (5,785 bits), four-state simulation and BIST of all nine memories pass on the ECO netlist and on the level's | chain test (5,785 bits), four-state simulation and BIST of all nine memories pass on the level's netlist | `make eco-tests`, `make own-checks` |
| Kit antenna rule, counted from the metal that joins a diode | no gate over 220 (rule 200) | not measured | 3 nets over on each database, measured on a build of a3cea2f (same flow): see "Known issues" | no gate over 220; 6 gates of 3 cells at 200.2 to 202.6 | `make kit-antenna` (GDS) |
| Kit's recommended rule TM2.bR | no marker | not measured | 2 markers on each database, measured on the same build: see "Known issues" | 0 markers | `make kit-tm2` (GDS) |

The power breakdown by group, unit and clock level of both databases is in `runs/power_breakdown.rst`, from the release 1.4 build (`make power-breakdown-record`), and that of release 1.2 in `runs/power_breakdown_release_1_2.rst`. The history of each release is in the release notes, and every run that decided something has its record in `runs/`.

## Known issues

These break the kit's rules, and the sign-off command does not report them. The release 1.4 figures were measured on the GDS of a build of commit a3cea2f from a clean checkout, whose flow and drop ECO are those of release 1.4, with the kit's antenna deck in the copy that counts each layer from the metal that joins a diode (as `make kit-antenna` runs it) and with the kit's TopMetal2 table; they were not measured again here, since this machine holds no build of release 1.4.

- `kenema_eco:antenna` (release 1.4 ECO database): on 3 nets, metal area summed up the layers over gate area is above the technology LEF's limit of 200: `u_core.u_fft_engine.u_fft_bank3.u_macro/A_BIST_ADDR[7]` (net `net19199`) 261 on Metal3, `u_core.u_fft_engine.u_fft_bank1.u_macro/A_BIST_ADDR[4]` (`net20790`) 259 on Metal4, `u_core.u_history_writer.u_history0.u_macro/A_BIST_ADDR[4]` (`net17708`) 238 on Metal4.
- `kenema:antenna` (release 1.4 level): on 3 nets: `u_core.u_history_writer.u_history0.u_macro/A_BIST_ADDR[5]` (`net17697`) 245 on Metal4, `A_BIST_ADDR[4]` of the same macro (`net17708`) 237 on Metal4, `u_core.u_power_accumulator.g_band[0].u_accumulator.u_macro/B_ADDR[0]` (`net16076`) 222 on Metal3.
- `kenema:drc:rule/TM2.bR` and `kenema_eco:drc:rule/TM2.bR` (release 1.4, both databases): 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1262.88, 362.00) and (1262.88, 2159.26) in `kenema`, the gap between the two 10 um TopMetal2 core rings, which stood 3.0 um apart.

The level of commit f91a02a has none of these: `make kit-antenna` reads no gate over a ratio of 220 (six gates of three standard cells at 200.2 to 202.6, which stand), and `make kit-tm2` reads no marker of TM2.bR. Its drop ECO was not finished, so the ECO database of this flow has not been measured, and the release 1.4 ECO database keeps the faults above.

## Open items

- `make kit-tm2` passes two wide TopMetal2 lines closer than 5.0 um to each other, since the kit's deck reported no marker for two 10 um lines 3 um apart when tried by hand (verification, section "Own checks on the final netlist and layout"); the core rings' gap was read off the floorplan database with a scratch script.
- The drop ECO on the level of f91a02a, its sign-off, the ECO's own checks and `make kit-antenna` and `make kit-tm2` on its GDS. Its shift session and its func session's repair ran, with 26 and 24 diodes added at SRAM pins for new hold and setup cells; the run was stopped in the func session's detailed route at its second optimization pass (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart").
- The bench step for the frame load against a history write (review row R5-2) reaches its case through measured constants, so an RTL change that moves the engine's timing by a cycle can leave it passing without its case. The R5-5 step samples about 10 of the 23 core-cycle positions of the end of BIST, the mutant-101 step cannot tell whether its restart landed before the power pass ended, and `make reset-entry` stops at flops (run record "Functional repairs of the release 1.3 RTL").
- A `make signoff` in one pass at one commit from an empty build folder. At 4c1d60c the pass failed two ECO checks, on faults in the checks that commit deffcb9 mends. The repaired level's build took later bench, check and document commits into its clone while its flow ran, and the build at 867d7be started from that build's stages. At 7b216b5 a pass from an empty build folder built the level to GDS in 245 minutes, every database the same byte for byte as release 1.4's, and its sign-off ended in `SIGNOFF PASS` with 30 checks; the pass was stopped in the drop ECO's func session, so the ECO, its sign-off, the own checks and the ECO's checks of that pass did not run (run record "Release 1.4 level: one pass from an empty build folder"). At f91a02a the flow built the level from an empty build folder to the GDS in 199 minutes, with the routing stages on 12 threads, but its sign-off, own checks and drop ECO were started by hand rather than by `make signoff`, and the ECO was stopped (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart").
- Sign-off's `clock_skew_ns` reads 0.593 ns on the release 1.4 ECO database, 0.577 ns on its level and 0.626 ns on the level of f91a02a. It is the widest spread of any clock in any mode, and comes from shift mode, where the ADC and host trees reach their flops up to 0.47 ns before the core tree's mean (sign-off's `port_skew_ns` on the level), because the test clock muxes' feed is balanced before routing only; on the level of f91a02a `port_skew_ns` is 0.507 ns. The release skew goal is held on `core_clk` by the project's clock check.
- The flow's shift-mode view of the ADC data inputs is about 0.45 ns more pessimistic than sign-off's, so their hold delay chains are longer than hold needs. The release 1.4 ECO's worst func setup path is `adc_data[1]` into the ADC capture register, at +0.509 ns against the 0.43 ns goal, and the chains leave such paths sensitive to the route (on the first release 1.3 build the ECO's reroute took `adc_data[2]` to +0.416 ns; run record "Release 1.3 build: one pass from a clean checkout").
- The taps carry what lies nearest them rather than equal loads, and the frame path's macros hang from a row node two stages above the taps (release notes, release 1.3).
- The ADC data setup at the pins is 5.49 ns (slow corner, `adc_data[1]`) against a limit of 6.0 ns (integration notes, section "I/O timing at the pins").
- One mutant (32 in the present draw, bit 10 of the frame count stuck at 0) shows only after 1,024 frames of one band, about 53 ms of simulated time, and five more change nothing that the pins show (verification, section "Mutants").
- The simulation cases ran on the level's netlist only.
- The clock ECO stage's marker report prints under the route ECO stage's prefix (`route eco: 0 router markers`), since both share `flow/markers.tcl`.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the reference model's tests, `signoff run signoff/kenema.toml --only lock,design,bench`, the flow from synthesis through global placement with the floorplan check, and `signoff run --early` on the placed database.

The flow stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make fix`, `make final` and `make gds`, and each is rebuilt only when the content of its inputs changes. `make fix` runs the repair stages on the routed database (the fix, the clock balance, the fix route in shift and func sessions, the route ECO and the clock ECO), and the final views are taken from it. `make eco` and `make eco-signoff` build the drop ECO on the final database and sign it off. `make handoff` writes GDS, LEF, Liberty and SPEF per corner, netlists, SDC and the pad list to `build/handoff/`. Other targets are `make model-test`, `make mutants` and `make coverage`.

`make signoff` rebuilds the level to GDS and runs `signoff run signoff/kenema.toml` beside the ECO. It then runs the own checks (`make own-checks`: the RTL assertions, the check that `adc_rst_n` and `host_rst_n` reach core logic only through synchronizers (`make reset-entry`), scan shift, BIST and four-state simulations on the final netlist, utilization, clock insertion and skew, the IR map, the BIST IR drop, the bad-input cases, and the kit's TopMetal2 rule TM2.bR and antenna rule on the GDS with their bad inputs (`make kit-tm2`, `make kit-rule-cases`, `make kit-antenna`, the last about half an hour)), the ECO's maps, bad inputs and scan description, the kit's two rules on the ECO's GDS (`make eco-kit-rules`), `make eco-tests` (the chain test, the four-state simulation and the memory BIST with each group's drop on the ECO netlist), `make eco-targets`, and last the power breakdown of both databases by group, unit and clock level (`make power-breakdown`, `make power-breakdown-level`) with its bad inputs. With `RECORD=--record` it also writes both sign-off runs' figures to `runs/signoff.csv`. A clean checkout of 4c1d60c ran `make signoff RECORD=--record` in one pass in 293 minutes on a 15-core machine (run record "Release 1.3 build: one pass from a clean checkout"). The release 1.4 build ran it in a clone seeded with an earlier build's stages, and its drop ECO was finished with `make eco-signoff RECORD=--record` after a fix to the route ECO stage (run record "Clock ECO on the repaired level").

The IR maps before and after the ECO, on one scale, are `runs/ir_eco_release_1_4.png` (`make eco-map`), and the level's own map is `runs/ir_map_release_1_4.png` (`make ir-map`). The layout picture is the release 1.4 ECO database.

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
