Release 1.4 level: one pass from an empty build folder
======================================================

A clean clone of commit 7b216b5 with no ``build/`` folder ran ``make signoff RECORD=--record`` on a 15-core machine from 17:00 UTC on 2026-12-26. Commit 7b216b5 differs from the release 1.4 commit 870647e only in documents, run records, the views generated from the release 1.4 build and one bench step (the power-up's reset status cause, now required to be 0x01), so its flow and its drop ECO are those of release 1.4. Nothing in the clone was edited by hand and no stage was taken from an earlier build.

Level
-----

Stage logs in ``build/flow/logs`` of the clone, times of their last write (UTC):

- Synthesis to global placement and scan: 17:00 to 17:04. Clock tree and its repairs: to 17:15. Global route: 17:22. Detailed route: 18:34.
- Fix, balance and the fix route's shift session: to 18:43. The fix route's func session: 18:43 to 20:26. Route ECO: 20:48. Clock ECO: 21:00. Final views: 21:01. Sealed and filled GDS: 21:05.

Each of the level's 21 databases (``floorplan.odb`` to ``final.odb``) and ``synth.v``, ``place.def``, ``final.def``, ``final.v`` and ``final_pg.v`` was compared by SHA-256 with the same file of the release 1.4 build (run record "Clock ECO on the repaired level"), whose stages up to the fix route came from the build of fbf70d0 and the rest from 867d7be and 870647e. All 26 are the same byte for byte, among them ``5_7_route_eco.odb`` (``93c4cc2b...``) and ``final.odb`` (``c74dd2cd...``). ``final.gds`` has the same size, and read record by record it differs only in the 510 date fields of its library and structure headers (a scratch script, not committed).

``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``, 21:05 to 22:18 UTC): **SIGNOFF PASS kenema: 30 passed; not applicable: frozen, rebuilt, levels, record**, with lock, goals and faults among the passed checks. Its figures are those of the release 1.4 level: func setup +0.544 ns (slow), hold +0.077 ns (fast, both modes), shift setup +19.649 ns, virus power 71.30 mW with 14.34 mW in the clock network, static drop 3.934 mV (VSS), cell area 883,903 um2, wire length 3.468 m, 0 router markers, DRC 3 of 3, LVS 27 of 27, gatesim 24 of 24, bench 17 of 17 with the stricter power-up step, mutants 90% and 85% in control, lines 99.4% and branches 99.0% covered. The record run wrote ``runs/signoff.csv`` and left it as committed, since no recorded figure moved.

Drop ECO and the checks after it
--------------------------------

The drop ECO started beside the level's sign-off at 21:05. Its placed database (``2_placed.odb``) and its shift session's database (``3_shift.odb``) are the same byte for byte as those of the release 1.4 ECO. At 22:20 UTC it was in its func session, about two hours from its own sign-off, and it was stopped there, as were the own checks and the ECO's checks that the pass runs after it. So this pass did not reach the end of ``make signoff``, and the one-pass build of the whole release stays open.
