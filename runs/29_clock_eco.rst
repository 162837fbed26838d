Clock ECO on the repaired level
===============================

The repaired level (run record "Functional repairs of the release 1.3 RTL", flow at commit fbf70d0) passed sign-off, but the project's clock check read 0.617 ns of ``core_clk`` skew at the slow corner against the specification's 0.6 ns and the release goal of 0.5 ns. This record reads the cause, adds a clock ECO stage to the flow (commit 867d7be) and takes the level and its drop ECO through sign-off with it.

Cause
-----

Read in an OpenROAD session on the level's final database with the clock check's extraction, slow corner, sign-off derates (a scratch script, not committed):

- The latest sinks of the die are the 18 clock pins of the seven frame path macros, all below the frame path gate's main root (``clock_root_u_core_u_frame_gate_u_cell``, a 16x buffer at 1,152 / 1,701 um). That root drives seven leaf buffers, one beside each macro, over 0.608 pF of wire.
- The window table macro stands 1.4 mm from the root. Its leaf buffer (a 4x buffer at 492 / 960 um) takes its input at 2.627 ns with a slew of 0.477 ns, after 0.237 ns of wire, and itself takes 0.286 ns, so the macro's ``A_CLK`` and ``A_BIST_CLK`` come at 2.966 ns. The FFT bank 0 macro follows at 2.879 ns, the other macros at 2.70 to 2.76 ns, and the latest register of the die at 2.693 ns.
- Ahead of the gate stand three balance buffers of 4x: ``clock_delay19088`` from the tree stage (0.141 ns late) and ``clock_balance20217`` and ``clock_balance20218`` from the global route stage (0.111 and 0.113 ns). Both stages balanced the regions' mean arrival on placement estimates, which miss the long wires to the macros, so they delayed a region that the extracted route puts last.
- The clock balance stage, on the first detailed route's extraction, only adds delay to early regions, so it cannot move the latest sink. It read the die at 2.150 to 2.862 ns and put one stage ahead of 15 early regions (``build/flow/logs/5_5_balance.log``). The final route read 2.208 to 2.966 ns.

Clock ECO stage
---------------

``flow/clock_eco.tcl`` runs after the route ECO stage, on its extracted wires at the slow corner with the sign-off derates. A region whose latest sink is later than the die's earliest sink by more than 0.60 ns loses the balance stages right ahead of its root, nearest first, as long as each narrows the die's spread by at least 5 ps. The root's pin joins the net that fed the farthest stage taken out. The changed nets and the nets under the clock routing rule are routed again, with antenna rounds, and the stage stops on any router marker. The final stage takes its database.

A trial on the route ECO database of the repaired level (stage run by hand, output in a scratch folder) took out ``clock_balance20218`` and ``clock_balance20217`` and routed 96 nets (95 under the clock routing rule) with 0 markers. The project's clock check on its database read 0.408 ns at the slow corner (2.119 to 2.667 ns, credit 0.139 ns). Own STA sessions, one per mode and corner on the stage's extraction, read func setup +0.544 ns (slow) and hold +0.077 ns (fast) in both modes.

Build at 867d7be
----------------

A clean clone of commit 867d7be got a ``build/`` folder seeded with the ``build/flow`` and ``build/checks`` folders of the repaired level's build (run record "Functional repairs of the release 1.3 RTL"), whose final database was removed. The stages' stamps are taken from their inputs' content, so ``make signoff RECORD=--record``, started at 10:45 UTC on 2026-12-26, began at the clock ECO stage and rebuilt the final views, the GDS and the whole drop ECO.

- Clock ECO stage (10:45 to 10:59 UTC): the same choice as the trial, two stages out, 96 nets routed again, 0 router markers; on its own extraction ``earliest 2.119 ns, latest 2.667 ns, spread 0.548 ns after routing`` and WNS +0.544 ns. The final stage read 0 antenna nets, and the GDS was written at 11:07.
- ``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``, 11:08 to 12:22 UTC): **SIGNOFF PASS kenema: 30 passed; not applicable: frozen, rebuilt, levels, record**, lock among the passed checks. Func setup +0.544 ns (slow), hold +0.077 ns (fast, both modes), shift setup +19.649 ns, virus power 71.30 mW with 14.34 mW in the clock network, static drop 3.934 mV (0.33%, VSS), cell area 883,903 um2, 0 router markers, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, bench 17 of 17, mutants 27 of 30 and 17 of 20, lines 99.4% and branches 99.0% covered. Sign-off's ``clock_skew_ns`` reads 0.577 ns and its ``port_skew_ns`` 0.468 ns, both from shift mode.
- ``make own-checks`` (started by hand once the level's sign-off had ended, 12:23 to 12:54 UTC): all 16 passed. Clock check: ``core_clk`` insertion and skew 2.667 and 0.408 ns at the slow corner, 1.206 and 0.251 ns at the fast corner. The chain test shifted 5,785 bits through chains of 1,380, 1,381, 1,381 and 1,381 flops with none wrong, BIST passed on all nine memories, the four-state simulation passed, utilization is 51.72%, the IR map reads 3.93 mV (VSS) and 3.09 mV (VDD), and the worst BIST window drops 3.52 mV (VDD, history).
- Drop ECO, first build (11:08 to 13:04 UTC): the before run, straps, placement and the shift and func sessions ran (func: 76 cells resized, 69 setup and 16 hold cells, +0.400 ns of setup and +0.120 ns of hold on its fresh global route, 172 antenna diodes, 0 antenna nets). Its route ECO stage found two pins over a slew or capacitance limit on the extracted wires and stopped at the first buffer: ``[ERROR ODB-0440] Attempt to connect iterm place17691/X to a null net``. The level's route ECO had already made a buffer ``route_eco_drive_1`` with its net, and odb makes no second instance or net of a name that is taken. ``make signoff`` then went on to its own checks, which a watcher started by hand ended at once, since they had already run by hand; its ECO checks then started with no ECO database to read, and the pass was ended by hand at 13:06.
- Commit 870647e gives such a buffer the next free name and stops on a buffer that cannot be made. The stage's file changed, so ``make eco-signoff RECORD=--record``, started in the same clone at 13:07 UTC, ran the level's route ECO stage again first. It wrote the same database byte for byte (SHA-256 93c4cc2b...7bb5d, as before), so the clock ECO stage, the final views and the level's sign-off and own checks stand, and the drop ECO went on from its route ECO stage.
- Drop ECO, route ECO stage at 870647e (13:31 to 13:42 UTC): the two pins over a limit (the FIR line macro's ``A_BIST_ADDR[5]`` and the revolution timer's ``base_inc[59]`` flop output) got buffers ``route_eco_drive_2`` and ``route_eco_drive_3``, 99 nets were routed again (95 under the clock routing rule), 0 router markers were left, and the stage read setup +0.509 ns and hold +0.073 ns after routing. The GDS was written at 13:49.
- ``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``, 13:49 to 14:42 UTC): **SIGNOFF PASS kenema_eco: 30 passed; not applicable: rebuilt, levels, faults, record**, goals (8 of 8), frozen, equivalence, DRC (3 of 3), LVS (27 of 27), gatesim (24 of 24) and the bench among them.
- The ECO's checks, by hand in the same clone: ``make eco-cases eco-scan eco-tests eco-clocks`` (exit 0), then ``make eco-map``, ``make eco-targets eco-levels``, ``make power-breakdown-level``, ``make power-breakdown power-breakdown-cases`` and ``make power-breakdown-record`` (each exit 0). The chain test (5,785 bits), the four-state simulation and the BIST of all nine memories pass on ``eco.v``; the worst BIST window drops 2.17 mV on VSS and 1.49 mV on VDD (FFT banks). Every rail and hot spot meets its target (VSS-1 3.454 mV against 3.647 mV). The scan description finds 5,523 flops in chains of 1,380, 1,381, 1,381 and 1,381. ``runs/ir_eco_release_1_4.png``, ``runs/ir_map_release_1_4.png``, ``runs/clock_tree_levels.rst``, ``runs/power_breakdown.rst``, ``runs/worst_paths.txt`` (``scripts/worst_paths.py`` on ``build/eco/signoff/timing``), ``doc/scan_description.txt`` and the layout picture ``runs/layout.png`` (``flow/layout_image.py`` on ``build/eco/eco.def``) come from this build.
- ``make handoff`` (14:43 to 14:52 UTC, exit 0): the views of the ECO database; the Liberty models match the flat timing within 0.030 ns (slow), 0.023 ns (typical) and 0.018 ns (fast) on 33 pins, the slow model against the fast corner's flat timing fails as its case requires, and the pad list equals ``doc/pad_list.txt``. Its pin timing gives the integration notes' I/O table: ADC setup 5.49 ns at ``adc_data[1]`` (slow) against 6.0 ns.
- ``signoff run signoff/kenema_eco.toml --release -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds`` (``build/signoff/release``, 14:43 to 15:39 UTC, beside ``make handoff`` and the ECO's checks): **SIGNOFF PASS**, 31 checks passed, record and goals among them (not applicable: rebuilt, levels, faults).

Figures
-------

All figures are sign-off's, at the slow corner for setup and the typical corner for power and drop, except the clock rows, which are the project's clock check.

=========================================  ==================  ==================  ==================
Figure                                     Release 1.3 ECO     Level, 867d7be      ECO, 870647e
=========================================  ==================  ==================  ==================
func setup WNS, slow                       +0.539 ns           +0.544 ns           +0.509 ns
hold WNS, both modes, all corners          +0.028 ns (fast)    +0.077 ns (fast)    +0.073 ns (fast)
shift setup WNS, slow                      +19.36 ns           +19.65 ns           +19.66 ns
power over the virus window                69.92 mW            71.30 mW            71.48 mW
clock network                              13.53 mW            14.34 mW            14.36 mW
worst static drop, VSS                     3.409 mV            3.934 mV            3.454 mV
worst static drop, VDD                     2.710 mV            3.095 mV            2.779 mV
cell area                                  874,477 um2         883,903 um2         891,964 um2
wire length                                3.510 m             3.468 m             3.478 m
core_clk insertion / skew, slow            2.800 / 0.443 ns    2.667 / 0.408 ns    2.736 / 0.438 ns
core_clk insertion / skew, fast            1.273 / 0.238 ns    1.206 / 0.251 ns    1.206 / 0.215 ns
sign-off's clock_skew_ns                   0.633 ns            0.577 ns            0.593 ns
synthesized cells                          54,551              54,889              54,889
=========================================  ==================  ==================  ==================

The ECO's drop meets its goal of 3.48 mV by 0.026 mV. Its worst setup path runs from ``adc_data[1]`` into the ADC capture register (+0.509 ns), the input whose shift-mode hold delay chain the open items name.
