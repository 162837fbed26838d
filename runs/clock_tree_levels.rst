Clock tree levels
=================

This file is generated. ``make clock-check`` runs ``flow/check_clocks.tcl`` at each corner, and the script writes one section beside each report (``build/phys/clocks_slow_levels.rst`` and ``build/phys/clocks_fast_levels.rst``). The two sections below are those files as written for the level of the release 1.2 build (clean checkout of commit d2d49d1, its ``make signoff`` pass, the same database byte for byte as the release build of commit d3b2b72), with extracted parasitics. The budget column is the one that the script held then; the tree of release 1.3 has its own budgets (specification, section "Clock tree").

Each core_clk sink's path is cut at the pad output, at the input of the H-tree root (the end of the trunk), at the first delay cell that balances its branch, at its gate input and at its gate output. Free registers have a region buffer in place of the gate.

Slow corner
-----------

Written by flow/check_clocks.tcl from final.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.35   0.452   0.452   0.452   0.000
trunk      0.80   0.498   0.498   0.498   0.000
htree      1.20   0.944   0.383   1.401   1.018
balance    none   0.459   0.000   1.349   1.349
gate       0.30   0.201   0.146   0.231   0.085
leaves     0.50   0.458   0.268   0.612   0.344
=======  ======  ======  ======  ======  ======

Insertion delay 3.202 ns, skew 0.564 ns after 0.140 ns of common path credit.

Fast corner
-----------

Written by flow/check_clocks.tcl from final.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.35   0.181   0.181   0.181   0.000
trunk      0.80   0.226   0.226   0.226   0.000
htree      1.20   0.410   0.156   0.597   0.441
balance    none   0.193   0.000   0.561   0.561
gate       0.30   0.088   0.062   0.100   0.038
leaves     0.50   0.200   0.113   0.323   0.210
=======  ======  ======  ======  ======  ======

Insertion delay 1.418 ns, skew 0.292 ns after 0.055 ns of common path credit.
