Runs
====

One row per run that decided something. Setup and hold are the worst slacks at the slow corner with ideal clocks and placement parasitics (``estimate_parasitics -placement``), from ``build/flow/reports/timing_*.txt``. Area is the standard-cell area that the flow's sizing step reports (scan flops and the hold allowance included, macros excluded). Overflow and DRC count are empty until a run reaches global and detailed routing. From the first routed database on, the figures are the sign-off command's, with extracted parasitics at the slow corner, and hold is the worst over both modes and all corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - func setup WNS / TNS (ns)
     - shift setup WNS (ns)
     - hold WNS / TNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Cell area (um2)
   * - :doc:`01_three_bands_delay_map`
     - 46ff493
     - global placement
     - -0.04 / -0.04
     - met
     - -0.50 / -54.39
     -
     -
     - 76,370 (3 bands)
     - 1,041,923
   * - :doc:`02_two_bands_stock_abc`
     - 9b3fcf5
     - global placement
     - -4.51 / -349.56
     - met
     - -0.48 / -58.49
     -
     -
     - 39,371 (2 bands)
     - 706,598
   * - :doc:`03_two_bands_delay_map`
     - b78fa92
     - global placement
     - +0.19 / 0.00
     - +20.46
     - -0.52 / -51.59
     -
     -
     - 52,450 (2 bands)
     - 778,955
   * - :doc:`04_one_history`
     - 07ab48a
     - global placement
     - -0.16 / -0.70
     - +19.96
     - -0.54 / -65.19
     -
     -
     - 53,072 (2 bands)
     - 772,249
   * - :doc:`05_first_route`
     - 38f5dbb + stages of 78806df
     - routed, filled; sign-off without rtl and decks
     - -2.91 / -63.0
     - +18.39
     - -1.35 / -16.88 (shift removal)
     - 0
     - not run
     - 52,175 (2 bands)
     - 910,223
   * - :doc:`06_make_signoff`
     - 78806df
     - GDS, full ``make signoff``
     - -2.20 / -75.03
     - +17.87
     - -2.30 / -44.09 (shift, scan inputs)
     - 0
     - 0
     - 52,175 (2 bands)
     - 1,012,640
   * - :doc:`07_clock_tree`
     - 65d6468 (tree), placed database of 78806df
     - clock tree, trial global route
     - +0.14 / 0 (placement estimate)
     - met
     - +0.10 (placement estimate)
     - 0
     - not run
     - 52,175 (2 bands)
     - not measured
   * - :doc:`08_drop_eco`
     - first routed database, ECO scripts of 65d6468
     - ECO database, sign-off
     - -2.34 / not recorded
     - met
     - -0.22 (shift), -0.055 (func, fast)
     - 0
     - 0
     - 52,175 (2 bands)
     - 910,223
   * - :doc:`09_closure`
     - e47d031
     - GDS, sign-off and own checks in the working build
     - -1.47 / -51.01
     - +19.62
     - -0.39 (shift), -0.036 (func, fast)
     - 0
     - 0
     - 55,279 synthesized (2 bands)
     - 901,970
   * - :doc:`10_drop_eco_closed`
     - e47d031 base, ECO scripts of 63bb724
     - ECO database, sign-off
     - -1.47 / -31.06
     - met
     - -0.107 (func and shift, slow)
     - 0
     - 2,600 and more markers on the new via stacks
     - 55,279 synthesized (2 bands)
     - 901,970
   * - :doc:`11_signoff_parasitics`
     - 086f6cb
     - GDS, sign-off and own checks in the working build
     - -0.656 / -3.198
     - +19.41
     - +0.057
     - 0
     - 0
     - 55,279 synthesized (2 bands)
     - 915,660
   * - :doc:`12_drop_eco_reroute`
     - 086f6cb base, ECO scripts of cccecbc
     - ECO database, sign-off
     - -0.920 / -2.006
     - met
     - +0.055
     - 0
     - 0
     - 55,279 synthesized (2 bands)
     - 918,490
   * - :doc:`13_release_build`
     - 192c9e7 (clean checkout)
     - GDS, sign-off and own checks
     - -0.478 / -0.478
     - +19.61
     - +0.027
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 916,595
   * - :doc:`13_release_build`
     - 192c9e7 base, ECO at 71b161e (same clone)
     - ECO database, sign-off and release bars
     - -0.960 / -86.36
     - met
     - -0.0006 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 918,790
   * - :doc:`14_second_release_build`
     - 7e14d1d (clean checkout)
     - GDS, sign-off and own checks
     - -0.921 / -67.83
     - +19.31
     - -0.121 (slow, one macro input)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 917,372
   * - :doc:`14_second_release_build`
     - 7e14d1d base, ECO at 01eed0b (second clean checkout)
     - ECO database, sign-off, release bars and hand-off views
     - +0.540 / 0
     - +19.33
     - +0.0007 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 932,681
   * - :doc:`15_third_release_build`
     - c2d7f14 route, d8e3ff8 views (clean checkout)
     - GDS, sign-off and own checks
     - -0.566 / -1.524
     - +19.41
     - +0.019 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 916,571
   * - :doc:`15_third_release_build`
     - level above, ECO at 3594a31 (same checkout)
     - ECO database, sign-off, release bars and hand-off views
     - +0.396 / 0
     - +19.15
     - +0.021 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 933,023
   * - :doc:`16_drop_eco_signoff`
     - third release level, ECO at 879f446 (same checkout)
     - ECO database, sign-off (``SIGNOFF PASS``), release bars and hand-off views
     - +0.483 / 0
     - +19.31
     - +0.046 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 939,210
   * - :doc:`17_fourth_release_build`
     - af2b496 fix route on the third release build's fix stage (clean checkout, branch ``level-func-last``)
     - GDS, sign-off (``SIGNOFF OPEN``) and own checks (14 of 14)
     - -0.224 / -0.224
     - +19.22
     - +0.052
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 927,345
   * - :doc:`17_fourth_release_build`
     - level above, ECO at 879f446 (same checkout)
     - ECO database, sign-off (``SIGNOFF FAIL``: setup)
     - -0.442 / -0.755
     - met
     - met
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - see record
   * - :doc:`18_fifth_release_build`
     - 9f14c91 fix route on the fourth build's balance stage (same checkout, branch ``level-func-last``)
     - GDS, sign-off (``SIGNOFF OPEN``: one hold endpoint) and own checks (14 of 14)
     - +0.586 / 0
     - +22.19
     - -0.044 (both modes, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 929,129
   * - :doc:`18_fifth_release_build`
     - level above, ECO at 9f14c91 (same checkout)
     - ECO database, sign-off (``SIGNOFF PASS``), release bars and hand-off views
     - +0.565 / 0
     - +21.91
     - +0.049 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 940,222
   * - :doc:`19_route_eco`
     - 13e2c6d route ECO on the fifth build's fix route (same checkout)
     - GDS, sign-off (``SIGNOFF PASS``) and own checks (14 of 14)
     - +0.587 / 0
     - +19.24
     - +0.057 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 929,161
   * - :doc:`20_release_1_2`
     - 0e513ed level of the route ECO build, drop ECO built on it (same checkout)
     - ECO database, sign-off (``SIGNOFF FAIL``: capacitance at one macro output)
     - +0.575 / 0
     - +19.35
     - +0.053
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 939,260 (rounded)
   * - :doc:`20_release_1_2`
     - d3b2b72 ``make signoff`` (same checkout): level
     - GDS, sign-off (``SIGNOFF PASS``) and own checks (14 of 14)
     - +0.587 / 0
     - +19.24
     - +0.057 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 929,161
   * - :doc:`20_release_1_2`
     - d3b2b72 ``make signoff`` (same checkout): ECO with its route ECO stage
     - ECO database, sign-off (``SIGNOFF PASS``), release bars (``SIGNOFF PASS``), hand-off views and the ECO checks
     - +0.577 / 0
     - +19.35
     - +0.049 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 939,275
   * - :doc:`21_clean_checkout`
     - d2d49d1 ``make signoff`` in a clone that started with an empty ``build/`` (four passes): level
     - GDS, sign-off (``SIGNOFF PASS``) and own checks (14 of 14)
     - +0.587 / 0
     - +19.24
     - +0.057 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 929,161
   * - :doc:`21_clean_checkout`
     - d2d49d1 ``make signoff`` in the same clone: ECO with its route ECO stage
     - ECO database, sign-off (``SIGNOFF PASS``) and the ECO checks
     - +0.577 / 0
     - +19.35
     - +0.049 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 939,275
   * - :doc:`22_power_breakdown`
     - bf63d2f power tables of the release 1.2 build (clean checkout of d2d49d1, ``make signoff`` pass): ECO and level
     - power by group, unit and clock level from both sign-off runs (no new build)
     - +0.577 / 0
     - +19.35
     - +0.049 (shift, fast)
     - 0
     - 0
     - 55,325 synthesized (2 bands)
     - 939,275
   * - :doc:`24_route_eco_markers`
     - 8c8c145 ECO route ECO stage on the release 1.2 files (d2d49d1 build)
     - route ECO stage, stopped on 1 router marker (Metal4 spacing, ``clock_htree_2_0_net``)
     -
     -
     -
     -
     - 1
     - 55,325 synthesized (2 bands)
     -
   * - :doc:`23_mapping_by_unit`
     - 9c8e77b, mapping by unit (area-first in every unit: -5.22 / -446.28 ns, 41,120 synthesized)
     - global placement
     - -0.70 / -3.47
     - +20.90
     - -0.45 / -53.44
     -
     -
     - 51,189 logic, 54,551 synthesized (2 bands)
     - 767,136
   * - :doc:`25_specification_history`
     - 96465b8, specification as it stood (no run)
     - none, passages of earlier states moved out of the specification
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`26_clock_tree_by_construction`
     - 96465b8 and 747e38d, clock tree by construction: trials on the release 1.2 placement, then a clean checkout's make signoff (the level signed off with three failed checks; ECO not ended)
     - level GDS and sign-off (``SIGNOFF FAIL``: crossings, goals, record)
     - +0.561 / 0
     - +19.75
     - +0.049 (shift, fast)
     - 0
     - 0
     - 54,551 synthesized (2 bands)
     - 866,891
   * - :doc:`27_release_1_3`
     - 4c1d60c ``make signoff RECORD=--record`` in one pass from a clean checkout: level
     - GDS, sign-off (``SIGNOFF PASS``) and own checks (14 of 14)
     - +0.614 / 0
     - +19.64
     - +0.054 (fast)
     - 0
     - 0
     - 54,551 synthesized (2 bands)
     - 868,092
   * - :doc:`27_release_1_3`
     - 4c1d60c, same pass: drop ECO, release 1.3 (``make eco-cases`` and ``make eco-scan`` failed on faults of the checks, mended in deffcb9)
     - GDS, sign-off and ``--release`` (``SIGNOFF PASS``)
     - +0.539 / 0
     - +19.36
     - +0.028 (fast)
     - 0
     - 0
     - 54,551 synthesized (2 bands)
     - 874,477
   * - :doc:`28_functional_repairs`
     - fbf70d0 (flow), ae6d5fa (sign-off), ``make signoff RECORD=--record`` from a clean checkout, level only
     - GDS and sign-off (``SIGNOFF PASS``, 29 checks); own checks 14 of 16 (clock skew 0.617 ns over 0.6 ns; IR map read an emptied folder and passed when run again)
     - +0.544 / 0
     - +19.62
     - +0.050 (fast)
     - 0
     - 0
     - 54,889 synthesized (2 bands)
     - 883,932
   * - :doc:`29_clock_eco`
     - 867d7be, level from the clock ECO stage on, ``make signoff RECORD=--record`` in a clone seeded with the stages of run 28
     - GDS and sign-off (``SIGNOFF PASS``, 30 checks); own checks 16 of 16 (``core_clk`` skew 0.408 ns); the drop ECO stopped in its route ECO stage on a buffer name
     - +0.544 / 0
     - +19.65
     - +0.077 (fast)
     - 0
     - 0
     - 54,889 synthesized (2 bands)
     - 883,903
   * - :doc:`29_clock_eco`
     - 870647e, drop ECO from its route ECO stage on (``make eco-signoff RECORD=--record``), release 1.4
     - GDS, sign-off (``SIGNOFF PASS``, 30 checks) and ``--release`` (``SIGNOFF PASS``, 31 checks); the ECO's checks pass
     - +0.509 / 0
     - +19.66
     - +0.073 (fast)
     - 0
     - 0
     - 54,889 synthesized (2 bands)
     - 891,964
   * - :doc:`30_one_pass_level`
     - 7b216b5, ``make signoff RECORD=--record`` from an empty build folder, stopped in the drop ECO
     - GDS and sign-off (``SIGNOFF PASS``, 30 checks); its 21 databases and 5 netlist and DEF files the same byte for byte as release 1.4's level
     - +0.544 / 0
     - +19.65
     - +0.077 (fast)
     - 0
     - 0
     - 54,889 synthesized (2 bands)
     - 883,903
   * - :doc:`31_sram_diodes`
     - f91a02a, the flow to GDS from an empty build folder, level sign-off, own checks by hand; drop ECO stopped in its func session
     - GDS and sign-off (``SIGNOFF PASS``, 30 checks); ``make kit-antenna`` no gate over 220, ``make kit-tm2`` 0 markers
     - +0.506 / 0
     - +19.40
     - +0.055 (fast)
     - 0
     - 0
     - 54,889 synthesized (2 bands)
     - 894,082

The bench runs are recorded in :doc:`bench`.
