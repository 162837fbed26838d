Antenna diodes at the SRAMs and the core rings 5.0 um apart: the level from an empty build folder
================================================================================================

Commit f91a02a puts a diode beside every SRAM input and every cell input that an SRAM output drives (``flow/macro_diodes.tcl``), sets the ``VDD`` and ``VSS`` core rings 5.0 um apart instead of 3.0 um, and adds two own checks that run the kit's decks on the GDS (``make kit-antenna``, ``make kit-tm2``, ``scripts/kit_rules.py``), with their bad inputs (``make kit-rule-cases``). It also runs the flow's routing stages on 12 threads instead of 8. This record is the level that the flow of f91a02a built from an empty build folder on a 15-core machine on 2026-12-27, and the checks run on it.

Why
---

The GDS of a clean-checkout build of commit a3cea2f (release 1.4's flow) was measured with the kit's antenna deck in a copy that counts a layer's metal as protected only where the metal up to that layer joins a diode, and with the kit's TopMetal2 table and its recommended rules. Neither result is the sign-off command's, which passed both databases, and neither was measured again here, since this machine holds no build of a3cea2f:

- level ``kenema``: three nets into SRAM pins over the ratio of 200, ``u_core.u_history_writer.u_history0.u_macro/A_BIST_ADDR[5]`` (245 on Metal4), ``A_BIST_ADDR[4]`` of the same macro (237 on Metal4) and ``u_core.u_power_accumulator.g_band[0].u_accumulator.u_macro/B_ADDR[0]`` (222 on Metal3);
- drop ECO ``kenema_eco``: ``u_core.u_fft_engine.u_fft_bank3.u_macro/A_BIST_ADDR[7]`` (261 on Metal3), ``u_core.u_fft_engine.u_fft_bank1.u_macro/A_BIST_ADDR[4]`` (259 on Metal4) and the history macro's ``A_BIST_ADDR[4]`` (238 on Metal4);
- both: two markers of the recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) at (1262.88, 362.00) and (1262.88, 2159.26), the middle of the gap between the two 10 um TopMetal2 rings along the core's south and north edges, which stood 3.0 um apart.

The SRAM abstracts give OpenROAD's antenna check the pin's gate area and the macro's own Metal2 only, so ``check_antennas`` read these nets as clean.

Level
-----

Stage logs in ``build/flow/logs``, times of their last write (UTC):

- Synthesis to the floorplan: 12:47 to 12:53 (the floorplan ran twice, since the ring spacing was set while synthesis ran; every stage after it ran once). Placement and scan: 12:58. Clock tree and its repairs: 13:10. Global route: 13:17. Detailed route: 14:17.
- Fix, balance and the fix route's shift session: to 14:26. The fix route's func session: 14:26 to 15:40. Route ECO: 15:52. Clock ECO: 16:00. Final views: 16:01. Sealed and filled GDS: 16:06.

Diodes at the SRAMs (stage logs): 1,872 before the first global route, 51 after that stage's repair, 158 in the fix route's shift round and 28 in its func round (for the hold buffers put in front of SRAM pins), and 2 in the route ECO stage, 2,111 in all. The router's own antenna rounds added 461 more on the routed wires. The final stage counts 0 macro pins without a diode within reach, and ``check_antennas`` reads 0 nets.

- Fix route, func session: one round, +0.247 ns setup and +0.044 ns hold on its fresh global route. Route ECO stage: +0.506 ns setup and +0.055 ns hold on its extracted wires, 0 router markers, 0 pins over a slew or capacitance limit. Clock ECO stage: the regions spread 0.566 ns, within the 0.60 ns target, so it took no stage out.

``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``, 16:06 to 17:10 UTC): **SIGNOFF PASS kenema: 30 passed; not applicable: frozen, rebuilt, levels, record**, with lock, goals and faults among the passed checks. Func setup +0.506 ns (slow), hold +0.055 ns (fast, both modes), shift setup +19.396 ns, virus power 71.26 mW with 14.40 mW in the clock network, static drop 3.882 mV (0.32%), cell area 894,082 um2 (utilization 52.04%), wire length 3.453 m, 0 router markers, antenna 1 of 1, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, bench 17 of 17, mutants 90% and 85% in control, lines 99.4% and branches 99.0% covered. Sign-off's ``clock_skew_ns`` reads 0.626 ns and ``port_skew_ns`` 0.507 ns, from the shift-mode test clock trees, as at release 1.4 (0.577 and about 0.47 ns on its level). The record run wrote the level's figures to ``runs/signoff.csv``; the ECO's rows there are still release 1.4's.

Against the release 1.4 level (+0.544 ns, +0.077 ns, 883,903 um2), func setup is 0.038 ns lower, hold 0.022 ns lower and the cell area 10,179 um2 larger, less than the 11,491 um2 of the 2,111 SRAM diodes at 5.44 um2 each; virus power and the drop are lower by 0.04 mW and 0.052 mV. The diodes, the moved rings and the router's thread count all changed between the two, and no run separates them. The layout picture is ``runs/layout_sram_diodes.png``.

Checks on the GDS
-----------------

Both on ``build/flow/final.gds``:

- ``make kit-tm2`` (16:07, under a minute): 0 markers of TM2.bR. The two rings now stand 5.0 um apart, ``VDD`` at y 348.5 to 358.5 um and ``VSS`` at 363.5 to 373.5 um along the south edge, and 2147.76 to 2157.76 and 2162.76 to 2172.76 um along the north edge.
- ``make kit-antenna`` (16:07 to 16:36): no gate over a ratio of 220 and no marker of another antenna rule, so the check passes. Six gates are at 200 or more, each pair two gates on the input of one standard cell, and they stand: ``hold20109`` (``sg13g2_dlygate4sd3_1``, 202.6 on Metal3), ``u_core.u_fft_engine.cell_638`` (``sg13g2_mux2_1``, 200.4 on Metal3) and ``u_core.u_frame_scheduler.cell_132`` (``sg13g2_inv_1``, 200.2 on Metal4). The cells were found by the gates' coordinates in ``final.odb`` with a scratch script, not committed. No gate inside an SRAM is listed.

The sign-off power sources in ``signoff/kenema.toml`` were read against the new grid with a scratch script: each of the twelve still lies on TopMetal2 of its own net (the ``VDD`` points at y = 350.5 and 2170.76 um on the moved outer ring, the rest on pad straps and mesh stripes).

``make own-checks`` was run by hand beside the sign-off run, with ``kit-tm2`` and ``kit-antenna`` taken out of its list since they had been run already on the same GDS, and ``ir-map`` taken out since it reads the sign-off run's drop files; ``make ir-map`` followed the sign-off run. All pass: assertions (12 bench runs), assertions-case, reset-entry, reset-entry-case, scan-shift (4 chains of 1,380, 1,381, 1,381 and 1,381 flops, 5,785 bits), bist-sim (9 memories), xprop, sim-cases, utilization (52.04%), clock-check (core_clk 2.746 / 0.414 ns insertion / skew at the slow corner, 1.213 / 0.204 ns at the fast), bist-ir (worst 3.61 mV on ``VDD`` in the history group), phys-cases, gds-cases, prove-scan, prove-scan-cases, kit-rule-cases (both bad GDS files fail their check on the expected message), ir-map.

Drop ECO
--------

``make eco`` started on the level at 16:07, beside the sign-off run and the own checks. Its placement step moved 119 clock buffers, at most 19.9 um. The shift session (to about 16:22) added 79 electrical and setup cells and 428 hold cells, and 26 diodes at SRAM pins for the new nets, and read +17.973 ns setup and +0.032 ns hold on its fresh global route. The func session's first round added 224 electrical and setup cells, 36 hold cells and 24 diodes at SRAM pins, and read +0.288 ns setup and +0.083 ns hold on its fresh global route, which ended its rounds. Its detailed route of the whole die had reached its second optimization pass (12,756 violations) at 17:12 UTC, when the run was stopped by its process group so that this work could land in the session. The drop ECO at this flow, its sign-off, its ``--release`` run and its own checks, ``make eco-kit-rules`` among them, were not run, and the release 1.4 ECO database keeps the faults listed under "Why".
