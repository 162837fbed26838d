Fourth release build: clock regions balanced again and the fix route in two sessions
====================================================================================

A clean clone of commit 0f04b2c ran ``make signoff RECORD=--record``, with the level's build folder up to the fix stage (``5_4_fix_placed.odb``) copied from the third release build's clean checkout: the flow's inputs up to that stage are the same in both commits, and the content stamps of those stages matched, so make rebuilt from the first stage that changed. The clone was fast-forwarded to b9f3942 (the clock balance stage) and af2b496 (the fix route's revised electrical repair) before their stages ran, to e30708e (the pending list) and aa583cd (``make eco-tests``) while the ECO ran; the second level sign-off below ran at e30708e. Everything before the fix route, from synthesis to the fix stage, is therefore the third release build's (run record "Third release build from a clean checkout").

What changed since the third release build
-------------------------------------------

- Clock balance (``flow/clock_balance.tcl``, a stage of its own after the fix stage). The tree stage balances its 68 regions on placement estimates against their mean arrival, one 4x buffer of 0.13 ns at a time. The new stage reads the first detailed route's extracted parasitics (``5_3_named.spef``) for the clock nets, which the fix stage does not change, applies the sign-off derates as the own clock check does, and gives one more 4x buffer ahead of every region whose earliest sink is early against the die's latest sink by more than 0.66 ns, as long as that region's own latest sink stays inside the die's latest. A global route of the same placement had read the tree at 2.938 to 3.584 ns, where the extracted wires read 2.448 to 3.211 ns, near what the own clock check had read on the final route (2.458 to 3.220 ns; the estimate does not see the trunk's and H-tree's double-width rule), so the stage uses the extracted wires. It read a spread of 0.763 ns and added 9 buffers, one each ahead of three regions of the fitter's clock gate, two of the frame clock gate, the first band's front-end gate and three free regions.
- Fix route in two sessions (``flow/fix_route.tcl``). Shift mode repairs slew, capacitance and fanout, and hold, in rounds on fresh global routes until one reads no hold miss. Then func mode repairs slew, capacitance and fanout, setup to a 0.5 ns margin and hold, in rounds until a fresh global route reads at least 0.2 ns of setup slack and no hold miss, and routes the die on its last route, as the drop ECO does. In the third release build this stage ran in shift mode alone, so nothing repaired func setup on the route that sign-off judged. Capacitance is repaired to a 40% margin in both, since a scan enable net read 220 fF on its global route and 407 fF after detailed routing. Buffering nets over 600 um by length was tried (0f04b2c) and dropped: in shift mode it put 695 and then 130 buffers on the wires that cross the macro tiers, and repair's own legalization moved a cell 272.6 um.
- The drop ECO is that of the run record "Drop ECO signed off on the third release build's level" (879f446).

The level
---------

The clock balance stage took 3 minutes (01:18 to 01:21 UTC), the shift session 8 (02:04 to 02:12, after the restart at af2b496), and the func session with its detailed route and three antenna rounds 66; the final views and the sealed GDS were written by 03:22 UTC.

- Shift session: one round; 385 cells added (electrical repair and 186 hold buffers), no scan data input needed its own delay cell, and its fresh global route read +0.044 ns of hold.
- Func session: four rounds read +0.037, +0.165, -0.197 and +0.275 ns of setup on their fresh global routes, with hold met on each; 506 cells added and 485 resized in all, and no placed cell moved. Detailed routing ended with no violation; three antenna rounds added 358, 23 and 2 diodes, and no antenna net was left.

``signoff run signoff/kenema.toml -j 4 --record`` ran twice. The first run, in ``make signoff`` at af2b496, ended in ``SIGNOFF FAIL`` with 28 checks passed: electrical failed only on its two pending rows, under which nothing failed any more, and slack was open. The pending list was rewritten (e30708e) and the second run (``build/signoff/full``) ended in ``SIGNOFF OPEN`` with 29 checks passed: only slack is open, on its pending row.

=========================================  ==================================  ====================================
Figure                                     Third release build (d8e3ff8)       This build (af2b496)
=========================================  ==================================  ====================================
func setup WNS, slow corner                -0.566 ns, 11 endpoints             -0.224 ns, 1 endpoint
hold WNS, both modes, all corners          +0.019 ns (shift, fast)             +0.052 ns
VSS / VDD worst drop                       5.289 / 4.159 mV                    5.313 / 4.18 mV
slew, capacitance pins over                8, 1                                0, 0
cell area                                  916,571 um2                         927,350 um2
utilization (``make utilization``)         52.77%                              53.11%
power over the virus window, typical       97.5 mW                             97.9 mW
core_clk insertion / skew, slow            3.220 / 0.623 ns                    3.211 / 0.529 ns
core_clk insertion / skew, fast            1.378 / 0.239 ns                    1.426 / 0.264 ns
=========================================  ==================================  ====================================

The one setup miss is the path of the third release build: the core's ``clear`` flop to the power accumulator's ``frame_end[27]``, through a chain of single-strength buffers and ``cell_3724``, a single-strength nand2 at 1.07 ns of slew, on the final detailed route; the func session's last fresh global route had read +0.275 ns. The fresh routes of one placement differ by up to 0.4 ns on this path (rounds 2 to 4 above).

Own checks (``make own-checks``, beside the ECO): all 14 passed, the clock check among them (slow corner 2.542 to 3.211 ns, skew 0.529 ns after 0.141 ns of common path credit, from the tune fitter's ``trim[43]`` to the revolution timer's ``increment_sum[0]``; fast 0.264 ns). Utilization 53.11% (within 2 points of 53%); BIST drop worst VSS 6.64 mV and VDD 4.72 mV over the three windows (limit 19.2 mV); scan shift, BIST and four-state simulations on the final netlist, assertions and their cases, IR map, physical and GDS cases and the scan exception proof passed.

The drop ECO
------------

The before run gives VSS 5.313 mV and VDD 4.18 mV at 97.9 mW; the ECO's goal stays 4.85 mV. The ECO drew 64 TopMetal1 and 22 TopMetal2 straps with 3,197 via stacks and 1,770 TopVia2 cuts, and moved 245 clock buffers by at most 25 um. The shift session needed two rounds: the first read -0.191 ns of hold on its fresh route, the second +0.074 ns, with 587 hold and 44 electrical cells in all. The func session's first round read +0.404 ns of setup and +0.125 ns of hold on its fresh route, with 73 electrical and setup cells and 38 hold cells, so it routed the die after one round; antenna rounds added 215 diodes. From the shift session to the GDS took 81 minutes (03:28 to 04:49 UTC).

``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``, in ``make signoff``, 04:49 to 05:26 UTC) ended in ``SIGNOFF FAIL`` with 29 checks passed; it failed slack: func setup -0.442 ns at the slow corner on 2 endpoints (TNS -0.755 ns), the same path as the level's, from ``clear`` to the power accumulator's ``frame_end[27]``; ``place14098``, a single-strength buffer, drives 206 fF there at 1.30 ns of slew on the detailed route, where the session's fresh global route had read +0.404 ns on the path. Every other check passed, electrical, frozen, DRC, LVS, the bench, power and ir among them. The make run was stopped after this sign-off, before its repeat of the own checks. The own clock check on this ECO database (``make eco-clocks``) passed at both corners: insertion 3.208 ns and skew 0.508 ns slow, 1.402 and 0.236 ns fast. ``make handoff`` built every view (models within 0.029 ns of flat timing), and ``make eco-tests`` passed on the ECO netlist: the BIST of all nine memories (worst drop 3.05 mV VSS and 2.05 mV VDD over the BIST windows) and the chain test through all four chains. The ``--release`` run was stopped once the sign-off had failed slack.

What this build leaves
----------------------

The fourth build closes the level's electrical misses and the core clock skew on both databases (0.529 ns on the level, 0.508 ns on its ECO database), and takes the level's setup miss from 11 endpoints to one, but its ECO database misses func setup on the clear path, so it is not the release. Its commits (b9f3942, 0f04b2c, af2b496, e30708e, aa583cd, and 3e64c66, which changes only comments of ``flow/clock_balance.tcl`` after the run) stay on the branch ``level-func-last`` and are not merged, except ``make eco-tests`` (aa583cd, taken to main as 18190db); release 1.0 remains the ECO database of the run record "Drop ECO signed off on the third release build's level". The clear path is limited by single-strength cells (``place14098``, ``cell_3724``, ``fanout20648``, ``place17299``) that the placement stage's repair put on a broadcast net and that later repair on global routes leaves alone, since the global route reads their nets at a fraction of what detailed routing gives them. The next step is to upsize, before the last global route of each session, the single-strength drivers of the worst setup paths whose nets cross a macro tier, and then to merge the branch.
