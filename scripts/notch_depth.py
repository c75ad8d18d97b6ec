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

UNEQUAL_REPEATS = 8
UNEQUAL_RANDOM = 20000
UNEQUAL_NOISE = (2, 4, 8, 16, 32, 64, 100, 160, 250, 400, 600, 960)
OFFSETS = (0.02, 0.05, 0.08, 0.1, 0.12, 0.15, 0.2, 0.25, 0.3, 0.4, 0.5)
FLANKS = ("held", "80", "120", "250")

# frequencies, drifts, amplitudes, noise
REPORT_SPECTRA = (
    ([260.102, 40.199, 150.529, 370.567], [-0.0001, 0, 0, 0], [3569, 3570, 7000, 7000], 4),
    ([260.243, 39.643, 150.601, 370.548], [0, 0, 0, 0], [2597, 2911, 7000, 7000], 100),
    ([260.072, 40.085, 150.598, 370.474], [0, 0, 0, 0], [3064, 3439, 7000, 7000], 4),
)

# failures of a table by noise level and leakage level; frequencies, drifts, amplitudes, noise, STEP, seed
SEARCH_SPECTRA = (
    ([511.133324, 101.5], [-0.002, -0.002], [3523.12, 4210.11], 32, 129, (33, 14, 19259)),
    ([509.891253, 400.282507], [-0.002, 0.002], [5937.07, 7521.74], 100, 128, (33, 14, 30421)),
    ([8.786243, 181.45291], [-0.001347, 0.000077], [3432.59, 9648.43], 160, 128, (33, 15, 24748)),
    ([161.206918, 322.540251], [0.0, 0.002], [3432.59, 9248.94], 160, 128, (33, 15, 37545)),
    ([482.202443, 244.397549], [0.0, 0.0], [2578.32, 26115.27], 400, 224, (33, 12, 479)),
    ([168.217491, 475.550824, 251.550824], [0.0, -0.002, -0.002], [3795.89, 6651.5, 15508.48], 600, 255,
     (33, 12, 749)),
    ([69.07167, 499.643341, 285.500393], [0.0, 0.0, 0.0], [3432.59, 2759.57, 1184.97], 160, 128, (33, 13, 4946)),
    ([176.06824, 369.5], [0.0, -0.002], [7999.53, 15083.78], 400, 128, (33, 13, 4624)),
)

# failures of a bound on every frame, at one level of noise and sidelobes
TAIL_SPECTRA = (
    ([255.895], [0.0], [15771.039059207877], 1000, 255, (42, 48, 1, 1, 1000, 255, 2)),
    ([255.895], [0.0], [15771.039059207877], 1000, 255, (61, 15)),
    ([256.08], [0.002], [4069.7652332333687], 250, 128, (48, 16, 0, 250, 128, 1, 2)),
    ([255.68], [-0.002], [9950.852924491202], 1000, 128, (46, 1, 1, 1000, 128, 1, 70)),
    ([255.79], [0.0], [6278.5637365499315], 1000, 128, (45, 1, 1, 1000, 128, 0, 81)),
    ([255.943, 342.60966666666667], [0.0, 0.0], [16000, 15583.716755141508], 4, 128, (47, 9, 1, 0, 1, 1)),
    ([256.06, 341.42], [0.0, 0.0], [16000, 15370.840364248188], 4, 128, (47, 10, 0, 2, 1, 10)),
    ([255.985], [-0.002], [15771.039059207877], 1000, 128, (48, 3, 1, 1000, 128, 1, 8)),
)

# failures near bin 0 and at no noise, before the engine's offset and rounding counted in the level
OFFSET_SPECTRA = (
    ([1.1081], [0.0], [2150], 59, 128, (44, 0, 3)),
    ([4.055], [0.0], [2150], 88, 128, (44, 6, 9)),
    ([256.054, 341.4513], [0.0, -0.002], [18000, 14571.6], 0, 128, (34, 2, 0)),
)

# worst of a search against the level with the offset: D rounded down by almost one step, in noise of 1000
STEP_SPECTRA = (
    ([256.10921875], [0.0], [26041.216880388758], 1000, 128, (105, 32, 189)),
    ([255.7828125], [0.0], [6541.257934184674], 1000, 128, (105, 4, 17)),
)
SEARCHES = SEARCH_SPECTRA + TAIL_SPECTRA + OFFSET_SPECTRA + STEP_SPECTRA

# below STEP 128: the inputs of a report (name, frequencies, noise, amplitude, STEP), the former figures and scope
LOW_STEP_REPORTS = (
    ("report 64", [91.763 + 120 * i for i in range(4)], 103.7, 6880, 64),
    ("report 32", [47.686 + 120 * i for i in range(4)], 96.8, 6170, 32),
    ("report 96", [312.841 + 120 * i for i in range(4)], 7.7, 3268, 96),
)
LOW_STEP_FIGURES = {32: 0.47, 64: 0.30, 96: 0.22, 128: 0.2}
LOW_STEPS = (32, 64, 96, 128)
LOW_STEP_REPEATS = 50
LOW_STEP_RANDOM = 1200
LOW_STEP_NOISE = 120
LOW_MISS = 0.12

# rows of the specification: level, distance, bound over (1 - mu)^a
TABLE = ((52, 0.1, 0.2), (46, 0.3, 0.2), (40, 0.2, 0.3))
NEAR_BOUND = (50, 0.8)

# the engine's rounding: rms in a bin, and the fixed offset by distance from bin 0 (largest distance, offset)
ROUNDING = 0.54
OFFSET_BANDS = ((0, 3.4), (3, 2.8), (15, 2.2), (63, 1.6), (127, 1.0), (256, 0.7))

# levels, offsets, distance edge (negative: within that distance, against the centre bin), bound
TAIL_ROWS = (
    ((48, 50, 52), (0.10, 0.11, 0.12, 0.13, 0.15), 0.1, 0.2),
    ((44, 46), (0.30, 0.32, 0.35, 0.38, 0.45), 0.3, 0.2),
    ((40, 42), (0.20, 0.21, 0.23, 0.25, 0.30), 0.2, 0.3),
    ((48, 50, 52), (0.03, 0.05, 0.06, 0.08, 0.095), -0.1, 0.8),
)
TAIL_REPEATS = 200

# spurs near bin 0 at each row's level: places (the sign of the offset follows the place) and noise
DC_PLACES = (0, 1, 2, 4, 8, 16, -1, -2)
DC_NOISE = (4, 59, 250)


def samples(frequencies, drifts, amplitudes, noise, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(FRAMES * model.ADVANCE)
    signal = np.zeros(n.size, dtype=complex)
    for frequency, drift, amplitude in zip(frequencies, drifts, amplitudes):
        turns = np.cumsum(frequency + drift * n / model.ADVANCE) / model.POINTS
        signal += amplitude * np.exp(2j * np.pi * (turns + rng.uniform()))
    signal += noise * (rng.normal(size=n.size) + 1j * rng.normal(size=n.size))
    rounded = np.stack((np.round(signal.real), np.round(signal.imag)), axis=1)
    clipped = int(np.sum(np.abs(rounded) > FULL_SCALE))
    return np.clip(rounded, -32768, 32767).astype(np.int64), clipped


def windows(frequencies, drifts, amplitudes, step, noise, seed):
    """Run one antenna; return one record a frame for every active slot."""
    words, clipped = samples(frequencies, drifts, amplitudes, noise, seed)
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
        now = [f + d * (frame + 1 / 3) for f, d in zip(frequencies, drifts)]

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

            nearest = min(range(len(now)), key=lambda k: model.distance(round(now[k]) % model.POINTS, middle))
            spur = now[nearest]
            records.append({
                "frame": frame,
                "index": nearest,
                "now": now,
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
    records, clipped = windows(frequencies, [drift] * 6, [8000] * 6, 128, 4, (1, repeat, int(antenna == "A")))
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
    records, _ = windows(frequencies, [drift] * 4, [SWEEP_AMPLITUDE] * 4, step, noise, seed)
    rows = []
    for record in records:
        excess, _ = kept(record, step)
        settled = min(record["age"]) >= 4
        against_centre = float(record["after"].max() / record["before"][1]) if settled else None
        rows.append((record["distance"], float(excess.max()), against_centre, record["miss"]))
    return noise, step, rows


def bin_noise(noise, seed=None):
    """Complex rms of a forward bin for noise alone."""
    words, _ = samples([], [], [], noise, (3, noise) if seed is None else seed)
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


def sigma(noise):
    """Rms of a forward bin for white noise of this rms a component, with the engine's rounding."""
    return math.hypot(noise / 64, ROUNDING)


def engine_offset(frequency):
    """Bound on the engine's fixed offset in the window bin nearest bin 0."""
    centre = round(frequency) % model.POINTS
    gap = max(0, min(centre, model.POINTS - centre) - 1)
    return next(offset for limit, offset in OFFSET_BANDS if gap <= limit)


def engine_error(case):
    """Mean and power of the engine's error against the exact transform, by bin."""
    frequencies, amplitudes, noise, seed = case
    words, _ = samples(frequencies, [0.0] * len(frequencies), amplitudes, noise, seed)
    conditioned = model.condition_input(words, WIDTH)
    total = np.zeros(model.POINTS, dtype=complex)
    power = np.zeros(model.POINTS)
    for frame in range(1, FRAMES):
        start, end = frame * model.ADVANCE - model.OVERLAP, (frame + 1) * model.ADVANCE
        spectrum = model.by_bin(model.fft(conditioned[start:end], False, WIDTH)).astype(float)
        exact = np.fft.fft((words[start:end, 0] + 1j * words[start:end, 1]) / 4) / model.POINTS
        error = spectrum[:, 0] + 1j * spectrum[:, 1] - exact
        total += error
        power += np.abs(error) ** 2
    return total, power, FRAMES - 1


ERROR_INPUTS = (
    ("noise 59", [], [], 59),
    ("noise 250", [], [], 250),
    ("noise 1000", [], [], 1000),
    ("6000 at 256.3, no noise", [256.3], [6000], 0),
    ("20000 at 100.4, noise 4", [100.4], [20000], 4),
    ("8000 at 1.1 and 200.3, noise 16", [1.1, 200.3], [8000, 8000], 16),
)


def error_report(pool):
    print("the engine's error against the exact transform (input / 4 / 512), 60 seeds of 29 frames an input:")
    print("rms of its random part in a bin, and the largest |mean| by distance from bin 0, against the bound")
    gaps = np.array([min(b, model.POINTS - b) for b in range(model.POINTS)])
    largest = np.zeros(model.POINTS)
    for name, frequencies, amplitudes, noise in ERROR_INPUTS:
        parts = pool.map(engine_error, [(frequencies, amplitudes, noise, (11, noise, s)) for s in range(60)])
        count = sum(part[2] for part in parts)
        mean = sum(part[0] for part in parts) / count
        power = sum(part[1] for part in parts) / count
        rms = math.sqrt(np.mean(power - np.abs(mean) ** 2))
        largest = np.maximum(largest, np.abs(mean))
        print(f"  {name:32s} rms {rms:.3f}, offset at bin 0 {abs(mean[0]):.2f}, at bin 256 {abs(mean[256]):.2f}")
    print(f"  rounding in the level: {ROUNDING}")
    low = 0
    for limit, offset in OFFSET_BANDS:
        chosen = (gaps >= low) & (gaps <= limit)
        print(f"  {low:3d} to {limit:3d} bins from bin 0: largest |mean| {largest[chosen].max():.2f}, bound {offset}")
        low = limit + 1
    print()


def interference(now, amplitudes, index, floor):
    """Bin noise, engine offset and the largest sidelobes of the other spurs at one spur, in 16-bit amplitude units."""
    total = 4 * (floor + engine_offset(now[index]))
    for k, (frequency, amplitude) in enumerate(zip(now, amplitudes)):
        if k == index:
            continue
        gap = abs((frequency - now[index] + model.POINTS / 2) % model.POINTS - model.POINTS / 2)
        total += amplitude / (model.POINTS * math.sin(math.pi * gap / model.POINTS))
    return total


def sidelobe_scale(width):
    return model.POINTS * math.sin(math.pi * width / model.POINTS)


def report_cases():
    """The spectra of the report, a weaker spur near bin 260 between two of 7000, and those of the search."""
    cases = []
    for n, (frequencies, drifts, amplitudes, noise) in enumerate(REPORT_SPECTRA):
        for repeat in range(UNEQUAL_REPEATS):
            cases.append((f"report {n + 1}", frequencies, drifts, amplitudes, 128, noise, (5, n, repeat)))
    for n, (frequencies, drifts, amplitudes, noise, step, seed) in enumerate(SEARCHES):
        for repeat in range(UNEQUAL_REPEATS):
            cases.append((f"search {n + 1}", frequencies, drifts, amplitudes, step, noise,
                          seed if repeat == 0 else (9, n, repeat)))
    return cases


def alone_cases(floors):
    """One spur in noise of 100 rms a component."""
    cases = []
    for a, offset in enumerate(OFFSETS):
        for b, sign in enumerate((1, -1)):
            for c, level in enumerate(range(34, 65)):
                amplitude = 4 * (floors[100] + engine_offset(256 + sign * offset)) * 10 ** (level / 20)
                for f, step in enumerate((128, 192, 255)):
                    for g in range(4):
                        cases.append(("alone", [256 + sign * offset], [DRIFT * (g % 2)], [amplitude], step, 100,
                                      (6, a, b, c, f, g)))
    return cases


def flank(victim, geometry):
    """Places of the other spurs, near half a bin, and the share of the leakage that each takes."""
    if geometry == "held":
        # 384 / 512 of a multiple of 4 / 3 bins is a whole turn, so the leakage keeps its phase
        options = [84 + 4 * m / 3 for m in range(3)]
        width = max(options, key=lambda w: abs(math.sin(math.pi * ((victim + w) % 1))))
        return [victim - width, victim + width], width, 2
    base = {"80": 80, "120": 120, "250": 250}[geometry]
    width = base + (0.5 - victim % 1) % 1
    if geometry == "250":
        return [victim + width], width, 1
    return [victim - width, victim + width], width, 2


def leaked_cases(floors):
    """One spur of 4000 whose level is set by the other spurs, in noise of 4 rms or with noise taking half."""
    cases = []
    for a, offset in enumerate(OFFSETS):
        for b, sign in enumerate((1, -1)):
            victim = 256 + sign * offset
            for c, level in enumerate(range(34, 60, 2)):
                for e, geometry in enumerate(FLANKS):
                    places, width, count = flank(victim, geometry)
                    shift = engine_offset(victim)
                    for h, (name, noise) in enumerate((("leaked", 4), ("mixed", 16), ("mixed", 100), ("mixed", 250))):
                        total = 4000 * 10 ** (-level / 20)
                        amplitude = 4000
                        if name == "mixed":
                            # noise and sidelobes take half of the total each
                            amplitude = 4000 * 8 * (floors[noise] + shift) / total
                            total = amplitude * 10 ** (-level / 20)
                        leak = total - 4 * (floors[noise] + shift) if name == "leaked" else total / 2
                        other = leak * sidelobe_scale(width) / count
                        if leak <= 0 or amplitude + count * other + 4.5 * 1.42 * noise > 32000:
                            continue
                        for f, step in enumerate((128, 255)):
                            for g in range(2):
                                cases.append((name, [victim] + places, [DRIFT * g] + [0.0] * count,
                                              [amplitude] + [other] * count, step, noise, (7, a, b, c, e, h, f, g)))
    return cases


def random_cases():
    """Two to five spurs 80 bins or more apart, of amplitudes from 300 to 20000."""
    cases = []
    for r in range(UNEQUAL_RANDOM):
        rng = np.random.default_rng((8, r))
        count = int(rng.integers(2, 6))
        gaps = 80 + rng.dirichlet(np.ones(count)) * (model.POINTS - 80 * count)
        start = rng.uniform(0, model.POINTS)
        frequencies = list((start + np.concatenate(([0], np.cumsum(gaps[:-1])))) % model.POINTS)
        noise = int(rng.choice(UNEQUAL_NOISE))
        while True:
            amplitudes = np.exp(rng.uniform(math.log(300), math.log(20000), count))
            if amplitudes.sum() + 4.5 * 1.42 * noise <= 32000:
                break
        if rng.uniform() < 1 / 3:
            drifts = [0.0] * count
        else:
            drifts = list(rng.uniform(-DRIFT, DRIFT, count))
        step = int(rng.integers(128, 256))
        cases.append(("random", frequencies, drifts, [float(x) for x in amplitudes], step, noise, (8, r)))
    return cases


def unequal_case(args):
    case, floor = args
    name, frequencies, drifts, amplitudes, step, noise, seed = case
    records, clipped = windows(frequencies, drifts, amplitudes, step, noise, seed)
    rows = []
    strays = 0
    for record in records:
        index = record["index"]
        if model.distance(round(record["spur"]) % model.POINTS, record["bins"][1]) > 1:
            strays += 1
            continue
        excess, _ = kept(record, step)
        settled = min(record["age"]) >= 4
        against_centre = float(record["after"].max() / record["before"][1]) if settled else None
        level = 20 * math.log10(amplitudes[index] / interference(record["now"], amplitudes, index, floor))
        rows.append((level, record["distance"], float(excess.max()), against_centre, index, record["frame"]))
    return rows, strays, clipped


def tail_cases(floors):
    """Spurs at a row's level and near its distance, limited by noise or by one sidelobe, on many seeds."""
    cases = []
    for row, (levels, offsets, edge, bound) in enumerate(TAIL_ROWS):
        for a, level in enumerate(levels):
            for b, offset in enumerate(offsets):
                victim = 256 + offset
                shift = engine_offset(victim)
                for c, drift in enumerate((0.0, DRIFT, -DRIFT)):
                    for step in (128, 255):
                        for e, kind in enumerate(("noise 250", "noise 1000", "sidelobe", "both")):
                            total = 10 ** (-(level + 0.01) / 20)
                            if kind.startswith("noise"):
                                noise = int(kind.split()[1])
                                frequencies, drifts = [victim], [drift]
                                amplitudes = [4 * (floors[noise] + shift) / total]
                            else:
                                # one spur 84 to 86.7 bins away, whose sidelobe keeps its phase
                                noise = 4 if kind == "sidelobe" else 250
                                width = max((84 + 4 * m / 3 for m in range(3)),
                                            key=lambda w: abs(math.sin(math.pi * ((victim + w) % 1))))
                                base = 4 * (floors[noise] + shift)
                                amplitude = 8000 if kind == "sidelobe" else 2 * base / total
                                leak = amplitude * total - base if kind == "sidelobe" else amplitude * total / 2
                                frequencies, drifts = [victim, victim + width], [drift, 0.0]
                                amplitudes = [amplitude, leak * sidelobe_scale(width)]
                            if sum(amplitudes) + 4.5 * 1.42 * noise > 32767:
                                continue
                            for repeat in range(TAIL_REPEATS):
                                cases.append(((row, level, 256, kind, offset, drift, step), frequencies, drifts,
                                              amplitudes, step, noise, (10, row, a, b, c, step, e, repeat), edge, bound))

    # near bin 0 the engine's offset takes most of the level
    for row, (levels, offsets, edge, bound) in enumerate(TAIL_ROWS):
        level = TABLE[row][0] if row < len(TABLE) else NEAR_BOUND[0]
        for b, offset in enumerate(offsets[:3]):
            for p, place in enumerate(DC_PLACES):
                victim = (place + math.copysign(offset, place + 0.5)) % model.POINTS
                for c, drift in enumerate((0.0, DRIFT, -DRIFT)):
                    for step in (128, 255):
                        for e, noise in enumerate(DC_NOISE):
                            total = 10 ** (-(level + 0.01) / 20)
                            amplitudes = [4 * (floors[noise] + engine_offset(victim)) / total]
                            for repeat in range(TAIL_REPEATS):
                                cases.append(((row, level, place, f"noise {noise}", offset, drift, step), [victim],
                                              [drift], amplitudes, step, noise, (12, row, b, p, c, step, e, repeat),
                                              edge, bound))
    return cases


def tail_case(args):
    """Windows of spur 0 at the row's distance or beyond, and those that keep more than the bound."""
    case, floor = args
    key, frequencies, drifts, amplitudes, step, noise, seed, edge, bound = case
    records, clipped = windows(frequencies, drifts, amplitudes, step, noise, seed)
    count = over = 0
    worst = 0.0
    for record in records:
        if record["index"] != 0 or model.distance(round(record["spur"]) % model.POINTS, record["bins"][1]) > 1:
            continue
        if edge > 0 and record["distance"] >= edge:
            excess, ratio = kept(record, step)
            value = float(excess.max())
        elif edge < 0 and record["distance"] < -edge and min(record["age"]) >= 4:
            value = float(record["after"].max() / record["before"][1])
        else:
            continue
        count += 1
        over += value > bound
        worst = max(worst, value)
    return key, count, over, worst, clipped


def tail_report(results):
    print()
    print(f"rows at their level on {TAIL_REPEATS} seeds a case: windows counted, windows over the bound, rate and worst")
    print("(a case is a spur at the level, with noise of 250 or 1000 rms alone, a sidelobe with noise of 4,")
    print(" or both in equal parts; distance edge < 0 marks the figure within 0.1 bin against the centre bin)")
    groups = {}
    clipped = 0
    for key, count, over, worst, cut in results:
        if cut:
            clipped += 1
            continue
        entry = groups.setdefault(key, [0, 0, 0.0])
        entry[0] += count
        entry[1] += over
        entry[2] = max(entry[2], worst)
    print(f"runs left out for clipped input: {clipped}")
    for title, near in (("near bin 256", False), (f"near bin 0, places {DC_PLACES}, noise {DC_NOISE}", True)):
        print(title)
        for row, (levels, offsets, edge, bound) in enumerate(TAIL_ROWS):
            for level in levels:
                keys = [k for k in groups if k[0] == row and k[1] == level and (k[2] != 256) == near]
                if not keys:
                    continue
                count = sum(groups[k][0] for k in keys)
                over = sum(groups[k][1] for k in keys)
                worst_key = max(keys, key=lambda k: (groups[k][1] / max(groups[k][0], 1), groups[k][1], groups[k][0]))
                worst_count, worst_over, _ = groups[worst_key]
                largest = max(groups[k][2] for k in keys)
                _, _, place, kind, offset, drift, step = worst_key
                print(f"{level} dB, edge {edge}, bound {bound}: {count} windows, {over} over ({over / count:.1e}),"
                      f" largest {largest:.4f}; worst case {kind}, bin {place}, offset {offset}, drift {drift:+.3f},"
                      f" STEP {step}: {worst_over} of {worst_count} ({worst_over / max(worst_count, 1):.1e})")


def unequal_report(cases, results):
    print(f"unequal levels: W {WIDTH}, LEAK 0, THRESH 0x{THRESH:x}, {FRAMES} frames, STEP 128 to 255")
    print(f"level: amplitude against 4 times sigma = sqrt((noise / 64)^2 + {ROUNDING}^2), plus the engine's offset")
    print("in the window bin nearest bin 0, plus the sum of A_j / (512 sin(pi d_j / 512)) over the other spurs, at the frame")

    def describe(row):
        name, frequencies, drifts, amplitudes, step, noise, seed = cases[row[6]]
        spurs = ", ".join(f"{f:.3f} ({a:.0f}, {d:+.4f})" for f, a, d in zip(frequencies, amplitudes, drifts))
        return (f"{name} {seed}: spur {row[4]} at {row[0]:.1f} dB, {row[1]:.3f} bin, frame {row[5]},"
                f" STEP {step}, noise {noise}; spurs (amplitude, drift) {spurs}")

    kept_rows = []
    left_out = {}
    for number, (case, (rows, strays, clipped)) in enumerate(zip(cases, results)):
        if clipped:
            left_out[case[0]] = left_out.get(case[0], 0) + 1
            continue
        for row in rows:
            kept_rows.append(row + (number,))
    runs = {}
    for case in cases:
        runs[case[0]] = runs.get(case[0], 0) + 1
    print()
    print(f"runs: {runs}")
    print(f"left out for clipped input: {left_out or 'none'}, window records {len(kept_rows)},"
          f" slots more than one bin from every spur {sum(r[1] for r in results)}")

    print()
    print("report and search spectra, worst over the repeats (first repeat of a search on its own seed)")
    print(f"{'spectrum':>10} {'level':>6} {'distance':>9} {'kept less (1-mu)^a':>19} {'centre':>7}")
    names = [name for name in runs if name.startswith(("report", "search"))]
    for name in names:
        rows = [r for r in kept_rows if cases[r[6]][0] == name and r[4] == 0]
        centres = [r[3] for r in rows if r[3] is not None]
        print(f"{name:>10} {min(r[0] for r in rows):6.1f} {min(r[1] for r in rows):9.3f}"
              f" {max(r[2] for r in rows):19.3f} {max(centres) if centres else float('nan'):7.2f}")

    levels = range(34, 62, 2)
    print()
    print("worst kept |X| less (1 - mu)^a by level and above, over every set, with the number of window records")
    print(f"{'distance':>9} " + " ".join(f"{'>= ' + str(x):>13}" for x in levels))
    for edge in (0.1, 0.15, 0.2, 0.3):
        cells = []
        for x in levels:
            chosen = [r[2] for r in kept_rows if r[1] >= edge and r[0] >= x]
            cells.append(f"{max(chosen):6.3f} {len(chosen):>6}" if chosen else f"{'-':>13}")
        print(f"{edge:>9} " + " ".join(cells))

    print()
    print("within 0.1 bin of a whole bin: worst |X| left in a window bin against the centre bin's uncancelled |X|,")
    print("every window bin 4 frames or more in the window, by level and above")
    cells = []
    for x in levels:
        chosen = [r[3] for r in kept_rows if r[1] < 0.1 and r[0] >= x and r[3] is not None]
        cells.append(f"{max(chosen):6.3f} {len(chosen):>6}" if chosen else f"{'-':>13}")
    print(f"{'< 0.1':>9} " + " ".join(cells))

    print()
    print("the table of the specification, worst in the runs by set")
    sets = [name for name in runs if not name.startswith(("report", "search"))]
    print(f"{'row':>26} " + " ".join(f"{name:>9}" for name in sets) + f" {'bound':>6}")
    for level, edge, bound in TABLE:
        cells = []
        for name in sets:
            chosen = [r[2] for r in kept_rows if cases[r[6]][0] == name and r[0] >= level and r[1] >= edge]
            cells.append(f"{max(chosen):9.3f}" if chosen else f"{'-':>9}")
        print(f"{f'{level} dB, {edge} bin':>26} " + " ".join(cells) + f" {bound:6.2f}")
    level, bound = NEAR_BOUND
    cells = []
    for name in sets:
        chosen = [r[3] for r in kept_rows if cases[r[6]][0] == name and r[0] >= level and r[1] < 0.1 and r[3] is not None]
        cells.append(f"{max(chosen):9.3f}" if chosen else f"{'-':>9}")
    print(f"{f'{level} dB, within 0.1 bin':>26} " + " ".join(cells) + f" {bound:6.2f}")

    print()
    print("worst record of each row")
    for level, edge, bound in TABLE:
        chosen = [r for r in kept_rows if r[0] >= level and r[1] >= edge]
        worst = max(chosen, key=lambda r: r[2])
        over = sum(1 for r in chosen if r[2] > bound)
        print(f"{level} dB or more, {edge} bin or more: {worst[2]:.4f}, {over} of {len(chosen)} windows over {bound}")
        print("    " + describe(worst))
    level, bound = NEAR_BOUND
    chosen = [r for r in kept_rows if r[0] >= level and r[1] < 0.1 and r[3] is not None]
    worst = max(chosen, key=lambda r: r[3])
    over = sum(1 for r in chosen if r[3] > bound)
    print(f"within 0.1 bin, {level} dB or more: {worst[3]:.4f}, {over} of {len(chosen)} windows over {bound}")
    print("    " + describe(worst))
    whole = [r for r in kept_rows if r[1] < 0.1 and r[3] is not None and r[3] > 1]
    print(f"within 0.1 bin, centre bin's whole |X| or more kept: {len(whole)} records,"
          f" levels up to {max(r[0] for r in whole):.1f} dB")
    print("    " + describe(max(whole, key=lambda r: r[0])))


def low_step_cases():
    """Four spurs of one amplitude about 120 bins apart, 58 to 60 dB above the noise alone, STEP below 128."""
    cases = []
    for n, (name, frequencies, noise, amplitude, step) in enumerate(LOW_STEP_REPORTS):
        for repeat in range(LOW_STEP_REPEATS):
            cases.append((name, frequencies, amplitude, step, noise, (13, n, repeat)))
    for s, step in enumerate(LOW_STEPS):
        for spacing in ("exact", "random"):
            for repeat in range(LOW_STEP_RANDOM):
                rng = np.random.default_rng((14, s, int(spacing == "random"), repeat))
                first = rng.uniform(0, 120)
                fractions = rng.uniform(-0.5, 0.5, 4) if spacing == "random" else np.zeros(4)
                frequencies = [first + 120 * i + fractions[i] for i in range(4)]
                noise = rng.uniform(0, LOW_STEP_NOISE)
                level = rng.uniform(58, 60)
                cases.append((f"{spacing} {step}", frequencies, level, step, noise, (15, s, int(spacing == "random"), repeat)))
    return cases


def low_step_case(case):
    name, frequencies, amplitude, step, noise, seed = case
    floor = max(sigma(noise), bin_noise(noise, seed + (0,)))
    if name.startswith(("exact", "random")):
        amplitude = 4 * floor * 10 ** (amplitude / 20)
    amplitudes = [amplitude] * 4
    records, clipped = windows(frequencies, [0.0] * 4, amplitudes, step, noise, seed)
    rows = []
    for record in records:
        index = record["index"]
        if record["distance"] < 0.1 or model.distance(round(record["spur"]) % model.POINTS, record["bins"][1]) > 1:
            continue
        excess, _ = kept(record, step)
        level = 20 * math.log10(amplitude / interference(record["now"], amplitudes, index, sigma(noise)))
        rows.append((float(excess.max()), record["miss"], level, record["distance"], record["frame"]))
    return name, step, 20 * math.log10(amplitude / 4 / floor), clipped, rows


def low_step_report(results):
    print("below STEP 128: four spurs of one amplitude about 120 bins apart, each 58 to 60 dB above the rms of a")
    print("forward bin for the noise alone (the larger of sigma and the rms measured on 29 blocks of the noise),")
    print(f"static, {FRAMES} frames, windows of spurs 0.1 bin or more from a whole bin; figure: the sentence's bound")
    print(f"over (1 - mu)^a; miss: the rotation against the phase advance, rad a frame, over {LOW_MISS}")
    print(f"{'input':>10} {'STEP':>5} {'runs':>5} {'clipped':>7} {'noise dB':>9} {'level':>11} {'windows':>8}"
          f" {'over':>6} {'runs over':>9} {'largest':>8} {'miss':>6} {'over':>6}")
    names = []
    for name, *_ in results:
        if name not in names:
            names.append(name)
    for name in names:
        chosen = [r for r in results if r[0] == name]
        step = chosen[0][1]
        figure = LOW_STEP_FIGURES[step]
        kept_runs = [r for r in chosen if r[3] == 0]
        rows = [row for r in kept_runs for row in r[4]]
        over = sum(1 for row in rows if row[0] > figure)
        runs_over = sum(1 for r in kept_runs if any(row[0] > figure for row in r[4]))
        snr = [r[2] for r in kept_runs]
        levels = [row[2] for row in rows]
        misses = sum(1 for row in rows if row[1] > LOW_MISS)
        print(f"{name:>10} {step:>5} {len(kept_runs):>5} {len(chosen) - len(kept_runs):>7}"
              f" {min(snr):4.1f}-{max(snr):4.1f} {min(levels):5.1f}-{max(levels):5.1f} {len(rows):>8} {over:>6}"
              f" {runs_over:>9} {max(row[0] for row in rows):8.3f} {max(row[1] for row in rows):6.3f} {misses:>6}")
    print()
    print("the spurs of the sweep (four of 6000 at 60 + 120 i, offsets +d, -d, +d, -d) by the specification's level:")
    for noise in SWEEP_NOISE:
        levels = []
        for offset in SWEEP_OFFSETS:
            now = [60 + 120 * i + offset * (-1) ** i for i in range(4)]
            amplitudes = [SWEEP_AMPLITUDE] * 4
            levels += [20 * math.log10(SWEEP_AMPLITUDE / interference(now, amplitudes, k, sigma(noise)))
                       for k in range(4)]
        print(f"  noise {noise:>3} rms a component: {min(levels):.1f} to {max(levels):.1f} dB")

    print()
    print("worst window of each reported input, and the most frames over the figure in one run")
    for name, *_ in LOW_STEP_REPORTS:
        chosen = [r for r in results if r[0] == name and r[3] == 0]
        run = max(chosen, key=lambda r: max(row[0] for row in r[4]))
        worst = max(run[4], key=lambda row: row[0])
        figure = LOW_STEP_FIGURES[run[1]]
        frames = max(len({row[4] for row in r[4] if row[0] > figure}) for r in chosen)
        print(f"  {name}: kept {worst[0]:.3f} over (1 - mu)^a in frame {worst[4]} at {worst[3]:.3f} bin from a"
              f" whole bin, level {worst[2]:.1f} dB; up to {frames} frames over {figure} in one run")


def band_name(band):
    return f"{NEAR[band]:.2f}-{min(NEAR[band + 1], 0.5):.2f}"


def band(distance):
    return int(np.searchsorted(NEAR, distance, side="right")) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--part", choices=("all", "equal", "unequal", "low-step"), default="all")
    options = parser.parse_args()

    if options.part == "low-step":
        with Pool(options.jobs) as pool:
            results = pool.map(low_step_case, low_step_cases(), chunksize=4)
        low_step_report(results)
        return

    if options.part != "unequal":
        equal_levels(options.jobs)
    if options.part != "equal":
        with Pool(options.jobs) as pool:
            error_report(pool)
            noises = set(UNEQUAL_NOISE) | set(DC_NOISE) | {1000}
            noises |= {spectrum[3] for spectrum in REPORT_SPECTRA + SEARCHES}
            floors = {noise: sigma(noise) for noise in noises}
            cases = report_cases() + alone_cases(floors) + leaked_cases(floors) + random_cases()
            results = pool.map(unequal_case, [(case, floors[case[5]]) for case in cases], chunksize=4)
            tails = tail_cases(floors)
            tail_results = pool.map(tail_case, [(case, floors[case[5]]) for case in tails], chunksize=16)
        if options.part == "all":
            print()
        unequal_report(cases, results)
        tail_report(tail_results)


def equal_levels(jobs):
    with Pool(jobs) as pool:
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
