Functional repairs of the release 1.3 RTL
=========================================

The release 1.3 RTL (commit af0dd28) was run at its pins with legal inputs against the specification and the interface note, and nine faults were found (review rows R5-1 to R5-9 in the design review). Each was mended at its cause, and each has a step in a bench run, or for R5-9 a structural check, that fails on the release 1.3 RTL and passes on the mended one. The RTL changes are commits c2b255f, 0e1a726, 2393784, 8889024, e29f322, 568e6cd, 0a66df5, 3cd7780, d66e73f, 792c18b and fbf70d0.

Faults, mends and failing lines
-------------------------------

The failing lines are those that the bench printed with the new steps on the RTL of af0dd28.

- R5-1, a gap during a power pass. The clear dropped the pass in mid-flight. The pass now runs through the gap over all 512 bins and counts toward no integration, the frame scheduler keeps ``pass_active`` (and so the frame path's clock) until it ends, and the FFT banks keep their read enables. ``overrun``: ``stop during a power pass: band 0 holds 148 bins of the last integration and 364 of a later frame, not one consistent integration``.
- R5-2, a load start against a history write of its band. The loader now moves its oldest address with each write of the band until its first read is granted, and holds its request in a write's cycle, and FRAME_END is taken at that grant. ``fit``: ``load start against a history write: FRAME_END 512 gives bin 0 0x0000052e in band 1 and 0x000004f8 in band 0, so one frame does not hold the window that it names``.
- R5-3, REV_CONFIG lowered in mid-window. The window length and tolerance are now taken at the edge that opens each window. ``marker``: ``window shortened from 64 to 4 intervals: REV_PERIOD reads 0x061800, every clean window gives 0x001800``.
- R5-4, frame requests one sample early. The first request now waits a cycle for the same count as the later ones. ``startup``: ``frame requests after the restart: band 0 frame 2 has FRAME_END 639, but its request comes after 512 + 1 x HOP = 640 history samples``.
- R5-5, BIST_DONE one cycle early. The end of BIST is now the decode of the controller's last state, so the clears and BIST_DONE share an edge. ``bist``: ``BIST repeat 0: STATUS reads 0x000100bb, BIST_DONE while WINDOW_VALID, the fill count or RUNNING are set``.
- R5-6, the tune product from two periods. REV_PERIOD and LOOP_GAINS are now taken when the product starts, and HARMONIC when the base increment sequence starts; the last two had the same cause and no failing case was run for them. ``fit``: ``tune product across a closing window: band 1 TUNE 0x1132c for delta 8157, expected 0x12556 with REV_PERIOD 0x012c00 or 0x112ab with 0x009600``.
- R5-7, BASE_INC stale across a gap. The timer's clock gate now stays open while its increment sequence runs. ``marker``: ``ADC reset 20 samples after a marker: band 0 BASE_INC 0x466665ec is not that of REV_PERIOD 0x010400``.
- R5-8, the core reset's cause lost to a link reset. Each cause bit is now kept until a packet carrying it has been on the pins whole, which a toggle in ``host_clk`` reports through a synchronizer. ``reset_core``: ``host_rst_n N host cycles after rst_n: no reset status packet carried cause bit 0``, for N = 2 to 12.
- R5-9, asynchronous assertion of ``adc_rst_n`` and ``host_rst_n`` into core logic. Every core use now takes a copy through a two-flop synchronizer that only the core reset clears, the link FIFOs' core sides are reset by ``rst_n`` and emptied synchronously, and FIFO words have no reset. ``make reset-entry`` on af0dd28: ``FAIL reset-entry: a reset pin reaches logic of another clock other than through a two-flop synchronizer``, with the five offending loads listed; on the mended RTL it passes. ``make reset-entry-case`` holds the check to a committed bad input.

Function
--------

``signoff run signoff/kenema.toml --only lock,design,bench,coverage,mutants -j 6`` on commit 8a0e6df: bench 17 of 17 items (12 runs, 17.5 s of simulation), lines 99.4% and branches 98.9% covered, mutants 26 of 30 and 15 of 20. Three further steps for survivors followed (verification, section "Mutants"), and the rerun at 5e46959 caught 27 of 30 and 17 of 20. ``make assertions`` passed on all 12 runs. The gate-level runs of the synthesized netlist of fbf70d0 passed all 12 runs from all four starts (``signoff run --only gatesim`` with the netlist named by hand; the final netlist's half of that run read a pre-placement database and is not counted).

Weaknesses of the new steps
---------------------------

- The R5-2 step reaches its case through measured constants (a pause of 2,359 ADC periods, and 2,358 or 2,360 miss it). An RTL change that moves the engine's timing by a cycle can leave the step without its case, and it then passes without testing.
- The R5-5 step places its STATUS reads to the nearest host cycle, so over ten BIST runs it samples about 10 of the 23 core-cycle positions.
- The R5-7 step starts its gap with ``adc_rst_n``, which can be placed against the bench's marker exactly, where the failing case wrote CONTROL. Both stop the timer's clock the same way.
- The ``overrun`` step for mutant 101 cannot tell whether its restart landed before the pass ended, so a drift in timing would let that part pass without testing.
- ``make reset-entry`` follows each pin through buffers, inverters, pads and test-mode multiplexers and stops at flops; an assertion through a flop of the pin's own domain is left to the sign-off crossing check.

The repaired level
------------------

A clean clone of commit fbf70d0 with no ``build/`` folder started ``make signoff RECORD=--record`` at 03:06 UTC on 2026-12-26. Later commits that change only the bench, the checks, the documents and the sign-off configuration (up to ae6d5fa) were pulled into the clone while its flow ran, before the level's sign-off began, so the level was built from the RTL, constraints and flow of fbf70d0 and signed off with the bench and configuration of ae6d5fa. ``git diff fbf70d0 ae6d5fa -- rtl flow constraints design.json`` is empty.

- Synthesis: 54,889 cells as sign-off counts them (51,571 logic cells without ABC's buffers), against 54,551 at release 1.3, under the goal of 55,324. The repairs add 34 flops in the fitter (the period and loop gains taken for each fit), 27 in the revolution timer (the harmonics and window settings taken for each window) and a few in the loader, scheduler, link and packet engine. The band front ends, which the repairs do not touch, mapped 249 and 266 cells larger.
- The run was slower than the release 1.3 build: detailed route ended at 04:33 (87 minutes in, against 64), and the fix route's func session took 05:23 to 07:00, with five antenna rounds. Other runs shared the machine until about 04:00.
- Fix stage: func setup +0.28 ns and hold +0.08 ns on its extraction. Shift session: 289 cells, hold +0.071 ns on a fresh global route. Func session: 514 cells resized and 419 added, setup +0.243 ns and hold +0.087 ns on its global route.
- Route ECO stage: one pin over a limit on the extracted wires (the FIR line macro's ``A_BIST_ADDR[1]``) got a buffer, 6 cells were added, 107 nets were routed again (95 under the clock routing rule), and 0 router markers were left. On its own extraction after routing: setup +0.544 ns, hold +0.050 ns.
- ``signoff run signoff/kenema.toml -j 4 --record`` (``build/signoff/full``) ended at 08:43 UTC in ``SIGNOFF PASS kenema: 29 passed; not applicable: lock, frozen, rebuilt, levels, record``. Its figures: func setup +0.544 ns (slow), hold +0.050 ns (fast, both modes), shift setup +19.618 ns, virus power 71.31 mW at the typical corner with 14.35 mW in the clock network, static drop 3.935 mV (0.33%, VSS) and 3.10 mV (VDD), cell area 883,932 um2, 3,468,277 um of wire, gatesim 24 of 24 items, DRC 3 of 3, LVS 27 of 27, mutants 2 of 2. The clone lay outside the project's workplace, so the lock check had no specification lock beside it and read N/A; ``signoff run signoff/kenema.toml --only lock`` in the same clone, with the lock made reachable, passed 2 of 2 items.
- Own checks (``make own-checks``, started by hand beside the sign-off once the GDS was written): 14 of 16 passed. The chain test shifted 5,785 bits through four chains of 1,380, 1,381, 1,381 and 1,381 flops with none wrong, BIST passed on all nine memories, the four-state simulation saw no unknown control output, utilization is 51.72%, the BIST groups drop at most 3.52 mV (VDD), and ``make reset-entry`` and its case passed.
- ``make ir-map`` failed because it ran while the sign-off run had emptied its folder (``no file build/signoff/full/ir/VDD.voltage.csv``). Run again on the finished sign-off folder, it passed and read 3.94 mV worst on VSS and 3.10 mV on VDD, beside the frame path gate's clock root and the H-tree.
- ``make clock-check`` failed at the slow corner: ``FAIL core_clk skew 0.617 ns is over 0.6 ns at the slow corner``, with insertion 2.208 to 2.966 ns and 0.140 ns of common-path credit. The latest sink is the window table macro's ``A_BIST_CLK`` and the earliest a band front end's mixer flop. The fast corner passed (0.325 ns). The release 1.3 level read 0.395 ns. This misses the specification's 0.6 ns limit; its cause and the clock ECO that mends it are in the run record "Clock ECO on the repaired level".

The drop ECO on this level reached its GDS at 09:54 UTC. Its route ECO stage read setup +0.518 ns and hold +0.074 ns on its own extraction and left 0 router markers. The session that ran it stopped, and a later one ran its sign-off from the stamped stages by hand with ``make eco-signoff`` and without ``RECORD=--record`` (10:21 to 11:48 UTC): ``SIGNOFF FAIL kenema_eco (not signed off): 30 passed; failed: record``. Every other check passed, goals among them (drop 3.454 mV against 3.48 mV), with setup +0.518 ns, hold +0.074 ns and 71.48 mW. The record check compares against the release 1.3 ECO's rows of ``runs/signoff.csv`` and failed on three figures that the repairs moved past their tolerance: cell area 892,204 against 874,477 um2, 11,872 excepted endpoints against 11,742, and 71.48 against 69.93 mW. A ``--record`` run would have written them. This ECO database was not taken further, since the clock ECO replaces its level (run record "Clock ECO on the repaired level").

.. figure:: layout_repaired_level.png

   The repaired level (``make build/flow/final.png``).
