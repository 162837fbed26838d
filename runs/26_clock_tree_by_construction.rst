Clock tree balanced by construction
===================================

The release 1.2 tree reached its skew through delay rather than by construction. Its H-tree arrivals spread over 1.02 ns, a balance level up to 1.35 ns deep brought the early branches up to the latest, and the leaf level alone spread 0.34 ns (run record "Clock tree levels"). The tool's tree builder, offered ``sg13g2_buf_8`` and ``sg13g2_buf_16``, put a 16x buffer on every leaf cluster, and 1,318 of them drew 32.1 mW of the clock network's 36.7 mW (run record "Power breakdown of release 1.2"). ``flow/clock_tree.tcl`` now builds the whole core tree itself (specification, section "Clock tree"), and the tool's builder is left with the small ADC and host trees.

Trials on the release 1.2 placement
-----------------------------------

The trials ran the new stage on ``place.odb`` of the release 1.2 build (clean checkout of d2d49d1) in scratch folders, with placement estimates at the slow corner. "Means" are the mean sink arrivals of the regions before and after the stage's own balance.

=====  ==========================================================  ===================  ==================  ============
Trial  Change                                                      Means before (ns)    Means after (ns)    Delay cells
=====  ==========================================================  ===================  ==================  ============
1      equal pin capacitance per tap, nearest tap with room         2.77 to 4.31         4.23 to 4.40        1,065
2      the same by prices on the taps                              no convergence, sinks up to 2.3 mm from their tap
3      nearest tap, two buffers a tap, roots beside the tap        2.87 to 3.30         3.22 to 3.40        252
4      as 3, leaf and root target 0.12 ns                          2.85 to 3.31         3.23 to 3.39        291
5      as 4, roots at their group's centre                         2.73 to 3.25         3.18 to 3.32        287
6      as 5, the frame path's macros from the row node             2.73 to 3.01         2.94 to 3.08        87
7      as 6, leaf and root target 0.16 ns                          2.73 to 3.05         2.98 to 3.12        72
=====  ==========================================================  ===================  ==================  ============

- Trial 1 also had the tree builder's ``-repair_clock_nets``, which put wire buffers on the long tap nets and took whole regions to 3.4 ns at their root. That option is gone, and the sizing loop holds the slews.
- Equal shares are far from what lies near each tap. The south strip under ``u_history0`` gives its tap 137 fF of clock pins against 1,621 fF at the busiest, and filling every tap to the same share pulled the last sinks 0.9 to 2.3 mm away. The taps now carry what lies nearest them, at most 556 um away.
- In trial 5 every region was within 0.28 ns of the others but one. The frame path's gate keeps seven macros over 2.2 mm, and its root buffer's wire to them took 0.49 ns with a 0.54 ns transition at the far leaves, so the other 112 regions were balanced up to it. Fed from the row node above its tap, two stages earlier, it falls inside the others' spread.
- The 0.16 ns target (trial 7) saves about 1 mW over 0.12 ns, but puts the latest region 0.04 ns later, against the 3.2 ns insertion goal. The stage keeps 0.12 ns.

Trial 6 went on through the clock repair, shift repair and global route stages. The global route's balance then read the region means at 3.15 to 3.33 ns, where the release 1.2 tree had read 2.99 to 3.49 ns on the same placement. With default activities the clock group drew 12.9 mW at the typical corner on the trial's tree stage, against 30.2 mW for the release 1.2 tree stage on the same placement (OpenSTA's ``report_power`` with placement estimates; not the virus window).

First build with the mixed mapping
----------------------------------

A clean checkout of commit 96465b8 ran ``make signoff`` from an empty build folder, with the mapping by unit (run record "Mapping by unit from placed timing"). On its placement the tree stage chose tap rows at y = 520, 956, 1,206 and 1,642 um, 1,240.7 um of wire from the root to every tap, and 111 roots (77 gate clones, 26 region buffers). The region means spread 2.68 to 3.03 ns before balance and 2.96 to 3.10 ns after, with 99 delay cells, and the global route's balance read 3.17 to 3.36 ns and added 77.

Its global route read -1.00 ns of func setup after repair, where the release 1.2 flow had read -0.38 ns. The worst path, in the FFT butterfly, launched 0.40 ns after its capture. The launching tap's path held a half-row node that the sizing loop had left at ``sg13g2_buf_8`` and a tap buffer at ``sg13g2_buf_4``, each about 0.05 ns slower than the 16x buffers of the capturing tap's path. The buffers of each H-tree level now take the size of the strongest among them (commit 747e38d), which made every H-tree buffer ``sg13g2_buf_16`` on the release 1.2 placement, and the build was stopped in its detailed route and started again from the tree stage.

Second build
------------

The same checkout, fast-forwarded to commit 747e38d, ran ``make signoff`` again. Its stamps kept synthesis and placement, and the tree stage and everything after it ran anew (09:43 to 11:58 UTC for the level). Every H-tree buffer came out as ``sg13g2_buf_16``. The region means spread 2.65 to 3.00 ns before the stage's balance (86 delay cells) and 3.11 to 3.31 ns on the global route (79 more).

========================================================  ======================  ==================
Stage                                                     func setup WNS (ns)     hold WNS (ns)
========================================================  ======================  ==================
global route, after repair                                -1.75                   +0.06
detailed route, extracted (fix stage, before / after)     -0.69 / +0.20           +0.06 / +0.08
fix route, func rounds 1 and 2 on fresh global routes     -0.15, +0.405           +0.085, +0.098
route ECO, extracted after routing                        +0.561                  +0.049
========================================================  ======================  ==================

The global route's -1.75 ns lay in the FIR's coefficient-by-sample products, whose nets the global route estimated at up to 0.2 pF; the same stage on the release 1.2 placement with this tree read -0.47 ns, so it belongs to this placement rather than to the tree, and the extracted fix closed it. The clock balance stage on the first route's extraction read the sinks at 2.168 to 2.695 ns and added no buffer. The route ECO left no router marker and no pin over a slew or capacitance limit, with one hold buffer and 93 nets routed again (91 under the clock routing rule).

``flow/check_clocks.tcl`` on this build's ``final.odb`` (run by hand at both corners, with extracted parasitics):

=========================  ==================  ==================
core_clk                   release 1.2 level   this build
=========================  ==================  ==================
insertion, slow            3.202 ns            2.685 ns
skew after credit, slow    0.564 ns            0.391 ns
insertion, fast            1.418 ns            1.175 ns
skew after credit, fast    0.292 ns            0.198 ns
=========================  ==================  ==================

==========  ======  ======  ======  ======
Level       Mean     Min     Max   Spread
==========  ======  ======  ======  ======
pad         0.452   0.452   0.452   0.000
trunk       0.503   0.503   0.503   0.000
htree       0.875   0.504   1.113   0.609
balance     0.142   0.000   0.407   0.407
gate        0.163   0.100   0.210   0.110
leaves      0.404   0.238   0.690   0.452
==========  ======  ======  ======  ======

The H-tree level runs from the trunk end to each root's input, so it holds the wire from the tap out to the root as well, and the frame path's macros, fed two stages earlier, set its minimum. Their long wires also set the leaves' maximum.

Level sign-off of the second build
----------------------------------

``signoff run signoff/kenema.toml`` on that build's level (12:00 to 12:39 UTC, beside the ECO) ended in ``SIGNOFF FAIL``: 28 checks passed, and crossings, goals and record failed.

- crossings: chain 3 ended on ``u_core.u_adc_capture.u_fifo.wr_bin[0]``, an ``adc_clk`` flop, and its ``scan_out[3]`` pad is timed on ``core_clk``. The same flop drove that pad's 10 pF at the ADC's sample rate in func mode, 6.1 mW of the virus window. Commit 2f80ebf ends every chain on a configuration register that only the host writes, trading places with another flop of the same chain or, where a chain holds none, of another chain. On this build's global placement it ended the four chains on ``fit_half_width[1]``, ``rev_tolerance[0]``, ``fit_half_width[3]`` and ``fit_half_width[0]``, with 1,361 to 1,362 flops each.
- goals: ``clock_skew_ns`` read 0.591 ns against the 0.5 ns goal (the release 1.2 level read 0.629 ns). The project's clock check reads 0.391 ns for ``core_clk`` after common path credit. Sign-off's ``port_skew`` of ``scan_clk`` puts the host link's flops 0.446 ns before the mean, so its figure is the shift-mode spread of the test clock muxes' trees against the core tree. The skew goal now stands in the clock check, with the insertion goal, and fails on the release 1.2 level (3.202 and 0.564 ns) and passes on this build.
- record: power (78.857 against 98.001 mW), cell area (866,890 against 929,160 um2), wire length and the excepted endpoints moved from ``runs/signoff.csv``, as a release run with ``RECORD=--record`` writes them.

=========================================  ====================  ====================
Figure, level                              release 1.2           this build
=========================================  ====================  ====================
synthesized cells                          55,325                54,551
cell area                                  929,160 um2           866,890 um2
func setup WNS, slow                       +0.587 ns             +0.561 ns
hold WNS (func and shift, fast)            +0.057 ns             +0.049 ns
shift setup WNS, slow                      +19.24 ns             +19.75 ns
virus power, typical                       98.0 mW               78.9 mW
clock network                              36.6 mW               13.5 mW
registers                                  29.6 mW               29.3 mW
combinational logic                        16.2 mW               16.1 mW
pads                                       4.8 mW                9.2 mW
static drop, VSS                           5.314 mV              3.921 mV
clock slew at the clock pins, typical      113 ps                111 ps
=========================================  ====================  ====================

Every figure of both columns is from the level's sign-off run (its ``report.json``); the ECO's before run on this level gave the same power and drop. The clock slew is sign-off's worst at the typical corner, against its 150 ps limit. The pads rose by the 4.6 mW of ``scan_out[3]``, which the chain ends now remove.

``scripts/power_breakdown.py`` on this build's level and its sign-off run (run by hand, the same command as ``make power-breakdown-level``) placed all 1,226 clock cells by its walk from the pads and agreed with sign-off's groups. The clock network by level, at the typical corner over the virus window:

==========  =====  ===================================================  ==========  ========
Level       Cells  Masters                                              Total (mW)  Share
==========  =====  ===================================================  ==========  ========
trunk       3      3 x ``sg13g2_buf_16``                                0.094       0.7%
H-tree      47     47 x ``sg13g2_buf_16``                               1.405       10.4%
balance     165    165 x ``sg13g2_buf_4``                               0.830       6.1%
gate        111    85 gate latches, 26 region buffers                   0.501       3.7%
leaves      815    600 x 4x, 101 x 2x, 100 x 8x, 8 x 1x, 6 x 16x        9.866       73.0%
==========  =====  ===================================================  ==========  ========

The leaves drew 32.06 mW in 1,318 16x buffers at release 1.2. Of the 815 leaf-level buffers now, 704 drive clock pins only, a median of 7 pins and 38.1 fF each.
