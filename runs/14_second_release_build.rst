Second release build from a clean checkout
==========================================

The level ``kenema`` was built from a clean clone of commit 7e14d1d with an empty build folder (``make build/flow/final.gds``, 13:59 to 15:59 UTC), and ``make signoff RECORD=--record`` then ran in the same clone, started at bc9a819 and fast-forwarded to 556c895 (the ECO's goal, read only by the ECO's sign-off) during the ECO's before run. Neither commit changes an input of the level, and the flow rebuilt nothing. That run gave the level's sign-off and own checks. Its drop ECO was stopped in the shift session, once its func session had shown that order of sessions to fail (below). The ECO of record ran at commit 01eed0b in a second clean clone, whose ``build/flow`` is a link to the first clone's level, with the first clone's before run, hot spots, straps and placed ECO database copied in (their stage stamps match, since ``eco/eco.tcl``, ``eco/straps.py`` and ``eco/hot_spots.py`` are the same in both commits): ``make eco-signoff RECORD=--record`` (16:37 to 18:19 UTC), then ``signoff run signoff/kenema_eco.toml --release`` beside its sign-off, then the ECO's maps, clocks, scan description, BIST drop and cases by their commands, and ``make handoff``. ``make signoff`` was therefore not run as one command from one checkout in this build: the level's part ran in the first clone and the ECO's part in the second.

What changed since the first release build
------------------------------------------

- The func constraints give the power accumulator's pass end two core cycles: from the pass select, the first-frame and frozen flags and the band counters to the counters, ``first_pending`` and ``fit_req``. These change only at a pass start or end, over 500 cycles apart. An assertion in ``rtl/power_accumulator.sv`` states that none of them changed at the edge before ``pass_done``; ``make assertions`` passed all twelve bench runs with it, and ``make assertions-case`` requires ``tests/cases/pass_end_first_frame.patch`` (the first-frame flag clears as the pass pipeline empties) to fail it, which it did at 715,169 ns of the workload run. This was the release build's only setup miss (-0.478 ns, ``pass_onehot[1]`` to ``fit_req[1]``).
- The final route stage of the fix (``flow/fix_route.tcl``) repairs slew, capacitance and fanout again on the fresh global route that its detailed route follows. On the first release build's fix database it found 26 slew and 21 capacitance misses made by the whole-die reroute.
- The drop ECO (``eco/hold.tcl``, ``eco/eco.mk``): the shift session now runs first and repairs shift hold at a 0.15 ns margin; the func session runs last, repairs slew, capacitance and fanout, then setup (0.5 ns margin) and hold, in rounds, each judged on a fresh global route of the whole die, until one reads at least +0.2 ns of setup and no hold miss, and its last route is the guide for the detailed route. Added cells are ``eco_setup_*`` and ``eco_hold_*``; resized cells may move in legalization.
- Hot spots take every bin within 85% of the rail's worst drop, not 90%.

ECO trials on the first release build's level
---------------------------------------------

Trials 1 to 5 ran on the database of the first release build (192c9e7) before the new level existed:

1. Setup repair on the incremental route with a 0.2 ns margin: the global route read -0.65 ns before and +0.14 ns after.
2. A 0.3 ns margin and two rounds: +0.29 ns on the incremental route.
3. With 85% spots, the incremental route after the repair overflowed (GRT-0116); a fresh route of the same placement then read -0.09 ns, where the incremental one had read +0.29 ns.
4. Rounds judged on a fresh route, 0.3 ns margin: -0.20, +0.06 and -0.03 ns after three rounds, +0.13 ns after the hold cells.
5. A 0.5 ns margin: +0.231 ns on the fresh route after one round (312 cells added, 320 resized).
6. On the new level, in the first clone (func session first, then shift): three rounds read -0.705, -0.079 and +0.242 ns on their fresh routes, and the fresh route after the func hold cells -0.14 ns; the shift session after it then added 421 hold cells and would have routed again. That run was stopped, and the order of sessions changed to the one of record.

The strapped database of that level, solved by ``signoff run --only power,ir`` before any detailed route, dropped 4.87 mV on VSS with 90% spots and 4.69 mV with 85% spots; the routed ECO of the first release build had read 4.878 mV.

The level
---------

Synthesis to the routed database took 48 minutes, the fix stage 5 minutes (extracted route -0.10 ns, repair to +0.20 ns), and its final route with its antenna rounds and the GDS 65 minutes. ``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``) ended in ``SIGNOFF FAIL`` with 28 checks passed, and slack and electrical failed:

=========================================  ==================================  ====================================
Figure                                     First release build (192c9e7)       This build (7e14d1d)
=========================================  ==================================  ====================================
func setup WNS / TNS, slow corner          -0.478 / -0.478 ns, 1 endpoint      -0.921 / -67.83 ns, 139 endpoints
hold WNS, both modes, all corners          +0.027 ns                           -0.121 ns (slow), 1 endpoint
shift setup WNS                            +19.61 ns                           +19.31 ns
slew pins over, slow corner                19                                  0
capacitance pins over, slow corner         2                                   2 (354 fF)
cell area                                  916,595 um2                         917,372 um2
utilization (``make utilization``)         52.77%                              52.79%
power over the virus window, typical       96.9 mW                             97.4 mW
VSS / VDD worst drop                       5.30 / 4.11 mV                      5.29 / 4.15 mV
timing exceptions                          22                                  24
=========================================  ==================================  ====================================

Slew is closed, and the pending row for it is now stale, which the electrical check reports. The capacitance misses are two trim register nets (``trim[63]``, ``trim[21]``) that drive the register file's read mux, which the final route's repair read under the limit on its global route.

The setup miss is new and has a cause found in the reports: 139 endpoints of the packet engine's payload, from the host receive FIFO's read pointer and storage. The worst path (``runs/worst_paths.txt``) passes three ``sg13g2_dlygate4sd3_1`` cells (``hold20812`` to ``hold20814``, 2.07 ns together) on the FIFO's read logic. They are in ``5_5_fix_route.odb`` and in no earlier database, so the final route stage's shift-mode hold repair put them there. In test mode the host and ADC trees are driven from the core clock through the test clock muxes and reach their flops about 1.8 ns before the core tree does at the slow corner (1.35 against 3.13 ns, ``make clock-check``), so a capture path from the host domain into the core domain needs that much hold delay in shift mode, where setup has 19 ns to spare; the delay landed on logic that the core domain's own read path shares, which func mode times in one cycle. The hold miss (``accumulator_q[18]`` to the history memory's ``A_DIN[51]``, -0.121 ns at the slow corner) is one endpoint whose margin the detailed route took after the repair on its global route.

Own checks (``make own-checks`` in the same run): all fourteen passed: assertions and the two assertion cases, scan shift, BIST on the final netlist (nine memories), four-state, simulation cases, utilization 52.79%, clock check, IR map, BIST drop (worst VSS 6.64 mV over the three windows, limit 19.2 mV), physical and GDS cases, the scan exception proof and its case.

Clock check (``flow/check_clocks.tcl``, one corner a session):

==========  ==========  ===============  ==========
Clock       Corner      Insertion        Skew
==========  ==========  ===============  ==========
core_clk    slow        3.132 ns         0.462 ns
core_clk    fast        1.353 ns         0.209 ns
adc_clk     slow        1.187 ns         0.048 ns
host_clk    slow        1.354 ns         0.081 ns
==========  ==========  ===============  ==========

Setup attempts on the level, on record: the five of the first release build's run record, and this build (the pass end on two cycles, electrical repair on the final route): -0.921 ns, limited by the shift-mode hold cells above. Not tried, for the next level: balance the test clock into the host and ADC trees with the core tree's insertion (a delay on the test muxes' core clock input, which func mode does not use), so that shift hold needs no delay on host-to-core paths; or keep the final route's shift hold repair off cells that a func path of less than a set slack passes.

The drop ECO
------------

The before run (``build/eco/before``) gives VSS 5.286 mV and VDD 4.155 mV at 97.4 mW. The rule of the earlier ECOs (half of the 0.87 mV that the first routed database dropped in Metal5, the via stacks and the rails) gives the goal 5.286 - 0.44 = 4.85 mV, written in ``signoff/kenema_eco.toml`` at 556c895 before the ECO's sign-off ran. ``eco/hot_spots.py`` names six VSS and five VDD spots; the largest, VSS-1, is the north channel between the FFT banks and the accumulators, box (450, 1600) to (1550, 2000) um, 17.7 mW.

The ECO drew 64 TopMetal1 and 23 TopMetal2 straps with 3,217 via stacks and 1,809 TopVia2 cuts, moved 236 clock buffers by at most 26.9 um, and routed the whole die again. The shift session added 421 hold cells (+0.116 ns hold on its fresh route). The func session resized 557 cells and added 493, reading -0.439, -0.210 and +0.292 ns of setup on the fresh routes of its three rounds, then one hold cell; the detailed route with antenna rounds added 262 diodes.

``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``) ended in ``SIGNOFF FAIL`` with 27 checks passed. Timing is met in both modes at every corner, and the goal is met:

=============================  ===========  ===========  ==========
Figure                         Before       After        Goal
=============================  ===========  ===========  ==========
VSS worst drop                 5.286 mV     4.601 mV     4.85 mV
VDD worst drop                 4.155 mV     3.598 mV
VSS at 1.25 times virus power  6.61 mV      5.75 mV      24 mV
func setup WNS, slow           -0.921 ns    +0.540 ns    0
hold WNS, both modes           -0.121 ns    +0.0007 ns   0
                                            (shift, fast)
power, virus window            97.4 mW      98.0 mW      at least 85
core_clk insertion / skew,     3.132 /      3.181 /      3.5 /
slow (1)                       0.462 ns     0.617 ns     0.6 ns
core_clk insertion / skew,     1.353 /      1.360 /      3.5 /
fast (1)                       0.209 ns     0.244 ns     0.6 ns
=============================  ===========  ===========  ==========

(1) ``make eco-clocks``, one corner a session. It fails on the ECO database: core_clk skew 0.617 ns at the slow corner, over 0.6 ns. The earliest sink is the power accumulator's ``b_addr[6]`` at 2.424 ns, 0.106 ns earlier than on the level; the latest is band 0's ``increment[2]`` at 3.181 ns.

The run failed on three stale pending rows (setup, shift hold and the goal, all now met and removed from ``signoff/pending`` after the run) and on electrical, which is open: slew on one pin (bit 7 of FFT bank 1's BIST address, 0.643 ns against the macro pin's 0.595 ns) and capacitance on two trim register nets in func mode (worst 316 fF) and, in shift mode, on a buffer of the scan enable tree (``fanout18664``, 372 fF), which func mode holds constant, so the func session's repair skips it. Frozen (logic, ports, pins, pin order, outline), DRC, LVS (27 of 27), routing, antennas, equivalence, rtl, crossings, the bench and gate-level runs, power and ir passed. The run wrote the ECO's rows of ``runs/signoff.csv``.

BIST drop of each group on the ECO database (``scripts/bist.py`` on ``build/eco/eco.v``, all nine memories passing, then ``make bist-ir`` on the ECO database):

=================================================  ==========  =========  =========
Group                                              Power       VDD        VSS
=================================================  ==========  =========  =========
FFT banks                                          54.4 mW     2.04 mV    3.04 mV
FIR line, window and accumulators (worst window)   57.8 mW     1.89 mV    2.96 mV
history                                            50.6 mW     1.71 mV    2.47 mV
=================================================  ==========  =========  =========

The maps before and after, on one scale, are ``runs/ir_eco_release.png``; the level's map is ``runs/ir_map_release.png``; the layout picture ``runs/layout.png`` is the ECO database. ``make eco-cases`` passed (the whole-run power window is refused as a virus, and a narrow Via1 stops the straps). ``doc/scan_description.txt`` was written again from the ECO database; the chains keep 1,361 and 1,362 flops.

Release bars
------------

``signoff run signoff/kenema_eco.toml -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds --release`` (``build/signoff/release``, beside the ECO's sign-off) ended in ``SIGNOFF FAIL`` with 28 checks passed, record among them. Electrical failed on the slew and capacitance pins above, which ``--release`` admits under no pending row; slack and goals failed only on the three pending rows that nothing failed under any more, since the release run read the same pending file as the sign-off run. Release 1.0 is therefore not signed off: the electrical misses remain.

Hand-off views
--------------

``make handoff`` in the ECO clone (18:26 to 18:32 UTC, ``HANDOFF_DB`` at its default, ``build/eco/eco.odb``) built every view and passed its checks: the Liberty models, one corner a session, match the flat timing within 0.028 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins; the slow model fails against the fast corner's timing, as its case requires; the pad list equals ``doc/pad_list.txt``. Pin timing, worst over the bus and the three corners:

======================================  ============  ====================
Figure                                  Limit         ECO database
======================================  ============  ====================
``adc_data`` setup before ``adc_clk``   6.0 ns        4.54 ns (slow)
``adc_data`` hold after ``adc_clk``     1.0 ns        -0.86 ns (fast)
host input setup before ``host_clk``    11.0 ns       7.10 ns (slow)
host input hold after ``host_clk``      2.0 ns        -0.94 ns (fast)
host output clock-to-out, maximum       12.0 ns       7.26 ns (slow)
host output clock-to-out, minimum       0 ns          2.15 ns (fast)
======================================  ============  ====================

What is open
------------

- ECO database: slew on one pin and capacitance on three (above); core clock skew 0.617 ns at the slow corner by ``make eco-clocks``.
- Level: func setup -0.921 ns (139 endpoints), hold -0.121 ns (one macro input), capacitance on two pins; the cause of the setup miss and two ways to close it are above.
- ``make eco-targets`` and ``make eco-levels`` were not run in this build.
- The pending list (``signoff/pending``) was written after the runs: the rows that nothing failed under were removed, and the rows of what is open were written from these runs. Neither run's verdict changes by that.
