Clock tree levels
=================

This file is generated. ``make clock-check`` runs ``flow/check_clocks.tcl`` at each corner, and the script writes one section beside each report (``build/phys/clocks_slow_levels.rst`` and ``build/phys/clocks_fast_levels.rst``). The two sections below are those files as written for the final database of the run "Sign-off parasitics in the flow", with extracted parasitics.

Each core_clk sink's path is cut at the pad output, at the input of the H-tree root (the end of the trunk), at the first delay cell that balances its branch, at its gate input and at its gate output. Free registers have a region buffer in place of the gate. The budget in the specification ("Clock tree") adds up to 3.15 ns. The delay cells have none of their own, because they only bring early branches up to the latest.

Slow corner
-----------

Written by flow/check_clocks.tcl from final.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.35   0.454   0.454   0.454   0.000
trunk      0.80   0.495   0.495   0.495   0.000
htree      1.20   0.917   0.429   1.413   0.984
balance    none   0.454   0.000   1.252   1.252
gate       0.30   0.201   0.148   0.225   0.078
leaves     0.50   0.453   0.226   0.532   0.306
=======  ======  ======  ======  ======  ======

Insertion delay 3.145 ns, skew 0.503 ns after 0.140 ns of common path credit.

Fast corner
-----------

Written by flow/check_clocks.tcl from final.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.35   0.182   0.182   0.182   0.000
trunk      0.80   0.224   0.224   0.224   0.000
htree      1.20   0.403   0.168   0.613   0.445
balance    none   0.190   0.000   0.520   0.520
gate       0.30   0.088   0.062   0.098   0.035
leaves     0.50   0.197   0.099   0.252   0.153
=======  ======  ======  ======  ======  ======

Insertion delay 1.345 ns, skew 0.210 ns after 0.055 ns of common path credit.
