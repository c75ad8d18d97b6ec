import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))

import gen_vectors as vectors  # noqa: E402
import spc_model as model  # noqa: E402
from model_faults import cancel_unmoved, four_largest  # noqa: E402


def complex_samples(signal):
    rounded = np.stack((np.round(signal.real), np.round(signal.imag)), axis=1)
    return np.clip(rounded, -32768, 32767).astype(np.int64)


def as_complex(points):
    return points[:, 0] + 1j * points[:, 1]


def noise_block(seed, rms=4000):
    rng = np.random.default_rng(seed)
    return complex_samples(rms * (rng.normal(size=512) + 1j * rng.normal(size=512)))


# forward and round trip

@pytest.mark.parametrize("width", [14, 15, 16])
def test_forward_matches_numpy(width):
    block = model.condition_input(noise_block(1), width)
    spectrum = model.by_bin(model.fft(block, False, width))
    reference = np.fft.fft(as_complex(block)) / 512
    error = np.abs(as_complex(spectrum) - reference)
    # nine rounded stages and eight twiddles leave a few LSB
    assert error.max() <= 6


@pytest.mark.parametrize("width", [14, 15, 16])
def test_round_trip(width):
    block = model.condition_input(noise_block(2), width)
    spectrum = model.by_bin(model.fft(block, False, width))
    returned = model.by_bin(model.fft(spectrum, True, width))
    error = returned - block
    # the forward rounding noise is amplified by the unscaled inverse, about 16 LSB rms
    assert np.sqrt(np.mean(error.astype(float) ** 2)) <= 24
    assert np.abs(error).max() <= 400


def test_inverse_matches_numpy():
    rng = np.random.default_rng(3)
    spectrum = rng.integers(-200, 200, size=(512, 2))
    returned = model.by_bin(model.fft(spectrum, True, 16))
    reference = np.fft.ifft(as_complex(spectrum)) * 512
    error = np.abs(as_complex(returned) - reference)
    # twiddle rounding grows through the unscaled stages that follow it
    assert np.sqrt(np.mean(error**2)) <= 6
    assert error.max() <= 24


# interpolation

def test_interpolate_values():
    assert model.interpolate(0, 100, 100, 100) == 64 * 100 + 32
    assert model.interpolate(100, 100, 0, 100) == 64 * 100 - 32
    assert model.interpolate(10, 100, 50, 7) == 64 * 7 + 21
    assert model.interpolate(50, 100, 10, 7) == 64 * 7 - 21
    assert model.interpolate(30, 30, 30, 0) == 0
    assert model.interpolate(10, 0, 20, 0) == 32
    assert model.interpolate(20, 0, 10, 0) == 32768 - 32


@pytest.mark.parametrize("frequency", [100.5, 100.25, 300.8])
def test_interpolate_tone(frequency):
    n = np.arange(512)
    tone = 8000 * np.exp(2j * np.pi * (frequency * n / 512 + 0.1))
    spectrum = model.by_bin(model.fft(complex_samples(tone), False, 16))
    levels = model.magnitude(spectrum)
    peak = int(np.argmax(levels))
    pos = model.interpolate(int(levels[peak - 1]), int(levels[peak]), int(levels[peak + 1]), peak)

    # same estimator on the exact spectrum
    exact = np.fft.fft(tone) / 512
    parts = np.abs(np.stack((exact.real, exact.imag), axis=1))
    ideal = parts.max(axis=1) + parts.min(axis=1) / 2
    side = max(ideal[peak - 1], ideal[peak + 1])
    sign = 1 if ideal[peak + 1] > ideal[peak - 1] else -1
    expected = 64 * peak + sign * min(32, 64 * side / (ideal[peak] + side))
    assert abs(pos - expected) <= 1.5
    assert abs(pos / 64 - frequency) < 0.15


# tracking and cancellation

def test_tracker_follows_drift_and_cancels():
    frames = 40
    n = np.arange(frames * 384)
    frequency = np.interp(n, [4 * 384, 20 * 384], [199.0, 200.0])
    phase = 2 * np.pi * np.cumsum(frequency) / 512
    amplitude = 3277
    rng = np.random.default_rng(4)
    noise = 1000 * (rng.normal(size=n.size) + 1j * rng.normal(size=n.size))
    samples = complex_samples(amplitude * np.exp(1j * phase) + noise)

    canceller = model.SpurCanceller()
    centres = []
    output = []
    for frame in range(frames):
        chunk = samples[frame * 384:(frame + 1) * 384]
        output.append(canceller.run_frame(np.stack((chunk, chunk)))[0])
        slots = [slot for slot in canceller.states[0].slots if slot.active]
        assert len(slots) == (frame > 0)
        if slots:
            centres.append(model.centre(slots[0].pos))
    assert centres[0] == 199 and centres[-1] == 200
    assert canceller.states[0].slots[0].lock

    # residual spur over the last eight frames
    cleaned = as_complex(np.concatenate(output))[-8 * 384:]
    residual = abs(np.mean(cleaned * np.exp(-1j * phase[-8 * 384:]))) / amplitude
    assert 20 * np.log10(residual) < -15


# acquisition behind a strong spur's leakage

def test_candidates_ranked_then_scan_pair():
    levels = [0] * 512
    levels[40] = 300
    levels[41] = 300
    levels[7] = 900
    levels[200] = 500
    levels[201] = 500
    levels[98] = 800
    levels[10] = 60
    order = model.ARRIVAL_ORDER

    # bin 98 is within two bins of a slot at 100, and bin 10 is below the threshold
    kept = model.collect_candidates(levels, [100], 100, order, 20)
    assert kept == [(7, 900), (200, 500), (40, 300), (41, 300)]

    # the scan pair wraps after 256 frames and may repeat a ranked bin
    kept = model.collect_candidates(levels, [100], 100, order, 256 + 100)
    assert kept == [(7, 900), (200, 500), (200, 500), (201, 500)]


def leakage_frames(rule, monkeypatch, frames, weak_bin):
    """Run a spur at bin 100.5 and one of 0.05 of its amplitude at weak_bin; return the frame that acquires the weak one."""
    monkeypatch.setattr(model, "collect_candidates", rule)
    n = np.arange(frames * 384)
    strong = 6000 * np.exp(2j * np.pi * 100.5 * n / 512)
    weak = 300 * np.exp(2j * np.pi * (weak_bin * n / 512 + 0.3))
    rng = np.random.default_rng(7)
    noise = 20 * (rng.normal(size=n.size) + 1j * rng.normal(size=n.size))
    samples = complex_samples(strong + weak + noise)

    canceller = model.SpurCanceller(14)
    canceller.write(model.CTRL, 0x0002)
    canceller.write(model.THRESH_A, 0x0040)
    for frame in range(frames):
        chunk = samples[frame * 384:(frame + 1) * 384]
        canceller.run_frame(np.stack((chunk, chunk)))
        centres = [model.centre(slot.pos) for slot in canceller.states[0].slots if slot.active]
        # never a slot on the leakage
        assert all(model.distance(c, 100) <= 1 or c == weak_bin for c in centres)
        if weak_bin in centres:
            return frame
    return None


def test_leakage_blocks_four_largest(monkeypatch):
    assert leakage_frames(four_largest, monkeypatch, 256, 300) is None


def test_scan_pair_acquires_behind_leakage(monkeypatch):
    assert leakage_frames(model.collect_candidates, monkeypatch, 256, 300) == 150


def case_run(name, rule, monkeypatch):
    """Run a generated case through the model and return the active slot centres of A and B after every frame."""
    monkeypatch.setattr(model, "collect_candidates", rule)
    folder = Path(__file__).resolve().parent / "cases" / name
    words = [int(line, 16) for line in (folder / "input.hex").read_text().split()]
    schedule = {}
    for line in (folder / "settings.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            frame, address, value = line.split()
            schedule.setdefault(int(frame), {})[int(address, 16)] = int(value, 16)

    canceller = model.SpurCanceller(vectors.WIDTH)
    samples = np.array([model.unpack_word(word) for word in words], dtype=np.int64)
    centres = []
    for frame in range(len(words) // 384):
        for address, value in schedule.get(frame, {}).items():
            canceller.write(address, value)
        canceller.run_frame(samples[frame * 384:(frame + 1) * 384].transpose(1, 0, 2))
        centres.append([
            [model.centre(slot.pos) for slot in state.slots if slot.active] for state in canceller.states
        ])
    return centres


def first_frame_near(centres, antenna, bin_):
    for frame, by_antenna in enumerate(centres):
        if any(model.distance(c, bin_) <= 1 for c in by_antenna[antenna]):
            return frame
    return None


def test_leakage_case(monkeypatch):
    centres = case_run("leakage", model.collect_candidates, monkeypatch)
    assert first_frame_near(centres, 0, 12) == 6
    assert first_frame_near(centres, 1, 15) == 7
    assert all(len(by_antenna[0]) <= 2 and len(by_antenna[1]) <= 2 for by_antenna in centres)

    centres = case_run("leakage", four_largest, monkeypatch)
    assert first_frame_near(centres, 0, 12) is None
    assert first_frame_near(centres, 1, 15) is None


# weights that follow their bins across a bin edge

NOTCH_STEADY = 0.2


def drift_windows(frames, frequency, width=14):
    """Run one antenna with cancellation on; yield the spectrum before and after cleaning and the slot's window per frame."""
    n = np.arange(frames * 384)
    phase = 2 * np.pi * np.cumsum(frequency) / 512
    rng = np.random.default_rng(8)
    noise = 3 * (rng.normal(size=n.size) + 1j * rng.normal(size=n.size))
    samples = model.condition_input(complex_samples(3277 * np.exp(1j * (phase + 0.3)) + noise), width)

    state = model.AntennaState(width)
    settings = model.AntennaSettings(1, 1, 0x80, 0, 0x40, 0xFFFFFFFF)
    overlap = np.zeros((model.OVERLAP, 2), dtype=np.int64)
    for frame in range(frames):
        block = np.concatenate((overlap, samples[frame * 384:(frame + 1) * 384]))
        overlap = block[-model.OVERLAP:]
        spectrum = model.by_bin(model.fft(block, False, width))
        cleaned = model.antenna_step(spectrum, state, settings, frame)
        slots = [slot for slot in state.slots if slot.active]
        window = []
        if slots:
            assert len(slots) == 1
            middle = model.centre(slots[0].pos)
            window = [(middle + k) % 512 for k in (-1, 0, 1)]
        yield spectrum, cleaned, window


def check_drift_notch(frames, frequency):
    """Hold every cleaned bin to (1 - mu)^a + NOTCH_STEADY of its own level, a being the frames it has been in the window."""
    age = {}
    moves = 0
    for spectrum, cleaned, window in drift_windows(frames, frequency):
        if age and window and set(window) != set(age):
            moves += 1
        age = {b: age.get(b, -1) + 1 for b in window}
        for b in window:
            before = np.hypot(*spectrum[b].astype(float))
            after = np.hypot(*cleaned[b].astype(float))
            assert after <= (0.5 ** age[b] + NOTCH_STEADY) * before
    return moves


def test_drift_across_bin_edge_keeps_notch():
    frames = 240
    time = np.arange(frames * 384) / 384
    frequency = np.interp(time, [10, 110, 130, 230], [100.4, 100.6, 100.6, 100.4])
    assert check_drift_notch(frames, frequency) == 2


def test_drift_check_catches_unmoved_weights(monkeypatch):
    monkeypatch.setattr(model, "cancel", cancel_unmoved)
    frames = 120
    time = np.arange(frames * 384) / 384
    frequency = np.interp(time, [10, 110], [100.4, 100.6])
    with pytest.raises(AssertionError):
        check_drift_notch(frames, frequency)


# engine cycles status

def test_engine_reads_previous_frame():
    canceller = model.SpurCanceller(14)
    assert canceller.status()[model.ENGINE] == 0
    engine = []
    for frame in range(4):
        chunk = noise_block(10 + frame)[:384]
        canceller.run_frame(np.stack((chunk, chunk)))
        engine.append(canceller.status()[model.ENGINE])

    # frame 0 has not ended while its own status is read
    assert engine == [0, 2048, 2048, 2048]


# a status read of frame f may come after t(f + 1), when ENGINE changes, so the
# generated vectors leave ENGINE out
def test_engine_not_in_status_vectors():
    assert model.ENGINE not in vectors.STATUS_FLAGS + vectors.STATUS_A + vectors.FIRST_POSITIONS
