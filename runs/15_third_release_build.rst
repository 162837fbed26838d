Third release build from a clean checkout
=========================================

A clean clone of commit c2d7f14 with an empty build folder ran ``make signoff RECORD=--record`` from 19:14 UTC. It was fast-forwarded to 16d6068 while its final route ran (that commit changes only the post-route stage, which had not started), and was stopped at 22:10, once the post-route stage had proved unusable (below). The clone was then fast-forwarded to d8e3ff8, which takes that stage out again, and ``make signoff RECORD=--record`` ran once more in it from 22:38 UTC. Make rebuilt only what d8e3ff8 changes: the final views of the level from its final route, and everything after them. So the level's synthesis, placement, tree, routes and fix stage below come from the first run of the clone and are those of c2d7f14, whose flow inputs up to the final route equal d8e3ff8's; the final views, the level's sign-off and the whole drop ECO come from the second run. ``make own-checks``, ``make eco-clocks``, ``make eco-scan``, ``make handoff`` and the ``--release`` run ran beside it in the same checkout, and the second run was stopped once the ECO's sign-off had ended (00:42 UTC), before its own repeat of the own checks; ``make eco-cases`` did not run in this build.

What changed since the second release build
-------------------------------------------

- Test clock balance (``flow/shift_repair.tcl``). In test mode the ADC and host trees take the core clock through their test clock muxes, fed from one buffer at the trunk end, so they reached their flops before the core tree reached its own. The stage that repairs shift hold now first puts ``sg13g2_dlygate4sd3_1`` cells (``clock_test_delay*``) on each mux's test input, one at a time, until the tree's mean late arrival in shift mode is as near the core tree's as one cell allows. Func mode holds ``test_mode`` at 0, so no func clock passes these cells. On this build (placement estimates, both corners loaded): core tree 5,184 sinks, mean 3.135 ns late; ADC tree 155 sinks, 2.527 to 3.137 ns with one cell; host tree 118 sinks, 2.750 to 3.356 ns with one cell. The same stage then added 332 hold buffers (324 on the same database without the balance, in a clean clone of 0405928 that ran beside it); those are the tester inputs, whose hold is set against a clock that arrives about 3 ns after the pads, not paths between the trees.
- A post-route repair stage was added (c2d7f14, 16d6068) and taken out again (d8e3ff8); see below.

Post-route repair: tried and withdrawn
--------------------------------------

The second release build left setup, hold and capacitance misses at the level and slew and capacitance misses on the ECO database that each session's global route had read inside the limits. A stage after the final route (``flow/post_route.tcl`` at c2d7f14 and 16d6068) extracted the routed wires, repaired slew, capacitance and fanout in func mode with the scan enable's case analysis lifted, then setup (0.05 ns margin) and hold (0.03 ns margin), legalized only the new and resized cells, removed the wires of every net on them, and ran an incremental global and detailed route with antenna rounds. The same stage was wired after the ECO's route.

- Trials on the first route of the clean clone of 0405928 (``5_3_named.odb``): with no estimate for the changed nets (EST-0027, wire load), func WNS -0.10 to +0.14 ns, 18 cells added, 11 resized; with the fill cells removed after the estimate the repair stopped with EST-0104; with an estimate from a global route of the routed die it stopped with RSZ-0074 (a route that reached one pin of two); with placement estimates for the changed nets it added 19 cells, resized 11 and routed 48 unwired nets, WNS +0.13 ns and hold +0.03 ns before routing. Its antenna rounds found 5, 2 and 1 nets, with a ratio margin of 10% and of 30% alike, each round a detailed route of the die (12 minutes on four threads).
- On this build's final route (``5_6_named.odb``, extracted): func WNS -0.57 ns (TNS -1.52 ns, 11 endpoints: the power accumulator's ``frame_end[27]``, the FIR's ``product_q[27..29]``, the butterfly's ``lower_re``), hold +0.02 ns. The stage added 26 cells, resized 4, routed 24 unwired nets of 50 touched, and read +0.07 ns setup and +0.065 ns hold on the extracted wires of the untouched nets; two antenna rounds added 14 diodes, and no antenna net was left. It took 24 minutes on eight threads.
- But its detailed route, which keeps the other wires, also reworked nets near the changes, and left 24 trunk and H-tree nets of the clock's double-width rule open: the level's sign-off (stopped after its first checks) failed ``parasitics`` with 24 nets of partial parasitics, all ``clock_htree_*`` and ``clock_trunk_*``, whose Metal2 and Via2 segments were fewer than on the input. ``flow/check_clocks.tcl`` read core clock skew 0.819 ns at the slow corner on it, against 0.623 ns on its input.
- With the rule taken off those nets while routing and put back after (a trial on the same input, 29 minutes, three antenna rounds), 11 H-tree nets were still open (``signoff run --only parasitics`` on the trial's database), and the skew read 0.648 ns.

An earlier ECO had seen the same (an incremental route left 27 trunk and H-tree nets open). The stage was taken out; the level's final views come from its final route again, and the ECO routes the whole die as before. The post-route misses stay with the whole-die routes.

The level
---------

Synthesis to the placed database took 3 minutes, the tree stage with its shift repair 9, the first global and detailed route 54, the fix stage 9 and its final route with antenna rounds 57 (19:14 to 21:22 UTC); the final views and the sealed GDS came from the second run (22:38 to 22:45). ``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``) ended in ``SIGNOFF FAIL`` with 28 checks passed; slack and electrical failed.

=========================================  ==================================  ====================================
Figure                                     Second release build (7e14d1d)      This build (d8e3ff8)
=========================================  ==================================  ====================================
func setup WNS / TNS, slow corner          -0.921 / -67.83 ns, 139 endpoints   -0.566 / -1.524 ns, 11 endpoints
hold WNS, both modes, all corners          -0.121 ns (slow), 1 endpoint        +0.019 ns (shift, fast)
shift setup WNS                            +19.31 ns                           +19.41 ns
slew pins over, slow corner                0                                   8 (one scan enable net)
capacitance pins over                      2 (354 fF)                          1 in shift mode (407 fF)
cell area                                  917,372 um2                         916,571 um2
utilization (``make utilization``)         52.79%                              52.77%
power over the virus window, typical       97.4 mW                             97.5 mW
VSS / VDD worst drop                       5.29 / 4.15 mV                      5.289 / 4.159 mV
core_clk insertion / skew, slow            3.132 / 0.462 ns                    3.220 / 0.623 ns
core_clk insertion / skew, fast            1.353 / 0.209 ns                    1.378 / 0.239 ns
=========================================  ==================================  ====================================

The host receive FIFO's read into the payload, the last build's limit, now has +1.48 ns on the extracted final route: the fix stage's final route added 174 shift-mode hold buffers, and none lies on that path. The setup miss is new on this route: the worst path (``runs/worst_paths.txt``) runs from the core's ``clear`` flop to the power accumulator's ``frame_end[27]`` through ``cell_3724``, a single-strength nand2 that drives 215 fF with a 2.07 ns slew. The final route rebuilds every wire and its session repairs only shift hold, so nothing repairs func setup after it; the fix stage had read +0.21 ns after its repair on the first route. The electrical misses are one net: ``fanout18664``, a single-strength buffer of the scan enable tree, drives 407 fF in shift mode, and its eight loads see up to 2.615 ns against their 2.507 ns input limit. The final route's own repair, in shift mode on its global route, had read it inside the limits. The post-route repair above had resized both ``cell_3724`` and ``fanout18664`` and met both, but it could not route them without opening the clock tree. The pending row for hold is stale now, which the slack check reports; the pending list was rewritten after the runs (below).

Own checks (``make own-checks``, in the same clone, beside the ECO): 13 of 14 passed. The clock check failed: core clock skew 0.623 ns at the slow corner, from the tune fitter's ``trim[43]`` (early arrival 2.458 ns) to the revolution timer's ``harmonic_bit[0]`` (late 3.220 ns); the H-tree level spreads 1.039 ns at the slow corner (``flow/check_clocks.tcl`` level table). Utilization 52.77%; BIST drop worst VSS 7.31 mV and VDD 4.71 mV over the three windows (limit 19.2 mV); scan shift, BIST and four-state simulations on the final netlist, assertions and their cases, IR map, physical and GDS cases and the scan exception proof passed.

The drop ECO
------------

The before run (``build/eco/before``) gives VSS 5.289 mV and VDD 4.159 mV at 97.5 mW, so the rule of the earlier ECOs gives the goal 5.289 - 0.44 = 4.85 mV, as before (comment at 3594a31). The ECO drew 62 TopMetal1 and 23 TopMetal2 straps with 3,141 via stacks and 1,795 TopVia2 cuts, moved 237 clock buffers by at most 25.0 um, and routed the whole die again. The shift session added 507 hold cells (421 in the second release build; the balanced test clock trees reach their flops later, so the tester inputs need more), with +0.087 ns of hold on its fresh route. The func session read -0.373, +0.159 and +0.434 ns of setup on the fresh routes of its three rounds, resized 520 cells, added 485 and no hold cell; its detailed route with antenna rounds added 231 diodes. The ECO took 76 minutes from its shift session to its GDS.

``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``, 00:06 to 00:42 UTC) ended in ``SIGNOFF FAIL`` with 29 checks passed; only electrical failed. Timing is met in both modes at every corner (worst setup +0.396 ns, the power accumulator's ``frame_end[30]``; worst hold +0.021 ns, shift mode, fast corner), the goal is met, and frozen, DRC, LVS (27 of 27), routing, antennas, equivalence, rtl, crossings, the bench and gate-level runs, power and ir passed. Cell area 933,023 um2, utilization 53.29% by the sign-off's count, clock power 36.6 mW of 98.1 mW. The run wrote the ECO's rows of ``runs/signoff.csv``.

=============================  ===========  ===========  ===========
Figure                         Before       After        Goal
=============================  ===========  ===========  ===========
VSS worst drop                 5.289 mV     4.582 mV     4.85 mV
VDD worst drop                 4.159 mV     3.602 mV
VSS at 1.25 times virus power  6.61 mV      5.73 mV      24 mV
func setup WNS, slow           -0.566 ns    +0.396 ns    0
hold WNS, both modes           +0.019 ns    +0.021 ns    0
power, virus window            97.5 mW      98.1 mW      at least 85
core_clk insertion / skew,     3.220 /      3.223 /      3.5 /
slow (1)                       0.623 ns     0.642 ns     0.6 ns
core_clk insertion / skew,     1.378 /      1.373 /      3.5 /
fast (1)                       0.239 ns     0.256 ns     0.6 ns
=============================  ===========  ===========  ===========

(1) ``make eco-clocks``, one corner a session; it fails at the slow corner on both databases.

Electrical: capacitance is closed on the ECO database (the trim nets and the scan enable buffer that the second release build left over). Slew is open on two pins: bit 7 of the BIST address of both FFT banks, 1.02 ns against the macro pins' 0.595 ns at the slow corner (0.60 ns against 0.476 ns at the typical corner), after the ECO's whole-die route; its func session's repair on the global route before that route had read the net inside its limit.

Release bars
------------

``signoff run signoff/kenema_eco.toml -j 3 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds --release`` (``build/signoff/release``, beside the ECO's sign-off, 00:07 to 00:49 UTC) ended in ``SIGNOFF FAIL`` with 30 checks passed, record and goals among them. Only electrical failed: the two slew pins above, which ``--release`` admits under no pending row, and the capacitance row that nothing failed under any more. Release 1.0 is therefore not signed off.

Hand-off views
--------------

``make handoff HANDOFF_DB=`` the ECO database (00:07 to 00:17 UTC, beside the ECO's sign-off) built every view and passed its checks: the Liberty models, one corner a session, match the flat timing within 0.029 ns (slow), 0.021 ns (typical) and 0.017 ns (fast) on 33 pins; the slow model fails against the fast corner's timing, as its case requires; the pad list equals ``doc/pad_list.txt``. Pin timing, worst over the bus and the three corners:

======================================  ============  ====================  ====================
Figure                                  Limit         Second release        This build
======================================  ============  ====================  ====================
``adc_data`` setup before ``adc_clk``   6.0 ns        4.54 ns (slow)        5.35 ns (slow)
``adc_data`` hold after ``adc_clk``     1.0 ns        -0.86 ns (fast)       -1.10 ns (fast)
host input setup before ``host_clk``    11.0 ns       7.10 ns (slow)        7.96 ns (slow)
host input hold after ``host_clk``      2.0 ns        -0.94 ns (fast)       -1.21 ns (fast)
host output clock-to-out, maximum       12.0 ns       7.26 ns (slow)        7.26 ns (slow)
host output clock-to-out, minimum       0 ns          2.15 ns (fast)        2.15 ns (fast)
======================================  ============  ====================  ====================

The ADC and host input setup figures grew by 0.8 ns: the ECO's shift session put more hold delay on the tester's inputs into the ADC and host domains, whose trees the test clock balance made later in shift mode, and those inputs are the same pins in func mode. Every figure still meets its limit; the ADC setup margin is 0.65 ns.

The maps before and after, on one scale, are ``runs/ir_eco_release.png`` (``eco/ir_compare.py`` on the before run and the ECO's sign-off, the command of ``make eco-map``); the level's map is ``runs/ir_map_release.png`` (``make ir-map``); the layout picture ``runs/layout.png`` is the ECO database, drawn by ``flow/layout_image.py`` from its DEF with the command of the flow's picture stage. ``make eco-scan`` wrote ``doc/scan_description.txt`` again from the ECO database: the same four chains and end flops as before, with other buffer counts.

What is open
------------

- ECO database: slew on two pins (above); core clock skew 0.642 ns at the slow corner by ``make eco-clocks``.
- Level: func setup -0.566 ns (11 endpoints); capacitance on one scan enable buffer in shift mode and slew on its eight loads; core clock skew 0.623 ns at the slow corner.
- Not run in this build: ``make eco-bist-ir``, ``make eco-targets``, ``make eco-levels``, and the own checks' simulations on the ECO netlist.
- The pending list (``signoff/pending``) was written after the runs: the stale rows were removed and the rows of what is open written from these runs. Neither run's verdict changes by that.
