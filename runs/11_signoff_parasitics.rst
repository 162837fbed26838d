Sign-off parasitics in the flow
===============================

The flow of commit e47d031 estimated -0.04 ns of func setup after repair on the global route, and its own extraction of the routed database read -0.61 ns, while sign-off measured -1.47 ns (TNS -51.01 ns) on the same database. This run found three differences between the flow's parasitics and sign-off's, removed them, and put the fix stage into the chain. The flow of commit 086f6cb ran in ``build/flow`` from the netlist to a sealed and filled GDS, and the sign-off command and the own checks ran on it. It is the working build of the repository, not a clean checkout.

Cause
-----

- The platform's ``setRC.tcl`` sets every via layer to one tenth of the technology LEF's resistance (2 ohm a cut for Via1 to Via4, where the LEF and sign-off take 20). ``set_layer_rc -via`` writes the technology layer, so the extraction in the same session took the low value as well. An OpenROAD session on the database of commit e47d031 read ``before 20.0 4.0`` and ``after 2.0 0.4`` for Via1 and TopVia1 around ``source setRC.tcl``.
- Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF, note "IHP_rcx_patterns.rules is nominal only"). The flow used the nominal value at both corners.
- Fifty clock nets had an instance's name (``clock_htree_3_5`` drives the net ``clock_htree_3_5``). The fix stage's ``read_spef`` took ``clock_htree_3_5:112`` for a pin and dropped those nets' parasitics (``STA-1652 ... pin clock_htree_3_5:112 not found``), so it timed the H-tree without its wires.

``flow/kit_rc.tcl`` now sets the LEF's via resistances and scales the wire capacitance per corner in every session, ``corner_spef`` writes each corner's copy of an extracted SPEF (it stops on a SPEF without ``*C_UNIT 1 PF``, which was tried once on a scaled copy), and ``flow/fix_extract.tcl`` renames such nets before extraction. The make rule of the fix stage fails on any ``STA-1652``. On the routed database of commit e47d031 the fix stage then read ``worst slack max -1.47`` and ``tns max -51.01``, sign-off's figures.

Clock tree
----------

Held to Metal5, the H-tree's vertical branches went around the macro tiers: ``clock_htree_4_4_net`` was 935 um long on a half-perimeter of 388 um, and ``clock_htree_3_0_net`` 992 um on 526 um. The clock may now use TopMetal1, and the global route stage balances the regions again against its own route, after the tree stage had balanced them with placement estimates. On this flow the regions' mean arrivals at the global route spread from 3.043 to 3.461 ns, and 140 delay buffers closed it. The own clock check, with the corrected parasitics:

.. list-table::
   :header-rows: 1

   * - core_clk, own check
     - e47d031 (2 ohm vias, nominal capacitance)
     - 086f6cb
   * - insertion / skew, slow
     - 3.03 / 0.80 ns
     - 3.145 / 0.503 ns
   * - insertion / skew, fast
     - 1.52 / 0.53 ns
     - 1.345 / 0.210 ns

The H-tree level still spreads by 0.98 ns at the slow corner, and the delay cells take up 1.25 ns of it (the tables "Clock tree levels").

Fix stage
---------

The fix stage now runs between the detailed route and the final views. The first session (``flow/fix.tcl``) reads the extracted route at each corner's capacitance and repairs slew, capacitance, fanout, setup (margin 0.1 ns) and func hold (0.08 ns). Routing only the changed nets again was tried on the database of commit e47d031, with each violation's neighbourhood routed again over a wider window in each round. The first round left 16 violations, and the second started from 244. That approach was dropped: the first session removes every wire, and the second (``flow/fix_route.tcl``) routes the die globally, repairs shift hold on that route with a 0.1 ns margin, and routes the whole die again. ``repair_timing`` left one scan data input behind (``RSZ-0064``), which took one delay cell.

.. list-table::
   :header-rows: 1

   * - Step of this flow
     - func setup WNS / TNS
     - hold WNS
   * - global route, before repair
     - -1.65 ns
     - -0.03 ns
   * - global route, after repair
     - -0.11 ns
     - -0.00 ns
   * - detailed route, extracted
     - -0.69 / -16.53 ns
     - -0.07 ns
   * - fix stage, after repair (extracted, changed nets estimated)
     - +0.15 ns
     - +0.08 ns
   * - shift hold on the second global route, before / after
     - 
     - -0.17 / +0.09 ns
   * - sign-off of the final database
     - -0.656 / -3.198 ns, 26 endpoints
     - +0.057 ns, both modes

Repair counted 14 buffers on long nets and 10 resized cells as closing the setup miss, but the nets that it changed were estimated from their placement, which runs straight over the tiers. The routed paths (``runs/worst_paths.txt``) run from the packet engine's command decode through the register file's read mux, where an ``sg13g2_a221oi_1`` drives 83 fF and an ``sg13g2_nand4_1`` 70 fF at slews of 1.66 and 1.42 ns. A trial that estimates changed nets from the session's global route instead is recorded below.

Trial: global-route estimates for the changed nets
---------------------------------------------------

After this flow, ``flow/fix.tcl`` was changed so that the nets that repair touches take their global route's parasitics instead of a placement estimate: the session removes every wire first, routes the die globally with the settings of the global route stage, estimates every net from that route and then reads the extracted SPEF over it. The setup margin went up to 0.2 ns. The trial ran the fix stage and the whole-die route by hand on ``build/flow/5_3_named.odb`` in a folder of its own, and timed the result with the flow's extraction at the sign-off corners (the method that read sign-off's -1.47 ns to the picosecond above). Sign-off has not run on it.

.. list-table::
   :header-rows: 1

   * - Fix stage
     - after repair, as the session estimated
     - after the whole-die route, extracted
   * - placement estimates for changed nets (this flow)
     - +0.15 ns
     - -0.656 / -3.198 ns (sign-off)
   * - global-route estimates for changed nets (trial)
     - +0.01 ns (``RSZ-0062``, margin not reached)
     - -0.41 / -2.02 ns, hold +0.06 ns

The trial's repair found 20 endpoints where the first found 46, with 22 buffers from ``repair_design`` and 15 resized cells. The changed script is the flow's fix stage from the commit after this run, so the next ``make`` builds it.

Sign-off
--------

``signoff run signoff/kenema.toml -j 4`` ended in ``SIGNOFF FAIL`` with 27 checks passed, among them DRC, LVS (27 of 27), routing (no open net and no router marker), rtl, equiv, bench, gatesim, coverage, mutants, power, ir and goals. The crossings check failed on its entry for the old scan chain end ``adc_data_q[12]``: the chains are stitched by location, and none ends on an ADC register now. The entry was removed, and ``signoff run --only crossings`` then passed. The hold rows of ``signoff/pending`` were removed, since nothing fails under them. A ``--only slack,exceptions --record`` run renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - e47d031
     - 086f6cb
   * - func setup WNS / TNS, slow
     - -1.47 / -51.01 ns, 174 endpoints
     - -0.656 / -3.198 ns, 26 endpoints
   * - hold WNS, both modes, all corners
     - -0.39 ns shift, -0.036 ns func
     - +0.057 ns
   * - slew / capacitance pins over, slow
     - 49 / 27
     - 10 / 11
   * - fanout
     - none over
     - 1 pin, ``clock_htree_0_0_branches/X`` drives 9
   * - cell area, fill excluded
     - 901,970 um2
     - 915,660 um2
   * - utilization (own check)
     - 52.28%
     - 52.72%
   * - power over the virus window, typical
     - 96.5 mW
     - 96.0 mW
   * - static drop, VSS / VDD
     - 5.17 / 4.07 mV
     - 5.39 / 4.21 mV
   * - static drop, BIST history group (own check)
     - 4.33 mV
     - 6.53 mV
   * - wire length
     - 3,605,200 um
     - 3,596,200 um

The BIST drop rose because ``scripts/bist_ir.tcl`` reads the database's own layer resistances. The final database of commit e47d031 carried the platform's 2 ohm vias, and this one carries the LEF's 20 ohm, while its metal layers still hold the platform's wire model. The ECO database is written with the kit's resistances throughout, so its BIST figures are the ones to compare with the sign-off drop. The own checks passed scan shift, BIST and four-state simulation on the final netlist, the simulation cases, utilization, the clock check at both corners, the IR map, the BIST drop, the physical and GDS cases and the scan exception proof with its case. ``make ir-map`` ran once more after the sign-off run, because the own checks had started before its ``ir`` folder existed.

What is still open
------------------

- Func setup, -0.656 ns on 26 endpoints (TNS -3.198 ns), into the packet engine's response word and the BIST controller's fail address.
- One clock branch buffer over the fanout limit. The clock tree stage gives the early branches above the taps one shared buffer, and at nine branches that is one too many.
- Slew on 10 pins and capacitance on 11, on the fitter's trim register nets.
- ``make signoff`` has not run from a clean checkout on this flow.
