Release notes
=============

Release 1.4
-----------

Release 1.4 of Kenema-SSP is the drop ECO database ``kenema_eco`` of commit 870647e (run record "Clock ECO on the repaired level"). It carries the nine functional repairs of the release 1.3 RTL (run record "Functional repairs of the release 1.3 RTL") and a layout built again for them. The level ended in ``SIGNOFF PASS`` with 30 checks passed, the ECO database in ``SIGNOFF PASS`` with 30 checks passed, and the ECO database's ``--release`` run in ``SIGNOFF PASS`` with 31 checks passed. Func setup is +0.509 ns at the slow corner against the goal of +0.43 ns, hold +0.073 ns in both modes at the fast corner, and the static drop 3.454 mV (VSS) against the ECO's goal of 3.48 mV. The core clock's skew at the slow corner is 0.438 ns on the ECO database and 0.408 ns on the level. Release 1.4 supersedes release 1.3.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Figure (release build)
   * - Nine functional repairs: a power pass met by a gap writes every bin; a frame holds exactly the window that FRAME_END names; REV_CONFIG, LOOP_GAINS and HARMONIC are taken once per window, fit or sequence; frame requests come after 512 + n HOP samples; BIST_DONE shares its edge with the end of BIST's clears; the revolution timer's clock stays on through its increment sequence; the reset status keeps the core reset's cause across a link reset; the ADC and link resets reach core logic only through synchronizers
     - ``rtl/``; design review, section "Review of the release 1.3 RTL" (R5-1 to R5-9); interface note and specification
     - Each repair has a bench step, R5-9 the check below, that fails on the release 1.3 RTL; bench 17 of 17 items, gatesim 24 of 24 on the level and on the ECO database
   * - The check that ``adc_rst_n`` and ``host_rst_n`` reach core logic only through two-flop synchronizers, with its bad input
     - ``make reset-entry``, ``make reset-entry-case`` (``scripts/reset_entry.py``)
     - Passes on the RTL; fails on the release 1.3 RTL and on the committed bad input
   * - Clock ECO stage: balance stages ahead of a clock region that is latest of the die are taken out on the extracted route
     - ``flow/clock_eco.tcl``; specification, sections "Fix stage" and "Balance"
     - ``core_clk`` skew 0.408 ns slow on the level (0.617 ns without the stage), 0.438 ns on the ECO database
   * - 54,889 synthesized cells, 338 more than release 1.3, for the repairs' registers
     - synthesis; specification, section "Sizing"
     - Under the goal of 55,324

Build
~~~~~

A clean clone of commit 867d7be, seeded with the stages of the repaired level's build, rebuilt the level from the clock ECO stage on (14 minutes to the clock ECO's database, 22 to the GDS) and signed it off in 74 minutes. Its drop ECO stopped in the route ECO stage on a buffer name taken by the level; commit 870647e mends that, and at it the level's route ECO stage came out byte for byte the same, so the ECO went on from its own route ECO stage, with its sign-off taking 54 minutes (run record "Clock ECO on the repaired level").

After the release, a clean clone of commit 7b216b5 with an empty build folder built the level in one pass, 245 minutes from synthesis to the GDS, with every database the same byte for byte as the release's level, and signed it off (``SIGNOFF PASS``, 30 checks). That pass was stopped in the drop ECO, whose first two databases had also come out the same (run record "Release 1.4 level: one pass from an empty build folder"). Commit 7b216b5 also corrects the interface note on the reset status cause: a ``host_rst_n`` that ends before ``rst_n`` rises is covered by bit 0, and the bench's power-up step requires cause 0x01.

Commit f91a02a changes the flow for the known issues below: a diode beside every SRAM input and every cell input that an SRAM output drives, added again by each stage that puts a buffer in front of such a pin, and the two core rings 5.0 um apart instead of 3.0 um. It adds ``make kit-antenna`` and ``make kit-tm2``, which judge the GDS by the kit's antenna deck, counted layer by layer from the metal that joins a diode, and by the kit's recommended rule TM2.bR. The level that its flow built from an empty build folder ended in ``SIGNOFF PASS`` with 30 checks passed (func setup +0.506 ns, hold +0.055 ns, drop 3.882 mV), passes both new checks and every own check, and is not a release: its drop ECO was stopped before its end (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart").

Departures
~~~~~~~~~~

- The departures of release 1.3 stand: unequal tap loads, the frame path's gate on the row node above its tap, the outline fixed at RTL freeze (51.72% by the project's script), the drop ECO's goals derived on the first release 1.3 level, sign-off's ``clock_skew_ns`` from the shift-mode test clock trees, two bands, nine memories, and the two multicycle paths inside the core clock.
- The synthesized netlist has 54,889 cells against about 32,000 (specification, section "Sizing").

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The R5-2 bench step reaches its case through measured constants, the R5-5 step samples about 10 of the 23 core-cycle positions, the mutant-101 step cannot tell whether its restart landed in time, and ``make reset-entry`` stops at flops (run record "Functional repairs of the release 1.3 RTL").
- The release build began from the stages of the repaired level's build rather than from an empty folder, took two passes at two commits (the drop ECO stopped in its route ECO stage at 867d7be and was finished at 870647e), and its own checks and the ECO's checks were run by hand in its clone (run record "Clock ECO on the repaired level").
- The open items of release 1.3 stand.
- Known issues, which the sign-off command does not report: both databases of release 1.4 break the kit's antenna rule on three nets into SRAM pins each, counted layer by layer from the metal that joins a diode (``kenema:antenna`` and ``kenema_eco:antenna``, ratios 222 to 261 against 200), and both have two markers of the kit's recommended rule TM2.bR between the two core rings (``kenema:drc:rule/TM2.bR`` and ``kenema_eco:drc:rule/TM2.bR``). These were measured on the GDS of a clean-checkout build of a3cea2f, whose flow is release 1.4's, and not measured again here (run record "Antenna diodes at the SRAMs and the core rings 5.0 um apart").

Release 1.3
-----------

Release 1.3 of Kenema-SSP is the drop ECO database ``kenema_eco`` of commit 4c1d60c, built with its level in one ``make signoff RECORD=--record`` pass from a clean checkout (run record "Release 1.3 build: one pass from a clean checkout"). Both the level and the ECO database ended in ``SIGNOFF PASS`` (30 checks passed each), and the ECO database's ``--release`` run ended in ``SIGNOFF PASS`` with 31 checks passed. Release 1.3 takes power out of the block without giving margin away: the virus window draws 69.9 mW on the ECO database against 98.3 mW at release 1.2, 13.5 mW of it in the clock network against 36.7 mW. Func setup is +0.539 ns at the slow corner against the goal of +0.43 ns, and the static drop is 3.409 mV against 4.616 mV. Release 1.3 supersedes release 1.2.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Figure (release build)
   * - Clock tree balanced by construction: a 16-tap H-tree of equal branch length, every sink on its nearest tap, groups of at most 64 sinks under their gate or region buffer, leaf clusters of at most eight, each level sized to a slew target
     - ``flow/clock_tree.tcl``; specification, section "Clock tree"; run record "Clock tree balanced by construction"
     - Clock network 13.5 mW over the virus window on both databases. ``core_clk`` insertion and skew at the slow corner 2.701 and 0.395 ns on the level, 2.800 / 0.443 ns on the ECO database
   * - Mapping by unit: eleven units keep the delay-first script by their area-first placed slack, the rest take ABC's own
     - ``flow/settings.tcl``; specification, section "Mapping in the flow"; run record "Mapping by unit from placed timing"
     - 54,551 synthesized cells against 55,325
   * - Scan chains end on configuration registers, so that their output pads stay still in func mode
     - ``flow/scan_chains.py``
     - Pads draw 0.054 mW over the virus window on the ECO database against 4.78 mW at release 1.2 (9.2 mW in the first release 1.3 build, whose chain 3 ended on the ADC FIFO's write pointer)
   * - The route ECO stage stops on any router marker; the ECO's stamps read only the tables that its stages use; ``make signoff`` also runs ``make eco-targets`` and the power breakdown
     - ``flow/markers.tcl``, ``eco/config_tables.py``, ``Makefile``; run record "Route ECO: stop on router markers, ECO stamps, hot-spot targets in sign-off"
     - 0 markers in both route ECO stages of the release build; ``make eco-targets`` passes on both rails and all 9 spots
   * - Power breakdown by group, unit and clock level
     - ``scripts/power_breakdown.py``; ``runs/power_breakdown.rst``
     - Generated from the release build
   * - The drop ECO's goals derived again on the first release 1.3 level (commit 747e38d): drop 3.48 mV, power between 68.0 and 88.0 mW
     - ``signoff/kenema_eco.toml``
     - 3.409 mV and 69.9 mW on the ECO database

Departures
~~~~~~~~~~

- The taps do not carry equal loads. Each sink hangs from its nearest tap (173 to 1,589 fF of clock pins in the first release 1.3 build), because equal shares pulled sinks up to 2.3 mm from their tap. The frame path's gate, whose seven macros span 2.2 mm, hangs from the row node above its tap, two stages earlier.
- The core outline is the one fixed at RTL freeze (1,764.48 um by 1,765.26 um in the 2,526 um die), so the smaller netlist fills it less: 51.21% by the project's script on the level.
- The drop ECO's goals were derived on the level of the first release 1.3 build (commit 747e38d, 3.921 mV and 78.9 mW). The release build's level drops 3.885 mV at 69.8 mW, since its scan output pads no longer toggle, and by the same rule its drop goal would be 3.45 mV. The ECO database's 3.409 mV meets both.
- Sign-off's ``clock_skew_ns`` is no release goal. It reads the widest spread of any clock in any mode, 0.633 ns on the ECO database, which comes from the shift-mode test clock trees. The release goal of 0.5 ns is held on ``core_clk`` by the project's clock check.
- Departures of release 1.2 that stand: two bands, nine memories, 54,551 synthesized cells against about 32,000, and the two multicycle paths inside the core clock.

Build
~~~~~

The pass took 293 minutes. Synthesis to the sealed and filled GDS took 157 minutes, an hour of it in the fix route's func session. The level's sign-off ran beside the ECO, whose stages from the before run to its GDS took about 85 minutes and its sign-off 31 minutes.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- In shift mode the ADC and host trees reach their flops up to 0.49 ns before the core tree's mean, because the test clock muxes' feed is balanced before routing only.
- The flow's shift-mode view of the ADC data inputs is about 0.45 ns more pessimistic than sign-off's, so their hold delay chains are longer than hold needs. The first release 1.3 build's ECO missed the setup goal on one of them (+0.416 ns), and the release build reads +0.580 ns there.

Release 1.2
-----------

Release 1.2 of Kenema-SSP is the drop ECO database ``kenema_eco`` built on the level of the route ECO stage, flow at commit d3b2b72 (run record "Release 1.2 build: the drop ECO on the route ECO's level, with a route ECO of its own"). One ``make signoff RECORD=--record`` pass at that commit signed off both databases: the level and the ECO database each ended in ``SIGNOFF PASS`` (30 checks passed), and the ECO database's ``--release`` run after it ended in ``SIGNOFF PASS`` (31 checks passed). The checkout kept by their content stamps every stage whose inputs were unchanged: synthesis to the fix stage from the third release build, the clock balance and the fix route's shift session from the fifth, and the fix route's func session and the ECO's stages up to its func session from earlier passes of the same checkout. The ECO database meets setup (+0.577 ns) and hold (+0.049 ns) in both modes at every corner, the slew, capacitance and fanout limits, and its drop goal (4.616 mV against 4.85 mV), and passes DRC, LVS, frozen, equivalence and the bench. The own clock check passes on it (insertion 3.203 ns and skew 0.491 ns at the slow corner). The chain test, the four-state simulation and the memory BIST of all nine memories pass on its netlist, and the level passes all 14 own checks. New in this release, the ECO runs the flow's route ECO stage on its routed database, which buffers a pin over its slew or capacitance limit on the extracted wires: the ECO's first build on this level had missed capacitance at one FIR delay line macro output (72.9 fF against 64 fF). Release 1.2 supersedes release 1.1, the fifth release build's ECO database (commit 9f14c91), whose start level had missed hold by 0.044 ns at one endpoint.

Contents against the statement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Statement
     - Contents
     - Status and figure (release build)
   * - Function: ADC front end, NCO and mixer, CIC by 32, FIR by 4, windowed 512-point FFT with 75% overlap, power accumulation, fitter and NCO trim, host link, memory BIST
     - RTL in ``rtl/``, reference model in ``model/``, self-checking bench in ``tb/``
     - Bench passes on the RTL and both netlists (17 bench items, 24 gatesim items); all twelve bench runs pass with the RTL's assertions on; longest frame 3,417 of 4,000 core cycles
   * - Modes: functional, and scan shift at 20 MHz on four chains
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``; four chains of 1,361 or 1,362 flops (``doc/scan_description.txt``)
     - Shift setup +21.99 ns on the ECO database (+19.35 ns to ``scan_out``); hold met in both modes on the ECO database (+0.049 ns) and on the level (+0.057 ns); scan shift simulation passes on both netlists
   * - Clocks: core 115 MHz, ADC 100 MHz forwarded, host 50 MHz, mutually asynchronous
     - Clock groups and synchronizers listed as crossings in ``signoff/kenema.toml``
     - Crossings pass; func setup met on the ECO database (+0.577 ns at the slow corner) and on the level (+0.587 ns)
   * - Pins: 72 pads, ADC bus south, host link east, core clock at the northwest corner, six ``VDD`` and six ``VSS`` core pads
     - ``doc/pad_list.txt`` (generated by ``scripts/pad_list.py``), integration notes, section "Pins"
     - Every I/O timing figure at the pins meets its budget at the three corners on the ECO database (integration notes, section "I/O timing at the pins")
   * - Utilization 53% at RTL freeze, which fixes the outline
     - Die 2,526 um square, 6,380,676 um2 against the goal of 6,381,000 um2
     - 53.17% on the level (``make utilization``); the sign-off command reads 53.50% on the ECO database, with its repair and hold cells
   * - Layers Metal1 to TopMetal2
     - Signals and the clock on Metal2 to TopMetal1, the grid on Metal5, TopMetal1 and TopMetal2
     - DRC clean on the level; DRC and LVS clean on the ECO database
   * - Clock insertion delay 3.5 ns or less
     - Trunk, H-tree, clock gates and leaf clusters (``flow/clock_tree.tcl``)
     - 3.203 ns slow on the ECO database (``make eco-clocks``); 3.202 ns on the level
   * - Skew 0.6 ns or less
     - Regions balanced with placement estimates, on the global route, and again on the first route's extracted clock wires
     - 0.491 ns slow and 0.261 ns fast on the ECO database (``make eco-clocks``); 0.564 ns slow and 0.292 ns fast on the level (``make clock-check``)
   * - Static IR drop 2% or less at 1.25 times virus power
     - Virus window evidence in ``runs/virus.txt``; drop ECO in ``eco/``
     - VSS 5.314 mV before the ECO and 4.616 mV after (0.385%), 5.77 mV at 1.25 times virus power (0.48%); the ECO's goal of 4.85 mV is met
   * - IR maps before and after the ECO
     - ``runs/ir_eco_release.png`` (``make eco-map``); the level's map alone in ``runs/ir_map_release.png`` (``make ir-map``)
     - Committed
   * - BIST and scan simulations passing on the final netlist
     - ``make own-checks``, ``scripts/bist.py``
     - The chain test through all four chains, the four-state simulation and the BIST of all nine memories pass on the ECO netlist (worst BIST drop 3.04 mV, VSS, FFT banks); on the level's netlist scan shift, BIST and four-state simulations pass (worst BIST drop 7.00 mV). ``make signoff`` runs them last (``make eco-tests``)
   * - GDS with seal ring and fill
     - ``make gds``, ``make handoff``
     - Built on the level and on this ECO database in the release 1.2 build
   * - Hand-off views
     - ``make handoff``: GDS, LEF, Liberty and SPEF at three corners, netlists with and without supply pins, SDC of both modes, pad list
     - Built by ``make handoff`` from this ECO database; the Liberty models match flat timing within 0.028 ns, and every pin figure meets its budget

Departures from the statement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two bands, not the planned three. The statement accepts 2 to 4 after trial synthesis, and two bands lie nearest 32,000 logic cells: 39,371 cells at two bands and 49,058 at three with the stock mapping (specification, section "Sizing").
- Nine memories, not eleven. The histories hold two bands a word, so two bands need one history and two accumulators, where three bands need two of each (specification, section "Memories").
- 55,325 logic cells at two bands (the sign-off's count of the synthesized netlist of the release build), against about 32,000. The stock mapping gave 39,371 but missed placed timing by 4.51 ns, and the delay-first mapping that meets 115 MHz gives about 52,000 (specification, section "Mapping in the flow"). The statement gives every cell count as an estimate, and the count is neither padded nor cut.
- Two timing exceptions inside the core clock: the packet engine's register read and the power accumulator's pass end have two cycles each, on RTL assertions that ``make assertions`` evaluates in every bench run (verification, section "Own checks on the final netlist and layout").

Build
~~~~~

Commit d2d49d1 changes only how the route ECO stage's slew and capacitance stop is laid out and tested, and the databases that it builds are the same as those of d3b2b72. The level's route ECO stage ran again, since ``flow/route_eco.tcl`` had changed, and its database came out byte for byte the same as the route ECO build's, so the level's final views and GDS were kept. The ECO took 77 minutes from its shift session to the end of its func session, with other runs beside it, and 15 more for its route ECO, views and GDS. Its sign-off took 39 minutes, with the level's sign-off (45 minutes) beside it. The own checks took 24 minutes and the ECO's checks 13.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- On the ECO database: ``make eco-targets`` fails on 6 of 12 named hot spots, by up to 0.17 mV against the targets that the before map gives them. The drop goal is met.
- The route ECO stage of release 1.2 does not stop on detailed route markers. It left one Metal4 spacing marker under the clock routing rule on the ECO database, which sign-off's routing check passed. From commit 8c8c145 the stage stops on it (run record "Route ECO: stop on router markers, ECO stamps, hot-spot targets in sign-off").
- At the release, ``make signoff`` from an empty folder had ended in ``SIGNOFF PASS`` with every own check passing only over four passes at four commits in one clone, the last at d2d49d1, each resuming from the stages that the one before had built. Both databases came out byte for byte the same as the release build's (run record "Clean checkout: make signoff from an empty build folder"). Since then a clean checkout of aad257b has run ``make signoff`` in one pass (301 minutes on a 15-core machine) and exited 0, with ``SIGNOFF PASS`` for the level and the ECO and every check passing. That run was made outside this repository's run records.

Release 1.1
-----------

Release 1.1 of Kenema-SSP is the drop ECO database ``kenema_eco`` of the fifth release build, flow at commit 9f14c91 (run record "Fifth release build: stronger drivers on long nets"). That build's checkout kept the third release build's stages up to the level's fix stage and rebuilt the clock balance, the fix route's shift and func sessions, the final views and the whole drop ECO. It ran ``signoff run signoff/kenema_eco.toml --record``, which ended in ``SIGNOFF PASS`` (30 checks passed), the ``--release`` run, which ended in ``SIGNOFF PASS`` (31 checks passed), and ``make handoff``. The ECO database met setup (+0.565 ns) and hold (+0.049 ns) in both modes at every corner, the slew, capacitance and fanout limits and its drop goal (4.610 mV against 4.85 mV). The own clock check passed on it (insertion 3.217 ns and skew 0.541 ns at the slow corner), and the chain test, the four-state simulation and the memory BIST passed on its netlist. Release 1.1 superseded release 1.0.

New in this release, each func round of the fix route and of the ECO gives every driver of strength 1 or 2 on a path within 1.0 ns of failing, loaded over 40 fF, a stronger cell or a 4x buffer (``flow/route_margin.tcl``). The detailed route of a net that crosses a macro tier can come out far longer than the global route that repair reads, and single-strength drivers lose about 4.3 ns per pF of it at the slow corner. This closed the level's setup and the ECO's. The clock balance, the fix route's two sessions and the final views took 97 minutes.

Open in this release:

- On the level: hold missed by 0.044 ns at one endpoint at the fast corner (the FIR's ``accumulator_q[21]`` to the history macro's ``A_DIN[54]``), so the level ended in ``SIGNOFF OPEN`` with 29 checks passed. Its func setup (+0.586 ns), electrical limits and clock skew (0.562 ns) were met, and all 14 own checks passed. Release 1.2 closed this with the route ECO stage (run record "Route ECO: the level's last hold miss repaired on the routed database").
- On the ECO database: ``make eco-targets`` failed on 6 of 12 named hot spots. The drop goal was met.
- ``make signoff`` had not run from an empty folder in one pass at the release commit.

Release 1.0
-----------

Release 1.0 of Kenema-SSP is the drop ECO database ``kenema_eco`` of commit 879f446 on the level of the third release build (run records "Third release build from a clean checkout" and "Drop ECO signed off on the third release build's level"). In that build's clean checkout the level was built through its final route at commit c2d7f14 and its final views at d8e3ff8, and signed off again at a0f743e. The ECO was built at 879f446 and signed off at fa9bca9 with ``make eco-signoff RECORD=--record``, and then ``signoff run signoff/kenema_eco.toml --release`` and ``make handoff`` ran. Both ECO runs ended in ``SIGNOFF PASS``. The ECO database met setup (+0.483 ns) and hold (+0.046 ns) in both modes at every corner, the slew, capacitance and fanout limits and its drop goal (4.591 mV against 4.85 mV). The level took 128 minutes from synthesis to its final route.

Open in this release:

- On the ECO database: the own clock check was not run. The same tree read 0.642 ns of ``core_clk`` skew at the slow corner on the third release build's ECO database. The BIST drop and the scan and BIST simulations were not run on its netlist.
- On the level: func setup missed by 0.566 ns on 11 endpoints after the final route, capacitance (407 fF) was over on one scan enable buffer in shift mode with slew over on its eight loads, and ``core_clk`` skew was 0.623 ns (``SIGNOFF OPEN``). Its hold was met.
