Clean checkout: make signoff from an empty build folder
=======================================================

A clone of main at e697f21 started ``make signoff RECORD=--record`` on 2026-12-24 at 18:34 UTC with an empty ``build/``, at a lower priority (``nice -n 10``), beside the release 1.2 build (run record "Release 1.2 build: the drop ECO on the route ECO's level, with a route ECO of its own"). Between its passes the clone was fast-forwarded in the same folder, and ``make signoff RECORD=--record`` was started again there. Each pass kept the stages whose inputs had the same content, by their stamps, and rebuilt the rest. No stage output was copied into the folder from another checkout.

=============================  ==========================  =================================================================================================
Pass                           Commit                      What it built
=============================  ==========================  =================================================================================================
1 (18:34 to 21:37 UTC)         e697f21                     synthesis to the fix route's func session; stopped there to take the next commit
2 (21:37 to 23:31 UTC)         d3b2b72                     route ECO and final views of the level, its GDS and its sign-off (``SIGNOFF PASS``); the drop ECO through its route ECO stage; ended by the session's stop
3 (23:41 to 23:46 UTC)         fe1ca55 (text only since)   the ECO's views and GDS; stopped during the ECO's sign-off to take the next commit
4 (23:46 to 01:21 UTC)         d2d49d1                     the whole ``make signoff``, below
=============================  ==========================  =================================================================================================

The fourth pass at d2d49d1
--------------------------

d2d49d1 moved the route ECO stage's slew and capacitance procedures into ``flow/electrical.tcl`` and added a case for them (below). Since ``flow/route_eco.tcl`` and the new file are inputs of both route ECO stages, the pass ran both again:

- Level route ECO (23:46 to 23:56 UTC): 0 pins over, 2 cells added, 336 nets routed again; WNS +0.587 ns, hold +0.064 ns on its own extraction. Its database is byte for byte the same as the release 1.2 build's (MD5 ``c1ec0d29...``), so the final views and the GDS were kept.
- ECO route ECO (23:56 to 00:07 UTC): 1 pin over (the FIR delay line macro's ``A_DOUT[0]``), 1 buffer, 334 nets routed again; +0.577 ns and +0.049 ns on its extraction. Its database is byte for byte the same as the release 1.2 build's (MD5 ``87dd8114...``), so the ECO's views and GDS from pass 3 were kept.
- Level sign-off (``build/signoff/full``, 23:56 to 00:33 UTC): **SIGNOFF PASS** kenema, 30 passed (not applicable: frozen, rebuilt, levels, record). Setup +0.587 ns, hold +0.057 ns, power 98.00 mW, drop 5.314 mV, cell area 929,161 um2.
- ECO sign-off (``build/eco/signoff``, 00:07 to 00:46 UTC): **SIGNOFF PASS** kenema_eco, 30 passed (not applicable: rebuilt, levels, faults, record). Setup +0.577 ns, hold +0.049 ns, power 98.26 mW, drop 4.616 mV, cell area 939,275 um2, electrical 19 of 19.
- Both ``--record`` runs wrote ``runs/signoff.csv`` with the same content as the release 1.2 build's: the file in the clone stayed unchanged against the commit.
- ``make own-checks`` (00:46 to 01:04 UTC): all 14 passed (assertions, assertions-case, scan-shift, bist-sim, xprop, sim-cases, utilization, clock-check, ir-map, bist-ir, phys-cases, gds-cases, prove-scan, prove-scan-cases). Utilization 53.17%. Clock check on the level, ``core_clk``: insertion 3.202 ns and skew 0.564 ns at the slow corner, 1.418 / 0.292 ns at the fast corner. BIST drop worst 7.00 mV VSS and 4.70 mV VDD.
- ``make eco-map eco-cases eco-scan eco-tests`` (01:04 to 01:21 UTC): all passed. The log of ``make signoff`` holds no error line from make, which prints one for any step that fails (the command's exit status was not kept).

  - Map: VSS 5.314 mV before and 4.616 mV after; VDD 4.181 and 3.613 mV.
  - Bad inputs: the new slew and capacitance case, the whole-run power average and the narrow Via1 cut failed as their cases require.
  - The scan description is the committed ``doc/scan_description.txt``, unchanged.
  - Chain test: four chains of 1,361 and 1,362 flops shift through ``eco.v`` (5,710 bits checked). The four-state simulation of ``eco.v`` passes. Memory BIST: all nine memories pass on ``eco.v``; worst drop VSS 3.04 mV, VDD 2.04 mV.

The two GDS files differ from the release 1.2 build's in their bytes. A scratch script that hashed every GDS record but the library's and the cells' dates gave equal sums for the level's sealed GDS and for the ECO's, so the streams differ only in the times they were written.

The stop on slew and capacitance, on a bad input
------------------------------------------------

The route ECO stage stops after its detailed route when a pin other than a pad's is still over its slew or capacitance limit on its own extraction. Until d2d49d1 that stop had never been seen to fail. ``make eco-electrical-case``, part of ``make eco-cases``, now runs the same procedure (``flow/electrical_case.tcl`` sources ``flow/electrical.tcl``, as the stage does) on two routed databases with their extractions:

- The ECO's func session before its route ECO (``4_func.odb``, ``4_func.spef``), which has one pin over: ``FAIL 1 pins over a slew or capacitance limit on the extracted wires of 4_func.odb: u_core.u_fir_decimator.u_fir_line.u_macro/A_DOUT[0]``. The case requires that line.
- The stage's result (``5_route_eco.odb``, ``route_eco.spef``): ``PASS no pin over a slew or capacitance limit``.

The case ran first by hand on the release 1.2 build's files (both results as above), then inside the fourth pass. It relies on the func session's miss: if a later change to the ECO leaves that pin under its limit, the case fails and needs another bad input.

Release steps run by hand in the clone after the pass
-----------------------------------------------------

- ``signoff run signoff/kenema_eco.toml --release -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds --out build/signoff/release`` (01:22 to 01:58 UTC): **SIGNOFF PASS** kenema_eco, 31 passed (not applicable: rebuilt, levels, faults).
- ``make handoff`` (01:22 to 01:27 UTC, into an empty ``build/handoff``, with no other make in the clone): every view built and the checks passed. The Liberty models match the flat timing within 0.028 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins, and the pin timing reports of all three corners are the same files as the release 1.2 build's.

What this leaves
----------------

- ``make signoff`` passed in a folder that started empty, but over four passes at four commits rather than in one. The stages that the later commits changed (the route ECO stages) were rebuilt by the last pass at d2d49d1, and every other stage's inputs were the same at all four commits.
- The route ECO stage does not stop on markers that its detailed route leaves: on the ECO, one Metal4 spacing marker between the history macro and the H-tree net ``clock_htree_2_0_net`` under the clock routing rule, which sign-off's routing check, held to the LEF's spacing, passed. The marker's box is 0.40 by 0.40 um, so the wire lies 0.40 um from the macro's Metal4 obstruction: under the rule's 0.42 um and over the LEF's 0.24 um for a 0.40 um wide wire. The same marker came out of this clone's ECO, whose database equals the release build's.
- ``make eco-targets`` fails on 6 of 12 named hot spots by up to 0.17 mV, as in the release 1.2 build; the drop goal is met.
