Clock tree levels
=================

This file is generated. ``make eco-clocks`` runs ``flow/check_clocks.tcl`` on the drop ECO database at each corner, and the script writes one section beside each report (``build/eco/clocks/eco_slow_levels.rst`` and ``build/eco/clocks/eco_fast_levels.rst``). The two sections below are those files as written for the release 1.4 build (commit 870647e, run record "Clock ECO on the repaired level"), with extracted parasitics. The level's own sections (``make clock-check``) read 2.667 ns and 0.408 ns at the slow corner.

Each core_clk sink's path is cut at the pad output, at the input of the H-tree root (the end of the trunk), at the first delay cell that balances its branch, at its gate input and at its gate output. Free registers have a region buffer in place of the gate. The H-tree level runs from the root to the first balance cell or gate input of each sink, so it holds the group and region buffers below the taps as well as the branches.

Slow corner
-----------

Written by flow/check_clocks.tcl from eco.odb, with parasitics extracted. Late
rising arrivals of the 5268 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.50   0.452   0.452   0.452   0.000
trunk      0.75   0.533   0.533   0.533   0.000
htree      1.05   0.899   0.505   1.132   0.627
balance    none   0.172   0.000   0.411   0.411
gate       0.25   0.165   0.096   0.225   0.129
leaves     0.55   0.402   0.220   0.773   0.553
=======  ======  ======  ======  ======  ======

Insertion delay 2.736 ns, skew 0.438 ns after 0.142 ns of common path credit.

Fast corner
-----------

Written by flow/check_clocks.tcl from eco.odb, with parasitics extracted. Late
rising arrivals of the 5268 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.50   0.181   0.181   0.181   0.000
trunk      0.75   0.258   0.258   0.258   0.000
htree      1.05   0.398   0.222   0.499   0.277
balance    none   0.072   0.000   0.171   0.171
gate       0.25   0.071   0.040   0.098   0.057
leaves     0.55   0.160   0.089   0.380   0.291
=======  ======  ======  ======  ======  ======

Insertion delay 1.206 ns, skew 0.215 ns after 0.057 ns of common path credit.
