Route ECO: the level's last hold miss repaired on the routed database
======================================================================

The fifth release build's checkout (run record "Fifth release build: stronger drivers on long nets") was fast-forwarded to main on 2026-12-24 and rebuilt the level from its fix route on: the comments of ``flow/route_margin.tcl`` had changed since that build (ccfe61e), so make ran the fix route's func session again (12:08 to 15:58 UTC). Its database came out byte for byte the same as the fifth build's (equal MD5 sums), with the same three rounds (+0.065, +0.020 and +0.231 ns of setup on their fresh global routes, hold +0.087 ns on the last) and the same 536 cells. Everything before the fix route is the fifth build's. The drop ECO was not built again on this level; release 1.1 stays the fifth build's ECO database.

What changed
------------

The fifth build's level missed hold by 0.044 ns at one endpoint, the history macro's ``A_DIN[54]``, at the fast corner in both modes, where the fix route's last fresh global route had read +0.087 ns over the die. A timing session of the project's own (both corners, sign-off's extraction of that build read by ``read_spef``) read -0.04 ns there, and a global route of the same routed database read the pin at +0.13 ns. Of the endpoints within 0.3 ns on the extraction, the lowest were macro data and address inputs of the history, window and FIR delay line macros, which func and shift mode share; shift mode's scan data inputs were at +0.06 ns or more.

- ``flow/route_eco.tcl`` (a110d76, cca9162, 13e2c6d), a stage between the fix route and the final views: the fix route's database is extracted (``flow/fix_extract.tcl``, as ``5_6_named``), each net takes its extracted parasitics at both corners, ``repair_timing -hold`` repairs func mode to a 0.05 ns margin at the fast corner, only the new cells may move in legalization, and only the changed nets lose their wires and are routed again. The stage then extracts its result and times it.
- The first version (a110d76) kept the wires of every other net. On this database it added 2 hold buffers and routed 4 nets again, and its own timing read +0.031 ns of hold; but the detailed route left 23 trunk and H-tree nets, which route under the clock routing rule, partly open. Sign-off's parasitics check failed on them (23 of 62,960 loaded nets with no or partial parasitics), the own clock check read the slow corner's insertion at 3.076 ns and its skew at 0.632 ns (limit 0.6 ns; the fifth build had 3.200 and 0.562 ns), and shift hold missed by 0.029 ns at 20 scan data inputs. That sign-off run was stopped once those checks had reported.
- cca9162: the stage also routes every net under the clock routing rule again from its guides, as the fix route did. It stops on a driver without whole parasitics (``flow/check_annotation.tcl``: OpenSTA's annotation report, less ports, pads, unused macro outputs and outputs without a load). Run standalone on the first version's final views, the check failed on the 23 partly open nets. On the fix route's own database and extraction it passed (13e2c6d, once an H-tree output with no load was left out).

The level
---------

The route ECO (13e2c6d, 16:36 to 16:45 UTC) started from -0.044 ns of hold and +0.59 ns of setup on the extracted wires. It added 2 hold buffers for the two endpoints under its margin, ``A_DIN[54]`` (-0.04 ns) and ``A_ADDR[0]`` (+0.03 ns) of the history macro, and resized nothing. It routed 336 nets again, 332 of them under the clock routing rule, with no router violation and no antenna net left. The annotation check found no partial net. On its own extraction after routing it read **+0.587 ns of func setup and +0.064 ns of hold** at the fast corner. The final views and the sealed GDS followed.

Sign-off (``build/signoff/full``, an empty pending list): ``signoff run signoff/kenema.toml -j 8 --record`` (16:46 to 17:14 UTC) ended in **SIGNOFF PASS** with 30 checks passed (not applicable: frozen, rebuilt, levels, record) and wrote the level's rows of ``runs/signoff.csv``. ``runs/worst_paths.txt`` is ``scripts/worst_paths.py`` on its timing folder.

=========================================  ==================================  ====================================
Figure                                     Fifth build (9f14c91)               This build (13e2c6d)
=========================================  ==================================  ====================================
func setup WNS, slow corner                +0.586 ns                           +0.587 ns
func hold WNS, fast corner                 -0.044 ns, 1 endpoint               +0.064 ns
shift hold WNS, fast corner                -0.044 ns, 1 endpoint               +0.057 ns
shift setup WNS, slow corner               +22.19 ns                           +19.24 ns
slew, capacitance pins over                0, 0                                0, 0
VSS / VDD worst drop                       5.313 / 4.18 mV                     5.31 / 4.18 mV
cell area                                  929,129 um2                         929,161 um2
power over the virus window, typical       98.0 mW                             98.0 mW
core_clk insertion / skew, slow            3.200 / 0.562 ns                    3.202 / 0.564 ns
core_clk insertion / skew, fast            1.405 / 0.279 ns                    1.418 / 0.292 ns
=========================================  ==================================  ====================================

Own checks, the targets of ``make own-checks`` run one by one in the same checkout (the IR map and the BIST drop after the sign-off, the others beside it): all 14 passed. Utilization 53.17%. BIST drop worst 7.00 mV VSS and 4.70 mV VDD. The worst func hold paths now start at the packet engine's payload into the window macro (+0.064 ns) and at the FIR's accumulator into the history macro (+0.075 ns); shift hold's worst are scan data inputs of the revolution timer's ``increment_sum`` (+0.058 ns).

What this leaves
----------------

- The drop ECO has not been built on this level, so release 1.1 stays the fifth build's ECO database, whose own route repairs hold again. Its start database is the fifth build's level, which differs from this one by the route ECO's 2 buffers and the 336 nets that it routed again.
- ``make signoff`` has not run from an empty folder in one pass at this commit: this checkout reuses the fifth build's stages up to the fix route's shift session and the third release build's up to the fix stage.
- ``global_route -end_incremental -congestion_report_file`` in the stage wrote its report to a file with an unprintable one-character name in the working folder, not to the path given, in both builds of the stage. That file lists 33 congestion spots of the incremental route, all on nets under the clock routing rule; the detailed route after it ended with no violation.
