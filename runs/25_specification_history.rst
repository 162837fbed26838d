Specification history: the states that led to the built design
===============================================================

The specification now describes the design as built at release 1.2 and derives its sizes from it. The passages below were taken out of the specification as it stood at commit 96465b8, because they told how earlier states of the flow got there. Each is quoted briefly, with the commit or run that it came from. No build or sign-off run was made for this record.

RTL freeze
----------

The RTL has not changed since commit 07ab48a. The specification had added that "the first pass through routing and sign-off called for no change to it: the setup miss of review finding R3-4 closed by timing repair after the clock tree".

Frame cycles
------------

The longest frame was first given as "At commit 9b3fcf5 it is 3,417 cycles". The release 1.2 sign-off reads the same figure, and the specification now gives that run.

Floorplan and outline
---------------------

The outline was first derived at RTL freeze from the netlist of commit 07ab48a:

======================================  ==============
Item                                    Area (um2)
======================================  ==============
standard cells (53,072, scan included)  772,249
tree and repair, 15%                    115,837
hold delay cells, 2,300 x 16.33         37,558
nine macros                             726,972
total                                   1,652,616
======================================  ==============

"The core area is 1,652,616 / 0.53 = 3.118 mm2, and the core is 1,765.92 um wide and 1,769.04 um (468 rows) high." The pads and ring would then have made a 2,476 um die, so the pads set it at 2,526 um, as they do now. "Since flops take their register's name before mapping (commit 407b8a6), synthesis gives 770,329 um2 of cells, and the core is 1,764.96 um by 1,765.26 um in the same die."

The first ``make signoff`` (commit 78806df, run record "First make signoff") measured 1,012,640 um2 of standard cells with the tree, repair, hold delay and antenna cells. With the nine macros that is 1,739,612 um2, which at 53% "would have set a core of 1,811.71 um square in a die of 2,572 um square", against the 1,765.92 um by 1,769.04 um core that its placement used (55.69%). "Of the measured cells, 117,410 um2 were 7,190 delay cells, most of them from a shift hold repair with 0.4 ns of margin that the run used." With the margin back at 0.1 ns, commit e47d031 measured 901,970 um2, 52.28% of its core of 1,764.96 um by 1,765.26 um. From the release 1.2 netlist (commit d2d49d1) on, the flow keeps a core of 1,764.48 um by 1,765.26 um as a setting.

Routing
-------

- Corridor through tier 2. Without it "every net between the north channel and the middle band went around tier 2 ... and 444 routed nets were longer than twice their half-perimeter (the first ``make signoff``)". Run record "Closure by violation class" took the detours from 444 to 240 nets.
- Metal4 over the macros. "The global router went straight over the tiers while the detailed router went around them: the first sign-off flow estimated -0.04 ns at global route and measured -2.20 ns routed" (run record "First make signoff", commit 78806df).
- Clock on TopMetal1. "Held to Metal5, the H-tree's vertical branches went around the tiers, up to 2.4 times their half-perimeter, and their spread was the named source of the 0.80 ns skew of commit e47d031" (run record "Sign-off parasitics in the flow").

Parasitics
----------

"Fifty H-tree and region nets were lost so in the fix stage of commit e47d031", and "on the routed database of commit e47d031 the fix stage read -0.61 ns without these and -1.47 ns (TNS -51.01 ns) with them, which is the sign-off figure to the picosecond" (run record "Sign-off parasitics in the flow").

Fix stage
---------

The specification described the fix stage in two sessions, in which "the second session (``flow/fix_route.tcl``) routes the die globally, repairs shift hold on that route with a 0.1 ns margin ... and routes the whole die again in detail". The clock balance stage, the fix route's func session and its stronger drivers on long nets (run records "Fourth release build: clock regions balanced again and the fix route in two sessions" and "Fifth release build: stronger drivers on long nets") and the route ECO stage (run record "Route ECO: the level's last hold miss repaired on the routed database") came later, and the specification now lists all four stages.

Trial placement
---------------

"The first placement of commit 07ab48a, before the column ran whole, filled the same bands to 0.36 to 0.45 and counted no cell in the column, whose units then spread into the channels beside it." The placed func miss of commit e47d031 (-1.04 ns) was met "with placement estimates" after the clock tree and read "+0.04 ns" after global routing.

Power grid and IR drop
----------------------

- Virus power. "The sign-off command's power analysis of the workload run on the first routed database replaces it: 70.8 mW at the typical corner, 31.5 mW of it in the clock network." The comparison with the estimate then named "53,072 cells". Release 1.2 reads 98.3 mW, 36.7 mW of it in the clock network (run record "Power breakdown of release 1.2").
- Hot spots. The plan said that "the first routed database is expected to show hot spots along the clock trunk ... and in the FFT and mixer areas", and that the ECO would add straps and vias there. The specification now describes the ECO as built, with its goal.
- BIST power. "Our first estimate, from the access energies of the kit's typical Liberty files, put the history group lowest, at about 9 mW of SRAM power." The gate-level BIST run put it highest.

What was not changed
--------------------

The sections "Clock tree", "Mapping in the flow" and "Sizing" were left as they stand. "Mapping in the flow" still says that "Floorplan" derives the outline from the 53,072 cells of commit 07ab48a, which the floorplan no longer does.
