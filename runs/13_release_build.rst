Release build from a clean checkout
===================================

``make signoff RECORD=--record`` ran in a clean clone of commit 192c9e7 with an empty build folder, from synthesis to the sealed and filled GDS of the level ``kenema``, its sign-off, the own checks and the drop ECO. The clone started at 09:11 UTC and the level's sign-off, the own checks and the ECO's start ended at 11:34 UTC. Three things in the repository were wrong, and the run showed each (below): a supply point off its wire, an assertion that Icarus could not parse, and a stale pending row. They were fixed in commit 47870e3, and commits c4a0097 and 71b161e wrote the ECO's goal from the level's before map. None of them changes an input of the level's build: the synthesized netlist of 47870e3 is byte-identical to that of 192c9e7, and make rebuilt nothing of the level after the clone was fast-forwarded to them. The ECO and its sign-off then ran in the same clone at 71b161e through ``make eco-signoff RECORD=--record``, and ``signoff run signoff/kenema_eco.toml --release`` beside its sign-off, once the ECO's GDS existed.

What changed since the last level run
-------------------------------------

Commits 0fab44b to 192c9e7, each with its cause:

- The clock tree stage splits the early branches above the H-tree taps into groups of at most eight, each behind its own buffer. One shared buffer drove nine clock pins on the level of 086f6cb (``electrical:fanout``).
- The global route stage routes the whole die once more from scratch after the repair's incremental route. With the split branches, the incremental route ended with overflow on four H-tree nets on TopMetal1 (capacity 1, usage 2: GRT-0116), where the full route before repair had none. A fresh route of the same placement had 0 overflow in 27 s.
- The fix stage repairs slew and capacitance with 20% margins, since the die is routed again after it.
- The func constraints give the packet engine's register read two core cycles, from the command code and payload registers to the 32 bits of the response word. The response word takes the register read data only in TX_DECODE, and TX_DECODE follows the CRC byte. An assertion in ``rtl/packet_engine.sv`` states that the command code and the payload hold for the cycle before TX_DECODE. The sign-off bench builds without Verilator's ``--assert``, so a new own check, ``make assertions``, runs all twelve bench runs with assertions on, and ``make assertions-case`` requires a planted fault (the payload shifts once more on the CRC byte) to fail it. On the global route of 1c5ce3c, this path was the worst at -0.415 ns, with an ``a22oi_1`` of the register file's read mux driving 103 fF.

The level
---------

Synthesis to the global route took 12 minutes (09:11 to 09:23 UTC), detailed routing with its antenna rounds 38 minutes on eight threads, the fix stage with its whole-die route 54 minutes (beside a trial in the working build at low priority), and the GDS with seal ring and fill 3 minutes, to 10:58. The fix stage read -0.81 ns (TNS -1.92 ns) on the extracted route, its repair reached -0.369 ns on one endpoint with a 0.2 ns margin, and the whole-die route after it gave back 0.11 ns.

``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``):

=========================================  ===================================  ====================================
Figure                                     Level of 086f6cb (run record 11)     Release build (192c9e7)
=========================================  ===================================  ====================================
func setup WNS, slow corner                -0.656 ns, 26 endpoints              -0.478 ns, 1 endpoint
func setup TNS                             -3.198 ns                            -0.478 ns
hold WNS, both modes, all corners          +0.057 ns                            +0.027 ns
shift setup WNS                            +19.41 ns                            +19.61 ns
slew pins over, slow corner                10                                   19 (4 at typical and fast)
capacitance pins over, slow corner         11                                   2
fanout pins over                           1                                    0
cell area                                  901,973 um2 (sign-off's figure)      916,595 um2
synthesized cells                          55,279                               55,325
wire length                                3,605,230 um                         3,563,930 um
power over the virus window, typical       96.5 mW                              96.9 mW
timing exceptions                          20                                   22 (sign-off's multicycles figure: 3)
=========================================  ===================================  ====================================

The verdict was ``SIGNOFF FAIL``: 27 checks passed, slack was open on the pending list, and electrical and ir failed. Electrical failed on the stale pending row for the fanout (nothing fails under it now), and on slew and capacitance that the pending rows did cover. ir failed because the west VDD supply point of ``[power]`` lay 0.48 um west of the TopMetal2 stripe that it was meant to sit on (``power.sources: ['TopMetal2', 352.66, 811.0] lies on no wire of VDD``). The point now lies at (358.14, 813.00), on that stripe where it crosses the TopMetal1 ring. ``signoff run signoff/kenema.toml --only power,ir -j 4 --record`` then passed both (``build/signoff/full_ir``): 96.9 mW, VSS drop 5.30 mV (0.442%) at a clock buffer of region 0_3_1, VDD 4.11 mV (0.343%).

The only setup miss is in the power accumulator: ``pass_onehot[1]`` to ``fit_req[1]`` through the pass's frame counter select, its incrementer and the compare with FIT_FRAMES. Slew is over at bit 7 of accumulator 0's BIST address (1.164 ns at the slow corner against the macro pin's 0.595 ns) and on the fitter's trim register nets; capacitance is over on two trim nets (321 and 307 fF).

Own checks
----------

``make own-checks`` in the same run: assertions, the assertion case, scan shift (four chains of 1,361 and 1,362 flops), BIST on the final netlist (nine memories), the simulation cases, utilization (52.77%), the clock check, the BIST drop (worst VSS 5.42 mV, VDD 4.18 mV over the three BIST windows), the physical and GDS cases and the scan exception proof and its case all passed. Two failed:

- ``xprop``: Icarus could not parse the assertion in its implication form (``syntax error`` at ``|->``). It is now one boolean with the same meaning, which Icarus, Verilator and Yosys all read; ``make xprop`` then passed on the RTL and on the final netlist.
- ``ir-map``: it had no VDD table while ir failed. ``make ir-map SIGNOFF_OUT=build/signoff/full_ir`` then drew ``runs/ir_map_release.png``.

Clock check (``flow/check_clocks.tcl``, extracted parasitics, one corner a session):

==========  ==========  ===============  ==========
Clock       Corner      Insertion        Skew
==========  ==========  ===============  ==========
core_clk    slow        3.100 ns         0.530 ns
core_clk    fast        1.329 ns         0.196 ns
adc_clk     slow        1.198 ns         0.049 ns
host_clk    slow        1.346 ns         0.084 ns
==========  ==========  ===============  ==========

Setup attempts on record
------------------------

1. Commit e47d031: the fix stage rerouted only the changed nets, which did not converge.
2. Commit 086f6cb: placement estimates for the nets that the fix stage changed, then the whole die routed again: -0.656 ns on 26 endpoints.
3. Commit 426e035, a trial on the routed database of 086f6cb: global-route estimates for the changed nets: -0.41 ns by the flow's extraction, not signed off.
4. This run (192c9e7): the register read as a two-cycle path on its assertion, with the fix stage of 426e035: -0.478 ns on one endpoint at sign-off.
5. A trial in the working build, not committed: the two-cycle statement widened to the NAK reason, NAK flag, response kind and register file, which TX_DECODE alone updates from the command fields, and every ``repair_design`` given a maximum wire length of 300 um (a single-strength gate drove 148 fF on the fresh global route of 192c9e7). The fix stage's repair reached -0.368 ns, on the same ``fit_req[1]`` endpoint. Its whole-die route ran, but the database was neither extracted nor signed off, since that endpoint, not the register read, limits both runs.

What might close the last endpoint, not tried: ``fit_req`` loads from this logic only at ``pass_done``, so if an assertion like the packet engine's showed that ``pass_onehot`` and the frame counters never change in the cycle before ``pass_done``, the path could take two cycles; or the compare with FIT_FRAMES could be registered a cycle ahead of ``pass_done`` in the RTL. Either needs a new level build, which did not fit in this session after the release build.

The drop ECO
------------

``make eco-signoff RECORD=--record`` in the clone at 71b161e (12:02 to 13:31 UTC: 61 minutes to the ECO database and its GDS, 27 for the sign-off). The level's before map (``build/eco/before``, the ECO's own configuration) gives VSS 5.304 mV and VDD 4.115 mV at 96.9 mW. ``eco/hot_spots.py`` names one VSS spot and four VDD spots:

- VSS-1 and VDD-1, 5.30 mV at (706, 1883) um and 4.12 mV at (637, 1879) um: the north channel between FFT banks 0 and 1 and the accumulators, 12.5 mW in the VSS spot's box, of which 296 clock tree buffers draw 6.3 mW, the FFT engine's logic 3.9 mW and the power accumulator's 1.4 mW.
- VDD-2, 3.97 mV at (590, 1334) um: FFT engine logic and 13 clock buffers, no macro within 60 um.
- VDD-3, 3.88 mV at (1275, 1259) um: 94 clock tree buffers (1.9 of the spot's 3.0 mW) below accumulator 1.
- VDD-4, 3.76 mV at (1038, 1168) um: a small spot of band 0's front end.

The goal follows the rule of the earlier ECOs: half of the 0.87 mV that the first routed database dropped in Metal5, the via stacks and the rails comes off the worst drop, 5.30 - 0.44 = 4.86 mV (``signoff/kenema_eco.toml``, written from this map before the ECO's sign-off ran).

The ECO drew 47 TopMetal1 and 11 TopMetal2 straps with 1,461 via stacks and 744 TopVia2 cuts (37 straps or vias left out for clearance), moved 164 clock buffers by at most 23.0 um, added 9 hold cells in func mode and 52 in shift mode, and routed the whole die again.

=============================  ===========  ===========  ==========
Figure                         Before       After        Goal
=============================  ===========  ===========  ==========
VSS worst drop                 5.304 mV     4.878 mV     4.86 mV
VDD worst drop                 4.115 mV     3.630 mV
VSS at 1.25 times virus power  6.63 mV      6.10 mV      24 mV
core_clk insertion / skew,     3.100 /      3.144 /      3.5 /
slow (1)                       0.530 ns     0.534 ns     0.6 ns
core_clk insertion / skew,     1.329 /      1.349 /      3.5 /
fast (1)                       0.196 ns     0.195 ns     0.6 ns
func setup WNS / TNS, slow     -0.478 /     -0.960 /     0
                               -0.478 ns    -86.36 ns
hold WNS, both modes           +0.027 ns    -0.0006 ns   0
                                            (shift, fast)
=============================  ===========  ===========  ==========

(1) ``make eco-clocks``, the own clock check on the start and the ECO database, one corner a session.

The maps before and after, on one scale, are ``runs/ir_eco_release.png``. The drop at 1.25 times virus power is the figure at virus power scaled, since the grid is resistive.

The BIST drop of each group on the ECO database (``scripts/bist.py`` on ``build/eco/eco.v``, all nine memories passing, then ``make bist-ir`` on the ECO database):

=================================================  ==========  =========  =========
Group                                              Power       VDD        VSS
=================================================  ==========  =========  =========
FFT banks                                          53.8 mW     2.13 mV    3.25 mV
FIR line, window and accumulators (worst window)   57.2 mW     1.93 mV    3.16 mV
history                                            50.0 mW     1.72 mV    2.65 mV
=================================================  ==========  =========  =========

Drop by level and at the hot spots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-levels`` (``eco/ir_levels.tcl``, the project's own solver on the sign-off command's instance power) splits the worst drop by level of the grid. It reads about 0.35 mV more than the sign-off command on each database, so its shares are the figures to compare with the plan, and the sign-off command's figures are the ones judged.

==========  ==================  ===========  ===========  ====================
Rail        Worst, own solver   Pads, ring   TopMetal     Metal5, via stacks
                                                          and rails
==========  ==================  ===========  ===========  ====================
VSS before  5.67 mV             3.98 mV      0.98 mV      0.71 mV
VSS after   5.22 mV             3.55 mV      1.13 mV      0.54 mV
VDD before  4.44 mV             2.49 mV      1.28 mV      0.67 mV
VDD after   3.94 mV             2.38 mV      1.03 mV      0.53 mV
plan        19 mV               5 mV         6 mV         8 mV
==========  ==================  ===========  ===========  ====================

``make eco-targets`` compares the drop after the ECO at each hot spot with the drop before less half of that rail's share in Metal5, the via stacks and the rails on this database (0.36 mV on VSS, 0.34 mV on VDD). The worst points of both rails and spots VSS-1, VDD-1 and VDD-2 meet that target; VDD-3 (3.561 against 3.547 mV) and VDD-4 (3.442 against 3.424 mV) miss it by under 0.02 mV, and the make target fails on them. The goal of ``signoff/kenema_eco.toml`` uses the first routed database's 0.87 mV instead, which asks for 0.44 mV on VSS, and that is the goal that sign-off found missed by 0.018 mV.

ECO sign-off
------------

``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``) ended in ``SIGNOFF FAIL``: 27 checks passed, among them DRC, LVS (27 of 27), routing, frozen (logic, ports, pins, pin order and outline), equiv, rtl, crossings, the bench on the RTL and both netlists, power (97.0 mW) and ir. It failed three ways:

- slack: func setup -0.960 ns on 138 endpoints (TNS -86.36 ns), which the pending row covered, and shift hold -0.0006 ns at the fast corner on one scan input (``u_host_link.u_rx_fifo.wr_gray[2]`` to ``u_mbist_controller.captured_fft[68]/SCD``), which it did not;
- goals: the worst drop is 4.878 mV against the goal of 4.86 mV, 0.018 mV over; the straps took 0.43 mV off, where the rule asks for 0.44 (the ECO of commit cccecbc took 0.55 mV off the level of 086f6cb);
- electrical stayed open as listed: slew on 8 pins at the slow corner (the BIST address bit 7 of accumulator 0, 1.098 ns against 0.595 ns) and capacitance on one trim net (317 fF).

The run wrote the ECO's rows of ``runs/signoff.csv``. The hold miss and the goal are now rows of ``signoff/pending``, written after the run; the run's verdict stands as it ended.

The setup miss of the ECO database is new. Its 138 endpoints are the packet engine's payload register, fed from the host receive FIFO through a tree of ``sg13g2_buf_1`` stages that placement repair built; after the whole-die route under the new straps these drive up to 208 fF and take up to 1.03 ns each. The ECO repairs hold in each mode but not setup. The next ECO needs a setup repair on its global route, as the level's fix stage does, before its detailed route.

Release bars
------------

``signoff run signoff/kenema_eco.toml -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds --release`` (``build/signoff/release``), started when the ECO's GDS existed and run beside the ECO's own sign-off, ended in ``SIGNOFF FAIL`` with 28 checks passed (record among them, against the figures that the ECO's run had just written) and slack, electrical and goals failed. Under ``--release`` no pending row admits a miss. Release 1.0 is therefore not signed off.

Hand-off views
--------------

``make handoff`` in the clone after the ECO (``HANDOFF_DB`` at its default, ``build/eco/eco.odb``) built every view and passed its model check: the Liberty models match the flat timing within 0.029 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins. The pad list equals ``doc/pad_list.txt``. Pin timing, worst over the bus and the three corners:

======================================  ============  ====================
Figure                                  Limit         Release ECO database
======================================  ============  ====================
``adc_data`` setup before ``adc_clk``   6.0 ns        4.64 ns (slow)
``adc_data`` hold after ``adc_clk``     1.0 ns        -0.86 ns (fast)
host input setup before ``host_clk``    11.0 ns       7.16 ns (slow)
host input hold after ``host_clk``      2.0 ns        -0.96 ns (fast)
host output clock-to-out, maximum       12.0 ns       7.17 ns (slow)
host output clock-to-out, minimum       0 ns          2.14 ns (fast)
======================================  ============  ====================

``doc/scan_description.txt`` was written again from the ECO database by ``scripts/scan_description.py``; the chains keep their lengths of 1,361 and 1,362 flops.

The ECO's maps, scan description and BIST drop were made by their commands in the clone (as in ``eco/eco.mk``), not through make, while the hand-off's make ran beside them, so that no two makes wrote the same stage stamps.
