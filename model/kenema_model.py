import numpy as np

FFT_POINTS = 512
HISTORY_FILL = 512
CIC_RATIO = 32
FIR_RATIO = 4
FIR_TAPS = 32
SAMPLES_PER_OUTPUT = CIC_RATIO * FIR_RATIO
NEAR_FULL_SCALE = 8192
TIMEOUT_NO_ESTIMATE = 65535

FIR_HALF = [-52, -36, 9, 96, 202, 244, 117, -229, -699, -1027, -864, 60, 1754, 3887, 5866, 7058]
FIR_COEFFICIENTS = FIR_HALF + FIR_HALF[::-1]


# ROUNDING HELPERS

def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def sat16(value):
    return np.clip(value, -32768, 32767)


def sat32u(value):
    return np.clip(value, 0, 2**32 - 1)


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFFFFFF
    return np.where(values >= 2**31, values - 2**32, values)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


# TABLES

SINE_TABLE = np.array([round_half_away(32767 * np.sin(np.pi / 2 * i / 256)) for i in range(257)], dtype=np.int64)
COSINE_TABLE = np.array([round_half_away(32767 * np.cos(2 * np.pi * k / 512)) for k in range(129)], dtype=np.int64)


def design_fir(taps=FIR_TAPS, cutoff=0.11, total=32768):
    n = np.arange(taps)
    centre = (taps - 1) / 2
    hamming = 0.54 - 0.46 * np.cos(2 * np.pi * n / (taps - 1))
    ideal = 2 * cutoff * np.sinc(2 * cutoff * (n - centre))
    shaped = ideal * hamming
    return [round_half_away(v) for v in shaped * total / shaped.sum()]


def hann_half_table():
    n = np.arange(256)
    w = np.sin(np.pi * (n + 0.5) / FFT_POINTS) ** 2
    return [min(65535, round_half_away(65536 * v)) for v in w]


def twiddle(m):
    m = np.asarray(m, dtype=np.int64)
    low = m < 128
    real = np.where(low, COSINE_TABLE[np.where(low, m, 0)], -COSINE_TABLE[np.where(low, 0, 256 - m)])
    imag = np.where(low, -COSINE_TABLE[np.where(low, 128 - m, 0)], -COSINE_TABLE[np.where(low, 0, m - 128)])
    return real, imag


def bitrev9(k):
    return int(f"{k:09b}"[::-1], 2)


# NCO

def quarter_wave(v):
    v = np.asarray(v, dtype=np.int64)
    index = v >> 6
    fraction = v & 63
    return SINE_TABLE[index] + (((SINE_TABLE[index + 1] - SINE_TABLE[index]) * fraction) >> 6)


def nco_sine_cosine(phase):
    phase = np.asarray(phase, dtype=np.int64)
    quadrant = (phase >> 30) & 3
    u = (phase >> 16) & 0x3FFF
    direct = quarter_wave(u)
    mirrored = quarter_wave(u ^ 0x3FFF)
    sine = np.choose(quadrant, [direct, mirrored, -direct, -mirrored])
    cosine = np.choose(quadrant, [mirrored, -direct, -mirrored, direct])
    return sine, cosine


# REVOLUTION TIMER

class RevolutionTimer:

    def __init__(self, log2_revolutions=4, tolerance=4):
        self.log2_revolutions = log2_revolutions
        self.tolerance = tolerance
        self.rev_period = 0
        self.previous_marker = 0
        self.restart()

    def restart(self):
        self.marker_lost = True
        self.window_start = None
        self.last_edge = None
        self.reference = None
        self.intervals = 0
        self.quiet = 0

    def _begin_window(self, sample, reference):
        self.window_start = sample
        self.last_edge = sample
        self.intervals = 0
        self.reference = reference

    def step(self, sample, marker):
        edge = marker == 1 and self.previous_marker == 0
        self.previous_marker = marker
        self.quiet += 1
        limit = TIMEOUT_NO_ESTIMATE if self.reference is None else self.reference + self.tolerance
        if not edge:
            if self.quiet > limit:
                self.restart()
            return None
        self.quiet = 0

        # FIRST EDGE AFTER A RESTART
        if self.window_start is None:
            self._begin_window(sample, None)
            return None

        # INTERVAL CHECK
        interval = sample - self.last_edge
        self.last_edge = sample
        if self.reference is None:
            self.reference = interval
        elif abs(interval - self.reference) > self.tolerance:
            self.marker_lost = True
            self._begin_window(sample, None)
            return None
        self.intervals += 1
        if self.intervals < (1 << self.log2_revolutions):
            return None

        # CLEAN WINDOW
        length = sample - self.window_start
        self.rev_period = (length << 8) >> self.log2_revolutions
        self.marker_lost = False
        self._begin_window(sample, (self.rev_period + 128) >> 8)
        return self.rev_period


def base_increment(harmonic, rev_period):
    if rev_period == 0:
        return 0
    return (harmonic * ((1 << 40) // rev_period)) % (1 << 32)


def marker_timing(markers, log2_revolutions=4, tolerance=4):
    timer = RevolutionTimer(log2_revolutions, tolerance)
    edges = []
    clean = []
    previous = 0
    for sample, marker in enumerate(markers):
        marker = int(marker)
        if marker and not previous:
            edges.append(sample)
        previous = marker
        period = timer.step(sample, marker)
        if period is not None:
            clean.append((sample, period))
    return edges, clean


def increment_per_sample(count, edges, clean, harmonic, base_inc_start=0, trim=0):
    # The load on an edge sample takes the base increment from before that sample, so a clean
    # window that ends on this edge is used from the next edge on.
    increments = np.zeros(count, dtype=np.int64)
    base = base_inc_start
    updates = iter(clean)
    pending = next(updates, None)
    loads = [0] + [edge for edge in edges if edge > 0]
    for position, load in enumerate(loads):
        while pending is not None and pending[0] < load:
            base = base_increment(harmonic, pending[1])
            pending = next(updates, None)
        end = loads[position + 1] if position + 1 < len(loads) else count
        increments[load:end] = (base + trim) & 0xFFFFFFFF
    return increments


# BAND FRONT END

def nco_phase(increments):
    advanced = np.cumsum(np.asarray(increments, dtype=np.int64)) & 0xFFFFFFFF
    return np.concatenate(([0], advanced[:-1]))


def mix(samples, phase):
    x = np.asarray(samples, dtype=np.int64)
    sine, cosine = nco_sine_cosine(phase)
    in_phase = (x * cosine + 4096) >> 13
    quadrature = (-(x * sine) + 4096) >> 13
    return in_phase, quadrature


def cic(values):
    # Integrators in direct form: each one adds the new value of the one before within the same
    # sample, so the output taken on the 32nd sample already includes that sample.
    stage = np.asarray(values, dtype=np.int64)
    for _ in range(3):
        stage = np.cumsum(stage) & 0xFFFFFFFF
    combed = stage[CIC_RATIO - 1::CIC_RATIO]
    for _ in range(3):
        combed = (combed - np.concatenate(([0], combed[:-1]))) & 0xFFFFFFFF
    combed = wrap32(combed)
    return sat16((combed + 32768) >> 16)


def fir(values, coefficients=FIR_COEFFICIENTS):
    x = np.asarray(values, dtype=np.int64)
    taps = np.asarray(coefficients, dtype=np.int64)
    outputs = []
    for c in range(FIR_TAPS, len(x) + 1, FIR_RATIO):
        recent = x[c - FIR_TAPS:c][::-1]
        outputs.append(int(sat16((int(np.dot(taps, recent)) + 16384) >> 15)))
    return np.array(outputs, dtype=np.int64)


def band_history(samples, increments):
    phase = nco_phase(increments)
    in_phase, quadrature = mix(samples, phase)
    return fir(cic(in_phase)), fir(cic(quadrature))


def history_sample_time(count):
    # ADC sample index (from 0) on which history sample number count (from 1) is produced
    return SAMPLES_PER_OUTPUT * (count - 1) + CIC_RATIO * FIR_TAPS - 1


def history_count_at(samples_taken):
    if samples_taken < CIC_RATIO * FIR_TAPS:
        return 0
    return (samples_taken - CIC_RATIO * FIR_TAPS) // SAMPLES_PER_OUTPUT + 1


# FRAME

def window_points(history_i, history_q, frame_end, window_half):
    start = frame_end - FFT_POINTS
    s_i = np.asarray(history_i[start:frame_end], dtype=np.int64)
    s_q = np.asarray(history_q[start:frame_end], dtype=np.int64)
    half = np.asarray(window_half, dtype=np.int64)
    w = np.concatenate((half, half[::-1]))
    return (s_i * w + 32768) >> 16, (s_q * w + 32768) >> 16


def near_full_scale(real, imag):
    return bool(np.any(np.abs(real) >= NEAR_FULL_SCALE) or np.any(np.abs(imag) >= NEAR_FULL_SCALE))


def fft_bfp(real, imag, saturations=None):
    x_re = np.array(real, dtype=np.int64)
    x_im = np.array(imag, dtype=np.int64)
    exponent = 0
    scale = near_full_scale(x_re, x_im)
    for t in range(9):
        span = 256 >> t
        i = np.array([base + offset for base in range(0, FFT_POINTS, 2 * span) for offset in range(span)])
        j = i + span
        m = (i % span) << t
        s = 1 if scale else 0

        # BUTTERFLY
        sum_re = x_re[i] + x_re[j]
        sum_im = x_im[i] + x_im[j]
        diff_re = x_re[i] - x_re[j]
        diff_im = x_im[i] - x_im[j]
        w_re, w_im = twiddle(m)
        product_re = diff_re * w_re - diff_im * w_im
        product_im = diff_re * w_im + diff_im * w_re
        outputs = [(sum_re + s) >> s, (sum_im + s) >> s,
                   (product_re + (1 << (14 + s))) >> (15 + s), (product_im + (1 << (14 + s))) >> (15 + s)]
        if saturations is not None:
            saturations[t] = saturations.get(t, 0) + sum(int(np.sum(sat16(v) != v)) for v in outputs)
        x_re[i], x_im[i], x_re[j], x_im[j] = (sat16(v) for v in outputs)

        exponent += s
        scale = near_full_scale(x_re, x_im)
    return x_re, x_im, exponent


BIT_REVERSED = np.array([bitrev9(k) for k in range(FFT_POINTS)])


def frame_power(real, imag, exponent, power_shift):
    re = np.asarray(real, dtype=object)[BIT_REVERSED]
    im = np.asarray(imag, dtype=object)[BIT_REVERSED]
    power = re * re + im * im
    values = [min((int(p) << (2 * exponent)) >> power_shift, 2**32 - 1) for p in power]
    return np.array(values, dtype=np.int64)


def frame(history_i, history_q, frame_end, window_half, power_shift):
    v_re, v_im = window_points(history_i, history_q, frame_end, window_half)
    x_re, x_im, exponent = fft_bfp(v_re, v_im)
    return frame_power(x_re, x_im, exponent, power_shift), exponent


class Accumulator:

    def __init__(self, frames_per_integration=16):
        self.frames_per_integration = frames_per_integration
        self.bins = np.zeros(FFT_POINTS, dtype=np.int64)
        self.frames = 0

    def restart(self):
        self.frames = 0

    def add(self, values, frozen=False):
        if frozen:
            return False
        if self.frames == 0:
            self.bins = np.array(values, dtype=np.int64)
        else:
            self.bins = sat32u(self.bins + values)
        self.frames += 1
        if self.frames >= max(1, self.frames_per_integration):
            self.frames = 0
            return True
        return False


# FITTER

def sideband_centroid(spectrum, centre, half_width, passes):
    centroid = None
    for _ in range(passes):
        sum_power = 0
        sum_moment = 0
        for d in range(-half_width, half_width + 1):
            power = int(spectrum[(centre + d) % FFT_POINTS])
            sum_power += power
            sum_moment += d * power
        if sum_power == 0:
            return None
        offset = trunc_div(sum_moment * 128, sum_power)
        centroid = (centre * 128 + offset) % 65536
        centre = ((centroid + 64) >> 7) % FFT_POINTS
    return centroid


def fit(spectrum, centre_low=480, centre_high=32, half_width=8, passes=3, rev_period=0):
    if passes == 0:
        return None
    low = sideband_centroid(spectrum, centre_low, half_width, passes)
    high = sideband_centroid(spectrum, centre_high, half_width, passes)
    if low is None or high is None:
        return {"good": False, "no_power": True}
    delta = (high - low) % 65536
    return {
        "good": True,
        "no_power": False,
        "low": low,
        "high": high,
        "tune": ((delta * rev_period) >> 16) % 65536,
        "tune_valid": rev_period != 0,
        "offset": signed((low + (delta >> 1)) % 65536, 16),
    }


class TrimLoop:

    def __init__(self, proportional_shift=4, integral_shift=8):
        self.proportional_shift = proportional_shift
        self.integral_shift = integral_shift
        self.integral = 0
        self.trim = 0

    def restart(self):
        self.integral = 0
        self.trim = 0

    def update(self, offset):
        error = signed(offset * 512, 32)
        self.integral = signed(self.integral + (error >> self.integral_shift), 32)
        self.trim = signed(self.integral + (error >> self.proportional_shift), 32)
        return self.trim & 0xFFFFFFFF


def fit_registers(result, previous_tune=0, previous_centroids=0):
    if result is None or not result["good"]:
        return previous_tune, previous_centroids, 0b10
    tune = result["tune"] | (int(result["tune_valid"]) << 16)
    return tune, result["low"] | (result["high"] << 16), 0b01


# WHOLE STREAM

class StreamModel:

    def __init__(self, words, harmonics, log2_revolutions=4, tolerance=4, base_inc_start=None):
        words = np.asarray(words, dtype=np.int64)
        samples = words & 0x3FFF
        self.samples = np.where(samples >= 8192, samples - 16384, samples)
        self.markers = (words >> 14) & 1
        self.harmonics = list(harmonics)
        self.edges, self.clean = marker_timing(self.markers, log2_revolutions, tolerance)
        self.rev_period = self.clean[-1][1] if self.clean else 0
        self.histories = []
        for band, harmonic in enumerate(self.harmonics):
            start = 0 if base_inc_start is None else base_inc_start[band]
            increments = increment_per_sample(len(self.samples), self.edges, self.clean, harmonic, start)
            self.histories.append(band_history(self.samples, increments))

    def base_increments(self):
        return [base_increment(h, self.rev_period) for h in self.harmonics]

    def history_count(self):
        return len(self.histories[0][0])

    def frame(self, band, frame_end, window_half, power_shift):
        history_i, history_q = self.histories[band]
        return frame(history_i, history_q, frame_end, window_half, power_shift)
