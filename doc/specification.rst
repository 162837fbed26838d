Kenema-SSP specification
========================

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. A 14-bit, 100 MSPS ADC sample stream is split into N_BANDS harmonic bands, two in this design (see "Sizing"). Each band is mixed to baseband, decimated by 128 to 781.25 kSPS complex, windowed, transformed by a 512-point FFT every 128 samples and integrated as a power spectrum. A fitter finds the two betatron sidebands of every band, reports the tune and trims the band's NCO. A byte-wide host link carries configuration, spectrum readout and memory BIST commands, as defined in the interface note.

The RTL is frozen at commit 07ab48a. Every RTL change after the freeze names its reason (a report, a review finding or a failing test).

Arithmetic
----------

This section defines every rounding, so the reference model and the RTL give equal bits. ``>>>`` is an arithmetic right shift, ``sat16`` clamps to -32768..32767 and ``sat32u`` to 0..2^32-1. All samples are two's complement unless stated.

NCO
~~~

Each band has a 32-bit phase accumulator that advances by its phase increment (modulo 2^32) on every ADC sample, after the sample has been mixed with the current phase. The increment register loads ``BASE_INC + TRIM`` on the first sample after a gap and on every sample that carries a marker edge (see "Revolution timer"), and holds between them, so an update of the base increment or the trim takes effect at the next marker edge. A gap sets the phase to 0. The sine and cosine are formed from the top 16 bits of the phase:

- quadrant ``q = phase[31:30]``, in-quadrant phase ``u = phase[29:16]`` (14 bits).
- ``S[i] = round(32767 sin(pi/2 i/256))`` for i = 0 to 256, held in logic.
- ``f(v) = S[v[13:6]] + (((S[v[13:6]+1] - S[v[13:6]]) * v[5:0]) >>> 6)`` for a 14-bit v.
- sine: ``f(u)`` for q = 0, ``f(~u)`` for q = 1, ``-f(u)`` for q = 2, ``-f(~u)`` for q = 3.
- cosine: ``f(~u)`` for q = 0, ``-f(u)`` for q = 1, ``-f(~u)`` for q = 2, ``f(u)`` for q = 3.

``~u`` is the bitwise complement of the 14-bit u, and round() rounds half away from zero.

Mixer and CIC
~~~~~~~~~~~~~

With the ADC sample x (14 bits), ``I = (x * cos + 4096) >>> 13`` and ``Q = (-(x * sin) + 4096) >>> 13``, both 17 bits. The CIC has order 3, R = 32 and M = 1. Its three integrators run at the sample rate and its three combs at the decimated rate, all 32 bits wide and wrapping. The sample counter starts at 0 after a gap, and the comb section runs on the sample that makes the count a multiple of 32 (the 32nd, 64th and so on), taking that sample's integrator output. The output is ``sat16((c + 32768) >>> 16)`` for I and Q alike, so the full-scale gain of the band front end is 1/2.

FIR
~~~

The FIR has 32 real taps with h[31 - k] = h[k]. The first sixteen are:

    -52, -36, 9, 96, 202, 244, 117, -229, -699, -1027, -864, 60, 1754, 3887, 5866, 7058

They come from a Hamming-windowed sinc with a cutoff of 0.11 of the input rate, scaled to a sum of 32,768 and rounded, after which they sum to 32,772. The band's CIC outputs are numbered c = 1, 2 and so on from the gap. After input c, when c is a multiple of 4 and at least 32, the FIR produces ``y = sat16((sum(h[k] * x[c - k], k = 0..31) + 16384) >>> 15)`` for I and Q separately. That output is the band's next history sample.

History and window
~~~~~~~~~~~~~~~~~~

Band b writes its samples to history b/2, half b mod 2 (I in the low 16 bits of the half, Q in the high 16), at consecutive addresses modulo 512 from address 0 after a gap. A frame of band b takes the 512 samples that were written last at the moment the frame's load starts, oldest first, as s[0] to s[511]. With the window w[n] (unsigned, 1.0 = 65536, w[511 - n] = w[n]), the loaded point is ``v[n] = (s[n] * w[n] + 32768) >>> 16`` for I and Q separately.

FFT
~~~

The transform is a 512-point radix-2 decimation-in-frequency FFT with natural-order input and bit-reversed output. Stage t (t = 0 to 8) has span ``L = 256 >> t``. For each index i whose bit ``8 - t`` is 0, with ``j = i + L`` and twiddle exponent ``m = (i mod L) << t``:

- ``sum = a + b`` and ``diff = a - b``, 17 bits, for a = X[i] and b = X[j].
- without scaling, ``X'[i] = sat16(sum)``; with scaling, ``X'[i] = sat16((sum + 1) >>> 1)``, for the real and the imaginary part.
- ``X'[j] = sat16((diff * W + 2^(14+s)) >>> (15+s))`` for the real and the imaginary part of the complex product, where s is 1 with scaling and 0 without, and each part of the product is summed at full width before the shift.

The twiddle is ``W = C[m] - j C[128 - m]`` for m below 128 and ``W = -C[256 - m] - j C[m - 128]`` for m from 128, with ``C[k] = round(32767 cos(2 pi k/512))`` for k = 0 to 128. A stage scales when the previous stage's outputs came near full scale, that is when any real or imaginary output had a magnitude of 8,192 or more. Stage 0 scales when a loaded point came near full scale in that sense. The frame exponent e is the number of stages that scaled (0 to 9). Bin k of the result lies at index bitrev9(k).

Index i lies in bank ``i[8] ^ i[7] ^ ... ^ i[0]`` of its buffer, at word ``i[8:1]``. Both operands of a butterfly differ in exactly one index bit, so they always lie in different banks. The loader and the power pass use the same map.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

For bin k with result (re, im), ``P = re^2 + im^2`` (unsigned) and ``value = sat32u((P << 2e) >> POWER_SHIFT)``. The first frame of an integration writes value to bin k of the band's accumulator. Every later frame writes ``sat32u(acc[k] + value)``. A frame of a frozen band writes nothing. A gap does not stop a power pass that has started: the pass writes all 512 bins, and its frame is not counted in the band's integration, so the first frame after the gap starts a new one.

Fitter
~~~~~~

After K accumulated frames (FIT_FRAMES) the band's integration is complete and its next frame starts a new one. The fitter then works on the completed spectrum A, once for the lower and once for the upper sideband, each starting from its CENTRE register value c (an integer bin). With the half width hw, each of the configured passes computes

- ``sumP = sum(A[(c + d) mod 512], d = -hw..hw)``
- ``sumD = sum(d * A[(c + d) mod 512], d = -hw..hw)``
- ``off = trunc(sumD * 128 / sumP)``, rounded toward zero
- ``centroid = (c * 128 + off) mod 65536``, in bins with 7 fraction bits
- the next pass's centre ``c = ((centroid + 64) >> 7) mod 512``

If sumP is 0 in any pass, the fit ends with no result: FIT_STATUS shows "no power", and the tune, centroids and trim keep their values. Otherwise, from the last pass's centroids cl and ch:

- spacing ``delta = (ch - cl) mod 65536``
- ``TUNE = ((delta * REV_PERIOD) >> 16) mod 65536``, valid when REV_PERIOD is not 0, with one REV_PERIOD value taken when the product starts and used for every step and for the valid bit
- centre offset ``e = signed16((cl + (delta >> 1)) mod 65536)``, in bins with 7 fraction bits

When the trim loop is on and MARKER_LOST is clear, the loop filter updates ``err = e * 512`` (one bin is 2^16 increment units), ``integral = integral + (err >>> ki)`` and ``trim = integral + (err >>> kp)``, 32 bits and wrapping. A gap clears integral and trim.

Revolution timer
~~~~~~~~~~~~~~~~

The timer counts ADC samples and sees a marker edge where the synchronized marker bit of a sample is 1 and that of the sample before is 0. After a gap the sample before the first counts as 0, so a marker that is high at the first sample gives an edge there. A timing window is 2^m marker intervals. The window length m and the tolerance (REV_CONFIG) are taken when a window begins, and a window under way finishes with the values it started with. After a restart, the first complete interval becomes the provisional estimate, and each later interval of that window must lie within the tolerance of it. After a clean window, every interval of the next window is checked against the published period, rounded half up to whole samples. A restart happens on a mismatch, on a timeout (no edge within the estimate plus the tolerance, and in any case within 65,535 samples), on a gap and on BIST. It sets MARKER_LOST and discards the window. The edge that ended a mismatched interval, or that comes in the sample of a time-out, begins the next window. At the end of a clean window of total length T samples, ``REV_PERIOD = (T << 8) >> m``, MARKER_LOST is cleared and every band's ``BASE_INC = (h * floor(2^40 / REV_PERIOD)) mod 2^32``. The base increment changes only then. The division and the products take about 60 core cycles after the edge that ends the window, and they finish even when a gap begins meanwhile, so the BASE_INC values are always those of the window that set REV_PERIOD. For revolution periods above 64 samples the new value is in place for the next marker edge, where the NCOs load it.

Units
-----

The chip top ``kenema`` holds the pad ring and the core ``kenema_core`` (instance ``u_core``). The core holds the units below, and each memory wrapper sits inside the unit that uses it (see "Memories"). A unit that exists once per band is built in a generate loop, so the band is an index in its path (``g_band[1].u_band_frontend``). The flow finds every macro by its master and a pattern on its path.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Unit
     - Instance
     - Function
     - Rate and budget
   * - ``adc_capture``
     - ``u_adc_capture``
     - Registers ``adc_data`` beside its pads, synchronizes ``rev_marker`` with two ``adc_clk`` flops and writes 15-bit words (sample, marker) into an 8-deep asynchronous FIFO.
     - 100 MSPS, one strobe per 1.15 core cycles on average
   * - ``band_frontend``
     - ``g_band[b].u_band_frontend``
     - NCO, mixer and CIC of one band.
     - one sample per strobe, 3.125 MSPS out
   * - ``fir_decimator``
     - ``u_fir_decimator``
     - Shared 32-tap polyphase FIR with decimation by 4 and two MAC lanes (I, Q). The delay line is ``u_fir_line``.
     - 32 reads and 4 writes of the line per output
   * - ``history_writer``
     - ``u_history_writer``
     - Writes each FIR output into its band's half of a history word with the bit mask.
     - 781.25 kSPS per band, 1.56 M writes/s at two bands
   * - ``frame_scheduler``
     - ``u_frame_scheduler``
     - Raises a frame request per band every HOP samples, serves the bands round robin and counts overruns.
     - one frame at a time
   * - ``window_loader``
     - ``u_window_loader``
     - Reads the band's 512 latest samples and their window weights and passes them to the FFT engine, which applies the window and writes buffer A.
     - 512 cycles a frame
   * - ``fft_engine``
     - ``u_fft_engine``
     - 512-point radix-2 transform in block floating point, one butterfly per cycle, twiddles in logic. The complex multiply takes three real multipliers, which also apply the window during a load.
     - 2,368 cycles a transform
   * - ``power_accumulator``
     - ``u_power_accumulator``
     - Power of each bin, shifted and added with saturation into the band's accumulator.
     - one bin per cycle, 512 cycles a frame
   * - ``tune_fitter``
     - ``u_tune_fitter``
     - Sideband centroids, tune and the NCO trim loop, with one shared sequential divider.
     - under 1,250 cycles per band and fit
   * - ``revolution_timer``
     - ``u_revolution_timer``
     - Measures the marker period and sets every band's base increment.
     - one update per clean window
   * - ``host_link``
     - ``u_host_link``
     - Byte registers on ``host_clk``, the two link FIFOs and the link reset synchronizers.
     - one byte per ``host_clk`` cycle
   * - ``packet_engine``
     - ``u_packet_engine``
     - Framing, CRC and escaping in both directions, command execution and responses.
     - one command at a time
   * - ``register_file``
     - ``u_register_file``
     - The registers of the interface note.
     -
   * - ``mbist_controller``
     - ``u_mbist_controller``
     - March C- through the macros' BIST ports in three groups.
     - about 13,000 cycles a run

Frame path
----------

A band's front end passes one complex sample to the FIR every 32 ADC samples, and the FIR writes one history sample every 128. The ADC delivers a sample every 1.15 core cycles on average (115 MHz against 100 MSPS), so a band gets a history sample every 147.2 cycles and needs a frame every HOP x 147.2 cycles, which is 18,841.6 cycles at the reset value of 128.

The frame scheduler raises request n of a band (n = 0, 1, 2 and so on) when 512 + n x HOP history samples have been written since the band's last gap, so a frame that is served at once has FRAME_END = 512 + n x HOP. It serves waiting bands round robin and gives the engine one frame at a time. A request that arrives while the previous request of its band still waits is counted in that band's OVERRUNS register, and the band gets one frame for both.

Frame cycles
~~~~~~~~~~~~

A frame passes through three phases on the shared engine:

============  ==================  =================================  ===============================
Phase         Cycles              Reads                              Writes
============  ==================  =================================  ===============================
Load          512                 history, window table              FFT buffer A
Transform     2,368               buffers A and B in turn            buffers B and A in turn
Power pass    512                 FFT buffer B, accumulator port A   accumulator port B
============  ==================  =================================  ===============================

During the load the FFT engine is otherwise idle, so the butterfly's multipliers apply the window. A butterfly issues its reads in step 0 and loads its results into the bank input registers in step 6. A stage starts only when the previous one has drained, because its scaling depends on every output of that stage. A stage therefore takes 256 + 7 cycles, and the transform 9 x 263 + 1 = 2,368 cycles.

The testbench reports the longest frame of the workload run as ``FIGURE frame_cycles``, and that figure must not exceed 4,000. In the release 1.2 sign-off it is 3,417 cycles (``bench_frame_cycles``), that is 512 + 2,368 + 512 = 3,392 cycles plus pipeline fill and the cycles that the loader loses to history writes.

Nine stages, an odd number, leave the result in the buffer opposite to the one loaded. Every frame is therefore loaded into buffer A and read out of buffer B. The scheduler starts the next load when the current power pass starts, and holds the next transform until that pass has ended, so the next frame's stage 0 writes B only after the power pass has read it. With the load overlapping the power pass, frames follow each other about every 2,970 cycles.

Engine and accumulator occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At HOP = 128 each band needs one frame per 18,841 cycles. A band's request can wait behind at most N_BANDS - 1 frames of other bands, so two passes of one band can come as close as 18,841 - (N_BANDS - 1) x 4,000 cycles from start to start. Its accumulator is then free for at least 18,841 - (N_BANDS - 1) x 4,000 - 512 cycles between passes, and that is where the band's fitter runs. The table covers the accepted range of N_BANDS, of which 2 is built.

========  =====================================  =====================================  ==========================
N_BANDS   engine busy at 3,417 cycles a frame    engine busy at 4,000 cycles a frame    accumulator idle (cycles)
========  =====================================  =====================================  ==========================
2         36%                                    42%                                    14,329
3         54%                                    64%                                    10,329
4         73%                                    85%                                    6,329
========  =====================================  =====================================  ==========================

With P moment passes of half width hw, a fit keeps the fitter busy for 2 P (2 hw + 20) + 20 cycles from its request, and for ki + kp + 2 more when the trim loop updates. That is 236 cycles at the reset values and 1,232 at the largest setting (hw = 31, P = 7, both shifts 31). A band's fit may wait behind one fit of every other band, so it ends within 4 x 1,232 = 4,928 cycles at four bands and fits in the idle time at every size. The longest wait, (N_BANDS - 1) x 4,000 cycles, is shorter than 18,841, so no overrun occurs at HOP = 128. For the workload run HOP is set no higher than 2 x 2,970 / 147.2, about 40, so that frames run back to back at two bands.

The FIR delay line sees 36 accesses per output, so its port is 2 x 36 / 147.2 = 49% busy at two bands. It would be 73% busy at three bands and 98% at four, where the FIR would have to compute two outputs per pass.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========================================  ==========================================================================
Resource                   Requests that can meet                       Outcome
=========================  ===========================================  ==========================================================================
accumulator port A         power pass, fitter, host spectrum read       Served in that priority order, cycle by cycle. A host read also freezes
                                                                        the band, as given in the interface note, section "Spectrum reads".
history macro port         history write, loader read                   The write wins and the loader retries the read in the next cycle.
history macro port         writes of its two bands                      They cannot meet, because the shared FIR delivers one output at a time.
FFT banks                  butterfly operands, loader, power pass       They cannot meet. The operands of a butterfly lie in different banks,
                                                                        and the loader writes buffer A while the power pass reads buffer B.
window table               WINDOW_WRITE, loader                         They cannot meet, because WINDOW_WRITE gets NAK 0x04 while RUN is set.
every memory               BIST, functional traffic                     BIST_START gets NAK 0x04 while RUN is set. Otherwise BIST waits for
                                                                        DATAPATH_IDLE, and its end is a gap that clears RUN and WINDOW_VALID.
host receive FIFO          a packet arriving during a response          The packet waits in the FIFO and responses leave in command order, as
                                                                        given in the interface note, section "Packets".
=========================  ===========================================  ==========================================================================

The load of a frame starts in the cycle in which the loader's first history read is granted, and the frame holds exactly the 512 samples written before that cycle. The loader stays ahead of the writer from then on. A band writes one history sample per about 147 cycles on average, and two history writes are never closer than 32 cycles because the FIR spends at least 32 reads of its delay line on every output. The loader reads one word per cycle and loses one cycle for each write to its macro. The first write of the band after the load start replaces the oldest sample, which the loader read in the load's first cycle, and every later write lands on a word that the loader has already read.

The BIST controller leaves idle cycles around each BIST_EN edge, so that no functional write is still in flight when a macro changes over to its BIST port.

Memories
--------

Each memory wrapper is instantiated in the unit that uses it. The paths below are relative to ``u_core``, and the macro itself is the instance ``u_macro`` inside its wrapper (``u_core.u_power_accumulator.g_band[0].u_accumulator.u_macro``).

.. list-table::
   :header-rows: 1
   :widths: 30 26 9 15 20

   * - Wrapper instances
     - Macro
     - Words
     - Size (um)
     - User
   * - ``u_fft_engine.u_fft_bank0`` to ``u_fft_bank3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - 416.64 x 118.78
     - FFT buffers A (banks 0, 1) and B (banks 2, 3)
   * - ``u_history_writer.u_history0``, and ``g_second_history.u_history1`` from three bands
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - 784.48 x 191.34
     - band histories, two bands a word
   * - ``u_window_loader.u_window``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 256 x 16
     - 236.80 x 118.78
     - window half-table
   * - ``u_fir_decimator.u_fir_line``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - 416.64 x 118.78
     - FIR delay line
   * - ``u_power_accumulator.g_band[b].u_accumulator``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - 685.49 x 219.77
     - power spectrum of band b

The wrappers are ``sram_sp_256x32``, ``sram_sp_512x64``, ``sram_sp_256x16`` and ``sram_tp_512x32``. Each ties ``*_DLY`` to 1 and clocks ``*_BIST_CLK`` from the same gated clock as ``*_CLK``. There are (N_BANDS + 1) / 2 histories, so at two bands the chip has nine macros, which cover 726,972 um2 (0.727 mm2). A third band adds an accumulator and the second history (0.301 mm2 together), and a fourth band another accumulator (0.151 mm2).

The address maps are:

==================  ==========================================  ==============================================================
Memory              Address                                     Contents
==================  ==========================================  ==============================================================
FFT buffer          point i in bank ``i[8] ^ ... ^ i[0]`` of    I in bits 15:0, Q in bits 31:16
                    the buffer, word ``i[8:1]``
history             band b in ``u_history{b/2}``, half b mod 2  one sample per word, I in the low 16 bits of the half and Q in
                    (bits 31:0 or 63:32), 512 words per band    the high 16, written at consecutive addresses modulo 512
window              address n holds w[n], n = 0 to 255          unsigned 16 bits, w[511 - n] is read from address n
FIR line            band b owns words 64 b to 64 b + 63         one CIC output per word (I low, Q high), a circular buffer
accumulator         bin k of band b at address k of             32-bit unsigned sum of frame powers
                    ``g_band[b].u_accumulator``
==================  ==========================================  ==============================================================

At two bands both bands share ``u_history0``, and words 128 to 255 of the FIR line carry no band data and are reached only by BIST.

Port B of an accumulator writes a bin three cycles after port A has read it. A pass reads and writes each bin once, and two passes of one band are thousands of cycles apart, so the pipeline needs no bypass.

Clocks, resets and modes
------------------------

================  ============================  ==================  =================  ================================================================
Clock             Source                        Period              Setup uncertainty  Domain
================  ============================  ==================  =================  ================================================================
``core_clk``      pad at the northwest corner   8.695 ns (115 MHz)  0.261 ns           everything outside the two domains below
``adc_clk``       forwarded by the ADC          10.0 ns             0.300 ns           input registers, marker synchronizer, write side of the ADC FIFO
``host_clk``      from the host                 20.0 ns             0.600 ns           byte registers, host sides of the two link FIFOs
``scan_clk``      ``core_clk`` pad, shift mode  50.0 ns (20 MHz)    1.5 ns             every flop
================  ============================  ==================  =================  ================================================================

Hold uncertainty is 50 ps on every clock. The three functional clocks are mutually asynchronous, and only these paths cross between them:

- three asynchronous FIFOs with Gray-coded pointers (ADC to core, host to core, core to host)
- the ``rev_marker`` synchronizer, after which the marker travels with its sample through the ADC FIFO
- the reset synchronizers, of which two also bring a reset into ``core_clk``: ``host_rst_n`` to clear the packet parser and the response streamer, and ``adc_rst_n`` to mark the gap and ADC_IN_RESET

Every flop, except the data words of the three clock-crossing FIFOs, has an asynchronous active-low reset from its own domain's pin (``rst_n``, ``adc_rst_n``, ``host_rst_n``), asserted asynchronously and released through a two-flop synchronizer. The data words have no reset, so that a reset of the writing side never changes a word that the reader is taking. The ``core_clk`` copies of ``adc_rst_n`` and ``host_rst_n`` are used as data and in clock gate enables, so they pass a two-flop synchronizer that only the core reset clears, in both assertion and release. The copy of ``adc_rst_n`` is taken from the output of the ADC domain's own reset synchronizer, which holds it for at least one ``adc_clk`` period, so a pulse of any width is a gap. The core side of each link FIFO is reset by ``rst_n`` and emptied synchronously while the copy of ``host_rst_n`` is asserted. A toggle in ``host_clk``, cleared only by ``rst_n``, changes when the last byte of a reset status packet has been on ``host_tx_data`` for a whole cycle, and crosses into ``core_clk`` through a two-flop synchronizer to tell the packet engine that the packet has left the chip. Units that restart on a gap also have a synchronous clear. A FIFO is empty while either of its sides is in reset, and no port accepts a transfer while the logic behind it is in reset. While the synchronized ``host_rst_n`` is asserted in the core, the core does not read the receive FIFO. What a reset of one domain alone does at the pins and in the registers is given in the interface note, section "Clocks and resets".

In ``shift`` mode ``test_mode`` is 1 and:

- two test clock muxes (wrapped kit cells) drive the ``adc_clk`` and ``host_clk`` trees from the ``core_clk`` pad
- every clock gate is forced open through its test enable
- every reset synchronizer is bypassed, so the reset pins act on the flops directly
- ``scan_en`` is timed as an ordinary input, so its fan-out gets hold repair

All flops are on four chains, balanced across the domains. No chain ends on the first stage of a synchronizer.

Clock gates
~~~~~~~~~~~

Each unit of the data path has its own clock gate in ``kenema_core``. A gate opens for every requester of the unit and its macros, and also for the one edge that applies a new clear, so a unit stops in its empty state. A gate also stays open while its unit finishes work that outlasts the run: a power pass, a fit, or the base increments of the revolution timer. The packet engine, the register file, the BIST controller and the core sides of the FIFOs run on the ungated clock. GATES_OPEN holds every gate open, and ``test_mode`` forces them open through the test enable.

=====================================  ====================================================================
Gate                                   Open when
=====================================  ====================================================================
each band front end, NCO increments,   RUNNING, a clear edge, GATES_OPEN
revolution timer
FIR decimator, history writer          as above, or BIST_BUSY
frame path (scheduler, loader, FFT,    as above, or a frame in progress, a host spectrum read, a window
power accumulator)                     write, the fitter busy or a fit request
fitter                                 the fitter busy, a fit request, a clear edge, GATES_OPEN
=====================================  ====================================================================

Pins and pad ring
-----------------

The ring holds 72 pads: 50 signals, 6 ``VDD``, 6 ``VSS``, 5 ``IOVDD`` and 5 ``IOVSS``. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which takes about 4.4 ns into 10 pF at the slow corner.

=====  ===================================================================  =======  ===================================  =====
Edge   Signal pads, in order                                                Signals  Supply pads                          Total
=====  ===================================================================  =======  ===================================  =====
south  ``adc_clk`` in the middle with ``adc_data[13:0]`` on either side,    17       2 VDD, 2 VSS, 1 IOVDD and 1 IOVSS    23
       ``rev_marker``, ``adc_rst_n``                                                 (the IO pair near the southeast
                                                                                     corner)
east   ``host_clk``, ``host_rst_n``, ``host_rx_data[7:0]``,                 21       1 VDD, 1 VSS                         23
       ``host_rx_valid``, ``host_rx_ready``, ``host_tx_data[7:0]``,
       ``host_tx_valid``
north  from the west end ``core_clk``, ``rst_n``, ``test_mode``,            8        2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS       16
       ``scan_en``, ``scan_in[3:0]``                                                 (one IO pair near the northeast
                                                                                     corner)
west   from the north end ``scan_out[3:0]``                                 4        1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS       10
total                                                                       50       22                                   72
=====  ===================================================================  =======  ===================================  =====

The east pads run from the south end in this order: ``host_tx_valid``, ``host_tx_data[0]`` to ``host_tx_data[7]``, ``host_rx_ready``, VSS, ``host_clk``, VDD, ``host_rst_n``, ``host_rx_valid``, ``host_rx_data[0]`` to ``host_rx_data[7]``. They all face the host column, which runs the full height of the core beside them. The core clock pad stands at the northwest corner with the reset and test pins, a pinout inherited from the previous board. The east edge has no IO supply pair of its own, and its ten outputs are served by the pairs near the southeast and northeast corners.

A pad cell is 80 um wide and 180 um deep, and a corner cell 180 um square. Outside the pads are the 70 um bond pads and a 70 um margin for the seal ring, so a corner takes 320 um of each edge. With at least 2 um of I/O filler between pads, the 23 pads of the longest edge need a die of 2 x 320 + 23 x 82 = 2,526 um. The pads of each edge are spread evenly along it, and I/O fillers close the gaps. A filler also stands between a supply pad and its neighbour, because some of the kit's supply pads break its rules where they abut another pad.

Floorplan
---------

We fix the outline at RTL freeze from the measured standard-cell area, with the clock tree, repair and hold cells included and fill excluded::

    core area = (standard cells + macros) / 0.53, core side = sqrt(core area)

Until the tree and repair exist, the flow takes the cells of the synthesized netlist, with the scan flops swapped in and the buffers of ABC removed. It adds 15% of that area for the tree and repair and 2,300 ``sg13g2_dlygate4sd3_1`` of 16.33 um2 for the macro hold (see "Timing budgets"). The netlist that fixes the outline, and the core that it gives, are in "Outline at RTL freeze". The seal ring margin, the bond pads, the pad cells and the core ring take 355 um inside each die edge, so that core alone would need a die of about 2,475 um. The die is therefore set by the pads at 2,526 um (see "Pins and pad ring"), and the core is centred in it, about 380 um from each edge. If the tiers below do not fit the outline, we rearrange the tiers and keep the utilization.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The routed database of the run "First routed database" had 910,223 um2 of standard cells, which with the nine macros gives a core of 1,757.57 um in the pad-limited die of 2,526 um, and that outline joined the specification's limits as the goal ``die_area_um2`` of at most 6,381,000 um2.

The release 1.2 netlist (commit d2d49d1) fixes the outline that the flow keeps from then on. Its sizing step measured 769,930 um2 of cells, and with the 15% allowance, the 37,558 um2 of hold delay cells and the nine macros the placed area is 1,649,950 um2. At 53% that is a square of 1,764.40 um, which the 0.48 um columns and 3.78 um rows round up to a core of 1,764.48 um by 1,765.26 um (3,676 columns, 467 rows), centred in the pad-limited die of 2,526 um. The flow takes this core as a setting and no longer derives it from the netlist, so a netlist that maps smaller fills the core less and leaves the die and the pad ring as they are. With the mapping by unit (see "Mapping in the flow") the same estimate fills the core to 52.9%, and the placed design, before the tree and repair, to 49.4%. The floorplan check fails when the core or the die differs from this outline or when the placed design fills more than 53% of it. ``make utilization`` fails on the same outline rule and when the routed design is more than 2 points above 53%, because the tree, repair and hold cells are then in place.

Macros stay in R0 or MX, because all their signal pins are on one long edge (Metal2) and their supply pins run upright on Metal4. R0 puts the pins on the south edge and MX on the north edge. The macros stand in four horizontal tiers with their pins facing a logic channel::

     N  core_clk rst_n test pins                                      VDD VSS
      +-----------------------------------------------------------------+
      |  | fft_bank2 R0 | fft_bank3 R0 |    accumulator 0 R0    |        |
      |  north channel                                          |        |
      | fft_bank0 MX | fft_bank1 MX |  |    accumulator 1 MX    |  east  |
      |  middle band                ^ corridor                  | column |
      | window R0 |                             | fir_line R0   |        |
      |  south channel                                          |        |
      | history0 MX              |  south strip logic                    |
      |  south strip                                                    |
      +-----------------------------------------------------------------+
     S  adc_clk adc_data[13:0] rev_marker adc_rst_n

From north to south the core holds these tiers and logic regions:

==============  ================================================================  ===========
Tier, region    Contents                                                          Height (um)
==============  ================================================================  ===========
tier 1          ``u_fft_bank2``, ``u_fft_bank3``, accumulator 0, in R0            219.77
north channel   FFT engine, power and accumulate pipeline                         328.7
tier 2          ``u_fft_bank0``, ``u_fft_bank1``, accumulator 1, in MX            219.77
middle band     frame scheduler, fitter, revolution timer, BIST controller        252.5
tier 3          ``u_window``, ``u_fir_line``, in R0                               118.78
south channel   FIR, window loader, history writer                                178.5
tier 4          ``u_history0`` in MX, then band front end logic                   191.34
south strip     ADC capture and FIFO, band front ends                             259.7
==============  ================================================================  ===========

From west to east:

- Tiers 1 to 3 end at one edge, the west side of the east column. Tier 1 is packed against it and leaves about 50 um at the west edge, down which the clock trunk and the nets of the northwest pads run.
- In tier 2 the two FFT banks start at the west edge of the core and accumulator 1 ends at the east column. The 70.6 um between ``u_fft_bank1`` and accumulator 1 is a routing corridor through the tier (see "Routing").
- ``u_window`` stands at the west edge of tier 3 and ``u_fir_line`` at the east column.
- ``u_history0`` stands at the west edge of tier 4. The rest of that row is given to the south strip's logic, so the front ends lie directly under the FIR.
- The east column, 156.0 um wide, runs from the south strip to the north edge of the core beside all 23 east pads. It holds the host link, the packet engine and the register file. Global placement holds these three units' cells inside the column with a fence, which is removed again before legalization so that the clock tree, repair and hold cells may go where their nets need them.

From three bands on, tier 4 holds two histories, at its west and east edges. The front ends then reach the FIR through the gap between them, which must be at least 200 um.

The flow sizes the regions from each unit's synthesized area at a density of 0.40. It shares the height that the four tiers and their halos leave in proportion to what each region needs. The part of tier 4's row beside the history counts toward the south strip, which is lower by that much. At two bands the regions come out at a density of 0.45, because the outline follows from the 53% utilization and the tiers take a fixed height. The east column is as wide as its units need at 0.40 over its height, plus one halo. The heights in the table include the halos of the macro edges that face a region.

Halos are 40 um on every side of a macro. The gaps between macro sides in tiers 1 to 3 that are no wider than two halos, the tier 2 corridor among them, get hard placement blockages, because a cell there could reach neither channel and would take the corridor's tracks. Each channel mouth gets a soft blockage one halo wide.

Routing
~~~~~~~

Signals and the clock route on Metal2 to TopMetal1. TopMetal2 carries the grid and the bond pads. The SRAMs block Metal1 to Metal3 and most of Metal4, and no Metal4 track runs free across a macro, so over a tier the only vertical layer is TopMetal1, at one 1.64 um wire every 3.28 um between the grid's straps. Without it every net between the north channel and the middle band would go around tier 2, which spans the core.

In a placement without the corridor about 390 nets cross tier 2, 200 of them within 400 um of its middle, where the fitter and register file meet the accumulators. TopMetal1 over the tier takes about 60 of them in global routing, so the rest need Metal2 and Metal4. The 70.6 um corridor gives about 200 vertical tracks on those two layers after the router's reductions.

Global routing takes the Metal4 capacity over each macro to zero. The macro's own blockages leave about half of each routing cell free, but in pieces that no track crosses. Counted as capacity, they let the global router go straight over the tiers while the detailed router goes around them, so repair would read routes far shorter than the built ones.

The clock may use TopMetal1 as well, because held to Metal5 its vertical wires go around the tiers and spread the skew.

Antenna diodes at the SRAMs: the SRAM abstracts give the router each input's gate area and the macro's own Metal2, but the GDS also holds the macro's wiring and gates on the other layers, and the kit's antenna rule counts a diode or a driver only from the layer whose metal joins it to the gate. The flow's antenna check therefore passes nets into and out of a macro that break the rule in the GDS. Before the first global route, every SRAM input gets an ``sg13g2_antennanp`` just past the macro's 40 um halo, in line with its pin, and every cell input that an SRAM output drives gets one beside its cell (``flow/macro_diodes.tcl``). Each later stage that can put a buffer in front of such a pin (the repair of the global route stage, each round of the fix route and of the drop ECO's sessions, and the route ECO stage) gives the new net its own diode. The router's antenna rounds add what the routed wires need on top. ``make kit-antenna`` then judges the GDS with the kit's antenna deck in a copy that counts each layer from the metal that joins a diode (``scripts/kit_rules.py``).

Parasitics
~~~~~~~~~~

Every estimate and extraction in the flow uses the parasitics that sign-off times with (``flow/kit_rc.tcl``):

- Via1 to Via4 take the technology LEF's 20 ohm a cut, TopVia1 4 ohm and TopVia2 2.2 ohm. The platform's wire model sets one tenth of that, and because ``set_layer_rc -via`` writes the technology layer, every later extraction in the session would read it too.
- Wire capacitance is 1.12 times the extracted value at the slow corner and 0.88 times at the fast corner, the kit's RC corners, which sign-off applies through the SPEF's ``C_UNIT``.
- A net that has an instance's name (a clock tree buffer and the net that it drives) gets a suffix before extraction, since OpenSTA reads such a SPEF net as a pin and drops its parasitics (``STA-1652``).

With these settings the flow's own extraction reads the sign-off command's setup slack and TNS to the picosecond (run record "Sign-off parasitics in the flow").

Fix stage
~~~~~~~~~

The detailed route is followed by the repair stages of ``make fix``, each on the extracted wires of the route before it:

- The fix stage (``flow/fix.tcl``) removes every signal and clock wire, routes the die globally and reads the extracted route over that estimate, at each corner's capacitance. It repairs slew, capacitance and fanout, then setup with a 0.2 ns margin and func hold with 0.08 ns, and legalizes only the new and resized cells. A net that repair changes takes its global route's parasitics, since a placement estimate runs straight over the tiers.
- The clock balance stage (``flow/clock_balance.tcl``) balances the clock regions again on the first route's extracted clock wires, before either mode repairs hold (see "Balance").
- The fix route (``flow/fix_route.tcl``) has one session per mode, each in rounds on fresh global routes, and repairs slew, capacitance (40% margin) and fanout in every round. The shift session repairs hold with a 0.1 ns margin and gives each scan data input that hold repair leaves behind one delay cell per 0.15 ns of miss. The func session repairs setup to a 0.5 ns margin and hold with 0.08 ns, and its rounds go on until a fresh global route reads at least 0.2 ns of setup slack and no hold miss. It then routes the whole die again in detail, with antenna rounds and fill.
- The route ECO stage (``flow/route_eco.tcl``) repairs the last func hold misses on the extracted wires of the fix route with a 0.05 ns margin at the fast corner, and gives a pin over its slew or capacitance limit a buffer after its driver. Only the nets of new and resized cells and the nets under the clock routing rule are routed again. The stage stops on a pin still over its limit, on a driver without whole parasitics and on any marker that its detailed route leaves.

- The clock ECO stage (``flow/clock_eco.tcl``) reads the clock regions on the route ECO stage's extracted wires at the slow corner. A region whose latest sink is later than the die's earliest sink by more than 0.60 ns loses balance stages ahead of its root, nearest first, as long as each narrows the die's spread (see "Balance"). Only the changed nets and the nets under the clock routing rule are routed again, and the stage stops on any router marker.

The fix route routes the die again whole, because routing only the changed nets after the fix stage left router violations beside the new cells that further rounds did not clear. The route ECO stage changes few enough cells to route only their nets.

In each func round of the fix route and of the drop ECO, every driver of strength 1 or 2 on a path within 1.0 ns of failing whose net loads it with more than 40 fF is made stronger (``flow/route_margin.tcl``). Buffers and inverters become 4x cells and other gates their 2x cell, and a gate with no stronger cell, or one that is already 2x, gets a 4x buffer after it once its load passes 80 fF. The detailed route of a net that crosses a macro tier can come out far longer than the global route that repair reads, and at the slow corner a single-strength cell's delay grows by about 4.3 ns per pF of load, a 2x cell's by 2.2 and a 4x cell's by 1.1.

Trial placement
~~~~~~~~~~~~~~~

Global placement in the run "Closure by violation class", with the scan chains stitched and the placement repair done, leaves these densities before the clock tree, the repair after it and the hold cells. The density of each band is its cell area over the area that macros, halos and hard blockages leave free (``flow/density.py``):

======================================  =======  ========
Band                                    Cells    Density
======================================  =======  ========
north channel                           12,776   0.42
middle band                             11,329   0.43
south channel                           6,976    0.41
south strip with the rest of tier 4     16,815   0.38
east column                             5,203    0.48
======================================  =======  ========

In the same run, timing after placement at the slow corner with ideal clocks and placement parasitics read -1.04 ns for func setup and +21.13 ns for shift setup. The func miss at placement is left to the timing repair after the clock tree and after global routing.

Clock tree
----------

``core_clk`` enters at the northwest corner, and ``flow/clock_tree.tcl`` builds its tree on the placed database, level by level:

==========  ==================================================================  ========================
Level       Cells                                                               Budget, slow corner (ns)
==========  ==================================================================  ========================
pad         the pad cell and the board's driver                                 0.50
trunk       three buffers, northwest corner to the H-tree root                  0.75
H-tree      root, two pair nodes, four row nodes, eight half-row nodes and      1.05
            two buffers at each of the 16 taps
balance     delay buffers ahead of early regions                                none
gate        unit clock gate, or region buffer for free registers                0.25
leaves      root buffer beside the gate and up to eight leaf buffers            0.55
total                                                                           3.10, against 3.5
==========  ==================================================================  ========================

The pad level is fixed by the pin. The constraints drive every input through an ``sg13g2_buf_4``, which takes 0.36 ns (rising) into the 0.22 pF of the pad cell's input at the slow corner, and the pad cell itself takes at least 0.13 ns, at its smallest tabulated load of 24 fF. The 0.35 ns of the first plan cannot be met by any first trunk stage, so the budget is 0.50 ns.

H-tree
~~~~~~

The H-tree is balanced by construction. Every tap lies the same wire length from the root, every branch point drives two equal branches, and the buffers of one level see the same load. The taps stand in four rows and four columns. The columns are the centres of the core's four quarters. Each row lies in one of the four bands that a 16x buffer can occupy at every column and half-row point: the south strip, the south channel, the middle band and the north channel. The two lower rows and the two upper rows are the same distance apart, and among such choices the script takes the one with the shortest tree.

From the root the tree branches four times:

- the root drives two pair nodes, one midway between the lower two rows and one midway between the upper two
- each pair node drives the two row nodes above and below it, at the core's centre x
- each row node drives two half-row nodes along its row, at the centres of the core's halves
- each half-row node drives two taps along its row, and each tap has two buffers side by side

A pair node stays equidistant from its two children wherever it moves along its row, so where the centre x is blocked both pair nodes move along their rows by the same amount, and the root moves along its own row. On the placement of the mixed mapping (run record "Clock tree balanced by construction") the rows come out at y = 520, 956, 1,206 and 1,642 um, both pairs 436 um apart. The upper pair node fits under the halo of ``u_fft_bank1`` and west of accumulator 1's, at x = 1,245 um, where the accumulators stand 100 um lower than the FFT banks, and every tap lies 1,241 um of wire from the root. Every buffer of one H-tree level takes the size of the strongest among them, ``sg13g2_buf_16`` at every level. No H-tree branch crosses a tier. The only clock wire that does is the trunk's run down the west edge over ``u_fft_bank0``, where TopMetal1 is the only vertical layer.

Regions
~~~~~~~

Every sink hangs from its nearest tap. Within a tap's share, the sinks of each clock gate, and the free registers, are cut across their longer side into the fewest groups of at most 64 sinks, all within one sink of each other in size. Each group gets a root: a clone of its unit's clock gate, or a region buffer for free registers, at the group's centre with a root buffer beside it. The clones share their gate's enable and test enable, so they open together. The group is cut again into the fewest leaf clusters of at most 8 sinks, the kit's fanout limit, each with a leaf buffer at its centre. Every flop thus has the same stages below its tap: a gate or region buffer, a root buffer and a leaf buffer. A tap's first buffer drives the west half of its roots and its second the east half, at most 8 each.

Every macro clock pin of a gate stays on the gate that carries the RTL's name, since a clone that drives a macro would be a latch that the RTL lacks. Each macro has a leaf buffer of its own under that gate's root buffer. The frame path's gate keeps seven macros over 2.2 mm of the north and west of the core, and its wires out to them take about two stages more than a region of registers, so a macro group that spans more than two columns hangs from the row node above its tap. The other two macro groups (the FIR delay line and the history) hang from their taps.

The sinks are far from even over the core. The south strip under ``u_history0`` gives its tap about a sixth of an average share, and the busiest tap carries nearly twice one. Shares held equal pulled sinks up to 2.3 mm from their tap, which no buffer size could drive within its slew target, so the taps carry what lies nearest them (at most 604 um away), and the buffers of the regions are sized to their own loads. That placement gives 111 roots: 77 gate clones, 26 region buffers and the gates that the RTL names.

Buffer strength
~~~~~~~~~~~~~~~

A buffer's strength follows from its load and a slew target at the slow corner. Every buffer starts as ``sg13g2_buf_1`` and is made one size larger while the slew at any pin that it drives is over its target, with placement parasitics. In the kit the strength of a buffer doubles with its load at the same slew:

==================  ===========================================================
Buffer              Load at 0.16 ns output transition, slow corner (fF)
==================  ===========================================================
``sg13g2_buf_1``    23
``sg13g2_buf_2``    47
``sg13g2_buf_4``    94
``sg13g2_buf_8``    187
``sg13g2_buf_16``   374
==================  ===========================================================

The trunk and the H-tree carry every edge through eight stages and take a target of 0.10 ns, so that their stages stay short. The root and leaf buffers take 0.12 ns. At 0.16 ns, the transition of each buffer's second load point, most leaf buffers came out as ``sg13g2_buf_2``, but the latest region arrived 0.04 ns later with placement estimates, against the 3.2 ns insertion goal of this release, for a saving of about 1 mW. A leaf cluster of 8 flop clock pins (2.7 fF each) and its wire loads its buffer with about 35 fF, so most leaf buffers are ``sg13g2_buf_4``.

Routing rule
~~~~~~~~~~~~

The rule of each level is chosen from its wire resistance against its capacitance. On Metal4, 0.63 ohm and 0.17 fF per um at the default width, a 700 um trunk stage has a distributed wire delay of 0.5 r c L^2 = 26 ps, while the driver's resistance (about 0.3 kOhm for ``sg13g2_buf_16``) on that wire's 120 fF gives 36 ps. A wider wire would cut the first term and add to the second and to the power, so the trunk and H-tree nets keep the default width and get twice the default spacing, which takes most of the coupling capacitance away. That rule (``clock_spacing``) is 0.20 um wide and 0.42 um apart on Metal2 to Metal5, and 1.64 um wide and 3.28 um apart on TopMetal1, where the default spacing is already 1.64 um. Below the taps the wires are short, and they take the default rule.

Balance
~~~~~~~

The taps agree by construction, but the regions below them still differ in the wire from the tap to each root and in the size of each group. After the tree is built, the mean arrival of every region is measured with placement estimates, and a region that is early against the latest by one 0.13 ns buffer stage or more gets delay buffers ahead of its root. The global route stage and the clock balance stage on the extracted route repeat this with their parasitics.

Balance stages only add delay, and placement estimates miss a long wire from a region's root to a macro far from it, so a region with balance stages ahead of it can come out latest of the die on the extracted route. The clock ECO stage takes such stages out again on the route ECO stage's extraction (run record "Clock ECO on the repaired level").

``adc_clk`` and ``host_clk`` have small local trees from their test clock muxes beside their pads, built by the tool's tree builder from ``sg13g2_buf_4`` and ``sg13g2_buf_8``. In ``shift`` mode the muxes take the core clock from a buffer of its own at the trunk end, and the shift repair stage delays that feed until the two trees' mean arrival matches the core tree's.

Power grid and IR drop
----------------------

The limit is 2% per rail at 1.25 times power-virus power, so the virus run itself must stay under 2% / 1.25 = 1.6%, 19.2 mV at 1.2 V. The design is flat, so this level holds the whole of that figure. The virus is the workload run: every band fed full-scale noise, frames back to back and GATES_OPEN set. The grid below was sized for the estimate of virus power made for three bands, 40 to 60 mW (about 35 to 50 mA), a third of it in the SRAMs. The sign-off command reads 98.3 mW at the typical corner on the release 1.2 ECO database, 36.7 mW of it in the clock network (run record "Power breakdown of release 1.2"). That is more than the estimate, because two bands take about 55,000 cells where the estimate assumed 33,400 at three (review finding R3-5). The drop stays far under the limit all the same, at 4.616 mV (VSS) on that database.

The grid has:

- a core ring on TopMetal1 and TopMetal2, joined to all six ``VDD`` and six ``VSS`` pads with each connection at least as wide as its pad pin; the ``VDD`` and ``VSS`` rings are each 10 um wide and stand 5.0 um apart, the space that the kit's recommended rule TM2.bR asks beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um, which ``make kit-tm2`` checks on the GDS
- a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) over the whole core
- Metal5 stripes across every macro to meet its Metal4 supply pins, and Metal1 followpins on the rows
- extra via stacks down to Metal1 in the channels between macro tiers, which get supply only from above, because the macros block Metal1 to Metal4

We split the 19.2 mV as follows:

=======================================  ==========
Part                                     Drop (mV)
=======================================  ==========
pads and core ring                       5
TopMetal1 and TopMetal2 mesh             6
Metal5, via stacks and Metal1 rails      8
total                                    19
=======================================  ==========

At 50 mA each of the six ``VDD`` pads carries about 8 mA, so a pad and its path into the mesh may have about 0.6 ohm. The Via1 to Via4 cuts are 20 ohm each, so a single-cut stack from Metal5 to Metal1 is 80 ohm against 0.1 ohm a square for the wires. Cut counts, not wire widths, therefore set the local drop, and a stack that carries 25 uA with one cut per level already uses 2 mV of the 8 mV share.

The hot spots of the routed level lie along the clock trunk, where buffers bunch, and in the FFT and mixer areas, which draw the most current. The NCO and CIC loops and the read-add-write of the accumulators have a fixed length (see "Timing budgets"), so pipelining cannot move these paths away. The drop ECO (``kenema_eco``) adds straps and via stacks at the hot spots and spreads the bunched clock buffers, with logic, pins and outline frozen, and IR maps are taken before and after. Its goal is a worst drop of 4.85 mV, set on the level of the third release build at its 5.289 mV (VSS) less half of its 0.87 mV in Metal5, the via stacks and the rails.

Memory BIST runs in three groups: the four FFT banks, then the FIR line, the window table and the two accumulators, then the history. It makes one access a cycle in every selected macro. A gate-level BIST run on the placed netlist (``scripts/bist.py``, activity read by OpenSTA) gives the power of each group, and the history group draws the most:

=====================================  ======================  ========================  ======================
Group                                  Total, slow corner      Total, typical corner     Macros, slow corner
=====================================  ======================  ========================  ======================
FFT banks                              13.9 mW                 19.0 mW                   3.7 mW
FIR line, window and accumulators      14.4 mW                 20.0 mW                   4.2 mW
histories                              18.1 mW                 23.4 mW                   7.8 mW
=====================================  ======================  ========================  ======================

Every group stays well below the 98.3 mW of the virus window. ``scripts/bist_ir.tcl`` reads the static drop of each BIST window from the same VCD and holds it to the same limit.

Sizing
------

N_BANDS is set at the first synthesis to the value whose logic lies nearest 32,000 cells. The cells that the flow adds (clock tree, repair and hold delay cells) do not count toward that figure, but they do count toward the 53% utilization.

With the mapping chosen per unit (see "Mapping in the flow") the two bands take 51,571 logic cells, and the synthesized netlist holds 54,889 cells against 55,325 at release 1.2. The outline stays the one fixed at RTL freeze.

Estimates
~~~~~~~~~

These estimates were made before any RTL existed. Areas assume about 22 um2 a cell with scan flops.

==============================================  ============  ========================  ====================
Unit                                            Cells each    Cells, 3 bands            Area, 3 bands (um2)
==============================================  ============  ========================  ====================
ADC capture and FIFO                            500           500                       12,000
band front end                                  4,500         13,500                    300,000
FIR and history writer                          3,100         3,100                     70,000
window loader and frame scheduler               1,600         1,600                     35,000
FFT engine                                      6,000         6,000                     130,000
power and accumulate                            1,500         1,500                     33,000
fitter and revolution timer                     3,000         3,000                     66,000
host link, packets, registers                   3,000         3,000                     70,000
memory BIST                                     1,200         1,200                     26,000
total synthesized                                             33,400                    742,000
added by the flow (hold cells, tree, repair)                  about 2,300 hold cells    about 150,000
==============================================  ============  ========================  ====================

By these estimates only the band front end scales with the number of bands, giving about 28,900 cells at 2 bands, 33,400 at 3 and 37,900 at 4, so the rule would have chosen 3 bands.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis that chose N_BANDS read the RTL with ``read_slang`` in Yosys, ran ``synth -booth`` and mapped with ABC's own script at a delay target of 8,695 ps against the slow-corner Liberty. The table gives the logic of commit 9b3fcf5 at two bands, counted without the buffers that ABC inserts, because the flow removes them before placement. The last column is the same RTL synthesized with N_BANDS = 3.

==============================================  =======  =====  ==========  ==============
Unit                                            Cells    Flops  Area (um2)  Cells, 3 bands
==============================================  =======  =====  ==========  ==============
``adc_capture``                                 441      189    13,898      441
``band_frontend``, both instances               14,871   1,384  201,004     22,383
``fir_decimator``                               2,881    292    42,296      3,178
``history_writer``                              386      122    8,631       644
``frame_scheduler``                             488      117    9,276       575
``window_loader``                               394      132    9,055       443
``fft_engine``                                  6,954    752    104,757     6,923
``power_accumulator``                           3,193    443    49,234      3,593
``tune_fitter``                                 3,026    489    49,104      3,427
``revolution_timer``                            1,704    280    27,495      1,812
``host_link``                                   559      218    16,377      559
``packet_engine``                               1,502    300    27,040      1,497
``register_file``                               1,340    203    21,810      1,660
``mbist_controller``                            1,217    529    32,655      1,309
``kenema_core``, own logic                      402      68     6,744       600
clock gates, clock muxes, reset synchronizer    13       2      404         14
total                                           39,371   5,520  619,780     49,058
==============================================  =======  =====  ==========  ==============

Three bands take 49,058 cells and 760,805 um2. Each band adds 9,687 cells. About 7,500 of them are in the front ends, and most of the rest in the FIR, the history writer, the power accumulator, the fitter and the register file. Four bands would come to about 58,700 cells, which is an extrapolation from that step and was not synthesized. Two bands lie nearest 32,000, so N_BANDS is 2.

The statement of work expects about 32,000 cells and eleven SRAMs, both figures of the three-band plan. The built design departs from both: it has 54,889 synthesized cells at two bands (see "Mapping in the flow"), and nine memories, because the sizing rule chose two bands and one history macro holds both of them.

The front end is the main gap between the estimate and the result (7,434 cells a band against 4,500), while the average cell is smaller than planned (15.7 um2 without scan against 22 um2).

Mapping in the flow
~~~~~~~~~~~~~~~~~~~

ABC's own script leaves ripple adders and array multipliers, and at two bands it missed placed timing by 4.51 ns, worst in the fitter's shared adder and the butterfly's multipliers. The flow therefore maps with a delay-first ABC script (``flow/abc_delay.script``). The first version of that script, with a Kogge-Stone adder map, gave 76,370 cells at three bands (commit 46ff493). The flow leaves the Kogge-Stone map out, because it cost about 2,300 cells a band front end, and without it placed timing misses by 0.16 ns at most (see "Trial placement").

=======  ==============  ===========
Commit   History macros  Logic cells
=======  ==============  ===========
b78fa92  2               52,450
07ab48a  1               52,237
=======  ==============  ===========

Both counts leave out ABC's buffers, as above. At commit 07ab48a the flow's sizing step, after it removes ABC's buffers and adds tie cells, counted 53,072 standard cells with 772,249 um2 including the scan flops, and the outline fixed at RTL freeze follows from those (see "Outline at RTL freeze"). Three bands would come to about 64,000 cells with this mapping, so two bands stay nearest 32,000 and N_BANDS stays at 2.

The mapping is chosen per unit from placed timing. A unit, with every module below it, keeps the delay-first script only when its worst func setup path at placement with ABC's own area-first script has less than 0.870 ns of slack, a tenth of the core period. The slack is read at the slow corner with placement parasitics and ideal clocks, as in the flow's placed timing report (``make unit-timing``). A path counts for a unit when it passes through one of the unit's logic cells. Flops, clock gates and macros are mapped outside ABC, and every buffer at placement comes from repair, so a path that only starts or ends at one of them is left to the units whose logic it crosses. Every other unit takes ABC's own script at the core period. The flow's synthesis settings list the delay-first units, each with its area-first slack.

The area-first slacks come from a placement of the whole design mapped area-first, in the frozen outline. Eleven units fall under the limit, and they hold 93% of the delay-first logic. The run record "Mapping by unit from placed timing" gives every unit's paths.

=====================================  ===================  ========  ====================  ===========
Unit                                   Area-first slack     Mapping   Logic cells,          Logic cells,
                                       at placement (ns)              delay-first in every  by unit
                                                                      unit
=====================================  ===================  ========  ====================  ===========
``tune_fitter``                        -5.217               delay     3,579                 3,669
``fft_engine``                         -2.110               delay     9,515                 9,413
``power_accumulator``                  -1.555               delay     4,360                 4,143
``band_frontend``, band 1              -0.929               delay     9,565                 9,831
``band_frontend``, band 0              -0.790               delay     9,521                 9,770
``packet_engine``                      -0.641               delay     1,934                 1,955
``register_file``                      -0.641               delay     1,890                 1,859
``kenema_core``, own logic             -0.625               delay     540                   544
``fir_decimator``                      -0.528               delay     4,257                 4,257
``revolution_timer``                   -0.254               delay     2,324                 2,317
``host_link``                          +0.352               delay     918                   1,000
``mbist_controller``                   +1.062               area      1,152                 1,077
``history_writer``                     +2.047               area      493                   376
``window_loader``                      +2.047               area      456                   433
``adc_capture``                        +2.579               area      783                   451
``frame_scheduler``                    +3.538               area      595                   463
reset synchronizer                     +2.691               area      6                     3
clock gates and clock muxes            no path              area      10                    10
total                                                                 51,898                51,571
=====================================  ===================  ========  ====================  ===========

The slacks and the delay-first column were measured on the RTL of release 1.3, and the last column is the synthesis of the present RTL (commit fbf70d0). Counted as the sign-off command's ``synth_cells`` (every instance of the synthesized netlist but the nine macros and the 22 supply pads, ABC's buffers, ties and signal pads included), the netlist holds 54,889 cells, against 55,325 at release 1.2. With every unit area-first it would hold 41,120, but placed timing would then miss by 5.22 ns.

Timing budgets
--------------

All port budgets are at the pins. Each row gives the external figure and what remains inside the chip.

==================  =============================================  ===================================================================
Port                External budget                                Inside the chip
==================  =============================================  ===================================================================
``adc_data``        4.0 ns max, 1.0 ns min after ``adc_clk``       10.0 - 4.0 - 0.3 = 5.7 ns from pad to register for setup. For hold,
                                                                   the local ``adc_clk`` insertion beyond the data path's own delay
                                                                   must stay under 1.0 - 0.05 = 0.95 ns.
host inputs         9 ns max, 2 ns min after ``host_clk``          20 - 9 - 0.6 = 10.4 ns from pad to register for setup. For hold,
                                                                   the local ``host_clk`` insertion beyond the data path's own delay
                                                                   must stay under 2 - 0.05 = 1.95 ns.
host outputs        valid 12 ns after ``host_clk`` into 10 pF,     20 - 8 - 0.6 = 11.4 ns from the ``host_clk`` pin to the output pin.
                    so an output delay of 20 - 12 = 8 ns           The output pad takes about 4.4 ns, which leaves about 7 ns for the
                                                                   clock pad, the local tree, the flop and the wire.
every port, shift   20 ns input and output delay at 50 ns          50 - 20 - 1.5 = 28.5 ns. ``scan_clk`` reaches the flops through the
                                                                   whole ``core_clk`` tree (up to 3.5 ns), so ``scan_in`` and
                                                                   ``scan_en`` need hold repair of about that insertion less their pad
                                                                   delay.
asynchronous        ``rev_marker``, ``rst_n``, ``adc_rst_n``,      ``set_max_delay`` no longer than the capturing clock's period
inputs              ``host_rst_n``
==================  =============================================  ===================================================================

Inside the core the binding paths are the macro read paths. Read data leaves a macro 5.0 ns (256 words) to 6.6 ns (two-port 512x32) after its clock at the slow corner, and 6.9 ns with the 5% derate. ``DOUT`` therefore goes straight into a flop placed at the macro's pins, with nothing else in that cycle. That leaves 8.695 - 0.261 - 6.9 = 1.53 ns, and about 1.1 ns once the setup of that flop and the local skew are taken off.

Macro inputs need 0.87 to 1.06 ns of hold at the slow corner and 0.35 to 0.42 ns at the fast one. The macros share the clock of their register groups with no early tap, so this hold is met with delay cells, about one ``sg13g2_dlygate4sd3_1`` (at least 0.54 ns at the slow corner) on each driven macro input. The nine macros have 862 functional and 873 BIST inputs, some of them tied, and the outline allows for 2,300 delay cells (see "Floorplan").

The NCO phase accumulators and the CIC integrators are 32-bit loops that must close in one cycle, and a bin's read-add-write takes at most five cycles. Elsewhere a pipeline stage holds at most a 16 x 16 multiplier and an adder, which already take most of the 8.695 ns at the slow corner.
