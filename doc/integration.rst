Kenema-SSP integration notes
============================

Kenema-SSP is a padded die of 2,526 um by 2,526 um in IHP SG13G2, seal ring included, with 72 wire-bond pads. The core runs from ``VDD`` at 1.2 V and the pad ring from ``IOVDD`` at 3.3 V, so every signal pin switches at 3.3 V levels (the kit's I/O library gives ``vih`` and ``voh`` at ``IOVDD``). What the chip does at its pins and in its registers is defined in the interface note, and its processing in the specification.

The drop ECO database of release 1.3 is signed off (``SIGNOFF PASS`` by the sign-off command with ``--record`` and with its release bars). The figures below name the database that they come from: most come from that database (the release 1.3 build, a clean checkout of commit 4c1d60c; run record "Release 1.3 build: one pass from a clean checkout"), and earlier databases are kept beside them where a figure moved.

Hand-off views
--------------

``make handoff`` builds every view from one routed database into ``build/handoff/``. The database is the signed-off ECO database, ``build/eco/eco.odb``, unless ``HANDOFF_DB`` names another (``make handoff HANDOFF_DB=build/flow/final.odb`` gives the views of the level). ``manifest.txt`` gives the SHA-256 of the database and of every view.

=====================================  ================================================================
View                                   Files
=====================================  ================================================================
layout, sealed and filled              ``kenema.gds``
abstract                               ``kenema.lef``
netlist, without and with supplies     ``kenema.v``, ``kenema_pg.v``
timing models                          ``kenema_slow_1p08V_125C.lib``, ``kenema_typ_1p20V_25C.lib``,
                                       ``kenema_fast_1p32V_m40C.lib``
parasitics                             ``kenema_slow_1p08V_125C.spef`` and the same for typ and fast
constraints                            ``func.sdc``, ``shift.sdc``
pad list                               ``pad_list.txt``, committed as ``doc/pad_list.txt``
pin timing                             ``pin_timing_CORNER.txt``
=====================================  ================================================================

- The abstract has the bond pads as its only pins, on TopMetal2, and blocks every routing layer over the whole die.
- The timing models describe the functional mode (``test_mode`` and ``scan_en`` low). Each was written in an OpenROAD session with one corner loaded, from the functional constraints without their driving cell and with the slew that the driving cell gives at each input. They carry no on-chip variation derate, because ``write_timing_model`` leaves ``set_timing_derate`` out. A check reads each model into a board netlist and compares its pin figures with the flat timing of the same constraints. On both databases of the table in "I/O timing at the pins" they agreed within 1 ps, except the minimum clock-to-out, which the model gives 17 to 35 ps late, because a Liberty arc holds one delay for both limits.
- The parasitics are extracted with the kit's OpenRCX rules, its only recommended set, which is nominal. The slow and fast files carry 12% more and 12% less wire capacitance, as the sign-off timing does. Resistance is the same in all three.
- The constraints are those of the repository. They set propagated clocks when ``::clock_tree_built`` is 1, which it must be for the routed netlist.

Pinout
------

Pads are numbered counter-clockwise from the north end of the west edge. ``doc/pad_list.txt`` gives every bond-pad centre, pad cell, instance and net, and is generated from the database by ``scripts/pad_list.py``. The bond pads are 70 um square, with their centres 105 um inside the die edge.

=====  =======  ===================================================================================
Side   Pads     Nets in pad order
=====  =======  ===================================================================================
west   1-10     ``scan_out[0]`` to ``scan_out[3]``, IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD
south  11-33    ``adc_rst_n``, ``rev_marker``, VDD, VSS, ``adc_data[13]`` to ``adc_data[7]``,
                ``adc_clk``, ``adc_data[6]`` to ``adc_data[0]``, VDD, VSS, IOVDD, IOVSS
east   34-56    ``host_tx_valid``, ``host_tx_data[0]`` to ``host_tx_data[7]``, ``host_rx_ready``, VSS,
                ``host_clk``, VDD, ``host_rst_n``, ``host_rx_valid``, ``host_rx_data[0]`` to
                ``host_rx_data[7]``
north  57-72    IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD, VSS, VDD, ``scan_in[3]`` to ``scan_in[0]``,
                ``scan_en``, ``test_mode``, ``rst_n``, ``core_clk``
=====  =======  ===================================================================================

Inputs use ``sg13g2_IOPadIn`` (about 0.22 pF at the pad, no pull resistor) and outputs ``sg13g2_IOPadOut16mA``. The east edge has no I/O supply pair of its own. Its ten outputs are served by the pairs near the southeast and northeast corners (pads 32, 33, 57 and 58).

Supplies
--------

=========  ====  =======  ========================================
Net        Pads  Nominal  Range over the timing corners
=========  ====  =======  ========================================
``VDD``    6     1.2 V    1.08 V (slow) to 1.32 V (fast)
``VSS``    6     0 V
``IOVDD``  5     3.3 V    3.0 V (slow) to 3.6 V (fast)
``IOVSS``  5     0 V
=========  ====  =======  ========================================

The core grid is fed only through the six ``VDD`` and six ``VSS`` pads, and each of them must be bonded. Core power is taken at the typical corner by the sign-off command's power analysis, or for memory BIST by ``scripts/bist_ir.tcl``. The current is the power over 1.2 V, and a pad carries about a sixth of it.

=====================================  ============  ===========  ===============  ==============================================
Operation                              Power         ``VDD``      Average per pad  Run
=====================================  ============  ===========  ===============  ==============================================
power virus (workload window, every    71.5 mW       59.6 mA      9.9 mA           release 1.4 ECO database (870647e),
clock gate open)                                                                   sign-off
power virus, level before the ECO      71.3 mW       59.4 mA      9.9 mA           release 1.4 level (867d7be), sign-off
power virus, release 1.3               69.9 mW       58.3 mA      9.7 mA           release 1.3 ECO database (4c1d60c), sign-off
memory BIST, FIR line, window and      44.3 mW       36.9 mA      6.2 mA           release 1.4 ECO database (870647e),
accumulators (worst window)                                                        ``make eco-bist-ir``
memory BIST, FFT banks                 41.1 mW       34.2 mA      5.7 mA           same
memory BIST, history                   37.2 mW       31.0 mA      5.2 mA           same
normal operation (HOP = 128)           not measured                                bounded by the power virus
=====================================  ============  ===========  ===============  ==============================================

Of the virus power on the ECO database, 14.4 mW is in the clock network and 0.013 mW is leakage. The static drop of the virus window is 3.45 mV at worst on the release 1.4 ECO database (3.93 mV before it), under the specification's 19.2 mV.

No run has measured the ``IOVDD`` current. As an estimate, the ten host-link outputs into 10 pF at 3.3 V, each changing at most once a ``host_clk`` cycle, draw at most 10 x 10 pF x 3.3 V x 25 MHz = 8.3 mA on average.

Clocks and reset
----------------

=============  ====================  ===================  =======================================
Clock          Source                Frequency            Notes
=============  ====================  ===================  =======================================
``core_clk``   board                 115 MHz              20 MHz scan clock in test mode
``adc_clk``    forwarded by the ADC  100 MHz              data captured on the rising edge
``host_clk``   host                  50 MHz               link inputs and outputs on the rising edge
=============  ====================  ===================  =======================================

The three clocks are mutually asynchronous, and no phase relation between them is needed. Each reset pin (``rst_n``, ``adc_rst_n``, ``host_rst_n``) is asserted asynchronously and released through two flops of its own domain's clock, so a domain leaves reset on the second rising edge of its clock after the pin rises. The core clock sees ``adc_rst_n`` and ``host_rst_n`` only through two-flop synchronizers, so a ``host_rst_n`` pulse must last at least two ``host_clk`` cycles, and ``adc_rst_n`` reaches ADC_IN_RESET within three ``core_clk`` cycles. What each reset alone does is given in the interface note, section "Clocks and resets". At power-up we recommend:

- Hold all three resets low until both supplies and all three clocks are stable.
- Release them in any order. Once ``rst_n`` and ``host_rst_n`` are both high, the chip sends a reset status packet and only then raises ``host_rx_ready``.
- Hold ``test_mode`` and ``scan_en`` low in normal operation, and drive ``scan_in[3:0]`` low, since the input pads have no pull resistor.
- ``rev_marker`` may change at any time and must stay high for at least two ``adc_clk`` cycles.

I/O timing at the pins
----------------------

The figures are at the pins, from the rising edge at the clock pin, and come from the pin timing of ``make handoff`` on each database. They include the extracted parasitics, the 5% derate, the clock uncertainty, the ``sg13g2_buf_4`` driving cell and the 10 pF load of the functional constraints. A setup or hold time is the time for which the chip needs an input stable before or after the edge, and a negative hold time means that the window closes before the edge. Each figure is the worst over the bus and the three corners, with the corner in parentheses.

======================================  ============  ====================  ====================  ====================
Figure                                  Limit         Release 1.2 ECO       Release 1.3 ECO       Release 1.4 ECO
                                                      database, d3b2b72     database, 4c1d60c     database, 870647e
======================================  ============  ====================  ====================  ====================
``adc_data`` setup before ``adc_clk``   6.0 ns        5.37 ns (slow)        5.42 ns (slow)        5.49 ns (slow)
``adc_data`` hold after ``adc_clk``     1.0 ns        -1.11 ns (fast)       -1.14 ns (fast)       -1.10 ns (fast)
host input setup before ``host_clk``    11.0 ns       7.91 ns (slow)        7.46 ns (slow)        7.68 ns (slow)
host input hold after ``host_clk``      2.0 ns        -1.21 ns (fast)       -1.00 ns (fast)       -0.99 ns (fast)
host output clock-to-out, maximum       12.0 ns       7.27 ns (slow)        7.21 ns (slow)        7.18 ns (slow)
host output clock-to-out, minimum       0 ns          2.15 ns (fast)        2.11 ns (fast)        2.07 ns (fast)
======================================  ============  ====================  ====================  ====================

The limits follow from the port budgets of the specification, section "Timing budgets". The ADC changes its data between 1.0 ns and 4.0 ns after an edge, which leaves 10.0 - 4.0 = 6.0 ns of setup, and the host changes its inputs between 2 ns and 9 ns after an edge. Every figure meets its limit in all three databases; release 1.1 (9f14c91, ADC setup 5.37 ns), release 1.0 (879f446, ADC setup 5.36 ns), the third release ECO database (3594a31, ADC setup 5.35 ns), the second release ECO database (01eed0b, ADC setup 4.54 ns), the first release ECO database (71b161e), the first routed database, the first ``make signoff`` and the ECO database of commit cccecbc are in the run records. On the release 1.4 ECO database (``make handoff`` in the build's checkout, commit 870647e) the ADC setup margin is 0.51 ns at ``adc_data[1]`` and the hold margin 2.10 ns. The ADC input paths carry shift-mode hold delay cells, sized by the flow's shift-mode view, which is about 0.45 ns more pessimistic than sign-off's, so the setup margin moves with the route (0.42 ns on the first release 1.3 build's ECO database, 0.58 ns on release 1.3). The Liberty models of that run, each written in a session of its own corner, match the flat timing within 0.030 ns (slow), 0.023 ns (typical) and 0.018 ns (fast) on all 33 timed pins, and the slow model read against the fast corner's flat timing fails that check, as ``make handoff`` requires. The pad list equals ``doc/pad_list.txt``.

Scan and BIST access
--------------------

Scan needs ``test_mode`` high, ``core_clk`` at 20 MHz as the scan clock and the three resets held high. ``scan_en`` high shifts and low captures. The two test clock muxes then drive the ADC and host clock trees from ``core_clk``, so ``adc_clk`` and ``host_clk`` may be idle. The four chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,380, 1,381, 1,381 and 1,381 flops (``doc/scan_description.txt``, from the release ECO database). The shift constraints give the tester 20 ns of input and output delay at 50 ns. No test patterns are delivered yet.

Memory BIST runs in normal mode over the host link. BIST_START runs March C- on all nine memories in three groups in about 13,000 core cycles, and STATUS, BIST_RESULT and BIST_FAIL_i give the result (interface note, section "BIST").

Open items
----------

- The release ECO database is signed off: setup, hold, slew, capacitance and fanout are met in both modes at every corner, and every figure of the I/O timing table meets its limit. Its core clock insertion and skew are 2.736 and 0.438 ns at the slow corner (``make eco-clocks``).
- The views were built by ``make handoff`` in the build's checkout, from the release ECO database.
- The timing models carry no derate. A board analysis that reads them should add the 5% derate or take its margins from the table above.
- The core current in normal operation and the ``IOVDD`` current have not been measured.
- Test patterns, the bond diagram and the package are not part of this hand-off.
