#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import spc_model as model  # noqa: E402

WIDTH = 14
FRAMES = 30
FULL_SCALE = 32767
DRIFT = 0.002
THRESH = 0x200

SWEEP_OFFSETS = [round(0.01 * k, 2) for k in range(16)] + [0.2, 0.25, 0.3, 0.35, 0.4, 0.45, 0.5]
SWEEP_STEPS = (32, 64, 96, 128, 160, 192, 255)
SWEEP_NOISE = (4, 96, 304, 960)
SWEEP_AMPLITUDE = 6000
SWEEP_REPEATS = 4
EDGES = (0.05, 0.1, 0.15, 0.2)
NEAR = (0.0, 0.02, 0.05, 0.1, 0.51)


def samples(frequencies, drift, amplitude, noise, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(FRAMES * model.ADVANCE)
    signal = np.zeros(n.size, dtype=complex)
    for frequency in frequencies:
        turns = np.cumsum(frequency + drift * n / model.ADVANCE) / model.POINTS
        signal += amplitude * np.exp(2j * np.pi * (turns + rng.uniform()))
    signal += noise * (rng.normal(size=n.size) + 1j * rng.normal(size=n.size))
    rounded = np.stack((np.round(signal.real), np.round(signal.imag)), axis=1)
    clipped = int(np.sum(np.abs(rounded) > FULL_SCALE))
    return np.clip(rounded, -32768, 32767).astype(np.int64), clipped


def windows(frequencies, drift, step, amplitude, noise, seed):
    """Run one antenna; return one record a frame for every active slot."""
    words, clipped = samples(frequencies, drift, amplitude, noise, seed)
    words = model.condition_input(words, WIDTH)
    state = model.AntennaState(WIDTH)
    settings = model.AntennaSettings(1, 1, step, 0, THRESH, 0xFFFFFFFF)
    overlap = np.zeros((model.OVERLAP, 2), dtype=np.int64)
    ages = {}
    records = []
    for frame in range(FRAMES):
        block = np.concatenate((overlap, words[frame * model.ADVANCE:(frame + 1) * model.ADVANCE]))
        overlap = block[-model.OVERLAP:]
        spectrum = model.by_bin(model.fft(block, False, WIDTH))
        cleaned = model.antenna_step(spectrum, state, settings, frame)
        before = np.hypot(spectrum[:, 0], spectrum[:, 1])
        after = np.hypot(cleaned[:, 0], cleaned[:, 1])
        now = [f + drift * (frame + 1 / 3) for f in frequencies]

        for index, slot in enumerate(state.slots):
            if not slot.active:
                ages.pop(index, None)
                continue

            # a counts the frames since the bin entered this slot's window
            middle = model.centre(slot.pos)
            window = [(middle + k) % model.POINTS for k in (-1, 0, 1)]
            acquired = slot.count == 1 and len(slot.history) == 1
            earlier = {} if acquired else ages.get(index, {})
            age = {b: earlier.get(b, -1) + 1 for b in window}
            ages[index] = age

            spur = min(now, key=lambda f: model.distance(round(f) % model.POINTS, middle))
            records.append({
                "frame": frame,
                "spur": spur,
                "distance": abs(spur - round(spur)),
                "bins": window,
                "age": [age[b] for b in window],
                "before": before[window],
                "after": after[window],
                "miss": abs(2 * math.pi * ((3 * slot.pos / 256 - spur * 0.75 + 0.5) % 1 - 0.5)),
            })
    return records, clipped


def kept(record, step):
    """Fraction of each bin's |X| left, less (1 - mu)^a."""
    mu = step / 256
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(record["before"] > 0, record["after"] / record["before"], np.inf)
    return ratio - (1 - mu) ** np.array(record["age"]), ratio


def near_case(args):
    repeat, antenna = args
    offsets = (-0.04, -0.03, -0.02, 0.02, 0.03, 0.04)
    frequencies = [40 + 80 * i + offset for i, offset in enumerate(offsets)]
    drift = DRIFT if antenna == "A" else 0.0
    records, clipped = windows(frequencies, drift, 128, 8000, 4, (1, repeat, int(antenna == "A")))
    over = []
    centre = 0.0
    for record in records:
        excess, ratio = kept(record, 128)
        if min(record["age"]) >= 4:
            centre = max(centre, float(record["after"].max() / record["before"][1]))
        for k in range(3):
            if excess[k] > 0.2:
                over.append((ratio[k], record["bins"][k], record["spur"], record["age"][k], record["before"][k]))
    return repeat, antenna, clipped, 3 * len(records), sorted(over, reverse=True), centre


def sweep_cases():
    cases = []
    for n, noise in enumerate(SWEEP_NOISE):
        for s, step in enumerate(SWEEP_STEPS):
            for o, offset in enumerate(SWEEP_OFFSETS):
                for d, drift in enumerate((0.0, DRIFT, -DRIFT)):
                    for repeat in range(SWEEP_REPEATS):
                        cases.append((noise, step, offset, drift, (2, n, s, o, d, repeat)))
    return cases


def sweep_case(case):
    noise, step, offset, drift, seed = case
    frequencies = [60 + 120 * i + offset * (-1) ** i for i in range(4)]
    records, _ = windows(frequencies, drift, step, SWEEP_AMPLITUDE, noise, seed)
    rows = []
    for record in records:
        excess, _ = kept(record, step)
        settled = min(record["age"]) >= 4
        against_centre = float(record["after"].max() / record["before"][1]) if settled else None
        rows.append((record["distance"], float(excess.max()), against_centre, record["miss"]))
    return noise, step, rows


def bin_noise(noise):
    """Complex rms of a forward bin for noise alone."""
    words, _ = samples([], 0.0, 0, noise, (3, noise))
    words = model.condition_input(words, WIDTH)
    power = []
    for frame in range(1, FRAMES):
        block = words[frame * model.ADVANCE - model.OVERLAP:(frame + 1) * model.ADVANCE]
        spectrum = model.by_bin(model.fft(block, False, WIDTH)).astype(float)
        power.append(np.mean(np.sum(spectrum**2, axis=1)))
    return math.sqrt(np.mean(power))


def passthrough(dbfs):
    rng = np.random.default_rng((4, -dbfs))
    length = FRAMES * model.ADVANCE
    scale = FULL_SCALE * 10 ** (dbfs / 20) / math.sqrt(2)
    signal = scale * (rng.normal(size=length) + 1j * rng.normal(size=length))
    words = np.clip(np.stack((np.round(signal.real), np.round(signal.imag)), axis=1), -32768, 32767)
    words = words.astype(np.int64)
    canceller = model.SpurCanceller(WIDTH)
    canceller.write(model.CTRL, 0)
    output = []
    for frame in range(FRAMES):
        chunk = words[frame * model.ADVANCE:(frame + 1) * model.ADVANCE]
        output.append(canceller.run_frame(np.stack((chunk, chunk)))[0])
    error = (np.concatenate(output) - words).astype(float)
    rms = math.sqrt(np.mean(error**2))
    return dbfs, rms, float(np.abs(error).max())


def band_name(band):
    return f"{NEAR[band]:.2f}-{min(NEAR[band + 1], 0.5):.2f}"


def band(distance):
    return int(np.searchsorted(NEAR, distance, side="right")) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    with Pool(options.jobs) as pool:
        near = pool.map(near_case, [(r, a) for r in range(4) for a in "AB"])
        sweep = pool.map(sweep_case, sweep_cases(), chunksize=8)
        floors = dict(zip(SWEEP_NOISE, pool.map(bin_noise, SWEEP_NOISE)))
        passes = pool.map(passthrough, (-80, -60, -40, -20, -10))

    print(f"near a whole bin: six spurs of 8000 at 40 + 80 i, offsets +-0.02 to +-0.04, STEP 128, W {WIDTH}")
    print("bins: window bins over all frames, over: bins above (1 - mu)^a + 0.2, centre: worst |X| left in a window bin")
    print("against the centre bin's uncancelled |X|, with every window bin 4 frames or more in the window, worst: (bin, spur, a, uncancelled |X|)")
    print(f"{'seed':>9} {'antenna':>8} {'clipped':>7} {'bins':>5} {'over':>5} {'centre':>6}  worst")
    for repeat, antenna, clipped, bins, over, centre in near:
        drift = "drift" if antenna == "A" else "static"
        seed = f"(1,{repeat},{int(antenna == 'A')})"
        worst = "  ".join(f"{r:.2f} ({b}, {f:.3f}, {a}, {x:.0f})" for r, b, f, a, x in over[:2])
        print(f"{seed:>9} {antenna + ' ' + drift:>8} {clipped:>7} {bins:>5} {len(over):>5} {centre:6.2f}  {worst}")

    print()
    print(f"sweep: four spurs of {SWEEP_AMPLITUDE} at 60 + 120 i, offsets {SWEEP_OFFSETS[0]} to {SWEEP_OFFSETS[-1]},"
          f" drift 0 and +-{DRIFT}, {SWEEP_REPEATS} seeds")
    print("worst kept |X| less (1 - mu)^a over the window bins of spurs at least this far from a whole bin")
    snr = {}
    for noise in SWEEP_NOISE:
        snr[noise] = 20 * math.log10(SWEEP_AMPLITUDE / 4 / floors[noise])
        print(f"noise {noise} rms a component, bin noise {floors[noise]:.2f} rms, spur {snr[noise]:.1f} dB above it")
        print(f"{'STEP':>5} " + " ".join(f"{'>= ' + format(e, '.2f'):>8}" for e in EDGES))
        for step in SWEEP_STEPS:
            cells = []
            for edge in EDGES:
                worst = max(r[1] for n, s, rows in sweep if n == noise and s == step for r in rows if r[0] >= edge)
                cells.append(f"{worst:8.2f}")
            print(f"{step:>5} " + " ".join(cells))
        print()

    print("by distance from a whole bin: worst |X| left in a window bin against the centre bin's uncancelled |X|,")
    print("STEP 128 to 255, every window bin 4 frames or more in the window, and worst rotation miss (rad a frame)")
    print(f"{'spur dB':>7} " + " ".join(f"{band_name(b):>14}" for b in range(len(NEAR) - 1)))
    for noise in SWEEP_NOISE:
        cells = []
        for b in range(len(NEAR) - 1):
            centre = [r[2] for n, s, rows in sweep if n == noise and s >= 128 for r in rows
                      if band(r[0]) == b and r[2] is not None]
            miss = [r[3] for n, s, rows in sweep if n == noise for r in rows if band(r[0]) == b]
            cells.append(f"{max(centre):5.2f} / {max(miss):5.2f}")
        print(f"{snr[noise]:7.1f} " + " ".join(f"{c:>14}" for c in cells))

    print()
    print(f"pass-through, no spur, CTRL 0, W {WIDTH}, {FRAMES} frames of complex noise (16-bit units a component)")
    print(f"{'input dBFS':>10} {'rms':>7} {'max':>6} {'rms dBFS':>9}")
    for dbfs, rms, largest in passes:
        print(f"{dbfs:>10} {rms:7.2f} {largest:6.0f} {20 * math.log10(rms / FULL_SCALE):9.1f}")


if __name__ == "__main__":
    main()
