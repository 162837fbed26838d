import pathlib

import numpy as np
import pytest

import kenema_model as km
import make_vectors as mv

HARMONICS = [1, 2, 3]
VECTORS = pathlib.Path(__file__).resolve().parents[2] / "tb" / "vectors"


@pytest.fixture(scope="module")
def sideband_model():
    count = mv.stream_length(600)
    stream = mv.words(mv.sideband_samples(count, HARMONICS), mv.marker_levels(count))
    return km.StreamModel(stream, HARMONICS)


@pytest.fixture(scope="module")
def tone_model():
    count = mv.stream_length(530)
    stream = mv.words(mv.tone_samples(count), mv.marker_levels(count))
    return km.StreamModel(stream, HARMONICS)


def test_revolution_period_and_base_increment(sideband_model):
    assert sideband_model.rev_period == round(mv.MEAN_PERIOD * 256)
    for harmonic, base in zip(HARMONICS, sideband_model.base_increments()):
        assert abs(base / 2**32 - harmonic / mv.MEAN_PERIOD) < 1e-7


@pytest.mark.parametrize("frame_end", [512, 600])
def test_sideband_tune(sideband_model, frame_end):
    window = km.hann_half_table()
    for band in range(len(HARMONICS)):
        spectrum, _ = sideband_model.frame(band, frame_end, window, 0)
        result = km.fit(spectrum, rev_period=sideband_model.rev_period)
        assert result["good"]
        assert abs(result["tune"] / 65536 - mv.SIDEBAND_TUNE) <= mv.TUNE_TOLERANCE
        offset_bins = mv.SIDEBAND_TUNE * 65536 / mv.MEAN_PERIOD
        assert abs(result["high"] / 128 - offset_bins) < 0.05
        assert abs(result["low"] / 128 - (512 - offset_bins)) < 0.05


def test_full_scale_tone_without_overflow(tone_model):
    window = km.hann_half_table()
    expected_bins = {0: 238, 1: 20, 2: 314}
    for band, expected in expected_bins.items():
        for frame_end in (512, 530):
            history_i, history_q = tone_model.histories[band]
            v_re, v_im = km.window_points(history_i, history_q, frame_end, window)
            saturations = {}
            x_re, x_im, exponent = km.fft_bfp(v_re, v_im, saturations)
            assert sum(saturations.values()) == 0
            spectrum = km.frame_power(x_re, x_im, exponent, 12)
            assert spectrum.argmax() == expected
            assert spectrum.max() < 2**32 - 1


def test_committed_vectors_match_generator(tmp_path, monkeypatch):
    monkeypatch.setattr("sys.argv", ["make_vectors.py", "--out", str(tmp_path)])
    mv.main()
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in VECTORS.iterdir())
    for name in generated:
        assert (tmp_path / name).read_bytes() == (VECTORS / name).read_bytes(), name


def test_stream_words_hold_marker_and_sample():
    count = 1000
    stream = mv.words(mv.full_scale_noise(count), mv.marker_levels(count))
    assert np.all(stream < 2**15)
    assert list(np.nonzero(np.diff((stream >> 14) & 1) == 1)[0] + 1) == [100, 399, 701]
    samples = stream & 0x3FFF
    assert samples.min() < 256 and samples.max() > 16128
