import numpy as np
import pytest

import kenema_model as km
import packets


# TABLES AND NCO

def test_fir_coefficients_match_design():
    assert km.design_fir() == km.FIR_COEFFICIENTS
    assert km.FIR_COEFFICIENTS == km.FIR_COEFFICIENTS[::-1]


def test_window_is_symmetric_hann():
    half = np.array(km.hann_half_table())
    assert half.max() <= 65535
    n = np.arange(512)
    full = np.concatenate((half, half[::-1]))
    assert np.abs(full - 65536 * np.sin(np.pi * (n + 0.5) / 512) ** 2).max() <= 1


def test_nco_matches_sine_within_phase_truncation():
    phase = np.arange(0, 2**32, 2**32 // 4099, dtype=np.int64)
    sine, cosine = km.nco_sine_cosine(phase)
    angle = 2 * np.pi * phase / 2**32

    # The table sees only phase[31:16] and ~u stands for one step short of the mirror, so up to two
    # phase steps of 2 pi / 65536 (3.1 LSB each) come on top of about 1 LSB of table error.
    assert np.abs(sine - 32767 * np.sin(angle)).max() <= 7.5
    assert np.abs(cosine - 32767 * np.cos(angle)).max() <= 7.5


@pytest.mark.parametrize("cycles", [1, 1001, 12345, 30001])
def test_nco_spurs_below_80_dbc(cycles):
    count = 65536
    phase = (np.arange(count, dtype=np.int64) * ((cycles << 32) // count)) & 0xFFFFFFFF
    sine, cosine = km.nco_sine_cosine(phase)
    spectrum = np.abs(np.fft.fft(cosine - 1j * sine)) ** 2
    carrier = spectrum.argmax()
    assert carrier == (count - cycles) % count
    spur = np.delete(spectrum, carrier).max()
    assert 10 * np.log10(spur / spectrum[carrier]) < -80


# MIXER, CIC, FIR

@pytest.mark.parametrize("level", [1000, -1000, 8191, -8192])
def test_front_end_dc_gain_is_half(level):
    samples = np.full(32 * 8, level)
    in_phase, quadrature = km.mix(samples, np.zeros(len(samples), dtype=np.int64))
    assert np.all(quadrature == 0)
    expected_mix = (level * 32766 + 4096) >> 13
    assert np.all(in_phase == expected_mix)
    output = km.cic(in_phase)
    assert np.all(output[3:] == (expected_mix * 32768 + 32768) >> 16)
    assert abs(output[-1] - level * 2) <= 1


def test_cic_impulse_response_is_three_boxcars():
    boxcar = np.ones(32, dtype=np.int64)
    response = np.convolve(np.convolve(boxcar, boxcar), boxcar)
    for position in (0, 5, 31):
        impulse = np.zeros(32 * 5, dtype=np.int64)
        impulse[position] = 65536
        output = km.cic(impulse)
        taps = [32 * k + 31 - position for k in range(len(output))]
        expected = [response[t] if t < len(response) else 0 for t in taps]
        assert list(output) == expected


def test_fir_dc_gain_and_impulse():
    taps = km.FIR_COEFFICIENTS
    level = 12000
    output = km.fir(np.full(64, level))
    assert np.all(output == (level * sum(taps) + 16384) >> 15)
    assert sum(taps) == 32772

    impulse = np.zeros(96, dtype=np.int64)
    impulse[40] = 32768
    output = km.fir(impulse)
    inputs = range(32, 97, 4)
    expected = [taps[c - 41] if 0 <= c - 41 < 32 else 0 for c in inputs]
    assert list(output) == expected


def test_history_timing():
    assert km.history_sample_time(1) == 1023
    assert km.history_sample_time(512) == 66431
    assert km.history_count_at(66432) == 512
    assert km.history_count_at(66431) == 511


# FFT

def fft_reference(real, imag):
    x_re, x_im, exponent = km.fft_bfp(real, imag)
    bins = (x_re[km.BIT_REVERSED] + 1j * x_im[km.BIT_REVERSED]) * 2.0**exponent
    return bins, exponent


@pytest.mark.parametrize("amplitude", [30, 300, 3000, 8191, 16383])
def test_fft_against_numpy(amplitude):
    generator = np.random.default_rng(amplitude)
    real = generator.integers(-amplitude, amplitude + 1, 512)
    imag = generator.integers(-amplitude, amplitude + 1, 512)
    saturations = {}
    km.fft_bfp(real, imag, saturations)
    assert sum(saturations.values()) == 0
    bins, exponent = fft_reference(real, imag)
    reference = np.fft.fft(real + 1j * imag)
    error = np.sqrt(np.mean(np.abs(bins - reference) ** 2))

    # Rounding of at most half an LSB per part and stage, grown by 2^(8-t) in energy through the
    # later stages, gives at most 16 LSB rms at the final scale. The twiddles are C / 32768 with
    # C rounded from 32767 cos, which adds under 5e-4 of the signal over nine stages.
    assert error <= 16 * 2**exponent + 5e-4 * np.sqrt(np.mean(np.abs(reference) ** 2))


def test_fft_tone_lands_in_its_bin():
    n = np.arange(512)
    real = np.round(16000 * np.cos(2 * np.pi * 37 * n / 512)).astype(np.int64)
    imag = np.round(16000 * np.sin(2 * np.pi * 37 * n / 512)).astype(np.int64)
    bins, exponent = fft_reference(real, imag)
    assert exponent == 9
    assert np.abs(bins).argmax() == 37
    assert abs(abs(bins[37]) - 16000 * 512) < 2e-3 * 16000 * 512


def test_fft_no_scaling_for_impulse():
    real = np.zeros(512, dtype=np.int64)
    real[0] = 100
    bins, exponent = fft_reference(real, np.zeros(512, dtype=np.int64))
    assert exponent == 0
    assert np.abs(bins - 100).max() <= 2


def test_butterfly_operands_in_different_banks():
    bank = [bin(i).count("1") & 1 for i in range(512)]
    for t in range(9):
        span = 256 >> t
        for i in range(512):
            if not i & span:
                assert bank[i] != bank[i + span]


def test_twiddles_match_exponential():
    m = np.arange(256)
    real, imag = km.twiddle(m)
    exact = 32767 * np.exp(-2j * np.pi * m / 512)
    assert np.abs(real - exact.real).max() <= 0.5
    assert np.abs(imag - exact.imag).max() <= 0.5


# POWER AND ACCUMULATION

def test_power_shift_and_saturation():
    real = np.zeros(512, dtype=np.int64)
    imag = np.zeros(512, dtype=np.int64)
    real[km.bitrev9(3)] = 30000
    imag[km.bitrev9(3)] = -20000
    real[km.bitrev9(4)] = 100
    values = km.frame_power(real, imag, 9, 16)
    assert values[3] == 2**32 - 1
    assert values[4] == (100 * 100 << 18) >> 16
    assert km.frame_power(real, imag, 0, 0)[3] == 30000**2 + 20000**2


def test_accumulator_first_frame_writes_then_saturating_add():
    accumulator = km.Accumulator(frames_per_integration=3)
    accumulator.bins[:] = 77
    first = np.full(512, 2**31, dtype=np.int64)
    assert not accumulator.add(first)
    assert np.all(accumulator.bins == 2**31)
    assert not accumulator.add(np.full(512, 2**31 - 1, dtype=np.int64), frozen=True)
    assert not accumulator.add(np.full(512, 2**31 - 1, dtype=np.int64))
    assert np.all(accumulator.bins == 2**32 - 1)
    assert accumulator.add(first)
    assert np.all(accumulator.bins == 2**32 - 1)
    assert not accumulator.add(np.ones(512, dtype=np.int64))
    assert np.all(accumulator.bins == 1)


# FITTER

def synthetic_spectrum(low, high, width=1.5, floor=50, peak=10**7):
    k = np.arange(512)
    spectrum = np.full(512, float(floor))
    for centre in (low, high):
        distance = (k - centre + 256) % 512 - 256
        spectrum += peak * np.exp(-0.5 * (distance / width) ** 2)
    return np.round(spectrum).astype(np.int64)


def test_sideband_fit_of_synthetic_spectrum():
    low, high = 512 - 31.37, 33.02
    spectrum = synthetic_spectrum(low, high)
    rev_period = 312 * 256 + 77
    result = km.fit(spectrum, 480, 32, 8, 3, rev_period)
    assert result["good"]
    assert abs(result["low"] / 128 - low) <= 1 / 128
    assert abs(result["high"] / 128 - high) <= 1 / 128
    spacing = (high - low) % 512
    tune = spacing * (rev_period / 256) / 2 / 65536
    assert abs(result["tune"] / 65536 - tune) <= 2 / 65536
    assert abs(result["offset"] / 128 - ((low + spacing / 2 + 256) % 512 - 256)) <= 1 / 128


def test_fit_with_empty_window_gives_no_result():
    spectrum = np.zeros(512, dtype=np.int64)
    spectrum[100] = 1000
    result = km.fit(spectrum, 480, 32, 8, 3, 76928)
    assert result == {"good": False, "no_power": True}
    assert km.fit_registers(result, 5, 6) == (5, 6, 0b10)
    assert km.fit(spectrum, passes=0) is None


def test_trim_loop_wraps_at_32_bits():
    loop = km.TrimLoop(proportional_shift=0, integral_shift=0)
    for _ in range(300):
        loop.update(32767)
    assert -2**31 <= loop.integral < 2**31
    assert loop.integral == km.signed(300 * 32767 * 512, 32)


# REVOLUTION TIMER

def markers(intervals, first=50, high=2, tail=400):
    edges = [first]
    for interval in intervals:
        edges.append(edges[-1] + interval)
    levels = np.zeros(edges[-1] + tail, dtype=np.int64)
    for edge in edges:
        levels[edge:edge + high] = 1
    return levels, edges


def test_timer_constant_period():
    levels, edges = markers([250] * 40)
    found, clean = km.marker_timing(levels, 4, 4)
    assert found == edges
    assert clean[0] == (edges[16], 250 * 256)
    assert [sample for sample, _ in clean] == [edges[16], edges[32]]
    assert km.base_increment(3, 250 * 256) == (3 * (2**40 // (250 * 256))) % 2**32


def test_timer_fractional_period():
    levels, edges = markers([299, 302] * 10, first=100)
    _, clean = km.marker_timing(levels, 4, 4)
    assert clean[0] == (edges[16], 76928)


def test_timer_glitch_restarts_window():
    intervals = [250] * 5 + [120, 130] + [250] * 20
    levels, edges = markers(intervals)
    _, clean = km.marker_timing(levels, 2, 4)
    # Edges 6 and 8 end mismatched intervals, so the second clean window runs from edge 8 to 12
    assert clean == [(edges[4], 250 * 256), (edges[12], 250 * 256), (edges[16], 250 * 256),
                     (edges[20], 250 * 256), (edges[24], 250 * 256)]


def test_timer_timeout_sets_marker_lost():
    timer = km.RevolutionTimer(2, 4)
    levels, edges = markers([200] * 6, tail=300)
    lost = []
    for sample, level in enumerate(levels):
        timer.step(sample, int(level))
        lost.append(timer.marker_lost)
    assert lost[edges[4] - 1] and not lost[edges[4]]
    assert not lost[edges[6] + 204]
    assert lost[edges[6] + 205]
    assert timer.rev_period == 200 * 256


def test_increment_takes_effect_at_next_edge():
    edges = [10, 20, 30, 40]
    clean = [(20, 256 * 100)]
    increments = km.increment_per_sample(50, edges, clean, 1)
    expected = km.base_increment(1, 256 * 100)
    assert np.all(increments[:30] == 0)
    assert np.all(increments[30:] == expected)


# PACKETS

def test_crc8_known_values():
    assert packets.crc8(b"123456789") == 0xF4
    assert packets.crc8(b"") == 0
    assert packets.crc8(b"\x01") == 0x07


def test_packet_escapes_and_round_trip():
    frame = packets.reg_write(0x7E, 0x7D7E0001)
    assert frame[0] == packets.START
    assert packets.START not in frame[1:]
    assert packets.decode(frame) == [(packets.REG_WRITE, bytes([0x7E, 0x01, 0x00, 0x7E, 0x7D]))]
    assert packets.encode(packets.BIST_START) == bytes([0x7E, 0x05, 0x00, 0x00, packets.crc8(b"\x05\x00\x00")])


def test_decoder_recovers_after_damage():
    decoder = packets.Decoder()
    good = packets.reg_read(0x02)
    corrupted = bytearray(packets.reg_read(0x03))
    corrupted[-1] ^= 0x01
    truncated = packets.spectrum_read(1, 500, 20)[:4]
    bad_escape = bytes([0x7E, 0x02, 0x7D, 0x11])
    found = decoder.feed(b"\x55" + truncated + good + bytes(corrupted) + bad_escape + good)
    assert found == [(packets.REG_READ, b"\x02")] * 2
    assert decoder.crc_errors == 1
    assert decoder.framing_errors == 1


def test_response_parsing():
    payload = bytes([2]) + (500).to_bytes(2, "little") + b"".join(v.to_bytes(4, "little") for v in (1, 2**32 - 1))
    code, body = packets.decode(packets.encode(packets.SPECTRUM_READ | packets.RESPONSE_FLAG, payload))[0]
    assert packets.parse_response(code, body) == {"band": 2, "first_bin": 500, "bins": [1, 2**32 - 1]}
