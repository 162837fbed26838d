Two bands, delay-first mapping without Kogge-Stone adders
=========================================================

The delay-first ABC script came back, without the Kogge-Stone adder map, which had cost about 2,300 cells a band front end. Run on a copy of commit b78fa92 (still with two history macros), ``make flow-ci`` gave:

=====================  ====================
Figure                 Value
=====================  ====================
logic cells            52,450
logic area             692,382 um2
cell area at placing   778,955 um2
core                   1,848 x 1,848 um
die                    2,559 um
utilization            0.530
func setup WNS         +0.19 ns (TNS 0)
shift setup WNS        +20.46 ns
hold WNS (both modes)  -0.52 ns, TNS -51.6
=====================  ====================

Region densities came out between 0.35 and 0.44, against the 0.40 planned for the channels. The hold misses are the SRAM inputs, to be met by delay cells after the clock tree. With this mapping three bands would come near 64,000 cells, so two bands remain nearest 32,000.

Not checked in this run: global routing and congestion (the flow's separate ``flow-congestion`` target was not run), and the east column's density report, which still used the column's old extent and counted no cells there.
