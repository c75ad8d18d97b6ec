import math
from collections import deque, namedtuple
from dataclasses import dataclass, field

import numpy as np

POINTS = 512
ADVANCE = 384
OVERLAP = POINTS - ADVANCE
SLOTS = 32
HISTORY = 8
WEIGHT_WIDTH = 24
POSITION_MODULUS = 1 << 15
RANKED = 2
SCAN_FRAMES = POINTS // 2

FFT_SHIFT_FWD = 0x1FF
FFT_SHIFT_INV = 0x000

# registers
CTRL = 0x00
STEP = 0x01
LEAK = 0x02
THRESH_A = 0x03
THRESH_B = 0x04
ENABLE_A_LO = 0x05
ENABLE_A_HI = 0x06
ENABLE_B_LO = 0x07
ENABLE_B_HI = 0x08
LOCK_A_LO = 0x10
ACTIVE_A_LO = 0x14
ENGINE = 0x18
POS_A = 0x40
POS_B = 0x60

REGISTER_RESET = {
    CTRL: 0x0003,
    STEP: 0x0080,
    LEAK: 0x0000,
    THRESH_A: 0x0200,
    THRESH_B: 0x0200,
    ENABLE_A_LO: 0xFFFF,
    ENABLE_A_HI: 0xFFFF,
    ENABLE_B_LO: 0xFFFF,
    ENABLE_B_HI: 0xFFFF,
}
REGISTER_MASK = {address: 0xFFFF for address in REGISTER_RESET}
REGISTER_MASK[CTRL] = 0x0003
REGISTER_MASK[STEP] = 0x00FF


def sat(value, bits):
    """Clip an integer to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat_array(values, bits):
    """Clip an integer array to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def rnd(value):
    """Round half up, floor(x + 0.5)."""
    return math.floor(value + 0.5)


def bitrev9(index):
    """Reverse the nine bits of an index."""
    return int(f"{index & 0x1FF:09b}"[::-1], 2)


ARRIVAL_ORDER = [bitrev9(t) for t in range(POINTS)]


def condition_input(samples, width=16):
    """Bring 16-bit samples (re, im) to the engine width."""
    samples = np.asarray(samples, dtype=np.int64)
    if width == 16:
        return samples.copy()
    return sat_array((samples + (1 << (15 - width))) >> (16 - width), width)


def twiddle(m, size):
    """Return the twiddle T(m, size) as (C, D)."""
    angle = 2 * math.pi * m / size
    return rnd(16384 * math.cos(angle)), rnd(-16384 * math.sin(angle))


def _twiddle_table(size):
    quarter = size // 4
    cosines = np.zeros((4, quarter), dtype=np.int64)
    sines = np.zeros((4, quarter), dtype=np.int64)
    for q, e in enumerate((0, 2, 1, 3)):
        for n in range(quarter):
            cosines[q, n], sines[q, n] = twiddle(n * e, size)
    return cosines, sines


TWIDDLE_TABLES = {size: _twiddle_table(size) for size in (512, 128, 32, 8)}


def _butterfly(re, im, span, shift, width):
    re = re.reshape(-1, 2, span)
    im = im.reshape(-1, 2, span)
    out_re = np.concatenate((re[:, :1] + re[:, 1:], re[:, :1] - re[:, 1:]), axis=1)
    out_im = np.concatenate((im[:, :1] + im[:, 1:], im[:, :1] - im[:, 1:]), axis=1)
    if shift:
        out_re = (out_re + 1) >> 1
        out_im = (out_im + 1) >> 1
    return sat_array(out_re, width).reshape(-1), sat_array(out_im, width).reshape(-1)


def fft(block, inverse=False, width=16, shifts=None, trace=None):
    """Run the engine on 512 points (re, im) in natural order and return them in stream order, appending each stage and twiddle result to trace."""
    points = np.array(block, dtype=np.int64).reshape(POINTS, 2)
    if shifts is None:
        shifts = FFT_SHIFT_INV if inverse else FFT_SHIFT_FWD
    re = points[:, 0].copy()
    im = points[:, 1].copy()
    if inverse:
        im = sat_array(-im, width)

    stage = 0
    for size in (512, 128, 32, 8):
        re, im = _butterfly(re, im, size // 2, shifts >> stage & 1, width)
        if trace is not None:
            trace.append(np.stack((re, im), axis=1))
        stage += 1

        # multiply by -j in the second half
        quarter = size // 4
        view_re = re.reshape(-1, 2, 2, quarter)
        view_im = im.reshape(-1, 2, 2, quarter)
        rotated_re = view_im[:, 1, 1].copy()
        view_im[:, 1, 1] = -view_re[:, 1, 1]
        view_re[:, 1, 1] = rotated_re
        re, im = _butterfly(re, im, quarter, shifts >> stage & 1, width)
        if trace is not None:
            trace.append(np.stack((re, im), axis=1))
        stage += 1

        cosines, sines = TWIDDLE_TABLES[size]
        view_re = re.reshape(-1, 4, quarter)
        view_im = im.reshape(-1, 4, quarter)
        product_re = (view_re * cosines - view_im * sines + 8192) >> 14
        product_im = (view_re * sines + view_im * cosines + 8192) >> 14
        re = sat_array(product_re, width).reshape(-1)
        im = sat_array(product_im, width).reshape(-1)
        if trace is not None:
            trace.append(np.stack((re, im), axis=1))

    re, im = _butterfly(re, im, 1, shifts >> stage & 1, width)
    if trace is not None:
        trace.append(np.stack((re, im), axis=1))

    if inverse:
        im = sat_array(-im, width)
    return np.stack((re, im), axis=1)


def by_bin(stream):
    """Reorder engine output from stream order to bin (or time sample) order."""
    stream = np.asarray(stream)
    ordered = np.empty_like(stream)
    ordered[ARRIVAL_ORDER] = stream
    return ordered


def magnitude(values):
    """Return M = max(|re|, |im|) + (min(|re|, |im|) >>> 1) of one value or an array of (re, im)."""
    values = np.abs(np.asarray(values, dtype=np.int64))
    large = np.maximum(values[..., 0], values[..., 1])
    small = np.minimum(values[..., 0], values[..., 1])
    return large + (small >> 1)


def centre(pos):
    """Return the centre bin of a position in 1/64 bin."""
    return ((pos + 32) >> 6) % POINTS


def distance(first, second):
    """Return the distance between two bins modulo 512."""
    return min((first - second) % POINTS, (second - first) % POINTS)


def interpolate(left, middle, right, peak):
    """Return the position of a peak bin from the magnitudes of it and its neighbours."""
    if right > left:
        side, sign = right, 1
    elif left > right:
        side, sign = left, -1
    else:
        return (64 * peak) % POSITION_MODULUS
    offset = sign * min(32, 64 * side // (middle + side))
    return (64 * peak + offset) % POSITION_MODULUS


def rotation(angle):
    """Return the rotation (C, S) for an angle in 1/256 turn."""
    phase = 2 * math.pi * angle / 256
    return rnd(16384 * math.cos(phase)), rnd(16384 * math.sin(phase))


ROTATIONS = [rotation(angle) for angle in range(256)]

AntennaSettings = namedtuple(
    "AntennaSettings", "cancel_enable acquire_enable step leak thresh enable"
)

HistoryEntry = namedtuple("HistoryEntry", "lock above level pos")


def history_word(entry):
    """Pack a history entry as the 34-bit memory word."""
    return int(entry.lock) << 33 | int(entry.above) << 32 | entry.level << 15 | entry.pos


@dataclass
class Slot:
    active: bool = False
    pos: int = 0
    count: int = 0
    prev_above: bool = False
    lock: bool = False
    weights: list = field(default_factory=lambda: [(0, 0)] * 3)
    history: deque = field(default_factory=lambda: deque(maxlen=HISTORY))


class AntennaState:
    """Spur slots of one antenna, as left by the last frame."""

    def __init__(self, width=16):
        self.width = width
        self.slots = [Slot() for _ in range(SLOTS)]
        self.candidates = []

    def active_bits(self):
        """Return the active flags as a 32-bit word."""
        return sum(1 << index for index, slot in enumerate(self.slots) if slot.active)

    def lock_bits(self):
        """Return the lock flags as a 32-bit word."""
        return sum(1 << index for index, slot in enumerate(self.slots) if slot.lock)

    def positions(self):
        """Return the POS register of every slot, which keeps its last value after a release."""
        return [slot.pos for slot in self.slots]


def collect_candidates(levels, start_centres, thresh, arrival_order, frame):
    """Return the ranked candidates, then those of the frame's scan pair in bin order."""
    ranked = []
    scanned = []
    for bin_ in arrival_order:
        level = levels[bin_]
        if level < thresh:
            continue
        if any(distance(bin_, c) <= 2 for c in start_centres):
            continue
        if bin_ >> 1 == frame % SCAN_FRAMES:
            scanned.append((bin_, level))
        if len(ranked) == RANKED:
            if level <= ranked[-1][1]:
                continue
            ranked.pop()
        rank = len(ranked)
        while rank > 0 and ranked[rank - 1][1] < level:
            rank -= 1
        ranked.insert(rank, (bin_, level))
    return ranked + sorted(scanned)


def _lock_now(slot):
    if slot.count < HISTORY or not all(entry.above for entry in slot.history):
        return False
    offsets = [
        (entry.pos - slot.pos + 16384) % POSITION_MODULUS - 16384 for entry in slot.history
    ]
    return max(offsets) - min(offsets) <= 64


def track(slot, levels, thresh, enabled):
    """Track one active slot on the magnitudes of this frame."""
    if not enabled:
        slot.active = False
        slot.lock = False
        return

    middle = centre(slot.pos)
    peak = middle
    for offset in (-1, 1):
        if levels[(middle + offset) % POINTS] > levels[peak]:
            peak = (middle + offset) % POINTS
    left = levels[(peak - 1) % POINTS]
    right = levels[(peak + 1) % POINTS]
    moved = interpolate(left, levels[peak], right, peak)
    above = levels[peak] >= thresh

    if not above and not slot.prev_above:
        slot.active = False
        slot.lock = False
        return

    if above:
        slot.pos = moved
    slot.prev_above = above
    slot.count = min(slot.count + 1, HISTORY)

    slot.history.append(HistoryEntry(False, above, levels[peak], slot.pos))
    slot.lock = _lock_now(slot)
    slot.history[-1] = slot.history[-1]._replace(lock=slot.lock)


def acquire(slot, bin_, levels):
    """Start a free slot on a candidate bin."""
    left = levels[(bin_ - 1) % POINTS]
    right = levels[(bin_ + 1) % POINTS]
    slot.active = True
    slot.pos = interpolate(left, levels[bin_], right, bin_)
    slot.count = 1
    slot.prev_above = True
    slot.lock = False
    slot.weights = [(0, 0)] * 3
    slot.history.clear()
    slot.history.append(HistoryEntry(False, True, levels[bin_], slot.pos))


def cancel(spectrum, slot, old_centre, step, leak, width):
    """Clean the three bins of one slot in place and update its weights."""
    new_centre = centre(slot.pos)
    shift = (new_centre - old_centre) % POINTS
    if shift > POINTS // 2:
        shift -= POINTS
    weights_in = [
        slot.weights[i + shift] if 0 <= i + shift <= 2 else (0, 0) for i in range(3)
    ]
    cosine, sine = ROTATIONS[(3 * slot.pos) % 256]

    weights_out = []
    for i, weight in enumerate(weights_in):
        bin_ = (new_centre - 1 + i) % POINTS
        value = (int(spectrum[bin_, 0]), int(spectrum[bin_, 1]))
        error = tuple(sat(value[k] - ((weight[k] + 128) >> 8), width) for k in (0, 1))
        spectrum[bin_] = error
        leaked = tuple(weight[k] - ((weight[k] * leak + 32768) >> 16) for k in (0, 1))
        stepped = tuple(sat(leaked[k] + error[k] * step, WEIGHT_WIDTH) for k in (0, 1))
        rotated = (
            sat((stepped[0] * cosine - stepped[1] * sine + 8192) >> 14, WEIGHT_WIDTH),
            sat((stepped[0] * sine + stepped[1] * cosine + 8192) >> 14, WEIGHT_WIDTH),
        )
        weights_out.append(rotated)
    slot.weights = weights_out


def antenna_step(spectrum_by_bin, state, settings, frame, arrival_order=None):
    """Track, acquire and cancel spurs in one antenna's spectrum and return the cleaned spectrum by bin; frame counts from core reset."""
    spectrum = np.array(spectrum_by_bin, dtype=np.int64).reshape(POINTS, 2)
    if arrival_order is None:
        arrival_order = ARRIVAL_ORDER
    levels = [int(level) for level in magnitude(spectrum)]
    frame_first = frame == 0
    slots = state.slots
    start_active = [slot.active for slot in slots]
    start_centres = [centre(slot.pos) for slot in slots]
    acquiring = bool(settings.acquire_enable) and not frame_first

    # candidates, while the spectrum is written
    state.candidates = []
    if acquiring:
        state.candidates = collect_candidates(
            levels,
            [c for c, active in zip(start_centres, start_active) if active],
            settings.thresh,
            arrival_order,
            frame,
        )

    # tracking
    for index, slot in enumerate(slots):
        if start_active[index]:
            track(slot, levels, settings.thresh, settings.enable >> index & 1)

    # acquisition
    acquired = set()
    for bin_, level in state.candidates:
        centres = [centre(slot.pos) for slot in slots if slot.active]
        if any(distance(bin_, c) <= 2 for c in centres):
            continue
        if not (level > levels[(bin_ - 1) % POINTS] and level >= levels[(bin_ + 1) % POINTS]):
            continue
        for index, slot in enumerate(slots):
            if not slot.active and settings.enable >> index & 1:
                acquire(slot, bin_, levels)
                acquired.add(index)
                break

    # cancellation
    if settings.cancel_enable and not frame_first:
        for index, slot in enumerate(slots):
            if not slot.active:
                continue
            old_centre = centre(slot.pos) if index in acquired else start_centres[index]
            cancel(spectrum, slot, old_centre, settings.step, settings.leak, state.width)

    return spectrum


def output_samples(stream, width=16):
    """Convert one inverse block in stream order to the 384 output samples of the frame."""
    samples = by_bin(stream)[OVERLAP:]
    return sat_array(samples << (16 - width), 16)


def unpack_word(word):
    """Split a 64-bit sample word into ((re, im) of A, (re, im) of B)."""
    fields = [(word >> (16 * k)) & 0xFFFF for k in range(4)]
    fields = [value - 0x10000 if value & 0x8000 else value for value in fields]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pack_word(sample_a, sample_b):
    """Join the samples of both antennas into a 64-bit word."""
    fields = [sample_a[0], sample_a[1], sample_b[0], sample_b[1]]
    return sum((int(value) & 0xFFFF) << (16 * k) for k, value in enumerate(fields))


class SpurCanceller:
    """Block model from accepted words and settings writes to output words and status."""

    def __init__(self, width=16, shift_forward=FFT_SHIFT_FWD, shift_inverse=FFT_SHIFT_INV):
        self.width = width
        self.shift_forward = shift_forward
        self.shift_inverse = shift_inverse
        self.registers = dict(REGISTER_RESET)
        self.states = [AntennaState(width), AntennaState(width)]
        self.overlap = np.zeros((2, OVERLAP, 2), dtype=np.int64)
        self.frame = 0
        self.engine = 0
        self.engine_count = 0

    def write(self, address, value):
        """Write a settings register; read-only and unused addresses are ignored."""
        if address in REGISTER_MASK:
            self.registers[address] = value & REGISTER_MASK[address]

    def antenna_settings(self, antenna):
        """Return the settings of one antenna as used by antenna_step."""
        registers = self.registers
        enable_lo = ENABLE_A_LO + 2 * antenna
        return AntennaSettings(
            cancel_enable=registers[CTRL] & 1,
            acquire_enable=registers[CTRL] >> 1 & 1,
            step=registers[STEP],
            leak=registers[LEAK],
            thresh=registers[THRESH_A + antenna],
            enable=registers[enable_lo] | registers[enable_lo + 1] << 16,
        )

    def status(self):
        """Return the status registers {address: value}."""
        values = {}
        for antenna, state in enumerate(self.states):
            lock = state.lock_bits()
            active = state.active_bits()
            values[LOCK_A_LO + 2 * antenna] = lock & 0xFFFF
            values[LOCK_A_LO + 2 * antenna + 1] = lock >> 16
            values[ACTIVE_A_LO + 2 * antenna] = active & 0xFFFF
            values[ACTIVE_A_LO + 2 * antenna + 1] = active >> 16
            base = POS_A if antenna == 0 else POS_B
            for index, pos in enumerate(state.positions()):
                values[base + index] = pos
        values[ENGINE] = self.engine
        return values

    def run_frame(self, new_samples):
        """Process 384 new samples of both antennas, shape (2, 384, 2), and return the output samples."""
        # the previous frame has ended, so ENGINE takes its count
        self.engine = self.engine_count
        self.engine_count = 0

        outputs = []
        for antenna in range(2):
            fresh = condition_input(new_samples[antenna], self.width)
            block = np.concatenate((self.overlap[antenna], fresh))
            self.overlap[antenna] = block[-OVERLAP:]
            spectrum = by_bin(fft(block, False, self.width, self.shift_forward))
            cleaned = antenna_step(
                spectrum, self.states[antenna], self.antenna_settings(antenna), self.frame
            )
            inverse = fft(cleaned, True, self.width, self.shift_inverse)
            outputs.append(output_samples(inverse, self.width))
            self.engine_count += len(block) + len(cleaned)
        self.frame += 1
        return np.stack(outputs)

    def run(self, words, schedule=None):
        """Run accepted words under a settings schedule {frame: {address: value}}; return output words and status per frame."""
        schedule = schedule or {}
        samples = np.array([unpack_word(word) for word in words], dtype=np.int64)
        output_words = []
        status = []
        for frame in range(len(words) // ADVANCE):
            for address, value in sorted(schedule.get(frame, {}).items()):
                self.write(address, value)
            chunk = samples[frame * ADVANCE:(frame + 1) * ADVANCE].transpose(1, 0, 2)
            cleaned = self.run_frame(chunk)
            output_words.extend(
                pack_word(cleaned[0, m], cleaned[1, m]) for m in range(ADVANCE)
            )
            status.append(self.status())
        return output_words, status
