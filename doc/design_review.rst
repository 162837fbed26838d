Kenema-SSP design review
========================

The plan was reviewed before any design work started. The reviewers had no part in the plan and read only the requirements and the plan. They tried to break it by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself. They recomputed the budgets and reported only faults that they could show with a failing case. Each finding was checked against the plan and the kit data, and the plan was then fixed.

The tables give each failing case, its severity, the fix and the test or run that covers it. A name of the form ``+test=NAME`` is a run of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the FFT bank taken from bit 0 of the index, both operands of every butterfly with a span of 2 to 256 fall into one single-port bank (points 0 and 256 are both in bank 0). Eight of the nine stages then take 512 cycles, a frame takes about 5,500 cycles against 4,000, and 4 bands would need 105% of the engine.
     - serious
     - The bank is the XOR of all nine index bits and the word is i[8:1], with the same map in the window loader and the power pass.
     - bank assertion in ``fft_engine``, ``FIGURE frame_cycles`` at most 4,000 in ``+test=workload``, ``+test=overrun``
   * - DR-2
     - A host link reset alone in mid-command leaves part of a packet in the core parser, and the next command completes it with wrong bytes. In mid-response the streamer carries on after release. A core reset alone in mid-command makes the parser read the tail of the host's packet as a header, and nothing brings a truncated packet back into step.
     - serious
     - ``host_rst_n`` is synchronized into the core and clears the parser and the streamer. After ``rst_n`` the chip sends a reset status packet before it raises ``host_rx_ready``. Packets carry a start byte, a length and a CRC, and an idle timeout abandons a stalled packet.
     - ``+test=reset_core``, ``+test=reset_host``, ``+test=packets``
   * - DR-3
     - After power-up the scheduler starts at once, with a window table that is still random and frames built from history words never written, and the fitter trims the NCOs from them. After BIST every memory holds 0, so the fitter divides 0 by 0. The ADC FIFO overflows unseen while BIST runs, and BIST_EN can switch while port B writes are in flight.
     - serious
     - RUN (reset value 0) and WINDOW_VALID gate the data path. A band raises no request until 512 history samples have arrived after a reset, gap or BIST. A window whose power sums to 0 gives no fit and no trim. BIST starts only with RUN off and the data path idle, leaves idle cycles around each BIST_EN edge, and ends in a gap.
     - ``+test=startup``, ``+test=bist``, ``+test=fit``
   * - DR-4
     - A host spectrum read that starts 200 cycles into a band's 512-cycle pass returns bins 0 to 199 of one frame and the rest of another. The fitter and the host also both need port A of the same accumulator.
     - moderate
     - One port A arbiter per accumulator (power pass, fitter, host). The freeze starts and ends at frame boundaries, frozen frames do not count toward K, and the idle bound of the accumulator allows for the 512-cycle pass.
     - ``+test=spectrum_read``
   * - DR-5
     - One glitch on ``rev_marker`` shortens the measured period from 1,000 to 937.5 samples and moves a band by 87 bins. A marker missing for 1 ms reads as 7,250 samples, and samples lost to an ADC reset shorten the timing window.
     - moderate
     - Every marker interval is checked against the estimate within the tolerance register. A mismatch, timeout, gap or BIST restarts the window and sets MARKER_LOST, which holds the trim loop. The base increment changes only after a clean window.
     - ``+test=marker``, ``+test=reset_adc``
   * - DR-6
     - With a fixed scaling of 1/2 in every FFT stage, noise at -40 dBFS sinks to the rounding floor of the stages (about 0.005 sigma per bin against about 0.5 LSB of rounding noise), while a full-scale tone uses only a quarter of the range.
     - moderate
     - Block floating point per frame, with twice the frame exponent added to the power shift.
     - ``+test=dynamic``, against the model at -40 dBFS noise with sidebands and with a full-scale tone
   * - DR-7
     - The tier stack is 1,821 um tall before the middle band is added, while a core sized for 53% at 22 um2 a cell is 1,824 um. A 1,900 um core at that cell size would be only 48.8% full.
     - serious
     - The outline is fixed at RTL freeze from the measured cell area, and is now derived from the synthesis at two bands (core 1,766 x 1,769 um, die 2,526 um). Channel heights come from each region's area at about 40% density, and the sizing table gives area per unit. Tiers that do not fit are rearranged, and the utilization stays.
     - floorplan check in CI (``flow/check_floorplan.py``), utilization and density per region from trial placement in runs/
   * - DR-8
     - An early clock tap of 0.3 ns on the macros plus 0.2 ns of OCV leaves 0.1 ns of the 0.6 ns skew for a gated tree of about 6,000 sinks fed from a corner pad. The plan also used 0.87 ns of macro input hold where the 512-word macros need 1.06 ns.
     - serious
     - The macros are clocked with their register groups. Their input hold is met with delay cells on about 1,150 functional and as many BIST inputs, counted in the area. Skew is 0.6 ns including OCV.
     - ``flow/check_clocks.tcl`` at the slow and fast corners and hold slack at both corners in sign-off. On the first routed database func hold is met at every corner, and insertion (4.47 ns) and skew (1.45 ns slow, 0.83 ns fast) miss their limits, an open item
   * - DR-9
     - March C- on all eleven memories of the three-band plan at once draws about 50 mW of SRAM power (63 mW with both ports of the two-port macros) against about 18 mW of SRAM power in the virus, so the signed-off IR map does not cover production test.
     - moderate
     - BIST runs in three groups of at most about 19 mW (FFT banks, then FIR line, window and accumulators, then the histories, one at two bands) and takes about 13,000 cycles. The static drop of a BIST run is held to the same limit.
     - ``scripts/bist.py`` for the gate-level activity and ``scripts/bist_ir.tcl`` for the drop of each BIST window
   * - DR-10
     - The east column, 181 um by 1,259 um, would hold 6,000 cells at 58% density before the clock tree and repair and about 70% after, against 25 to 36% in the channels.
     - moderate
     - The fitter and the revolution timer move to the middle band. The column keeps the host link, the packet engine and the register file.
     - density per region from trial placement in runs/, floorplan check in CI

The first synthesis measured 39,371 logic cells at two bands and 49,058 at three, so the sizing rule chose two bands (specification, section "Sizing"). The flow now maps for delay, and the outline follows from the 53,072 standard cells that it counts at two bands. Both bands share one history macro, so the chip has nine memories.

Second review
-------------

The fixed plan was reviewed once more in the same way, and the four cases below were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After the revolution period changed, every new interval was checked against the old estimate and failed, so the timer restarted for ever and never locked again.
     - serious
     - After every restart the first complete interval becomes the provisional estimate (specification, section "Revolution timer").
     - ``+test=marker``
   * - R2-2
     - A core reset in mid-packet left the host and the chip without packet framing, because data bytes can take any value and no byte marked the start of a packet.
     - serious
     - A start byte is reserved in both directions, with escaping inside the body, and every receiver restarts at each start byte (interface note, section "Packets").
     - ``+test=reset_core``, ``+test=packets``
   * - R2-3
     - The host link reset cleared core logic asynchronously, and could do so while the core was writing live registers or the window table.
     - serious
     - ``host_rst_n`` reaches the core only through a two-flop synchronizer and clears the parser and the streamer synchronously. The core does not read the receive FIFO while it is asserted.
     - ``+test=reset_host``, ``make reset-entry``, the sign-off crossing entries of ``host_rst_n``
   * - R2-4
     - Stopping and restarting a run let samples and frames from before the stop enter the new result.
     - moderate
     - RUNNING low is a gap, so every rising edge of RUN starts from empty state.
     - ``+test=startup``

Review of the two-band change
-----------------------------

The change to two bands, one history macro, the rearranged tiers, the delay mapping and the shared butterfly multipliers was reviewed in the same way, by a reviewer who read only the requirements, the specification and the interface note. The six findings are below. Rows marked open are not fixed yet and stand as open items.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The host column stands beside tiers 2 to 4 only (961 um high, 116 um usable). Host link, packet engine and register file need 65,227 um2 at first synthesis, a density of 0.59, or about 0.73 after growth, against 0.40.
     - serious
     - Closed. Tiers 1 to 3 now end at one edge, so the column runs whole from the south strip to the north edge, 156.5 um by 1,316.9 um, and global placement holds the three host units to it with a fence. The density report counts the column on its own: 83,914 um2 of cells at 0.48 after placement repair. The floorplan check fails a tier that reaches into the column.
     - run "Closure by violation class": density report and floorplan check
   * - R3-2
     - The plan gave no enable for the unit clock gates, yet window writes, host spectrum reads after a stop, the loader's history reads and BIST all reach macros behind gates that nothing else opens.
     - serious
     - Already in the RTL: each gate opens for every requester of its macros (RUNNING or a clear edge, BIST_BUSY, a window write, a host read, the fitter). The specification now lists the enables.
     - ``+test=bist``, ``+test=startup``, ``+test=spectrum_read``
   * - R3-3
     - Macros are driven from other clock branches (BIST controller and packet engine ungated, the fitter on its own gate), so a 0.3 ns branch imbalance turns -0.54 ns of input hold into -0.84 ns, and two delay cells per BIST input exceed the 2,300 allowed.
     - moderate
     - Closed for func mode: hold repair after the tree and after global routing put 1,263 delay cells in, under the 2,300 allowed, and func hold is met at every corner of the first routed database (+0.009 ns slow, +0.024 ns fast).
     - hold slack at both corners in sign-off (run "First routed database")
   * - R3-4
     - The shared butterfly multipliers take their operand select from ``fft_busy`` without a register stage, and miss by 0.16 ns with ideal clocks. Skew and derate after the tree add to that.
     - moderate
     - Closed without an RTL change: timing repair after the clock tree met the path with placement estimates (worst func slack -0.55 ns before repair, +0.14 ns after).
     - setup slack after the clock tree (run "First routed database")
   * - R3-5
     - The virus power estimate of 40 to 60 mW rests on 33,400 cells at three bands. With 53,072 cells at two bands it becomes 53 to 80 mW, up to 11 mA per VDD pad.
     - moderate
     - Measured: the workload run on the first routed database draws 70.8 mW at the typical corner, and its static drop is 0.38% with the grid fed at every pad. Fed at the six supply pad pairs alone, the first ``make signoff`` measured 73.9 mW and 0.33% (3.99 mV).
     - sign-off power and IR runs
   * - R3-6
     - Seven of the 23 east pads lie north of the host column, three of them facing accumulator 0, and the plan gives the east order no direction.
     - minor
     - Closed. With the column whole, all 23 east pads face it. The specification gives the east order from south to north, as the pad table lists it.
     - run "Closure by violation class": floorplan check and layout picture

The reviewer also found statements that the change left stale. The specification now states that the built design has 53,072 cells against the statement's estimate of about 32,000, and nine memories against eleven, both because the sizing rule chose two bands.

Review of the clock tree of release 1.3
---------------------------------------

The clock tree was rebuilt to be balanced by construction, and its structure was reviewed before it was built, by a reviewer who read only the requirements and the specification. The six findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - The upper pair node lies midway between the middle band and north channel rows, inside tier 2 at the corridor, where a hard blockage stands, and the halos leave no 12 um site for a 16x buffer. Sliding it along its row to the east column would lengthen every branch below it by 767 um and put the tree over its slew targets.
     - serious
     - The stage now tests a 16x buffer's whole footprint, 5 um clear of every halo and blockage, at each branch point, and stops when no set of rows has free branch points. On the release 1.2 placement the accumulators stand 100 um lower than the FFT banks, which leaves a site under ``u_fft_bank1``'s halo and west of accumulator 1's, and the pair nodes stand there at x = 1,245 um.
     - clock tree stage log ("tap rows", "pair nodes at x") on each build
   * - T-2
     - The macro clock pins stay on the gates that the RTL names, so they see one cell and a long net where their flops see three cells, and the frame path's macros lie under several taps. The FFT banks' net would be at least 744 um, with 0.80 ns of transition.
     - serious
     - Each macro has a leaf buffer of its own under its gate's root buffer, so it sees the same three stages as a flop, and every buffer is sized to its slew target. The frame path's gate, whose seven macros span 2.2 mm, hangs from the row node above its tap, two stages earlier, because its wires take about two stages more. Clones for macros were not taken, because a clone that drives a macro is a latch that the RTL lacks.
     - clock check at both corners (``make clock-check``, ``make eco-clocks``), hold in sign-off
   * - T-3
     - Halving puts any set of 257 to 512 sinks into 8 groups, so a tap with one front end's 300 flops and 25 free flops needs 9 roots, over the fanout limit of 8, and groups of 33 to 64 sinks get 8 leaf buffers of about 5 sinks each.
     - moderate
     - Every set is cut into the fewest groups of at most 64 and every group into the fewest clusters of at most 8, all within one sink of each other. Each tap has two buffers, each driving at most 8 roots, and the stage stops on a tap that would need more than 16.
     - clock tree stage log ("regions", "fanout limit"), sign-off fanout check
   * - T-4
     - In shift mode the ADC and host trees hang from one buffer at the trunk end, about 0.6 ns ahead of the core tree's flops, and the chains cross domains.
     - moderate
     - Already in the flow: the shift repair stage delays the test clock muxes' feed until the two trees' mean arrival matches the core tree's, and shift hold is repaired after it.
     - shift repair log ("test clock balance"), shift hold in sign-off
   * - T-5
     - The board driver takes 0.364 ns rising into the pad, so the pad level is 0.49 ns against its 0.45 ns budget, and the H-tree and gate levels are over their budgets too, though the total fits.
     - minor
     - The budgets are derived again from the built tree: pad 0.50, trunk 0.75, H-tree 1.05, gate 0.25 and leaves 0.55 ns, 3.10 ns in all against 3.5 ns.
     - level table of the clock check on the release build
   * - T-6
     - On TopMetal1 the clock rule's 1.64 um spacing is the layer's default, so the trunk's run over ``u_fft_bank0`` gets no extra spacing.
     - minor
     - The rule takes 3.28 um on TopMetal1.
     - clock tree stage (``clock_spacing``), sign-off routing check

Review of release 1.2
---------------------

Release 1.2 was reviewed after its sign-off. The findings and what closes each are below. Rows marked open stand as open items in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - ``make signoff`` had ended in ``SIGNOFF PASS`` from an empty folder only over four passes at four commits, never in one pass at one commit.
     - moderate
     - A clean checkout of commit aad257b, run outside these records, ran ``make signoff`` in one pass (301 minutes) and exited 0 with both configurations signed off. The release 1.3 build was made the same way: a clean checkout of 4c1d60c ran ``make signoff RECORD=--record`` in one pass, and both configurations ended in ``SIGNOFF PASS``.
     - run record "Release 1.3 build: one pass from a clean checkout"
   * - R4-2
     - The README was long and read as a build history, and the specification told the runs that led to the design.
     - minor
     - The README opens with the design, the picture and the table of targets, then the open items and how to build each view. The history went to the release notes and runs/.
     - README, release notes, run record "Specification history: the states that led to the built design"
   * - R4-3
     - The clock level table came from the run "Sign-off parasitics in the flow", not from the release database (H-tree spread 0.98 ns there, 1.02 ns in the release build).
     - minor
     - Every generated table that a document quotes comes from the release build and names it.
     - ``runs/clock_tree_levels.rst`` and the power breakdown tables, regenerated from the release build
   * - R4-4
     - ``signoff/kenema_eco.toml`` kept a stale comment, because the ECO's stamp read the whole file.
     - minor
     - The ECO's before run is stamped on the parsed tables that it reads, so a comment or goal edit rebuilds nothing, and the comment is current.
     - run record "Route ECO: stop on router markers, ECO stamps, hot-spot targets in sign-off"
   * - R4-5
     - The route ECO stage did not stop on the markers of its detailed route and left one Metal4 spacing marker (0.40 um against the clock rule's 0.42 um) beside the history macro.
     - moderate
     - The stage stops on any marker (``flow/markers.tcl``), seen to fail on release 1.2's report. The marker's cause, an H-tree branch run along the history macro's edge under a rule of doubled width, is gone with the new tree, whose branches lie inside the free bands at the default width.
     - ``make eco-marker-case``; both route ECO stages of the release 1.3 build left 0 markers (run record "Release 1.3 build: one pass from a clean checkout")
   * - R4-6
     - ``make eco-targets`` failed on 6 of 12 named hot spots and was not among the checks of ``make signoff``.
     - moderate
     - It runs in ``make signoff``, and its targets follow the new level's before map. In the release 1.3 build both rails and all 9 spots met their targets (VSS 3.409 mV against 3.664 mV).
     - ``make eco-targets`` in the release 1.3 build (run record "Release 1.3 build: one pass from a clean checkout")
   * - R4-7
     - The pad level of the clock took 0.45 ns against its 0.35 ns budget.
     - minor
     - The budget is derived again from the pad cell and its load (specification, section "Clock tree"): the board's ``sg13g2_buf_4`` takes 0.36 ns into the pad's 0.22 pF and the pad cell at least 0.13 ns, so no first trunk stage can meet 0.35 ns, and the budget is 0.50 ns.
     - level table of the clock check on the release build

Review of the release 1.3 RTL
-----------------------------

The RTL of release 1.3 was run at its pins against the specification and the interface note after its sign-off, with legal inputs only. Each fault below was mended at its cause and has a step in the named bench run that fails on the release 1.3 RTL. Fault R5-9 cannot show in two-state simulation and has a structural check instead.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A gap that began during a power pass stopped the pass, so the band's accumulator held some bins of the new frame and the rest of the previous integration.
     - serious
     - The pass runs over all 512 bins through the gap, the frame path's clock and the FFT banks' read enables stay on until it ends, and the frame counts toward no integration.
     - ``+test=overrun``
   * - R5-2
     - A history write of the band in the load-start cycle or the cycle after it landed on the oldest word before the loader's first read, so the frame held the newest sample in place of the oldest and FRAME_END named another window.
     - serious
     - Until its first read is granted, the loader moves its oldest address with every write of the band and holds its request in a write's cycle; FRAME_END is taken from the count at that grant.
     - ``+test=fit``
   * - R5-3
     - Lowering REV_CONFIG's window length in mid-window ran the window on until its 8-bit count wrapped, and published a multiple of the period as clean.
     - serious
     - The window length and the tolerance are taken at the edge that opens each window.
     - ``+test=marker``
   * - R5-4
     - Every frame request after a band's first came one history sample early, because the 512th write was counted twice.
     - moderate
     - The first request waits one cycle for the count that the later requests use.
     - ``+test=startup``
   * - R5-5
     - STATUS showed BIST_DONE for one cycle while the fill count, WINDOW_VALID and RUN that the end of BIST clears were still set.
     - minor
     - The clears and BIST_DONE take effect at the same edge.
     - ``+test=bist``
   * - R5-6
     - A timing window that closed during the 16 steps of the tune product gave a TUNE made from two REV_PERIOD values. LOOP_GAINS during the trim update and HARMONIC during the base increment products were read the same way.
     - moderate
     - REV_PERIOD and LOOP_GAINS are taken once when the product starts, and HARMONIC when the base increment sequence starts.
     - ``+test=fit``
   * - R5-7
     - A gap right after a window closed stopped the revolution timer's clock during its divide, so BASE_INC stayed stale and changed later without a window.
     - moderate
     - The timer's clock gate stays open while the base increment sequence runs.
     - ``+test=marker``
   * - R5-8
     - A link reset right after a core reset dropped the reset status packet, and the next one carried only the link reset's cause bit.
     - moderate
     - Each cause bit is kept until a packet carrying it has been on the pins whole, which a toggle in ``host_clk`` reports to the core through a synchronizer.
     - ``+test=reset_core``
   * - R5-9
     - ``adc_rst_n`` and ``host_rst_n`` reached core_clk data, clock gate enables and macro enables asynchronously, where a fall inside a latch's setup window can give a runt gated clock.
     - serious
     - Every core_clk use takes a copy through a two-flop synchronizer that only the core reset clears, and the crossing entries say so.
     - ``make reset-entry`` and ``make reset-entry-case``; sign-off ``crossings``
