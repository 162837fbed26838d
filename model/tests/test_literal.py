import numpy as np

import kenema_model as km


# SAMPLE BY SAMPLE FRONT END

def wrap(value):
    return km.signed(value, 32)


def table_lookup(v):
    index = v >> 6
    table = km.SINE_TABLE
    return int(table[index]) + (((int(table[index + 1]) - int(table[index])) * (v & 63)) >> 6)


def sine_cosine(phase):
    quadrant = phase >> 30
    u = (phase >> 16) & 0x3FFF
    direct = table_lookup(u)
    mirrored = table_lookup(~u & 0x3FFF)
    sine = [direct, mirrored, -direct, -mirrored][quadrant]
    cosine = [mirrored, -direct, -mirrored, direct][quadrant]
    return sine, cosine


def literal_band(samples, markers, base_for_sample):
    phase = 0
    increment = 0
    integrators = [[0, 0, 0], [0, 0, 0]]
    combs = [[0, 0, 0], [0, 0, 0]]
    line = []
    history = []
    previous_marker = 0
    for n, (x, marker) in enumerate(zip(samples, markers)):
        if n == 0 or (marker and not previous_marker):
            increment = base_for_sample(n)
        previous_marker = marker

        # MIXER
        sine, cosine = sine_cosine(phase)
        mixed = [(x * cosine + 4096) >> 13, (-(x * sine) + 4096) >> 13]
        phase = (phase + increment) & 0xFFFFFFFF

        # CIC
        for lane in range(2):
            stage = integrators[lane]
            stage[0] = wrap(stage[0] + mixed[lane])
            stage[1] = wrap(stage[1] + stage[0])
            stage[2] = wrap(stage[2] + stage[1])
        if (n + 1) % 32:
            continue
        output = []
        for lane in range(2):
            value = integrators[lane][2]
            for order in range(3):
                value, combs[lane][order] = wrap(value - combs[lane][order]), value
            output.append(max(-32768, min(32767, (value + 32768) >> 16)))
        line.append(output)

        # FIR
        c = len(line)
        if c % 4 == 0 and c >= 32:
            sums = [sum(km.FIR_COEFFICIENTS[k] * line[c - 1 - k][lane] for k in range(32)) for lane in range(2)]
            history.append([max(-32768, min(32767, (s + 16384) >> 15)) for s in sums])
    return history


def test_vectorized_front_end_equals_sample_by_sample():
    generator = np.random.default_rng(7)
    count = 32 * 4 * 40
    samples = generator.integers(-8192, 8192, count)
    markers = np.zeros(count, dtype=np.int64)
    edges = list(range(37, count, 211))
    for edge in edges:
        markers[edge:edge + 2] = 1
    clean = [(edges[3], 211 * 256 + 40)]
    harmonic = 5

    def base_for_sample(n):
        return km.base_increment(harmonic, clean[0][1]) if n > clean[0][0] else 0x01234567

    increments = km.increment_per_sample(count, edges, clean, harmonic, base_inc_start=0x01234567)
    history_i, history_q = km.band_history(samples, increments)
    expected = literal_band([int(x) for x in samples], [int(m) for m in markers], base_for_sample)
    assert len(expected) == len(history_i) == 33
    assert [[int(i), int(q)] for i, q in zip(history_i, history_q)] == expected
