Route ECO: stop on router markers, ECO stamps, hot-spot targets in sign-off
===========================================================================

Commit 8c8c145 changes three things in the flow and the ECO. Every run below used the release 1.2 files of a clean checkout at d2d49d1 (run record "Clean checkout: make signoff from an empty build folder"), copied into this checkout's ``build/``. The copied files were:

- ``build/eco/4_func.odb`` and ``4_func.spef`` (the ECO's func session)
- ``build/eco/reports/route_eco_drc.rpt`` and ``build/flow/reports/route_eco_drc.rpt`` (both route ECO stages' marker reports)
- ``build/eco/before/`` (the ECO's before run) and ``build/eco/hot_spots.tsv``
- ``build/eco/signoff/ir/*.voltage.csv`` and ``build/eco/signoff/power/instances.tsv`` (the ECO's sign-off run)

The level's ``final.odb`` was read in place with ``ECO_BASE`` set to the d2d49d1 build's flow folder. No sign-off run and no ``make signoff`` pass was made.

Router markers in the route ECO stage
-------------------------------------

The route ECO stage stopped on slew and capacitance but not on the markers of its own detailed route. On the release 1.2 ECO the route left one marker, and the stage went on to write its database:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing
   	srcs: inst:u_core.u_history_writer.u_history0.u_macro net:clock_htree_2_0_net
   	bbox = (1060.6000, 826.3800) - (1061.0000, 826.7800) on Layer Metal4

The history macro's top edge is at y = 826.38 um, and one of its Metal4 obstruction strips runs up to that edge from x = 1059.96 to 1062.25 um. The marker is the 0.40 by 0.40 um gap between that strip and the end of a 0.40 um wide Metal4 wire of ``clock_htree_2_0_net``, so the wire stops 0.40 um above the obstruction. The rule ``clock_double`` asks for 0.42 um, and the LEF's 0.24 um is met, which is why sign-off's routing check passed. The ECO's func session, whose detailed route precedes the stage, left the same kind of marker on the same net 3 um further east: three entries of a Metal4 spacing marker at (1063.74, 826.38) to (1064.14, 826.78) um between the net and the macro's ``VSS!`` pin (``hold_drc.rpt``). In both routes the H-tree wire ends just over the macro's top edge, closer to its Metal4 shapes than the rule allows. The clock routing rule is left as it is here.

- ``flow/markers.tcl`` reads the router's marker report (``detailed_route -output_drc``), prints each marker with its layer, type, sources and box, and stops the session on any. A missing report, an unread line or a marker without a box also stops it. ``flow/route_eco.tcl`` sources it and runs it after the antenna rounds, before the fill cells and the database. The stage removes an old report before its first detailed route, and every detailed route of the stage writes the report again.
- The file is an input of both route ECO stamps. The level's make rule now also removes its database when the stage fails, as the ECO's did.
- ``make eco-marker-case`` (first in ``make eco-cases``) runs the same procedure on the ECO's stage report, which must fail with that marker, and on the level's, which must pass. It reads the reports and not the databases, because a stage that stops on a marker writes no database, and the router's own check, run afresh on a routed database, can add false markers at its tile edges.

The ECO's route ECO stage was run through make on the copied ``4_func.odb`` (``make -o build/eco/4_func.odb build/eco/5_route_eco.odb``, at 4 threads, 12 minutes). It added the buffer after ``A_DOUT[0]``, routed 334 nets again, and ended:

.. code-block:: text

   route eco: marker Metal4 Metal Spacing at (1060.60, 826.38) to (1061.00, 826.78) um, inst:u_core.u_history_writer.u_history0.u_macro net:clock_htree_2_0_net
   route eco: 1 router markers (build/eco/reports/route_eco_drc.rpt)
   FAIL 1 router markers after the detailed route
   make: *** [eco/eco.mk:100: build/eco/5_route_eco.odb] Error 1

The older ``5_route_eco.odb`` that had been put in its place was removed. ``make eco-marker-case`` then passed, on the copied report and again on the one that this run wrote:

.. code-block:: text

   FAIL 1 router markers in route_eco_drc.rpt
   PASS no router marker in build/flow/reports/route_eco_drc.rpt

With ``ECO_BUILD`` set to an empty folder the case failed (``FAIL no router report``, and the required marker line is missing). The level's route ECO stage was not run. Its d2d49d1 report is empty, so it should pass.

The drop ECO now stops at its route ECO stage on this level. Its views, GDS, sign-off, ``make eco-electrical-case`` (which needs ``5_route_eco.odb``) and ``make eco-scan`` and ``make eco-tests`` will fail in ``make signoff`` until the clock tree no longer leaves the marker.

The stamp of the ECO's before run
---------------------------------

Only one ECO stage reads ``signoff/kenema_eco.toml``: the before run (``signoff run --only power,ir`` on the start database). The other stages read the before run's files, the databases and their own scripts. ``make eco-levels``, ``make eco-virus`` and ``make eco-signoff`` also read it, but they have no stamp. The before run's stamp used to be the text from ``[power]`` to the first ``[[goal]]``, which took in the comment of the GOALS section. That comment had therefore been left out of date.

- ``eco/config_tables.py`` writes the parsed tables of the configuration and its included limits file as JSON, less the keys that a power and drop run does not read: ``goal``, ``frozen``, ``crossing``, ``inserted``, ``decks``, ``patience`` and ``timing.macro_pin``. The stamp ``build/eco/stamps/before_config`` holds that output.
- The GOALS comment now derives the goal from the release 1.2 level's before run: 5.314 mV on VSS less half of 0.87 mV gives 4.87 mV, and the goal stays at 4.85 mV.

We ran the stamp rules themselves (``make build/eco/stamps/before``). Make's ``-n`` cannot show this, since it takes every ``FORCE`` stamp as changed.

=====================================================================  ======================================  ===========================
Edit of ``signoff/kenema_eco.toml``                                    ``stamps/before``                       Before run started again
=====================================================================  ======================================  ===========================
none                                                                   ``809a0e72...``                         no
a comment, the drop goal (4.85 to 4.80) and the frozen reason          ``809a0e72...``, file not rewritten     no
``power.from_ns``                                                      ``974fcf79...``                         yes
=====================================================================  ======================================  ===========================

In a checkout that was built before this commit, the before run will run again once, because its stamp now reads another file.

Hot-spot targets in make signoff
--------------------------------

``make signoff`` now ends with ``eco-map eco-cases eco-scan eco-tests eco-targets``, run with ``--keep-going`` so that every one of these checks runs and a failure of any of them fails the pass. ``eco-targets`` used to read ``build/eco/levels/before.txt`` from whatever ``make eco-levels`` had last written. That split is now a file rule that is remade with the before run, and ``eco-targets`` depends on it and on the spot list.

``eco/ir_targets.py`` and ``eco/hot_spots.py`` hold no figure of the release 1.2 level. Every target is the spot's drop in the before map less half of the rail's share in Metal5, the via stacks and the rails, which ``eco/ir_levels.tcl`` solves on the start database. Their constants are the supply (1.2 V), the 50 um bin, the 85% share of a rail's worst drop that makes a spot, and the halving that the doubled straps and stacks are meant to give. Those are rules of the method and hold on a new level.

``make ECO_BASE=... eco-targets`` on the copied files remade the spot list (the same bytes as the d2d49d1 build's) and the split before (VSS 5.670 mV in the own solver, 0.777 mV of it in Metal5, the stacks and the rails; VDD 4.520 and 0.806 mV), then failed as listed:

.. code-block:: text

   VDD-4           3.582      3.179      3.347  FAIL
   VDD-5           3.556      3.153      3.239  FAIL
   VSS             5.314      4.926      4.616  pass
   VSS-4           4.595      4.207      4.282  FAIL
   VSS-5           4.583      4.195      4.284  FAIL
   VSS-6           4.522      4.134      4.231  FAIL
   VSS-7           4.519      4.131      4.255  FAIL
   FAIL 6 items above their target

The worst miss is VDD-4, 0.17 mV over its target. So ``make signoff`` fails on this check at this level, as it should, until the ECO reaches those spots.

Not run
-------

- ``make signoff``, any sign-off run, and the level's route ECO stage.
- The ``--keep-going`` line of ``make signoff`` was not run as a whole.
