Kenema-SSP interface
====================

This note defines what is seen at the pins, in the registers and in the packets of the host link. The bench is written from it, so every number that a test needs is given here once. The signal processing that produces the spectra and fits is defined in the specification, sections "Arithmetic" and "Frame path".

Pins
----

All signal pads are 3.3 V CMOS: the kit's input and 16 mA output pad cells switch at ``IOVDD`` (3.3 V) and shift the levels to and from the 1.2 V core. Buses are little-endian (bit 0 is the least significant bit).

=================  =====  ==============  ===========================================================
Pin                Dir    Clock           Function
=================  =====  ==============  ===========================================================
core_clk           in     (clock)         115 MHz core clock; the 20 MHz scan clock in shift mode
rst_n              in     asynchronous    core reset, active low
test_mode          in     static          1 in scan shift mode, 0 in functional mode
scan_en            in     core_clk        scan shift enable
scan_in[3:0]       in     core_clk        scan chain inputs
scan_out[3:0]      out    core_clk        scan chain outputs
adc_clk            in     (clock)         100 MHz clock forwarded by the ADC
adc_data[13:0]     in     adc_clk         ADC sample, two's complement, captured on the rising edge
rev_marker         in     asynchronous    revolution marker, one pulse per turn, at least 2 adc_clk cycles high
adc_rst_n          in     asynchronous    ADC-domain reset, active low
host_clk           in     (clock)         50 MHz host link clock
host_rst_n         in     asynchronous    host-link reset, active low
host_rx_data[7:0]  in     host_clk        byte from the host
host_rx_valid      in     host_clk        host_rx_data holds a byte
host_rx_ready      out    host_clk        the chip takes the byte in this cycle when host_rx_valid is high
host_tx_data[7:0]  out    host_clk        byte to the host
host_tx_valid      out    host_clk        host_tx_data holds a byte; the host must take it in this cycle
=================  =====  ==============  ===========================================================

A byte moves from the host when host_rx_valid and host_rx_ready are both high at a rising edge of host_clk. The transmit direction has no back pressure, so the host takes every byte for which host_tx_valid is high at a rising edge.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain. The behaviour of each reset alone is:

===========  =====================================================================================
Reset        Effect
===========  =====================================================================================
rst_n        Every core register returns to its reset value, the run stops, the window table is no
             longer valid, both link FIFOs are emptied. The ADC FIFO is emptied. After release the
             chip sends one reset status packet (cause bit 0) and only then raises host_rx_ready.
adc_rst_n    No sample enters the ADC FIFO, which is emptied. The core treats the whole time as a gap
             (see "Gaps"). Registers keep their values.
host_rst_n   Both link FIFOs are emptied, host_rx_ready and host_tx_valid are low. The core's packet
             parser and response streamer are cleared synchronously, so no part of a packet survives
             in either direction. Registers, the window table and the data path are not touched.
             After release the chip sends one reset status packet (cause bit 1) and only then raises
             host_rx_ready.
===========  =====================================================================================

While the host domain or the core domain is in reset, host_rx_ready and host_tx_valid are low. host_rx_ready stays low after both resets end until the first byte of the reset status packet has been presented on host_tx_data. A command whose first byte is offered in the first cycle that host_rx_ready is high is accepted. The cause has a bit for each reset since the last reset status packet that left the chip whole, but a host_rst_n that ends before rst_n rises is covered by bit 0. A packet has left whole once its last byte has been on host_tx_data for a whole host_clk cycle. host_rst_n must stay low for at least two host_clk cycles, so that the core sees every link reset.

Packets
-------

Both directions use the same framing. A packet is the start byte 0x7E followed by the escaped body. The body is the command or response code (1 byte), the payload length in bytes (2 bytes), the payload, and a CRC-8 (polynomial 0x07, initial value 0x00, no reflection, no final XOR) over code, length and payload. Every field of two or four bytes is little-endian. Inside the body, 0x7E is sent as 0x7D 0x5E and 0x7D as 0x7D 0x5D. The start byte never appears inside a body, so a receiver can always find the next packet.

The receiver in the chip follows these rules:

- Every start byte starts a new packet and abandons any packet in progress.
- Bytes outside a packet, such as those before the first start byte after a reset, are discarded and counted nowhere.
- 0x7D followed by a byte other than 0x5E or 0x5D, or a gap of more than 4,096 core clock cycles between two bytes of a packet, abandons the packet and counts a framing error.
- A packet whose CRC does not match is dropped without a response and counts a CRC error.
- A packet with a correct CRC but an unknown code, or a length that differs from the command's, is answered with a NAK.

Commands are executed one at a time in arrival order. Every command that passes the CRC check gets exactly one response, and responses leave in command order. While a response is being sent the next command waits in the receive FIFO, and host_rx_ready falls when that FIFO is full.

==================  ====  =====================================================  ===============================================
Command             Code  Payload                                                Response
==================  ====  =====================================================  ===============================================
REG_WRITE           0x01  address (1), data (4)                                   0x81, empty payload
REG_READ            0x02  address (1)                                             0x82: address (1), data (4)
SPECTRUM_READ       0x03  band (1), first bin (2), count (2), count 1 to 512      0x83: band (1), first bin (2), count words (4 each)
WINDOW_WRITE        0x04  block (1, 0 to 31), eight 16-bit values (16)            0x84: block (1)
BIST_START          0x05  empty                                                   0x85, empty payload
==================  ====  =====================================================  ===============================================

The chip also sends two packets of its own:

- Reset status, code 0x40, payload: cause (1 byte, bit 0 core reset, bit 1 link reset), number of bands (1 byte).
- NAK, code 0xFF, payload: the command code (1 byte) and a reason (1 byte): 0x01 unknown command, 0x02 wrong length or count, 0x03 register address not defined or not writable, 0x04 busy.

REG_WRITE to an address that is not defined or is read-only, other than the write-to-clear registers, is answered with NAK 0x03. REG_READ of an address that is not defined also gets NAK 0x03. SPECTRUM_READ with a band of N_BANDS or more or a count of 0 or over 512, and WINDOW_WRITE with a block over 31, get NAK 0x02 and change nothing. Bins are read modulo 512 from the first bin, and the response echoes the first bin as sent. WINDOW_WRITE while RUN is set or BIST is running, SPECTRUM_READ while BIST is running, and BIST_START while RUN is set or BIST is running get NAK 0x04.

Window table
------------

The window half-table holds w[0] to w[255], unsigned with 1.0 = 65536, and w[511 - n] = w[n]. WINDOW_WRITE block k writes w[8k] to w[8k + 7]. The fill count is set to 8 after a write of block 0, grows by 8 after a write of the block at the fill count, and is left alone by any other write. WINDOW_VALID is set while the fill count is 256, so a write of block 0 clears it. A reset or the end of BIST clears the fill count and WINDOW_VALID. The contents are not cleared.

Spectrum reads
--------------

A spectrum read of band b first waits until no power pass of band b is in progress, so it waits at most one pass (512 cycles). From then until its last bin has been read, band b is frozen: its frames are still computed and counted as frozen frames, but they are not added to the accumulator and do not count toward the fit. A frame whose power pass starts while its band is frozen is frozen as a whole. The host therefore reads one consistent integration, which may be incomplete. The port of the accumulator that the reader uses is shared, in priority order, by the power pass, the fitter and the host, cycle by cycle, so a fitter read and a host read of one band can meet and the fitter goes first. The host's data are the same either way, because the fitter does not write the accumulator.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0 and are ignored on write. RW registers keep their value across adc_rst_n, host_rst_n and BIST (except as stated) and return to the reset value on rst_n.

=======  ==============  ====  ==================================================================  ==========
Address  Name            Type  Fields                                                              Reset
=======  ==============  ====  ==================================================================  ==========
0x00     ID              RO    [31:4] 0x4B53500, [3:0] number of bands                             0x4B53500N
0x01     CONTROL         RW    [0] RUN, [1] GATES_OPEN (every clock gate held open)                0
0x02     STATUS          RO    [0] WINDOW_VALID, [1] MARKER_LOST, [2] BIST_BUSY, [3] BIST_DONE,    0x82
                               [4] BIST_PASS, [5] RUNNING, [6] ADC_IN_RESET, [7] DATAPATH_IDLE,
                               [16:8] window fill count
0x03     HOP             RW    [8:0] samples between frame requests of a band, 0 means 512         128
0x04     FIT_FRAMES      RW    [15:0] frames K per integration. 0 disables the fitter, and the     16
                               integration then never completes, so every frame adds to it.
0x05     POWER_SHIFT     RW    [5:0] right shift of the frame power before accumulation            16
0x06     FIT_CONFIG      RW    [4:0] window half width, [10:8] moment passes (0 disables)          0x308
0x07     REV_CONFIG      RW    [2:0] log2 of revolutions per timing window, [15:8] tolerance       0x0404
                               in samples
0x08     LOOP_GAINS      RW    [4:0] proportional shift, [12:8] integral shift, [16] trim loop on  0x0804
0x09     REV_PERIOD      RO    [23:0] revolution period in samples, 8 fraction bits, last clean    0
                               window
0x0A     FRAME_CYCLES    WC    [15:0] longest frame in core cycles, [31:16] frames completed       0
0x0B     LINK_ERRORS     WC    [7:0] CRC errors, [15:8] framing errors, [23:16] NAKs sent          0
0x0C     BIST_RESULT     RO    [N_MEM-1:0] pass bit per memory of the last BIST run                0
0x10+i   BIST_FAIL_i     RO    [9] memory i failed, [8:0] its first failing address                0
0x20+    band b block    ..    at 0x20 + 0x10 b, below
=======  ==============  ====  ==================================================================  ==========

WC registers are read-only and are cleared by any REG_WRITE to their address. An event in the cycle of the clearing write is counted after the clear. The counts in LINK_ERRORS, FRAMES, OVERRUNS, FRAME_CYCLES and FRAME_END stop at their maximum, and the fits-done count of FIT_STATUS wraps from 255 to 0. RUNNING is RUN and WINDOW_VALID, with the ADC domain out of reset and BIST idle. ADC_IN_RESET shows the ADC domain's reset at all times. It is set within three core_clk cycles after adc_rst_n falls and cleared within two adc_clk cycles and three core_clk cycles after it rises, and 0x82 is the reset value of STATUS with the ADC out of reset. DATAPATH_IDLE is 1 when no frame is requested, loading, transforming, accumulating or being fitted.

Memory indices for BIST are: 0 to 3 the FFT banks, 4 the FIR line, 5 the window table, 6 to 5 + N_BANDS the accumulators, then the (N_BANDS + 1) / 2 histories (one at two bands). N_MEM is therefore 6 + N_BANDS + (N_BANDS + 1) / 2, which is nine at two bands.

The band block of band b (offsets from 0x20 + 0x10 b):

======  ===============  ====  ========================================================================  =====
Offset  Name             Type  Fields                                                                    Reset
======  ===============  ====  ========================================================================  =====
0x0     HARMONIC         RW    [7:0] harmonic number h of the band                                       b+1
0x1     CENTRE_LOW       RW    [8:0] first window centre of the lower sideband, in bins                  480
0x2     CENTRE_HIGH      RW    [8:0] first window centre of the upper sideband, in bins                  32
0x3     BASE_INC         RO    [31:0] NCO base increment from the revolution timer                       0
0x4     TRIM             RO    [31:0] NCO trim from the loop filter, two's complement                    0
0x5     TUNE             RO    [15:0] fractional tune, 16 fraction bits, [16] valid                      0
0x6     CENTROIDS        RO    [15:0] lower, [31:16] upper sideband centroid, bins with 7 fraction bits  0
0x7     FIT_STATUS       RO    [0] last fit good, [1] last window had no power, [15:8] fits done         0
0x8     FRAMES           RO    [15:0] frames in the current integration, [31:16] frozen frames           0
0x9     OVERRUNS         WC    [15:0] frame requests that found the previous one still waiting           0
0xA     FRAME_END        RO    [15:0] history samples written to the band since its restart, taken at    0
                               the load start of the last accumulated frame
======  ===============  ====  ========================================================================  =====

Every RW register can be written while RUN is set. A new value applies as follows:

- CONTROL acts at once.
- HOP applies to the band's next request, which is raised once HOP samples have been written since its previous request, at once if that many already have.
- FIT_FRAMES is compared with the frame count at the end of every power pass, so a new K applies to the next frame that ends, and an integration that already holds K or more frames completes with it.
- POWER_SHIFT applies from the next power pass.
- FIT_CONFIG and CENTRE_LOW apply from the next fit. A fit request that finds the passes at 0 waits, with DATAPATH_IDLE low, until they are set or a gap comes.
- CENTRE_HIGH is taken when a fit turns to the upper sideband, so the moment is free for a fit under way.
- LOOP_GAINS is taken, with REV_PERIOD, when a fit starts its tune product, so the moment is free for a fit under way.
- A new window length or tolerance (REV_CONFIG) applies from the next timing window.
- HARMONIC is taken, for every band, when the base increments of a clean window start to be formed, so it applies from the next clean window.

Gaps
----

A gap restarts the band histories, the FIR line, the integrations, the fit counts and the revolution timer. The following are gaps: adc_rst_n asserted (for as long as it is low), RUNNING low (so every rising edge of RUNNING starts from empty state), and BIST running. After a gap a band raises no frame request until 512 history samples have been written since, which also covers the 32 samples of the FIR line. A gap sets FRAMES, FRAME_END, the fits-done count and TRIM to 0, and keeps REV_PERIOD, BASE_INC, TUNE, CENTROIDS, the FIT_STATUS bits, OVERRUNS and FRAME_CYCLES. A gap that begins while a band's power pass is under way lets that pass finish over all 512 bins, so the accumulator holds that frame whole. The frame counts toward no integration, so FRAMES and FRAME_END stay 0 and no fit is requested. DATAPATH_IDLE stays 0, and BIST waits, until the pass has ended.

BIST
----

BIST_START runs March C- on every memory through the macros' own BIST ports, in three groups one after the other: the FFT banks; the FIR line, window table and accumulators; the histories. The two-port accumulators are written through port B and read through port A. The run takes about 13,000 core cycles. STATUS shows BIST_BUSY while it runs, then BIST_DONE and BIST_PASS, and BIST_RESULT and BIST_FAIL_i give the pass bit and first failing address of each memory. The memories hold March residue afterwards, so the end of BIST clears RUN, WINDOW_VALID and the fill count, at the same edge as it sets BIST_DONE and BIST_PASS.

ADC start
---------

The first sample that the chip takes after adc_rst_n rises is fixed, so a test can align its stimulus with the chip. When adc_rst_n rises between two rising edges of adc_clk, the first of those edges after the rise is edge 0. The sample on adc_data at edge 2 is the first that enters the chip, and every later edge gives the next sample. If RUNNING is otherwise met, that first sample is also the first sample after the gap for the band front ends and the revolution timer.

The marker passes two synchronizer flops while the data passes one register, so the marker bit that goes with the sample of edge k is the level of rev_marker at edge k - 1. The first sample (edge 2) carries a marker bit of 0.
