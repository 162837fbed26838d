Clock tree levels
=================

This file is generated. ``make eco-clocks`` runs ``flow/check_clocks.tcl`` on the drop ECO database at each corner, and the script writes one section beside each report (``build/eco/clocks/eco_slow_levels.rst`` and ``build/eco/clocks/eco_fast_levels.rst``). The two sections below are those files as written for the release 1.3 build (clean checkout of commit 4c1d60c, after its ``make signoff RECORD=--record`` pass), with extracted parasitics. The level's own sections (``make clock-check``) read 2.701 ns and 0.395 ns at the slow corner.

Each core_clk sink's path is cut at the pad output, at the input of the H-tree root (the end of the trunk), at the first delay cell that balances its branch, at its gate input and at its gate output. Free registers have a region buffer in place of the gate. The H-tree level runs from the root to the first balance cell or gate input of each sink, so it holds the group and region buffers below the taps as well as the branches.

Slow corner
-----------

Written by flow/check_clocks.tcl from eco.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.50   0.452   0.452   0.452   0.000
trunk      0.75   0.543   0.543   0.543   0.000
htree      1.05   0.908   0.539   1.136   0.598
balance    none   0.143   0.000   0.408   0.408
gate       0.25   0.164   0.101   0.234   0.134
leaves     0.55   0.405   0.248   0.739   0.491
=======  ======  ======  ======  ======  ======

Insertion delay 2.800 ns, skew 0.443 ns after 0.142 ns of common path credit.

Fast corner
-----------

Written by flow/check_clocks.tcl from eco.odb, with parasitics extracted. Late
rising arrivals of the 5195 core_clk sinks in ns, with the 5% derate.

=======  ======  ======  ======  ======  ======
Level    Budget    Mean     Min     Max  Spread
=======  ======  ======  ======  ======  ======
pad        0.50   0.181   0.181   0.181   0.000
trunk      0.75   0.265   0.265   0.265   0.000
htree      1.05   0.411   0.251   0.501   0.249
balance    none   0.060   0.000   0.170   0.170
gate       0.25   0.071   0.042   0.101   0.059
leaves     0.55   0.161   0.100   0.354   0.253
=======  ======  ======  ======  ======  ======

Insertion delay 1.273 ns, skew 0.238 ns after 0.058 ns of common path credit.
