Kenema-SSP specification
========================

Kenema-SSP is a Schottky spectrum processor for storage-ring tune measurement, built as one padded chip in IHP SG13G2. A 14-bit, 100 MSPS ADC sample stream is split into N_BANDS harmonic bands (3 in this design). Each band is mixed to baseband, decimated by 128 to 781.25 kSPS complex, windowed, transformed by a 512-point FFT every 128 samples and integrated as a power spectrum. A fitter finds the two betatron sidebands of every band, reports the tune and trims the band's NCO. A byte-wide host link carries configuration, spectrum readout and memory BIST commands, as defined in the interface note.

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

For bin k with result (re, im), ``P = re^2 + im^2`` (unsigned) and ``value = sat32u((P << 2e) >> POWER_SHIFT)``. The first frame of an integration writes value to bin k of the band's accumulator. Every later frame writes ``sat32u(acc[k] + value)``. A frame of a frozen band writes nothing.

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
- ``TUNE = ((delta * REV_PERIOD) >> 16) mod 65536``, valid when REV_PERIOD is not 0
- centre offset ``e = signed16((cl + (delta >> 1)) mod 65536)``, in bins with 7 fraction bits

When the trim loop is on and MARKER_LOST is clear, the loop filter updates ``err = e * 512`` (one bin is 2^16 increment units), ``integral = integral + (err >>> ki)`` and ``trim = integral + (err >>> kp)``, 32 bits and wrapping. A gap clears integral and trim.

Revolution timer
~~~~~~~~~~~~~~~~

The timer counts ADC samples and sees a marker edge where the synchronized marker bit of a sample is 1 and that of the sample before is 0. A timing window is 2^m marker intervals (REV_CONFIG). After a restart, the first complete interval becomes the provisional estimate, and each later interval of that window must lie within the tolerance of it. After a clean window, every interval of the next window is checked against the published period, rounded to whole samples. A restart happens on a mismatch, on a timeout (no edge within the estimate plus the tolerance, or within 65,535 samples while there is no estimate), on a gap and on BIST. It sets MARKER_LOST and discards the window, and the edge that ended a mismatched interval begins the next window. At the end of a clean window of total length T samples, ``REV_PERIOD = (T << 8) >> m``, MARKER_LOST is cleared and every band's ``BASE_INC = (h * floor(2^40 / REV_PERIOD)) mod 2^32``. The base increment changes only then. The division and the products take about 60 core cycles after the edge that ends the window, so for revolution periods above 64 samples the new value is in place for the next marker edge, where the NCOs load it.

Units
-----

The chip top ``kenema`` holds the pad ring and the core ``kenema_core`` (instance ``u_core``). The core holds the units below and the eleven memory wrappers at one level, so the flow can find every macro by query. A unit that exists once per band carries the band number at the end of its instance name.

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
     - ``u_band_frontend0`` to ``u_band_frontend{N-1}``
     - NCO, mixer and CIC of one band.
     - one sample per strobe, 3.125 MSPS out
   * - ``fir_decimator``
     - ``u_fir_decimator``
     - Shared 32-tap polyphase FIR with decimation by 4 and two MAC lanes (I, Q). The delay line is ``u_fir_line``.
     - 32 reads and 4 writes of the line per output
   * - ``history_writer``
     - ``u_history_writer``
     - Writes each FIR output into its band's half of a history word with the bit mask.
     - 781.25 kSPS per band, 2.3 M writes/s at 3 bands
   * - ``frame_scheduler``
     - ``u_frame_scheduler``
     - Raises a frame request per band every HOP samples, serves the bands round robin and counts overruns.
     - one frame at a time
   * - ``window_loader``
     - ``u_window_loader``
     - Reads the band's 512 latest samples, multiplies them by the window and writes FFT buffer A.
     - 512 cycles a frame
   * - ``fft_engine``
     - ``u_fft_engine``
     - 512-point radix-2 transform in block floating point, one butterfly per cycle, twiddles in logic.
     - 9 x (256 + drain) cycles
   * - ``power_accumulator``
     - ``u_power_accumulator``
     - Power of each bin, shifted and added with saturation into the band's accumulator.
     - one bin per cycle, 512 cycles a frame
   * - ``tune_fitter``
     - ``u_tune_fitter``
     - Sideband centroids, tune and the NCO trim loop, with one shared sequential divider.
     - under 1,000 cycles per band and fit
   * - ``revolution_timer``
     - ``u_revolution_timer``
     - Measures the marker period and sets every band's base increment.
     - one update per clean window
   * - ``packet_engine``
     - ``u_packet_engine``
     - Framing, CRC and escaping in both directions, command execution and responses, both link FIFOs.
     - one command at a time
   * - ``register_file``
     - ``u_register_file``
     - The registers of the interface note.
     -
   * - ``mbist_controller``
     - ``u_mbist_controller``
     - March C- through the macros' BIST ports in three groups.
     - about 15,400 cycles a run

Frame path
----------

A band's front end passes one complex sample to the FIR every 32 ADC samples, and the FIR writes one history sample every 128. The ADC delivers a sample every 1.15 core cycles on average (115 MHz against 100 MSPS), so a band gets a history sample every 147.2 cycles and needs a frame every HOP x 147.2 cycles, which is 18,841.6 cycles at the reset value of 128.

The frame scheduler raises a request for a band every HOP history samples once 512 samples have been written since the band's last gap. It serves waiting bands round robin and gives the engine one frame at a time. A request that arrives while the previous request of its band still waits is counted in that band's OVERRUNS register, and the band gets one frame for both.

Frame cycles
~~~~~~~~~~~~

A frame passes through three phases on the shared engine:

============  ==================  =================================  ===============================
Phase         Cycles              Reads                              Writes
============  ==================  =================================  ===============================
Load          512                 history, window table              FFT buffer A
Transform     9 x (256 + d)       buffers A and B in turn            buffers B and A in turn
Power pass    512                 FFT buffer B, accumulator port A   accumulator port B
============  ==================  =================================  ===============================

The drain d is the depth of the butterfly pipeline, which each stage waits out before the next stage reads its results. With d at about 10 cycles (an estimate until the engine is written) the transform takes about 2,400 cycles. With about 30 cycles for the fill of the loader and power pipelines (also an estimate) a frame takes about 512 + 2,400 + 512 + 30 = 3,450 cycles, against the 4,000 allowed. The testbench reports the longest frame of the workload run as ``FIGURE frame_cycles``, and that figure must not exceed 4,000.

Nine stages, an odd number, leave the result in the buffer opposite to the one loaded. Every frame is therefore loaded into buffer A and read out of buffer B. The scheduler starts the next load no earlier than the current power pass, so the next frame's stage 0 writes B only after the power pass has read it. With the load overlapping the power pass, frames follow each other every 3,450 - 512, about 2,940 cycles.

Engine and accumulator occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At HOP = 128 each band needs one frame per 18,841 cycles. A band's request can wait behind at most N_BANDS - 1 frames of other bands, so two passes of one band can come as close as 18,841 - (N_BANDS - 1) x 4,000 cycles from start to start. Its accumulator is then free for at least 18,841 - (N_BANDS - 1) x 4,000 - 512 cycles between passes, and that is where the band's fitter runs.

========  =====================================  =====================================  ==========================
N_BANDS   engine busy at 3,450 cycles a frame    engine busy at 4,000 cycles a frame    accumulator idle (cycles)
========  =====================================  =====================================  ==========================
2         37%                                    42%                                    14,329
3         55%                                    64%                                    10,329
4         73%                                    85%                                    6,329
========  =====================================  =====================================  ==========================

The fitter needs under 1,000 cycles, so it fits in the idle time at every size. The longest wait, (N_BANDS - 1) x 4,000 cycles, is shorter than 18,841, so no overrun occurs at HOP = 128. For the workload run HOP is set below 3 x 2,940 / 147.2 = 60 at 3 bands, so frames run back to back.

The FIR delay line sees 36 accesses per output, so its port is 3 x 36 / 147.2 = 73% busy at 3 bands and would be 98% busy at 4. If trial synthesis picks 4 bands, the FIR is changed to compute two outputs per pass before any other unit is built.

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

The load of a frame starts in the cycle in which the loader's first history read is granted, and the frame holds the 512 samples written before that cycle. The loader stays ahead of the writer from then on. A band writes one history sample per about 147 cycles on average, and two history writes are never closer than 32 cycles because the FIR spends at least 32 reads of its delay line on every output. The loader reads one word per cycle and loses one cycle for each write to its macro. The first write of the band after the load start replaces the oldest sample, which the loader read in the load's first cycle, and every later write lands on a word that the loader has already read.

The BIST controller leaves idle cycles around each BIST_EN edge, so that no functional write is still in flight when a macro changes over to its BIST port.

Memories
--------

============================================  ================================  =========  ==================  =================================
Instances                                     Macro                             Words      Size (um)           User
============================================  ================================  =========  ==================  =================================
``u_fft_bank0`` to ``u_fft_bank3``            RM_IHPSG13_1P_256x32_c2_bm_bist   256 x 32   416.64 x 118.78     FFT buffers A (banks 0, 1) and B
                                                                                                               (banks 2, 3)
``u_history0``, ``u_history1``                RM_IHPSG13_1P_512x64_c2_bm_bist   512 x 64   784.48 x 191.34     band histories, two bands a word
``u_window``                                  RM_IHPSG13_1P_256x16_c2_bm_bist   256 x 16   236.80 x 118.78     window half-table
``u_fir_line``                                RM_IHPSG13_1P_256x32_c2_bm_bist   256 x 32   416.64 x 118.78     FIR delay line
``u_accumulator0`` to ``u_accumulator{N-1}``  RM_IHPSG13_2P_512x32_c2_bm_bist   512 x 32   685.49 x 219.77     power spectrum of each band
============================================  ================================  =========  ==================  =================================

Each macro is the instance ``u_macro`` inside its wrapper (``sram_sp_256x32``, ``sram_sp_512x64``, ``sram_sp_256x16``, ``sram_tp_512x32``). The wrapper ties ``*_DLY`` to 1 and clocks ``*_BIST_CLK`` from the same gated clock as ``*_CLK``. The macros cover 1.03 mm2 at 3 bands (0.88 mm2 at 2 and 1.18 mm2 at 4).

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
                    ``u_accumulator{b}``
==================  ==========================================  ==============================================================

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

Every flop has an asynchronous active-low reset from its own domain's pin (``rst_n``, ``adc_rst_n``, ``host_rst_n``), asserted asynchronously and released through a two-flop synchronizer. Units that restart on a gap also have a synchronous clear. A FIFO is empty while either of its sides is in reset, and no port accepts a transfer while the logic behind it is in reset. While the synchronized ``host_rst_n`` is asserted in the core, the core does not read the receive FIFO. What a reset of one domain alone does at the pins and in the registers is given in the interface note, section "Clocks and resets".

In ``shift`` mode ``test_mode`` is 1 and:

- two test clock muxes (wrapped kit cells) drive the ``adc_clk`` and ``host_clk`` trees from the ``core_clk`` pad
- every clock gate is forced open through its test enable
- every reset synchronizer is bypassed, so the reset pins act on the flops directly
- ``scan_en`` is timed as an ordinary input, so its fan-out gets hold repair

All flops are on four chains, balanced across the domains. No chain ends on the first stage of a synchronizer.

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

The core clock pad stands at the northwest corner with the reset and test pins, a pinout inherited from the previous board. The east edge has no IO supply pair of its own, and its ten outputs are served by the pairs near the southeast and northeast corners.

A pad cell is 80 um wide and 180 um deep, and a corner cell 180 um square. The longest edge needs 23 x 80 = 1,840 um against the 2,600 - 2 x 180 = 2,240 um between the corners of a 2,600 um die, so the die is set by the core and the pads are spread with I/O fillers. An I/O filler also stands between a supply pad and its neighbour, because some of the kit's supply pads break its rules where they abut another pad.

Floorplan
---------

We fix the outline at RTL freeze from the measured standard-cell area, with the clock tree, repair and hold cells included and fill excluded::

    core area = (standard cells + macros) / 0.53, core side = sqrt(core area)

With the estimates in "Sizing" at 3 bands this gives (742,000 + 150,000 + 1,030,000) / 0.53 = 3.63 mm2 and a core side of about 1,904 um. The die is about 2,600 um, which leaves about 350 um a side for the pad cells, the core ring and the seal ring. These figures are estimates until the first synthesis and placement give measured areas. If the tiers below do not fit the measured outline, we rearrange the tiers and keep the utilization.

Macros stay in R0 or MX, because all their signal pins are on one long edge (Metal2) and their supply pins run upright on Metal4. They stand in four horizontal tiers with their pins facing a logic channel:

- Tiers 1 and 2 (north) hold ``u_fft_bank2``, ``u_fft_bank3`` and ``u_accumulator0`` in R0 above ``u_fft_bank0``, ``u_fft_bank1`` and ``u_accumulator1`` in MX. Their channel, about 270 um, holds the FFT datapath between the four banks and the power and accumulate pipeline beside the two accumulators. Tier 1 starts about 200 um from the west edge to leave the northwest corner for the clock root, the reset synchronizers and the test logic.
- A middle band between the backs of tiers 2 and 3 holds the frame scheduler, the fitter and the revolution timer.
- Tiers 3 and 4 hold ``u_window``, ``u_fir_line`` and ``u_accumulator2`` in R0 above ``u_history0`` and ``u_history1`` in MX. Their channel, about 220 um, holds the FIR, the window loader, the history writer and the pipeline of band 2.
- The south strip, about 420 um, holds the ADC capture beside its pads and the band front ends. Their outputs reach the FIR through a gap of about 250 um between the two histories.
- The east column, about 180 um wide, holds only the host link, the packet engine and the register file beside the host pads.

Channel heights come from each region's cell area at about 40% density before the clock tree and repair, and are revised at trial placement. Halos are 40 um where pins face logic. Narrow gaps between macro sides get hard placement blockages and channel mouths get soft ones.

The tiers are close to the estimated outline in both directions:

- Tiers 1 and 2 need 200 + 2 x 416.64 + 685.49 + 180 = 1,899 um of width including the corner area and the east column, nearly all of the 1,904 um. They are the first to be rearranged if the measured core is smaller.
- Tier 4 needs 2 x 784.48 + 250 = 1,819 um.
- The four macro rows (3 x 219.77 + 191.34 um), the two channels and the south strip add up to 1,761 um, which leaves about 140 um for the middle band and the core margins.

Clock tree
----------

``core_clk`` enters at the northwest corner. Its tree is a trunk to the core centre on Metal4 and Metal5 with a double-width rule, then a balanced H-tree, then leaf clusters of at most 8 sinks, the kit's fanout limit. Each unit has one clock gate. The macro clock pins hang on the leaf clusters of the registers that drive and capture them, with no early tap. ``adc_clk`` and ``host_clk`` have small local trees beside their pads.

=============  ================
Segment        Slow corner (ns)
=============  ================
pad            0.35
trunk          0.8
H-tree         1.2
clock gate     0.3
leaves         0.5
total          3.15
=============  ================

The 3.15 ns insertion delay leaves 0.35 ns against the limit of 3.5 ns. Skew is held to 0.6 ns over all flop and macro clock pins of a clock, OCV included. The 5% derate on the 2 ns below the trunk takes about 0.2 ns of that, so gated and free branches must be balanced to within about 0.3 ns. At about 6,000 sinks (an estimate) the leaves need about 750 cluster buffers.

Power grid and IR drop
----------------------

The limit is 2% per rail at 1.25 times power-virus power, so the virus run itself must stay under 2% / 1.25 = 1.6%, 19.2 mV at 1.2 V. The design is flat, so this level holds the whole of that figure. The virus is the workload run: every band fed full-scale noise, frames back to back and GATES_OPEN set. The first estimate of virus power is 40 to 60 mW (about 35 to 50 mA), a third of it in the SRAMs.

The grid has:

- a core ring on TopMetal1 and TopMetal2, joined to all six ``VDD`` and six ``VSS`` pads with each connection at least as wide as its pad pin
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

The first routed database is expected to show hot spots along the clock trunk, where buffers bunch, and in the FFT and mixer areas, which draw the most current. The NCO and CIC loops and the read-add-write of the accumulators have a fixed length (see "Timing budgets"), so pipelining cannot move these paths away. The ECO (``kenema_eco``) adds straps and vias there and spreads the bunched clock buffers, with logic, pins and outline frozen, and IR maps are taken before and after.

Memory BIST runs in three groups (FFT banks, then FIR line, window and accumulators, then histories). Each group draws about 14 to 19 mW of SRAM power, close to the roughly 18 mW that the SRAMs draw in the virus, while the logic stands idle. All eleven memories at once would draw about 50 mW, or 63 mW with both ports of the two-port macros working. A project script reads the static drop of a BIST run and holds it to the same limit.

Sizing
------

The figures below come from the plan and are estimates, to be replaced by the first synthesis. Areas assume about 22 um2 a cell with scan flops.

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

Of the logic, only the band front end scales with the number of bands, so the synthesized logic is about 28,900 cells at 2 bands, 33,400 at 3 and 37,900 at 4. N_BANDS is set to the value whose logic count lies nearest 32,000, which is 3 at these estimates. The cells added by the flow do not count toward that figure but do count toward the 53% utilization.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================================  ================  ====================
Unit                                            Cells             Area (um2)
==============================================  ================  ====================
not yet measured
==============================================  ================  ====================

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

Macro inputs need 0.87 to 1.06 ns of hold at the slow corner and 0.35 to 0.42 ns at the fast one. The macros share the clock of their register groups with no early tap, so this hold is met with delay cells, about one ``sg13g2_dlygate4sd3_1`` (at least 0.54 ns at the slow corner) on each of about 1,150 functional and as many BIST macro inputs. These cells are counted in "Sizing".

The NCO phase accumulators and the CIC integrators are 32-bit loops that must close in one cycle, and a bin's read-add-write takes at most five cycles. Elsewhere a pipeline stage holds at most a 16 x 16 multiplier and an adder, which already take most of the 8.695 ns at the slow corner.
