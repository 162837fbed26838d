Kenema-SSP verification
=======================

Reference model and vectors
---------------------------

The reference model is plain Python 3 with numpy, written from the specification (section "Arithmetic") and the interface note without reference to the RTL. It follows each formula of the specification literally, so its results are meant to equal the chip's bit for bit. The testbench cannot run Python, so a generator turns the model's results into ``$readmemh`` files that the bench compares against.

=========================  ==================================================================================
File                       Contents
=========================  ==================================================================================
``model/kenema_model.py``  NCO tables and quarter-wave lookup, mixer, CIC, FIR, history, window, block
                           floating point FFT, power and accumulation, fitter and trim loop, revolution timer,
                           and ``StreamModel``, which runs a whole ADC stream through every band
``model/packets.py``       packet framing, escapes, CRC-8, a receiving decoder, and command and response
                           helpers
``model/make_vectors.py``  stimulus streams, window table and expected values in ``tb/vectors/``
``model/tests/``           pytest checks of the model against first principles, and of the committed vectors
                           against the generator
=========================  ==================================================================================

The model works in ADC samples and history samples, never in core cycles. We leave everything that depends on the engine's schedule to the bench, which reads FRAME_END and picks the expected entry for it. ``StreamModel`` keeps TRIM at 0, because the trim depends on when each fit runs, and it models neither frozen frames nor the timeout of the packet receiver.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three points of the specification allow more than one implementation. We read them as below, and the RTL must read them the same way. The first two change the bits of every spectrum, and the third moves the sample at which the base increment changes.

- The CIC integrators are in direct form. Within one sample the second integrator adds the first integrator's new value and the third adds the second's new value, so the integrator output of a sample already includes that sample. The combs are also in direct form, with zero state after a gap. A chain of registered integrators delays the data by two samples against the comb instant.
- The increment that the NCO loads on a sample (the first after a gap, or a marker-edge sample) is the one by which the phase advances after that sample. The load on the edge that ends a clean window still takes the old BASE_INC, and the new value is loaded from the next edge on.
- The first edge after a restart begins a window, and the window holds 2^m intervals, the provisional one included. The edge that ends a clean window begins the next window. An interval matches when it differs from the estimate by no more than the tolerance.

We regenerate the FIR taps of the specification from their stated design in ``design_fir()``, and they match. Their sum is 32,772, not 32,768, because the taps are rounded after scaling, so the FIR's DC gain is 1.00012.

Stimulus streams
~~~~~~~~~~~~~~~~

Every stream word holds the ADC sample in bits 13:0 and the marker bit in bit 14. Word 0 is the first sample that the chip takes after ``adc_rst_n`` rises (the interface note, section "ADC start"). The model takes bit 14 of word n as the synchronized marker bit that the revolution timer pairs with sample n. The bench must therefore drive ``rev_marker`` ahead of ``adc_data`` by however many ``adc_clk`` edges the capture path delays the marker more than the data.

Every stream carries the same marker: the first rising edge at sample 100, then intervals of 299 and 302 samples in turn, each pulse 2 samples high. Every window of 16 intervals is 4,808 samples long, which gives REV_PERIOD = 76,928 (300.5 samples). The first clean window ends at sample 4,908, and the NCOs take the new base increment at the edge of sample 5,207.

=========  =======================================================  ========  =============  ===========
Stream     Signal                                                   Samples   FRAME_END      POWER_SHIFT
=========  =======================================================  ========  =============  ===========
workload   full-scale uniform noise, xorshift32 from seed           82,816    512 to 640     0
           0x4B535001, top 14 bits of each state
sideband   uniform noise of -100 to 100 from seed 0x4B535002, and   77,696    512 to 600     0
           tones of amplitude 200 at (h - 0.15) and (h + 0.15)
           times the revolution frequency, h = 1, 2 and 3
tone       sine of amplitude 8,191 at twice the revolution          72,576    512 to 560     12
           frequency plus 20.25 bins
=========  =======================================================  ========  =============  ===========

Each stream ends at the history sample that the last FRAME_END of its range counts, so no frame of a stream can fall outside its table. After the last word the bench stops the samples (by stopping ``adc_clk``) instead of asserting ``adc_rst_n`` or clearing RUN, because both are gaps.

In the model, no FFT stage of any stream saturates and no expected word saturates. The frame exponent is 1 or 2 for the workload, 2 for the sidebands and 5 to 7 for the tone, which lands in bin 238 of band 0, bin 20 of band 1 and bin 314 of band 2.

Register settings
~~~~~~~~~~~~~~~~~

The expected values assume these settings, written after ``rst_n`` and before ``adc_rst_n`` is released:

- the window table from ``window_hann.hex``, all 32 blocks, then RUN
- FIT_FRAMES = 1, so every frame is a whole integration and the accumulator holds exactly the frame whose FRAME_END the band reports
- POWER_SHIFT as in the table above
- the reset values of HARMONIC (h = b + 1), CENTRE_LOW, CENTRE_HIGH, FIT_CONFIG and REV_CONFIG
- the trim loop off (LOOP_GAINS bit 16 clear, as at reset), so TRIM stays 0

HOP is free, because the entries are indexed by FRAME_END. For the workload HOP must be below 60 at 3 bands to keep the frames back to back.

Vector files
~~~~~~~~~~~~

Every file starts with the line ``// generated by model/make_vectors.py`` and then holds one hex word per line. N_BANDS is read from ``rtl/kenema_pkg.sv``.

======================  ===========  ====================================================================
File                    Word width   Contents
======================  ===========  ====================================================================
``window_hann.hex``     16 bits      w[0] to w[255] of a Hann window, sin^2(pi (n + 0.5) / 512) x 65536,
                                     rounded and held below 65536. WINDOW_WRITE block k takes lines 8k to
                                     8k + 7.
``NAME_adc.hex``        16 bits      the stream
``NAME_info.hex``       32 bits      48 words on the stream, in the table below
``NAME_acc.hex``        32 bits      expected accumulator words, 32 bins for each band and FRAME_END
``sideband_fit.hex``    32 bits      expected TUNE and CENTROIDS for each band and FRAME_END
======================  ===========  ====================================================================

=======  ====================================================================================
Word     Contents of ``NAME_info.hex``
=======  ====================================================================================
0        number of samples in the stream
1        FE_MIN, the first FRAME_END in the tables (512)
2        FE_COUNT, the number of FRAME_END values in the tables
3        bins compared per entry (32)
4        POWER_SHIFT assumed by the expected words
5        expected REV_PERIOD
6        sample index of the edge that ends the first clean window
7        sample index of the edge at which the NCOs first load the new base increment
8 to 11  expected BASE_INC of bands 0 to 3 (0 where a band does not exist)
12       expected tune of the stimulus in Q0.16 (0 where the stream has none)
13       tolerance on TUNE[15:0] around word 12
14       FIT_FRAMES assumed (1)
15       sample index of the first marker edge
16 + j   bin number compared in slot j, for j = 0 to 31
=======  ====================================================================================

The expected word of band b, FRAME_END F and slot j is at index ((b x FE_COUNT) + F - FE_MIN) x 32 + j of ``NAME_acc.hex``. In ``sideband_fit.hex`` the index is ((b x FE_COUNT) + F - FE_MIN) x 2, with the TUNE register (valid bit 16 set) first and the CENTROIDS register second. The workload compares bins (17 j) mod 512, the sideband stream the bins around both sidebands and eight bins of the noise floor, and the tone stream the bins around the tone in each band.

The sideband tune is 0.15 by design (9,830 in Q0.16), and every fitted tune in the table lies within 33 of it (the generator stops otherwise). The model gives 9,830 or 9,831, with centroids near 479.28 and 32.72 bins against the exact 479.29 and 32.71.

Running the model
~~~~~~~~~~~~~~~~~

``python3 model/make_vectors.py`` rewrites ``tb/vectors/`` in about 5 s, and ``python3 -m pytest model/tests`` runs the checks in about 7 s. The checks are:

- the FIR taps against their design, and the Hann table against its formula
- the NCO against the sine within its phase truncation, and its spurs below -80 dBc (the model gives -88.6 dBc)
- the DC gain of the front end (1/2), the CIC impulse response against three boxcars of 32, and the FIR's DC gain and impulse response
- the FFT against numpy for random inputs from 30 to 16,383 in amplitude, within 16 LSB rms at the final scale plus 5e-4 of the signal for the twiddle quantization, with no saturation
- bin placement, the bank map of the butterfly operands, the twiddle table, power shift and saturation, and the first-write and saturating add of the accumulator
- the fitter on a synthetic spectrum (centroids within 1/128 bin, tune within 2 LSB), the empty-window case and the wrap of the trim loop
- the revolution timer with a constant and a fractional period, a glitch and a timeout, and the base increment taking effect at the next edge
- CRC-8 known values ("123456789" gives 0xF4), escapes, and a decoder that recovers from truncated, corrupted and badly escaped packets
- the whole sideband stream (tune within tolerance in every band), the full-scale tone (no FFT saturation, the tone in its bin) and the committed vectors against a fresh run of the generator

Testbench
---------

The self-checking testbench ``kenema_tb`` (``tb/kenema_tb.sv``) is written from the interface note and the specification, and it touches the chip only at its pins. Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends every run after 3 ms of simulated time.

We drive ``core_clk`` at the period given by ``+period_ns``, ``adc_clk`` at 10 ns and ``host_clk`` at 20 ns, with first edges at 1.3 ns, 3.7 ns and 6.3 ns. The core period shares no divisor with the other two, so the three clocks take every phase relation during a run.

Host link
~~~~~~~~~

The host driver offers the bytes of a queue on ``host_rx_data`` and keeps each byte until ``host_rx_ready`` takes it. Outputs are sampled 1 ns before each rising ``host_clk`` edge, and inputs change 3 ns after it. Every byte with ``host_tx_valid`` high goes to a parser that removes the escapes, checks the CRC and keeps the packets in arrival order. The parser also counts bytes outside a packet and packets that a start byte cut short, so a test can show that nothing of an old response came out after a reset.

In every run the driver checks that ``host_rx_ready`` and ``host_tx_valid`` are low while ``rst_n`` or ``host_rst_n`` is low. After each of these resets it also checks that ``host_rx_ready`` stays low until the start byte of the reset status packet has appeared. The command helpers check the response code and length of every answer, and a register model holds the value that every RW register must read.

ADC side
~~~~~~~~

A vector stream is placed as the interface note, section "ADC start", prescribes. The data of word n goes on ``adc_data`` at edge n + 2 and its marker bit on ``rev_marker`` at edge n + 1. Data change 2.5 ns after each rising edge. Three edges after the one that takes the last word, the bench stops ``adc_clk``, which the chip sees as a pause and not as a gap. Where a run needs no exact result, the bench feeds its own xorshift noise and its own marker, which can add a glitch or drop a pulse.

Spectra are checked against the model's entry for the band's FRAME_END. The bench reads FRAME_END, the spectrum and FRAME_END again in one burst of commands. The spectrum must equal the entry of the second value, or of the first when the two differ, because a frame can end between two commands. A FRAME_END outside the model's table is an error.

Runs
~~~~

Twelve runs take about 21 s together on the RTL at the nominal core period. The design review findings that each run covers are named in the last column. DR-1 is covered by the bank-conflict assertion in the RTL and the frame length of the workload run.

=================  ================================================================================  ==========
Run                What it checks                                                                    Finding
=================  ================================================================================  ==========
``workload``       Full-scale noise in every band, HOP 32, RUN and GATES_OPEN set, K = 1. Spectra     DR-1
                   of every band against the model after the stream. Prints ``FIGURE frame_cycles``
                   (FRAME_CYCLES[15:0]) and fails above 4,000 cycles. Prints ``FIGURE
                   virus_start_ns`` and ``FIGURE virus_end_ns`` around the back-to-back frames.
``reset_core``     ``rst_n`` alone in the middle of a command (its tail is sent after the release     DR-2, R5-8
                   and must be ignored), of a response and of a burst of 16 commands. Reset status
                   cause 0x01, then the answer to a command offered throughout the reset, every
                   register at its reset value, no stale answer. A ``host_rst_n`` 2 to 12 host
                   cycles after the release of ``rst_n`` still gives a status packet with cause bit
                   0.
``reset_host``     ``host_rst_n`` alone at the same three points. Cause 0x02, a new command right     DR-2
                   after the release is not completed by the old one, registers, RUN, the window
                   table, the marker lock and the error counts are kept. A ``host_rst_n`` in shift
                   mode clears host_rx_ready at once.
``reset_adc``      ``adc_rst_n`` alone during a spectrum response and a command. Both complete, no    DR-2, DR-5
                   status packet, ADC_IN_RESET and MARKER_LOST set, registers kept. The stream
                   restarts at word 0 after the release with two frames to an integration, and
                   each integration must equal the saturated sum of the model's two frames.
``startup``        Fill count rules of the window table. RUN with 31 blocks for 70,000 samples       DR-3, R5-4
                   gives no frame. WINDOW_WRITE during RUN is refused. After a stop no frame comes
                   for 20,000 samples, and after the restart on a silent input FRAMES is 0 at once,
                   no frame comes before the histories refill, and every bin of every band reads 0.
                   After a restart the frame requests come at FRAME_END 512 + n HOP.
``bist``           BIST_START refused during RUN and during BIST. A stop while frames run back to     DR-3, R5-5
                   back with BIST_START right behind it, then BIST_DONE and BIST_PASS, a pass bit
                   for every memory, RUN (written during BIST) and WINDOW_VALID cleared, and a
                   restart on a silent input with every bin 0. Prints ``FIGURE bist_start_ns`` and
                   ``FIGURE bist_end_ns``. Over ten BIST runs, back-to-back STATUS reads across the
                   end of BIST never show BIST_DONE with WINDOW_VALID, a fill count or RUNNING.
``spectrum_read``  Reads placed early in, in the middle of and late in a pass of their band, while   DR-4, DR-2
                   the fitter (7 passes of half width 31) reads the same accumulator, against the
                   model. At least one read must see FRAME_END move, which shows that it met a
                   pass. A ``host_rst_n`` during a read must end the freeze of that band.
``marker``         The bench's marker at 300 and 301 samples gives REV_PERIOD, and BASE_INC for       DR-5, R5-3, R5-7
                   harmonics with many bits set. A glitch, a missing pulse and an ``adc_rst_n``
                   inside a timing window set MARKER_LOST, which clears again, and REV_PERIOD never
                   reads anything but the clean value. A change to 302 samples is followed without
                   MARKER_LOST, and a change to 290 samples is acquired again. A window length
                   lowered in mid-window leaves REV_PERIOD at the clean value, and an ``adc_rst_n``
                   20 or 40 samples after a window's last edge leaves BASE_INC that of REV_PERIOD.
``dynamic``        The sideband stream (-40 dBFS noise with sidebands) and the full-scale tone give   DR-6
                   the model's spectra in every band with no saturated bin, and the model's
                   REV_PERIOD and BASE_INC. The last TUNE and CENTROIDS of the sideband stream
                   equal the model's.
``packets``        Stray bytes, a bad CRC, a bad escape, a start byte inside a packet, pauses below   DR-2
                   and beyond the idle timeout inside a packet and a long pause between packets,
                   unknown commands, wrong lengths and counts, writes to read-only and undefined
                   addresses, unlisted bits, escapes in both directions, spectrum reads of changing
                   length, a command during a long response, a burst of 40 commands, the busy
                   refusals, and LINK_ERRORS counts, saturation and clearing.
``overrun``        No overrun at HOP 128. At HOP 8 every band counts overruns, and frames plus        R5-1
                   overruns match the number of requests within 3. A write clears OVERRUNS. A stop
                   landing in a power pass leaves every bin of band 0 in one whole state, and a
                   stop and restart inside an adding pass leave every bin grown and FRAMES and
                   FRAME_END at 0.
``fit``            The sideband stream with the trim loop on. The first fit of every band equals     DR-3, R5-2, R5-6
                   the model's, and its TUNE lies within the stated tolerance. The first TRIM
                   follows the loop formula. With POWER_SHIFT 63 every window has no power, and
                   TUNE, CENTROIDS and TRIM keep their values while the marker lock holds. With a
                   flat window and one harmonic, two bands give equal spectra for an equal
                   FRAME_END while a load start meets a history write, and a window closing during
                   the tune product gives TUNE from one REV_PERIOD.
=================  ================================================================================  ==========

Limits
~~~~~~

- The bench cannot see a pass or the fitter. It times the passes from the first FRAME_END of bands 0 and 1, and the FRAME_END read before each placed read shows whether the read waited for a pass.
- Only the 32 bins of each model entry are compared, except in the runs on a silent input, where all 512 bins must read 0.
- The interface note does not bound the delay from a frame request to its load, so the first frame after a restart is only required to have FRAME_END of at least 512.
- At power-up ``host_rst_n`` is released 48 ns before ``rst_n``, so the bench requires the reset status cause 0x01 and never sees a power-up in which the link reset ends last.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. The draw comes from the RTL's own text, so it moves only where the RTL changes. ``signoff run signoff/kenema.toml --only mutants -j 4`` on the RTL and bench of commit e955510 caught 26 of 30 and 15 of 20 and left nine survivors. We traced each one to what it changes at the pins, against the specification and the interface note. Three are caught by new steps of the bench, five change nothing that the pins can show, and one needs a run far longer than the bench allows.

=======  ============================================  ============================================  ==========================
Mutant   Place                                         Change                                        Outcome
=======  ============================================  ============================================  ==========================
9        ``mbist_controller``, ``read_delayed1``       stuck at 0, no BIST read is compared          equivalent, fault-free
                                                                                                     memories
26       ``host_link``, test-mode bypass of            ``host_rst_n`` does not reach the host side   caught by ``reset_host``
         ``u_host_reset_sync``                         flops in shift mode
31       ``window_loader``, ``hist_rd_req``            not held while a write of the band moves      equivalent
                                                       the oldest sample
32       ``power_accumulator``, bit 10 of the          stuck at 0                                    not reached
         selected frame count
91       ``packet_engine``, ``words_left``             loaded in the decode of every command         equivalent
92       ``revolution_timer``, ``divisor``             loaded in every idle cycle                    equivalent
99       ``power_accumulator``, ``first_frame``        loaded in every cycle                         caught by ``overrun``
101      ``power_accumulator``, ``pass_in_gap``        cleared one cycle after the gap ends          caught by ``overrun``
105      ``packet_engine``, ``rx_timeout``             no longer needs ``rx_state != RX_HUNT``       equivalent
=======  ============================================  ============================================  ==========================

With the two new steps, the same command on commit 5e46959 drew the same 50 mutants and caught 27 of 30 and 17 of 20. It took 692 s.

Better tests
~~~~~~~~~~~~

- ``workload`` also fails when the longest frame is shorter than its three phases, 512 + 2,368 + 512 = 3,392 cycles (the specification, section "Frame cycles"). A ``back_cycles`` that stops counting in the power pass reports 2,895 cycles, and the RTL 3,417.
- ``dynamic`` feeds the tone stream with pauses of ``adc_clk``. A stopped clock is not a gap (the interface note, section "Gaps"), so the spectra must still equal the model's. One pause comes before word 16 of every 128, and its length grows by 7 periods modulo 41, so each band's next FIR input arrives at every offset against the tap reads of the output before it. A ``fir_valid`` that takes the last tap as valid in every cycle in which a line write holds its read back gives band 1 extra history samples, and the band ends at FRAME_END 584, which the model's table does not have. The pauses add about 100 us of simulated time to the run.
- ``reset_host`` ends with a ``host_rst_n`` in shift mode. There every reset synchronizer is bypassed, so the reset must clear ``host_rx_ready`` with no clock edge (the specification, section "Clocks, resets and modes"). The bench raises ``test_mode`` for 0.2 ns from a falling ``core_clk`` edge at which all three clocks are low, so the test clock muxes give no extra edge, and then finishes the reset as an ordinary link reset. Mutant 26 leaves ``host_rx_ready`` high.
- ``overrun`` ends with a stop and restart inside an adding pass. With FIT_FRAMES 0 the second frame after a restart is added to the first, so no bin can fall. The bench reads all 512 bins of band 0 after the first frame, clears RUN about 400 cycles before the second frame's pass ends and sets it again with the next command. The pass must add its frame to every bin, and it counts toward no integration, so FRAMES and FRAME_END must read 0 2,000 cycles later (the interface note, section "Gaps"). At least one bin must grow, which shows that the stop met the pass. Mutant 99 takes ``first_frame`` from ``first_pending``, which the gap sets, so the bins after the stop hold the second frame alone, and 144 of them fall. Mutant 101 counts the pass once RUN is set again, and band 0 reads FRAMES 1 and FRAME_END 576. The step adds 0.84 ms of simulated time, most of it the refill of the histories, and about 1.2 s to the run.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

No input sequence at the pins makes these mutants differ from the RTL, for the reasons below. The command's proof cuts the macros out and gives up after about a minute, so they stay survivors in its table.

- 9 holds ``read_delayed1``, which gates every BIST compare, at 0. It changes BIST_RESULT, BIST_FAIL_i and BIST_PASS only when a macro returns data that March C- did not write. The kit's functional models always return what was written, and no functional access reaches a macro during BIST, because BIST_START is refused while RUN is set, the controller waits for DATAPATH_IDLE, BIST is a gap and BIST_EN switches the functional ports off. The compare is shown instead by the planted fault of the sign-off configuration (a window table model with a stuck bit), which the ``bist`` run catches.
- 31 lets the loader issue its first read in the cycle in which a write of the band moves the oldest sample. That read returns the newest sample, the one just written over the oldest, as point 0. The oldest address still moves on, the point count does not, and the next cycle reads point 0 again from the right address, so the FFT bank's word 0 is written twice and keeps the right sample. The only other use of the extra point is the FFT engine's near-overflow flag. The newest sample is also point 511 of the same frame, and points 0 and 511 take the same window weight (table entry 0), so the flag is the same in both versions. FRAME_END is taken two cycles after the load start in both.
- 91 loads ``words_left`` from the count field in the decode of every command instead of a SPECTRUM_READ alone. ``words_left`` is read only in TX_FETCH and TX_WORD, and a response reaches them only through the decode of a SPECTRUM_READ, which loads it in both versions.
- 92 loads ``divisor`` in every idle cycle of the increment sequence. The divider reads ``divisor`` only while it counts, from the cycle after ``divider_start`` until ``done``. The start comes in INC_IDLE with ``increment_pending`` set, where both versions load ``rev_period``, and the sequence returns to INC_IDLE only after the divide and the products, so no extra load falls in a cycle that reads ``divisor``.
- 105 drops the RX_HUNT term of ``rx_timeout``. Every path into RX_HUNT clears ``rx_idle`` (a byte taken, a timeout, a link reset and ``rst_n``), and ``rx_idle`` counts only outside RX_HUNT. It is therefore 0 in RX_HUNT and never reaches 4,095 there, so the dropped term never decides the timeout.

Not reached
~~~~~~~~~~~

Mutant 32 shows only in an integration of more than 1,024 frames of one band, where FRAMES would read 1 after frame 1,025. At two bands with frames back to back every 2,970 cycles, each band gets a frame every 5,940 cycles, so 1,025 frames take 6.1 million cycles, 53 ms of simulated time. Every run must end within the bench's watchdog of 3 ms, and the twelve runs take about 21 s together on the RTL. Such a run would add about 60 s there and about 200 s to each of the eight gate-level repeats, at the 270 us/s of the last ``make signoff``, so we leave it out and the mutant stays a survivor. With 9 and 31 it leaves three survivors over all modules, one fewer than the bar allows.

Own checks on the final netlist and layout
------------------------------------------

The sign-off command does not trace scan chains, run memory BIST at gate level, look for unknowns after reset, measure the clock tree against the specification's insertion and skew limits, count the kit's antenna rule from the metal that joins a diode, or judge the kit's recommended rule TM2.bR. We cover these with short scripts of our own, all run by ``make signoff`` after the command (``make own-checks``; the two kit rules also on the ECO's GDS in ``make eco-kit-rules``). Each one stops with a ``FAIL`` line on a missing tool, file or report line, and each has a bad input on which it must fail, in ``tests/cases/`` or, for the two kit rules, written at run time (``make kit-rule-cases``).

================  ===========================  ====================================================================  ==========================================
Check             Script                       What passes                                                           Bad input that must fail
================  ===========================  ====================================================================  ==========================================
scan shift        ``scripts/scan_shift.py``    A single 1 shifted into every chain leaves ``scan_out`` after         ``sim_scan_chain_skips_flop``: one flop
                                               exactly the chain length of the flow's report, and the report's       of chain 2 takes its scan input from the
                                               flops equal the netlist's scan flops                                  flop before its neighbour
memory BIST       ``scripts/bist.py``          March C- over the host link in all three groups, BIST_RESULT shows    ``sim_bist_window_stuck_bit``: the window
                                               every memory passing                                                  table's model with one bit stuck at 1
four-state reset  ``scripts/xprop.py``         In Icarus, no X or Z on ``host_rx_ready``, ``host_tx_valid``,         ``sim_xprop_tx_valid_no_reset``: the reset
                                               ``host_tx_data`` or ``scan_out`` after the resets, over 4,000 core    pin of the ``host_tx_valid`` flop tied off
                                               cycles, on the RTL and on the netlist
utilization       ``scripts/utilization.py``   (cells + macros) / core at most 2 points above 53%, in the core and   ``phys_overfull_core``;
                                               die fixed at RTL freeze; prints the 53% outline                       ``phys_core_one_row_short``;
                                                                                                                     ``phys_die_wider``
clock tree        ``flow/check_clocks.tcl``    Insertion from each clock pad at most 3.5 ns and skew over all flop   ``phys_clock_on_reset_pin``: a clock that
                                               and macro clock pins at most 0.6 ns, 5% OCV, one corner a session     reaches no clock pin
BIST IR drop      ``scripts/bist_ir.tcl``      Static drop of each BIST window, from the gate-level VCD of           ``phys_bist_ports_only``: a VCD with
                                               ``scripts/bist.py``, at most 19.2 mV per rail with the grid fed at    activity on the ports alone
                                               the six pad pairs
IR map            ``scripts/ir_map.py``        Draws the sign-off command's static drop tables as a picture with     ``phys_ir_unreadable``: a table with an
                                               the worst points named                                                empty column
GDS stream        ``flow/gds.py``              Every master of the DEF has a layout                                  ``gds_unknown_master``
kit antenna       ``scripts/kit_rules.py``     No gate over a ratio of 220 (the rule is 200) in the kit's antenna    ``kit_antenna_long_metal2``: a gate on a
                                               deck, copied at run time so that each layer counts from the metal     40 um2 Metal2 line without a diode,
                                               that joins a diode; ratios from 200 to 220 are listed; no marker of   written by ``scripts/kit_rule_cases.py``
                                               another antenna rule
TopMetal2 TM2.bR  ``scripts/kit_rules.py``     No marker of the recommended rule TM2.bR in the kit's TopMetal2       ``kit_tm2_narrow_beside_wide``: a 2 um
                                               table (TM2.a and TM2.b are the sign-off command's)                    line 2 um beside a 10 um line, written
                                                                                                                     by ``scripts/kit_rule_cases.py``
RTL assertions    ``scripts/assertions.py``    Every bench run of ``design.json`` ends in BENCH PASS when built      ``decode_payload_shift.patch``: the payload
                                               with Verilator's ``--assert``, with no failed assertion               shifts once more on the CRC byte;
                                                                                                                     ``pass_end_first_frame.patch``: the
                                                                                                                     first-frame flag clears as the pass
                                                                                                                     pipeline empties
================  ===========================  ====================================================================  ==========================================

The sign-off bench builds without ``--assert``, so the RTL's concurrent assertions (the FFT bank's single requester, the packet engine's register read and the power accumulator's pass end) are evaluated only by ``make assertions``. The last two are the proofs behind the two multicycle paths of the func constraints. The response word takes the register read data only in TX_DECODE, and the command code and the payload must hold for the cycle before it. At a pass end the accumulator's next frame counts and fit request come from the pass select, the first-frame and frozen flags and the band counters, which must hold for the cycle before pass_done. Each of those paths has two core cycles for setup. With the first patch the packet engine's assertion failed at 567 ns in both the ``packets`` and the ``workload`` run when tried by hand; with the second the accumulator's failed at 715,169 ns in the ``workload`` run. ``make assertions-case`` requires the first to fail in the ``packets`` run and the second in the ``workload`` run. Both run in ``make ci`` and in the own checks of ``make signoff``.

The TM2.bR check is only as strong as the kit's deck. Tried by hand on small layouts, the deck reported a 2 um line 2 um beside a 10 um line over 100 um, but no marker for two 10 um lines 3 um apart over 100 um or over 1,000 um, so two wide TopMetal2 lines too close together can pass ``make kit-tm2``. The core rings' 5.0 um gap is set in ``flow/pdn.tcl`` and was read off the floorplan database with a scratch script, not by a committed check.

The gate-level simulations run in Icarus on the kit's cell models, with 10 ps of clock-to-output added to every flop in a run-time copy, because the kit's flops switch with no delay and a flop behind a clock tree would otherwise take its neighbour's new value. The scan test cannot see two flops swapped within one chain, since the chain is still a shift register of the same length. The BIST script uses a short bench of its own rather than the BIST run of ``kenema_tb``, which runs a workload first. The planted fault of the sign-off configuration (a stuck BIST write bit in the window table) shows that the bench's BIST run catches a failing memory.
