Drop ECO signed off on the third release build's level
=====================================================

The clone of the third release build (run record "Third release build from a clean checkout") kept its level: the final route of commit c2d7f14 with the final views of d8e3ff8. Only the drop ECO's session script changed, so only the ECO was built again on that level, in the same clone. The level's figures below are those of that build, signed off again.

What changed
------------

The third release build's ECO database failed electrical on two pins: bit 7 of the BIST address of both FFT banks, 1.02 ns against the macro pins' 0.595 ns. The net is driven by ``eco_setup_380``, a single-strength buffer that the func session's first round added after that round's slew repair, 430 um from FFT bank 0's pin; no later round repaired slew. A fresh global route of that database read the net at 145 fF and 1.23 ns, so the global route saw the miss: it came after the last electrical repair, not from the route.

- a0f743e: slew, capacitance and fanout are repaired in every round of both sessions, after setup repair and again after hold repair, and nets over 600 um were buffered by length. On this level the shift session then added 808 buffers by length on the wires that cross the macro tiers; repair's own legalization carried one cell 272.6 um, and the session's fresh global route read -0.173 ns of shift hold. The ECO was stopped in its func session.
- 879f446: buffering by length dropped; capacitance is repaired to a 40% margin, since a scan enable net of the level had read 220 fF on its global route and 407 fF after detailed routing, against 300 fF. Shift mode now repairs in rounds until a fresh global route reads no hold miss, as func mode does for setup. Cells that repair moves are counted in the log (none moved in this build).
- fa9bca9: the ECO's slew row removed from ``signoff/pending``, since nothing failed under it any more (a sign-off run at 879f446, stopped after its timing checks, had failed only on that stale row).

Runs
----

At a0f743e, ``make signoff RECORD=--record`` (01:15 UTC) signed off the unchanged level and ran the own checks, and was stopped in the ECO's func session (above). At 879f446, ``make eco-signoff RECORD=--record`` (02:04 UTC) built the ECO again from its shift session; at fa9bca9, ``make eco-signoff RECORD=--record`` (03:34 to 04:15 UTC) signed it off, with nothing to rebuild.

The level (``build/signoff/full``, a0f743e): ``SIGNOFF OPEN`` with 28 checks passed; open are slack (func setup -0.566 ns, 11 endpoints, TNS -1.52 ns) and electrical (the scan enable buffer ``fanout18664`` at 407 fF in shift mode and its eight loads over their slew limit), each on its pending row; hold +0.019 ns. These are the third release build's figures. ``make own-checks``: 13 of 14 pass; the clock check fails (core clock skew 0.623 ns at the slow corner).

The ECO (879f446): the straps and clock buffer moves are those of the third release build (62 TopMetal1 and 23 TopMetal2 straps, 3,141 via stacks, 237 clock buffers moved by at most 25 um). The shift session added 212 electrical and 514 hold cells in one round, with +0.103 ns of hold on its fresh route. The func session read +0.097, +0.130, +0.147 and +0.144 ns of setup on the fresh routes of its four rounds (hold -0.191 ns after the first, then met), added 639 electrical and setup cells and 206 hold cells and resized 595; its detailed route with antenna rounds added 228 diodes. From the shift session to the GDS took 73 minutes.

``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``, fa9bca9) ended in ``SIGNOFF PASS`` with 30 checks passed (not applicable: rebuilt, levels, faults, record).

=============================  =========================  ============================
Figure                         ECO, third release build   This ECO database
=============================  =========================  ============================
func setup WNS, slow corner    +0.396 ns                  +0.483 ns
hold WNS, both modes           +0.021 ns                  +0.046 ns (shift, fast)
shift setup WNS                +19.15 ns                  +19.31 ns
slew, capacitance, fanout      2, 0, 0 pins over          0, 0, 0
VSS / VDD worst drop           4.582 / 3.602 mV           4.591 / 3.616 mV (goal 4.85)
power, virus window, typical   98.1 mW                    98.3 mW
cell area                      933,023 um2                939,210 um2
utilization (sign-off count)   53.29%                     53.49%
=============================  =========================  ============================

Frozen (logic, ports, pins, pin order, outline), DRC (591 rules and density), LVS (174,785 instances, 63,711 nets, 54 ports), routing, antennas, equivalence, rtl, crossings, the bench and gate-level runs, power and ir passed. The run wrote the ECO's rows of ``runs/signoff.csv``; the level's rows come from the run at a0f743e, and equal the third release build's.

Release bars and hand-off views
-------------------------------

``signoff run signoff/kenema_eco.toml -j 3 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds --release`` (``build/signoff/release``, fa9bca9, 03:34 to 04:24 UTC, beside the ECO's sign-off) ended in ``SIGNOFF PASS`` with 31 checks passed, record and goals among them (not applicable: rebuilt, levels, faults).

``make handoff`` (04:16 to 04:25 UTC) built every view from this ECO database and passed its checks: the Liberty models, one corner a session, match the flat timing within 0.028 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins; the slow model fails against the fast corner's timing and the swapped pad list fails, as their cases require; the pad list equals ``doc/pad_list.txt``. Pin timing, worst over the bus and the three corners: ``adc_data`` setup 5.36 ns (slow, limit 6.0 ns), hold -1.11 ns (fast, limit 1.0 ns); host input setup 7.90 ns (slow, limit 11.0 ns), hold -1.22 ns (fast, limit 2.0 ns); host output clock-to-out 7.36 ns at most (slow, limit 12.0 ns) and 2.14 ns at least (fast, limit 0 ns).

Checks after the sign-off
-------------------------

In the same checkout, after the runs above (05:10 to 05:35 UTC):

- ``make eco-clocks``: the ECO database passes at both corners, insertion 3.211 ns and skew 0.600 ns at the slow corner (2.472 to 3.211 ns, 0.140 ns of common path credit, from the power accumulator's ``b_addr[3]`` to the revolution timer's ``base_inc[37]``), and 1.353 / 0.204 ns at the fast corner. The slow skew is at the limit. The level reads 0.623 ns and fails, as before.
- ``make eco-bist-ir``: the BIST of all nine memories passes on the ECO netlist (groups of 2,568, 5,201 and 5,129 core cycles), and the worst drop in each group's windows is, VSS and VDD: FFT banks 3.02 and 2.05 mV (54.5 mW), FIR line, window and accumulators 2.95 and 1.90 mV (57.9 mW), history 2.45 and 1.71 mV (50.7 mW), all under 19.2 mV.
- ``make scan-shift NETLIST=build/eco/eco.v CHECKS_BUILD=build/eco/checks``: the chain test through all four chains passes on the ECO netlist. These two are the steps of ``make eco-tests``, which ``make signoff`` runs last from commit 18190db on.
- ``make eco-scan`` wrote ``doc/scan_description.txt`` from the ECO database (the same chains and end flops as before); ``make eco-map`` drew ``runs/ir_eco_release.png`` (VSS before 5.289 mV, after 4.591 mV, on one scale); ``runs/layout.png`` is this ECO database, drawn by ``flow/layout_image.py`` from its DEF with the command of the flow's picture stage.

- ``make eco-levels`` (05:45 UTC), the drop split by level of the grid with the project's own solver, typical corner, VSS: before 5.65 mV (ring 3.67, TopMetal mesh 1.21, Metal5, stacks and rails 0.77 mV), after 4.96 mV (3.58, 0.87, 0.51 mV); VDD before 4.50 and after 3.91 mV; at 1.25 times virus power VSS 6.20 mV after, against the specification's 24 mV. The own solver reads the worst drop about 0.36 mV above the sign-off's (5.289 and 4.591 mV).
- ``make eco-targets``: the worst drop of each rail meets its target (VSS 4.591 against 4.903 mV, VDD 3.616 against 3.755 mV), but 7 of the 12 named hot spots stay above theirs (the drop before less half of the rail's stack and rail share), by up to 0.18 mV: VDD-2, VDD-4, VDD-5 and VSS-4 to VSS-7. The target check fails; the ECO's goal in ``signoff/kenema_eco.toml``, the worst VSS drop at 4.85 mV, is met.

What is open
------------

- The level ``kenema``: func setup -0.566 ns on 11 endpoints, the scan enable net over its capacitance limit in shift mode and its loads over their slew limit, and core clock skew 0.623 ns at the slow corner (own clock check), as in the third release build.
- The ECO database's core clock skew is at its limit (0.600 ns at the slow corner).
- ``make eco-targets`` fails on 7 of 12 named hot spots (above). The four-state simulation was not run on this ECO database.
