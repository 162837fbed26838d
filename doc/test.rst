Kenema-SSP test notes
=====================

The chip has two test mechanisms. Every flop sits on one of four scan chains, which the tester loads and unloads at 20 MHz through dedicated pins. The nine SRAM macros are tested by a March C- controller on the chip, which the host starts and reads over the byte link like any other command. Neither needs the ADC.

Scan
----

The flow stitches the chains after global placement, by location, so each chain runs through a band of the die and mixes units and clock domains. Every flop is a scan flop with its own scan input (``SCD``) and enable (``SCE``), and ``scan_en`` reaches every ``SCE`` through buffers only.

``scripts/scan_description.py`` traces the chains in a routed database from each ``scan_in`` pad to its ``scan_out`` pad and writes the order of every chain, its length, the flops at both ends and the protocol below. It fails on an open, forked or looping chain, on a flop that is on no chain, and on a scan enable that does not come from ``scan_en``::

    openroad -python -no_splash -exit scripts/scan_description.py build/eco/eco.odb --out build/eco/scan_description.txt

On the release 1.4 ECO database (commit 870647e) it found 5,523 flops:

=====  ==============  ===============  =====  ==============================================================
Chain  Input           Output           Flops  First flop (at scan_in) and last flop (at scan_out)
=====  ==============  ===============  =====  ==============================================================
0      ``scan_in[0]``  ``scan_out[0]``  1,380  ``u_core.u_host_link.u_rx_fifo.storage[3][0]$_DFFE_PP_``,
                                               ``u_core.u_register_file.fit_half_width[4]$_DFFE_PN0P_``
1      ``scan_in[1]``  ``scan_out[1]``  1,381  ``u_core.u_tune_fitter.integral[53]$_DFFE_PN0P_``,
                                               ``u_core.u_register_file.rev_log2[1]$_DFFE_PN0P_``
2      ``scan_in[2]``  ``scan_out[2]``  1,381  ``u_core.u_revolution_timer.increment_sum[20]$_DFFE_PN0P_``,
                                               ``u_core.u_register_file.rev_tolerance[7]$_DFFE_PN0P_``
3      ``scan_in[3]``  ``scan_out[3]``  1,381  ``u_core.u_revolution_timer.estimate[3]$_DFFE_PN0P_``,
                                               ``u_core.u_register_file.fit_passes[2]$_DFFE_PN0P_``
=====  ==============  ===============  =====  ==============================================================

``doc/scan_description.txt`` is that file. The chains are stitched by location after global placement, so their order and their end flops change with every placement.

The drop ECO moves clock buffers and adds supply metal and hold cells, and keeps the chain order of its start database. Run the script on the database that goes to the tester, since any later re-stitch changes the order.

Pins and sequence
~~~~~~~~~~~~~~~~~

=============================  ==============================================================================
Pin                            Level during test
=============================  ==============================================================================
``test_mode``                  1 from before the first reset to the end of the test
``scan_en``                    1 while shifting, 0 for the capture cycle
``core_clk``                   scan clock, 20 MHz, active on the rising edge
``rst_n``, ``adc_rst_n``,      low for at least two scan clock periods after ``test_mode`` rises, then held
``host_rst_n``                 high
``adc_clk``, ``host_clk``      held low
other inputs                   any constant level
=============================  ==============================================================================

With ``test_mode`` high, two test clock muxes drive the ``adc_clk`` and ``host_clk`` trees from ``core_clk``, every clock gate is held open and every reset synchronizer is bypassed, so all 5,523 flops shift on ``core_clk``. The resets must stay high while shifting, because a bypassed synchronizer passes the reset pin straight to the flops of its domain.

1. Set ``test_mode`` and ``scan_en`` high with ``core_clk`` stopped low.
2. Pulse the three resets low for two periods.
3. Shift 1,381 cycles. Change ``scan_in`` within 20 ns after each rising edge and strobe ``scan_out`` in the last 20 ns before the next one.
4. Set ``scan_en`` low for one capture cycle, then high again. The next shift unloads the response while it loads the next pattern.

In unload cycle *s* (counted from 0 after the capture edge), ``scan_out[c]`` shows the flop at position *L* - 1 - *s* of chain *c*, where *L* is the chain's length and position 0 is the flop at ``scan_in``. The description file lists every flop with its position, so a failing strobe names its flop directly. The shorter chain needs one padding bit at the start of the load.

Timing at 20 MHz
~~~~~~~~~~~~~~~~

The shift constraints give every port 20 ns of input and output delay against the 50 ns period, with 1.5 ns of setup uncertainty. The tester can therefore change inputs up to 20 ns after a rising edge and strobe ``scan_out`` from 30 ns after the rising edge until the next one.

====================================  =================================
Step                                  Duration
====================================  =================================
one shift                             50 ns
load or unload (1,381 shifts)         69.05 us
one pattern (load, capture)           69.10 us, overlapped with unload
====================================  =================================

The netlist simulation ``make scan-shift`` shifts a marked stream through all four chains of the final netlist at this period and checks that every chain delivers its first bit after exactly its length and no bit wrong.

Memory BIST
-----------

BIST runs March C- on every memory through the macros' own BIST ports, in three groups one after the other, so that the memory current stays below that of the power virus: the four FFT banks; the FIR line, the window table and the accumulators; the history memory. It is started and read with the packets of the interface note (sections "Packets" and "Registers").

1. Make sure RUN is 0 (REG_WRITE of 0 to CONTROL, ``7E 01 05 00 01 00 00 00 00 DB``). BIST_START while RUN is set or BIST is running gets NAK 0x04.
2. Send BIST_START, ``7E 05 00 00 C0``. The chip answers ``7E 85 00 00 CB`` and starts.
3. Poll STATUS (REG_READ of 0x02, ``7E 02 01 00 02 49``) until BIST_DONE (bit 3) is set. BIST_BUSY (bit 2) is set until then.
4. BIST_PASS (bit 4) gives the verdict. BIST_RESULT (0x0C) holds one pass bit per memory, and each BIST_FAIL_i (0x10 + i) gives bit 9 for a failure and the first failing address in bits 8:0.

========  ==============================================  ===============
Index i   Memory                                          Group
========  ==============================================  ===============
0 to 3    FFT banks 0 to 3 (256 x 32)                     1
4         FIR delay line (256 x 32)                       2
5         window half-table (256 x 16)                    2
6, 7      accumulators of bands 0 and 1 (512 x 32)        2
8         band history (512 x 64)                         3
========  ==============================================  ===============

The netlist simulation ``make bist-sim`` measured the groups at 2,568, 5,201 and 5,129 core cycles, 12,898 in all, which is 112 us at 115 MHz. A host that polls STATUS every 10 us will therefore see BIST_DONE after 11 or 12 reads. A failing memory shows as a 0 in BIST_RESULT, bit 9 set in its BIST_FAIL register and its first failing address beside it. BIST_PASS is the AND of all pass bits.

The end of BIST is a gap. It clears RUN and WINDOW_VALID, and the memories hold March residue, so the host must write all 32 blocks of the window table again and set RUN before spectra mean anything.
