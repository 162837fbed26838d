Release 1.2 build: the drop ECO on the route ECO's level, with a route ECO of its own
=====================================================================================

The checkout of the route ECO build (run record "Route ECO: the level's last hold miss repaired on the routed database") was fast-forwarded to main on 2026-12-24 and ran ``make signoff RECORD=--record`` three times, at the commits below. Every stage whose inputs were unchanged was kept by its content stamp: synthesis to the fix stage from the third release build, the clock balance and the fix route's shift session from the fifth, and the fix route's func session from the route ECO build. Each time the level's route ECO stage ran again, since ``flow/route_eco.tcl`` had changed, and each time its database came out byte for byte the same as the route ECO build's (MD5 ``c1ec0d29...``), so the final views and the sealed GDS were not rebuilt.

The stray file of the route ECO stage
-------------------------------------

- 0e513ed took ``-congestion_report_file`` off the stage's incremental route. The stage (18:07 to 18:13 UTC) still wrote the file with an unprintable name (a newline) in the working folder, 6,143 bytes, the same size as its first global route's report.
- The cause, read in OpenROAD's source: the global router keeps the report's file name as a pointer to the string of the last ``global_route`` call, which is gone once that call returns, and the incremental route that follows writes through it.
- e697f21 sets the name from a global variable before ``global_route -start_incremental``. A run of the stage on the level's database, stopped after its incremental route, wrote ``congestion_route_eco_incremental.rpt`` (33 spots, all on nets under the clock routing rule) and no stray file. The builds at 6630215, e7729df and d3b2b72 left no stray file in the checkout.

First ECO on this level: one capacitance miss
---------------------------------------------

``make signoff RECORD=--record`` at 0e513ed (from 18:07 UTC) built the drop ECO on the route ECO's level for the first time.

- Before map: VSS 5.31 mV, VDD 4.18 mV at virus power. The hot spot step named 5 VDD and 7 VSS spots.
- Straps: 64 TopMetal1 and 22 TopMetal2 straps, 3,197 via stacks and 1,778 TopVia2 cuts. 245 clock buffers moved by at most 28.3 um. 6,067 signal nets under the straps had to be routed again.
- Shift session: 40 setup and electrical cells and 500 hold cells, hold +0.028 ns on its fresh global route. Func session: 30 cells resized, 31 setup and 24 hold cells, +0.290 ns of setup and +0.101 ns of hold on its global route, then 167 antenna diodes and 0 antenna nets after its detailed route.
- ``signoff run signoff/kenema_eco.toml --record`` (``build/eco/signoff``): ``SIGNOFF FAIL``, 29 checks passed, electrical failed on one pin. The FIR delay line macro's ``A_DOUT[0]`` drove 72.88 fF at the slow corner and 65.69 fF at the typical corner, against 64 fF, in both modes.
- The rest of that run: setup +0.575 ns, hold +0.053 ns, power 98.26 mW, and the drop goal passed.
- Cause, read from the two SPEF files: the net runs 230 um on Metal5 from the macro's south edge to a 4x buffer on the same track pattern in both databases. On the level it has 33.4 fF of wire capacitance, 11.7 fF of it coupling to one neighbour. On the ECO's route it has 61.8 fF, of which 25.9 fF is coupling to each of two other nets' wires running beside it.
- The func session repairs capacitance on its global route to a 40% margin, which the net met. ``repair_design`` sizes buffers by its own wire estimate, so it would have left the net alone on the extracted wires too.
- The same make run's level sign-off (``build/signoff/full``, 18:13 to 18:51 UTC) ended in ``SIGNOFF PASS`` (30 checks passed). The 14 own checks, run by ``make own-checks`` in that pass, all passed. The run was stopped during ``make eco-tests``, once the ECO's electrical miss was known.

The route ECO stage in the drop ECO
-----------------------------------

6630215 runs the flow's route ECO stage (``flow/route_eco.tcl``) on the ECO's func session, before the ECO's views:

- The func session's views are kept as ``4_func``. The new stage writes ``5_route_eco.odb``, and ``eco/views.tcl`` writes ``eco.odb``, the DEF, both netlists and the extracted SPEF from it, with the kit's layer resistances as the func session did. The stamps of the straps, shift and func sessions are unchanged, so those sessions were not run again; their outputs were renamed by hand in the checkout, as the new recipe renames them.
- The stage gained a step for pins over their slew or capacitance limit on the extracted wires. It reads OpenSTA's violator report, leaves out the pad pins that face the board, puts a 4x buffer after the driver of each remaining net at the driver's pin, and routes the changed nets again. After its own extraction it stops if any pin is still over.
- On the level's database the step found no pin over (28 pad pin entries left out) at each of the three commits, and the stage's database stayed the same. On the ECO's func session it found the one pin above, ``A_DOUT[0]``, which shows the step catching a real miss. The stop after routing reads the same report, but it has not yet been run on a database that still has a pin over its limit.

Two versions failed in OpenROAD before the third ran through:

- 6630215 used ``insert_buffer``. It crashed with signal 11 in ``dbBlock::makeNewInstName`` when no buffer name was given. With ``-buffer_name`` (tried by hand on the same database) it crashed with signal 8 in the detailed placer's position check, since the session has no placement grid yet.
- e7729df makes the buffer and its net in the database. ``repair_timing -hold``, which ran after it, then stopped with ``EST-0104 inconsistent parasitics state``.
- d3b2b72 puts the buffers in after the hold repair.

The ECO's route ECO (d3b2b72, 21:14 to 21:24 UTC, with the level's stage run just before):

- Before repair, on the func session's extraction: +0.58 ns setup, +0.05 ns hold, and no hold endpoint under the 0.05 ns margin.
- One buffer, ``route_eco_drive_1`` (``sg13g2_buf_4``), legalized 45 um south of the macro pin, outside the macro's halo. 334 nets were routed again, 332 of them under the clock routing rule.
- The detailed route ended with one marker: Metal4 spacing between the history macro and the H-tree net ``clock_htree_2_0_net``, under the clock routing rule. Sign-off's routing check holds such nets to the LEF's spacing and passed. The stage does not stop on router markers (below).
- 0 antenna nets. On its own extraction: +0.577 ns setup, +0.049 ns hold, no pin over a limit.

Sign-off of this build (d3b2b72)
--------------------------------

``make signoff RECORD=--record`` from 21:14 UTC:

- Level (``build/signoff/full``, ``-j 4``, 21:14 to about 22:00 UTC): **SIGNOFF PASS**, 30 checks passed (not applicable: frozen, rebuilt, levels, record). Its figures are the route ECO build's, to the last digit.
- ECO (``build/eco/signoff``, ``-j 4``, 21:30 to 22:09 UTC): **SIGNOFF PASS**, 30 checks passed (not applicable: rebuilt, levels, faults, record), with electrical 19 of 19.
- ``signoff run signoff/kenema_eco.toml --release -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds`` (``build/signoff/release``, 22:09 to 22:50 UTC, after the record run): **SIGNOFF PASS**, 31 checks passed, record and goals among them (not applicable: rebuilt, levels, faults).

=========================================  ==========================  ==========================  ==========================
Figure                                     Level (d3b2b72)             ECO, release 1.1 (9f14c91)  ECO, release 1.2 (d3b2b72)
=========================================  ==========================  ==========================  ==========================
func setup WNS, slow corner                +0.587 ns                   +0.565 ns                   +0.577 ns
hold WNS, both modes, all corners          +0.057 ns (shift, fast)     +0.049 ns (shift, fast)     +0.049 ns (shift, fast)
shift setup WNS, registers / scan_out      +22.23 / +19.24 ns          +21.91 / +19.25 ns          +21.99 / +19.35 ns
slew, capacitance pins over                0, 0                        0, 0                        0, 0
worst drop, VSS / VDD                      5.31 / 4.18 mV              4.610 / 3.61 mV             4.616 / 3.61 mV
power over the virus window, typical       98.0 mW                     98.3 mW                     98.26 mW
cell area                                  929,161 um2                 940,222 um2                 939,275 um2
utilization (sign-off's figure)            53.17%                      53.53%                      53.50%
=========================================  ==========================  ==========================  ==========================

The ECO's worst hold path starts at the window loader's ``oldest[0]`` and ends at the history macro's ``A_ADDR[1]`` (+0.049 ns at the fast corner, in both modes). Its worst setup path is the history macro's ``A_DOUT[57]`` into ``band_word[57]``. Its worst drop lies at a leaf clock buffer at (703, 1882) um, in the north-west quarter, as before the ECO.

The rest of the same ``make signoff`` pass, and the release steps run by hand in the checkout:

- ``make own-checks`` (22:09 to 22:33 UTC): all 14 passed. Utilization 53.17%. Clock check 3.202 / 0.564 ns slow, 1.418 / 0.292 ns fast. BIST drop worst 7.00 mV VSS and 4.70 mV VDD.
- ``make eco-map eco-cases eco-scan eco-tests`` (22:26 to 22:46 UTC): all passed, and ``make signoff`` exited 0.
  - Map: VSS 5.314 mV before the ECO and 4.616 mV after; VDD 4.181 and 3.613 mV.
  - Bad inputs: the whole-run power average and the narrow Via1 cut were rejected, as their cases require.
  - Chain test: all four chains shift through ``eco.v`` (5,710 bits checked). The four-state simulation of ``eco.v`` passes.
  - Memory BIST: all nine memories pass on ``eco.v``. Worst drop by BIST group, VSS: FFT banks 3.04 mV, FIR, window and accumulators 2.96 mV, history 2.46 mV.
- ``make eco-clocks`` (22:09 to 22:18 UTC): both databases pass at both corners. ECO database: insertion 3.203 ns and skew 0.491 ns at the slow corner, 1.421 / 0.261 ns at the fast corner. Level: as above.
- ``make -o build/eco/eco.odb handoff`` (22:10 to 22:16 UTC, into an emptied ``build/handoff``): every view built, and the checks passed.
  - The Liberty models, one corner a session, match the flat timing within 0.028 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins. The slow model fails against the fast corner's timing, and the swapped pad list fails, as their cases require.
  - Pin timing, worst over the bus and the three corners: ``adc_data`` setup 5.37 ns (slow, limit 6.0 ns) and hold -1.11 ns (fast, limit 1.0 ns). Host input setup 7.91 ns (slow, limit 11.0 ns) and hold -1.21 ns (fast, limit 2.0 ns). Host output clock-to-out 7.27 ns at most (slow, limit 12.0 ns) and 2.15 ns at least (fast, limit 0 ns).
  - ``-o`` kept that make from evaluating the flow's stamps while ``make signoff`` ran in the same checkout.
- ``make eco-levels`` gives the drop by level of the grid with the project's own solver, typical corner. VSS: 5.67 mV before (ring 3.73, TopMetal mesh 1.16, Metal5, stacks and rails 0.78 mV), 4.99 mV after (3.60, 0.88, 0.51 mV). VDD: 4.52 mV before, 3.91 mV after.
- ``make eco-targets`` fails, as in the fifth build. The worst drop of each rail meets its target (VSS 4.616 against 4.926 mV, VDD 3.613 against 3.778 mV), but 6 of the 12 named hot spots stay above theirs, by up to 0.17 mV: VDD-4, VDD-5 and VSS-4 to VSS-7.
- Pictures and texts from this build: ``runs/layout.png`` is the ECO database, drawn by ``flow/layout_image.py`` from its DEF with the command of the flow's picture stage. ``runs/ir_eco_release.png`` is the map of ``make eco-map``, and ``runs/ir_map_release.png`` the level's map of ``make ir-map``. ``doc/scan_description.txt`` is the output of ``make eco-scan``. ``runs/signoff.csv`` holds both ``--record`` runs' figures; the level's rows are unchanged.

Clean checkout
--------------

A clean clone of e697f21, with an empty ``build/``, started ``make signoff RECORD=--record`` at 18:34 UTC beside this build. It ran at a lower priority. When its fix route's func session ended (21:37 UTC), that make was stopped, the clone was fast-forwarded to d3b2b72, and ``make signoff RECORD=--record`` was started again in the same folder. The stages already built were kept by their stamps, since none of their inputs had changed. That clone's fix route ended byte for byte the same as the release build's, and so did its route ECO and final database (``c1ec0d29...``). Its level sign-off, from ``make signoff`` (started after its GDS, about 21:52 UTC, ended 22:38 UTC), ended in **SIGNOFF PASS** (30 checks passed), with the same figures as above. So the level, from synthesis to its sign-off, has now been built from an empty folder at this commit. The clone's drop ECO then came out byte for byte the same as the release build's through its shift session, its func session (23:18 UTC) and its route ECO stage (23:28 UTC, ``87dd8114...``). Its ECO views, GDS, ECO sign-off, own checks and ECO checks had not run when this record was written.

What this leaves
----------------

- The route ECO stage does not stop on markers that the detailed route leaves. On the ECO it left one, a spacing under the clock routing rule, which sign-off's routing check, held to the LEF's spacing, passed.
- ``make signoff`` has not yet ended from an empty folder. The clean clone above had built and signed off the level, and had built the ECO through its route ECO stage, each byte for byte the same as this build. Its ECO sign-off, own checks and ECO checks remain.
- ``make eco-targets`` fails on 6 of 12 named hot spots, by up to 0.17 mV; the drop goal is met.
