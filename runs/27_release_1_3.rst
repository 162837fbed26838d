Release 1.3 build: one pass from a clean checkout
=================================================

A clean clone of commit 4c1d60c with no ``build/`` folder ran ``make signoff RECORD=--record`` in one pass on a 15-core machine, from 13:10 to 18:04 UTC on 2026-12-25 (293 minutes), and exited 2 on two of the ECO's own checks, both faults in the checks (below). ``signoff run signoff/kenema_eco.toml --release`` followed in the same checkout, then ``make handoff``, ``make eco-clocks``, ``make eco-levels``, the layout picture and ``make power-breakdown-record``. Nothing in the checkout was edited by hand, and no stage was kept from an earlier build.

Level
-----

- Synthesis to the sealed and filled GDS took 13:10 to 15:47 UTC: detailed route ended at 14:14, the fix route's func session took an hour (14:19 to 15:22), and the route ECO stage found no pin over a limit, added one hold cell, routed 93 nets again (91 of them under the clock routing rule) and left 0 router markers.
- Route ECO stage on its own extraction: setup +0.614 ns, hold +0.054 ns.
- ``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``): **SIGNOFF PASS**, 30 checks passed (not applicable: frozen, rebuilt, levels, record). Crossings passed: every scan chain now ends on a configuration register, where the 747e38d build had ended chain 3 on the ADC FIFO's write pointer.
- The scan output pads drew 0.055 mW over the virus window, against 9.2 mW in the 747e38d build, where ``scan_out[3]`` alone took 6.1 mW.

Drop ECO
--------

- Before run: 69.77 mW, VSS 3.885 mV and VDD 3.080 mV. The hot spot step named 3 VDD and 6 VSS spots.
- Straps: 68 TopMetal1 and 25 TopMetal2 straps, 4,402 via stacks and 2,239 TopVia2 cuts. 88 clock buffers moved by at most 19.0 um, and 53,135 nets were routed again.
- Shift session: 39 setup and electrical cells and 274 hold cells, hold +0.132 ns on its fresh global route. Func session: 31 cells resized, 19 setup and 12 hold cells, +0.430 ns of setup and +0.132 ns of hold on its global route, then 179 antenna diodes and 0 antenna nets.
- Route ECO stage: two pins over a limit on the extracted wires, both on one FFT butterfly net (``cell_4469/X`` and the ``lower_im[20]`` flop it drives), got a 4x buffer. 94 nets were routed again, 0 router markers were left, and the stage read setup +0.539 ns and hold +0.028 ns after routing.
- ``signoff run signoff/kenema_eco.toml -j 4 --record`` (``build/eco/signoff``): **SIGNOFF PASS**, 30 checks passed, goals among them (not applicable: rebuilt, levels, faults, record).
- ``signoff run signoff/kenema_eco.toml --release -j 4 -D base=build/flow -D odb=build/eco/eco.odb -D gds=build/eco/eco.gds`` (``build/signoff/release``, 17:34 to 18:08 UTC): **SIGNOFF PASS**, 31 checks passed, record and goals among them (not applicable: rebuilt, levels, faults).

Figures
-------

All figures are sign-off's, at the slow corner for setup and the typical corner for power and drop. The release 1.2 column is its ECO database, whose two clock figures come from the sign-off run of the clean checkout of d2d49d1, which built the same database byte for byte (run record "Clean checkout: make signoff from an empty build folder").

=========================================  ==================  ==================  ==================
Figure                                     Release 1.2 ECO     Level, 4c1d60c      ECO, 4c1d60c
=========================================  ==================  ==================  ==================
func setup WNS, slow                       +0.577 ns           +0.614 ns           +0.539 ns
hold WNS, both modes, all corners          +0.049 ns           +0.054 ns (fast)    +0.028 ns (fast)
shift setup WNS, slow                      +21.99 ns           +19.64 ns           +19.36 ns
power over the virus window                98.26 mW            69.77 mW            69.92 mW
clock network                              36.69 mW            13.52 mW            13.53 mW
registers                                  29.58 mW            29.30 mW            29.30 mW
combinational logic                        16.41 mW            16.08 mW            16.23 mW
macros                                     10.81 mW            10.81 mW            10.81 mW
pads                                       4.78 mW             0.055 mW            0.054 mW
worst static drop, VSS                     4.616 mV            3.885 mV            3.409 mV
cell area                                  939,275 um2         868,092 um2         874,477 um2
utilization (sign-off's figure)            53.50%              51.21%              51.41%
wire length                                3.586 m             3.476 m             3.510 m
sign-off's clock_latency_ns                2.864 ns            2.406 ns            2.463 ns
sign-off's clock_skew_ns                   0.648 ns            0.592 ns            0.633 ns
synthesized cells                          55,325              54,551              54,551
=========================================  ==================  ==================  ==================

Sign-off's ``clock_skew_ns`` is the widest spread of any clock in any mode, and on both databases it comes from shift mode, where the ADC and host trees, fed from ``core_clk`` through the test clock muxes, reach their flops up to 0.45 ns (level) and 0.49 ns (ECO) before the core tree's mean (sign-off's ``port_skew_ns``). The release goal on skew is held on ``core_clk`` by the project's clock check (below).

The ECO's worst setup path runs from the band 1 accumulator macro into ``a_data[60]``, and its worst hold path from the packet engine's ``spec_rd_addr[7]`` into the same macro (+0.028 ns at the fast corner). The ADC data inputs, whose shift-mode hold delay chains took the 747e38d build's ECO to +0.416 ns at ``adc_data[2]`` (below), read +0.580 ns at the same pin here.

Own checks and the ECO's checks
-------------------------------

- ``make own-checks`` (16:26 to 17:48 UTC, after the level's sign-off): all 14 passed. Utilization 51.21% in the frozen outline. Clock check on the level: ``core_clk`` insertion and skew 2.701 and 0.395 ns slow, 1.158 and 0.177 ns fast. BIST drop worst 5.88 mV VDD and 3.94 mV VSS (history group). Chain test, BIST and four-state simulation pass on ``final.v``.
- ``make eco-map``: VSS 3.885 mV before the ECO and 3.409 mV after, VDD 3.080 and 2.710 mV (``runs/ir_eco_release.png``).
- ``make eco-tests``: the chain test (5,710 bits through all four chains), the four-state simulation and the BIST of all nine memories pass on ``eco.v``. The worst BIST window drops 2.14 mV on VSS and 1.53 mV on VDD.
- ``make eco-targets``: every rail and all 9 spots on target, for example VSS-1 3.409 mV against 3.664 mV.
- ``make power-breakdown``, ``make power-breakdown-level`` and their bad inputs: pass, with all 1,226 clock cells placed by the walk (``runs/power_breakdown.rst``).
- ``make eco-clocks``, run by hand after the pass: ``core_clk`` 2.800 and 0.443 ns slow, 1.273 and 0.238 ns fast on the ECO database, within the release goals (``runs/clock_tree_levels.rst``).
- ``make handoff``, by hand after the pass: every view built. The Liberty models match flat timing within 0.036 ns (slow), 0.024 ns (typical) and 0.018 ns (fast) on 33 pins, and the pad list equals ``doc/pad_list.txt``.

Two ECO checks failed, each on a fault of its own:

- ``make eco-cases``: the marker case expected the Metal4 marker that the ECO's route ECO stage left in the release 1.2 build, and this build left none, so the stop passed where the case wanted it to fail. The electrical case in the same target expected release 1.2's one pin over (the FIR macro's ``A_DOUT[0]``) on the func session, where this build had two on an FFT butterfly net. Commit deffcb9 gives the marker case a committed report with release 1.2's marker, on which the stop fails, and holds both route ECO reports of the build to no marker; the electrical case takes any count of pins over. Run by hand from that commit on this build's databases, every part of ``make eco-cases`` passes, and the marker stop fails on the committed report as required.
- ``make eco-scan``: ``scripts/scan_description.py`` stopped with ``FAIL u_core.u_power_accumulator.spec_valid_pipe[1]$_DFF_PN0_ takes its scan enable from net18295``. The scan enable reaches that flop through 17 buffers and delay cells, which the ECO's repair and the flow's hold repair left, and the tracer followed at most 16. It now follows any depth, bounded by the nets it has seen, and from deffcb9 it traces all four chains of ``eco.odb`` (``doc/scan_description.txt``). The chain test above had shifted all four chains through the same netlist. On a copy of ``eco.odb`` whose ``spec_valid_pipe[1]`` takes its scan enable pin from its data net, the mended tracer stops with ``FAIL ... takes its scan enable from net13561``, so its bad case still fails.

The one-pass run at deffcb9 or later, with these checks in it, has not been made.

The first release 1.3 build's ECO
---------------------------------

The ECO of the 747e38d build (run record "Clock tree balanced by construction") had been stopped in its route ECO stage. It was run on to its sign-off in that checkout, with the goals of the present configuration copied in: ``SIGNOFF FAIL`` on crossings (the chain end above), record, and one goal, func setup +0.416 ns against +0.43 ns. The path was ``adc_data[2]`` through six ``sg13g2_dlygate4sd3_1`` hold cells from the level's flow, whose last net the ECO's route made 50 fF long where the level's had been 30 fF, so the flop's setup time rose to 0.42 ns. Sign-off read at least +0.496 ns of shift-mode hold on every ADC data input of that database, so the chains are longer than hold needs.

A trial change to the ECO's func session, made in a separate checkout and not kept, shortened delay cells on setup paths by a table of shift-mode hold slack that the shift session measured by swapping each cell. It shortened two cells and none on ``adc_data[2]``, because the ECO's shift session reads that chain's hold at +0.259 ns on its global route, where sign-off reads +0.746 ns. The flow's own shift-mode view of the ADC inputs is thus about 0.45 ns more pessimistic than sign-off's, the same gap as the test clock trees' early arrival above, and that view sized the chains. The release build's ECO met the goal without the change, by a margin of 0.11 ns that the ADC inputs' chains can take away on another route.

Power before and after
----------------------

The tables of this build are ``runs/power_breakdown.rst``, and those of release 1.2 are ``runs/power_breakdown_release_1_2.rst`` (clean checkout of d2d49d1, the release 1.2 databases byte for byte; run record "Power breakdown of release 1.2"). On the ECO databases:

=====================  ============================  ============================
Clock level            Release 1.2 (d2d49d1)         Release 1.3 (4c1d60c)
=====================  ============================  ============================
leaves                 32.06 mW, 1,318 x buf_16      9.88 mW, 815 cells, 6 x buf_16
H-tree                 1.18 mW, 33 cells             1.41 mW, 47 x buf_16
balance                1.55 mW, 301 x buf_4          0.83 mW, 165 x buf_4
gates and region roots 0.47 mW, 55 gates, 13 roots   0.50 mW, 111 cells
ADC and host trees     1.26 mW                       0.75 mW
clock network          36.69 mW                      13.53 mW
=====================  ============================  ============================

By unit, the FFT engine draws 18.61 mW against 18.73 mW and the band front ends 7.40 and 7.23 mW against 7.43 and 7.28 mW: the units' own power moved little, since the eleven units that carry most of it keep the delay-first mapping. The units mapped area-first lost 7 to 43% of their cells, the ADC capture most (757 to 430). The saving is in the clock network (23.2 mW) and in the scan output pads (4.7 mW against release 1.2).

Not run or not checked
----------------------

- The timing models of ``make handoff`` describe func mode only, as before.
- The simulation cases of the own checks ran on the level's netlist only.
