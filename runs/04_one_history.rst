One history macro at two bands
==============================

At two bands both bands fit one 512x64 history, two a word, and ``u_history1`` held nothing. The RTL now builds (N_BANDS + 1) / 2 history macros, so the chip has nine memories. Dropping the macro shrank the core, and tier 2 first came out about 3 um outside the core's west edge (``FAIL macro u_fft_bank0 lies outside the core``). The east column now runs down through the east end of tier 4, which makes it narrower, and the rest of tier 4's row beside ``u_history0`` is given to the south strip. The macro script also stops when a tier is wider than its row.

``make flow-ci`` on the tree of commit 07ab48a (before it was committed, in a build folder of its own) gave:

=====================  ===========================
Figure                 Value
=====================  ===========================
logic cells            53,072
cell area              772,249 um2
macro area             726,972 um2
core                   1,765.9 x 1,769.0 um
die                    2,526 um (set by the pads)
utilization at placing 0.496
func setup WNS / TNS   -0.16 / -0.70 ns
shift setup WNS        +19.96 ns
hold WNS / TNS         -0.54 / -65.19 ns
scan chains            1,361, 1,362, 1,361, 1,362
=====================  ===========================

The func misses are in the butterfly's shared multiplier inputs, from ``fft_busy`` (which selects the window multiply during a load) into ``k1``, 0.16 ns short before any timing repair. That is within the 5% allowed at placement (-0.43 ns) and is left to the repair after the clock tree. The hold misses are the SRAM inputs. Region densities are 0.36 to 0.45; the density report gives the east column no area because tier 1 now reaches the core's east edge, which is a fault of the report, not of the placement.
