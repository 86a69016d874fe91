# ============================================================================
# gismondine_model.py : bit-exact reference model of Gismondine-CR
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np


# ============================================================================
# Constants
# ============================================================================

CHANNELS = 32
HEADER_SLOTS = 4
HISTORY_DEPTH = 1024
HISTORY_MACROS = 8
BODY_SYMBOLS = 3780
PEAK_HOLD = 32
SETTLE_SYMBOLS = 64
PHASE_HYPOTHESES = (-2, -1, 0, 1, 2)

SEARCH = 0
DETECTED = 1
CAPTURE = 2
SWEEP = 3
TRACK = 4
STATE_NAMES = ("SEARCH", "DETECTED", "CAPTURE", "SWEEP", "TRACK")

MODE_NONE = 0
MODE_PN420 = 1
MODE_PN945 = 2
MODE_NAMES = {MODE_NONE: "none", MODE_PN420: "PN420", MODE_PN945: "PN945"}

RESET_DETECT = 8
RESET_QUANT = 1024
RESET_KP_SHIFT = 14
RESET_KI_SHIFT = 0

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

PHASE_BITS = 24
PHASE_MODULUS = 1 << PHASE_BITS


@dataclass(frozen=True)
class HeaderFormat:
    mode: int
    pn_length: int
    preamble: int
    header_length: int
    frequency_multiplier: int
    step_limit: int

    @property
    def window(self):
        return self.header_length - self.pn_length

    @property
    def frame_length(self):
        return self.header_length + BODY_SYMBOLS

    @property
    def pass_count(self):
        return self.pn_length // 2 + self.pn_length // 8


PN420 = HeaderFormat(MODE_PN420, 255, 82, 420, 32896, 11)
PN945 = HeaderFormat(MODE_PN945, 511, 217, 945, 16416, 21)
FORMATS = {MODE_PN420: PN420, MODE_PN945: PN945}


# ============================================================================
# Integer helpers
# ============================================================================

def round_half_up(value):
    return math.floor(value + 0.5)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


# ============================================================================
# Tables
# ============================================================================

COS10 = tuple(round_half_up(2047 * math.cos(2 * math.pi * p / 1024)) for p in range(1024))
SIN10 = tuple(round_half_up(2047 * math.sin(2 * math.pi * p / 1024)) for p in range(1024))
COS8 = tuple(round_half_up(255 * math.cos(2 * math.pi * a / 256)) for a in range(256))
SIN8 = tuple(round_half_up(255 * math.sin(2 * math.pi * a / 256)) for a in range(256))


# ============================================================================
# PN sequences
# ============================================================================

def pn_next_state(state, mode):
    if mode == MODE_PN945:
        feedback = (state ^ (state >> 4)) & 1
        return (feedback << 8) | (state >> 1)
    feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 4)) & 1
    return (feedback << 7) | (state >> 1)


def pn_sequence(mode):
    length = FORMATS[mode].pn_length
    state = 1
    chips = []
    for _ in range(length):
        chips.append(state & 1)
        state = pn_next_state(state, mode)
    return tuple(chips)


PN_CHIPS = {mode: pn_sequence(mode) for mode in FORMATS}


def header_chip(header_format, position):
    chips = PN_CHIPS[header_format.mode]
    return chips[(position - header_format.preamble) % header_format.pn_length]


# ============================================================================
# Quantizer and history
# ============================================================================

NIBBLE_CODE = {0: 0b00, 1: 0b01, -1: 0b11}
CODE_VALUE = {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}


def quantize(value, threshold):
    if value >= threshold:
        return 1
    if value <= -threshold:
        return -1
    return 0


def encode_nibble(symbol_i, symbol_q):
    return (NIBBLE_CODE[symbol_i] << 2) | NIBBLE_CODE[symbol_q]


def decode_nibble(nibble):
    return CODE_VALUE[(nibble >> 2) & 3], CODE_VALUE[nibble & 3]


def history_location(channel, symbol_count):
    macro = (symbol_count >> 7) & 7
    row = (channel << 3) | ((symbol_count >> 4) & 7)
    nibble = symbol_count & 15
    return macro, row, nibble


AUTOCORRELATOR_TAPS = (165, 255, 420, 434, 511, 945)


def conjugate_product(x, y):
    real = x[0] * y[0] + x[1] * y[1]
    imag = x[1] * y[0] - x[0] * y[1]
    return real, imag


def energy(x):
    return x[0] * x[0] + x[1] * x[1]


# ============================================================================
# Derotator
# ============================================================================

def derotate(sample_i, sample_q, phase):
    index = (phase >> 14) & 1023
    cosine = COS10[index]
    sine = SIN10[index]
    out_i = (sample_i * cosine + sample_q * sine + 512) >> 10
    out_q = (sample_q * cosine - sample_i * sine + 512) >> 10
    return out_i, out_q


# ============================================================================
# Coarse angle and NCO frequency
# ============================================================================

def cordic_angle(corr_i, corr_q):
    x, y, z = corr_i, corr_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    x *= 64
    y *= 64
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return wrap_signed(z, 16)


def nco_frequency(theta, step, header_format):
    return ((theta + 65536 * step) * header_format.frequency_multiplier) >> 16


# ============================================================================
# Correlator bank
# ============================================================================

def lane_step(step, pn_length):
    return (2 * step * 65536 + pn_length) // (2 * pn_length)


def lane_sum(header_samples, step, offset, header_format):
    pn_length = header_format.pn_length
    samples = np.asarray(header_samples, dtype=np.int64).reshape(pn_length, 2)
    n = np.arange(pn_length, dtype=np.int64)
    chips = np.asarray(PN_CHIPS[header_format.mode], dtype=np.int64)[(n + offset) % pn_length]
    signs = 1 - 2 * chips
    u = signs * (samples[:, 0] + samples[:, 1])
    v = signs * (samples[:, 1] - samples[:, 0])
    angle = ((n * lane_step(step, pn_length)) & 0xFFFF) >> 8
    cosine = np.asarray(COS8, dtype=np.int64)[angle]
    sine = np.asarray(SIN8, dtype=np.int64)[angle]
    rotated_u = u * cosine + v * sine
    rotated_v = v * cosine - u * sine
    return int(np.sum(rotated_u >> 8)), int(np.sum(rotated_v >> 8))


def sweep(header_samples, header_format):
    best = None
    for offset in PHASE_HYPOTHESES:
        for step in range(-header_format.step_limit, header_format.step_limit + 1):
            acc_i, acc_q = lane_sum(header_samples, step, offset, header_format)
            metric = abs(acc_i) + abs(acc_q)
            if best is None or metric > best[2]:
                best = (step, offset, metric)
    return best


# ============================================================================
# Channel state
# ============================================================================

@dataclass
class ChannelState:
    phase: int = 0
    frequency: int = 0
    state: int = SEARCH
    mode: int = MODE_NONE
    frame_pos: int = 0
    agree_early: int = 0
    agree_ontime: int = 0
    agree_late: int = 0
    judged: int = 0
    locked: int = 0
    missed: int = 0
    slot: int = 0
    angle: int = 0
    c420: tuple = (0, 0)
    e420: int = 0
    c945: tuple = (0, 0)
    e945: int = 0
    peak_valid: int = 0
    peak_mode: int = MODE_NONE
    peak_metric: int = 0
    peak_corr: tuple = (0, 0)
    peak_count: int = 0
    symbol_count: int = 0
    history: list = field(default_factory=lambda: [0] * HISTORY_DEPTH)

    @property
    def header_format(self):
        return FORMATS[self.mode]


@dataclass(frozen=True)
class OutputSample:
    channel: int
    i: int
    q: int
    frame_start: int
    header_mode: int
    lock: int


# ============================================================================
# Block model
# ============================================================================

class GismondineModel:

    def __init__(self, detect=RESET_DETECT, quant=RESET_QUANT,
                 kp_shift=RESET_KP_SHIFT, ki_shift=RESET_KI_SHIFT):
        self.detect = detect
        self.quant = quant
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.reset()

    def reset(self):
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.slot_owner = [None] * HEADER_SLOTS
        self.slot_samples = [[] for _ in range(HEADER_SLOTS)]
        self.slot_result = [None] * HEADER_SLOTS
        self.events = []

    def log(self, channel, text):
        self.events.append((channel, text))

    # ------------------------------------------------------------------------
    # Pair processing
    # ------------------------------------------------------------------------

    def process_pair(self, channel, sample_a, sample_b, lost=False, force_search=False):
        state = self.channels[channel]
        sample_a = (int(sample_a[0]), int(sample_a[1]))
        sample_b = (int(sample_b[0]), int(sample_b[1]))

        if lost or force_search:
            self.return_to_search(channel)

        outputs, derotated_a = self.pair_outputs(channel, sample_a, sample_b)
        self.update_autocorrelator(state, sample_a)
        error = self.phase_error(state, derotated_a)
        self.advance_nco(state, error)

        if state.state == SEARCH:
            self.search_step(channel)
        elif state.state == DETECTED:
            self.detected_step(channel, derotated_a)
        elif state.state == CAPTURE:
            self.capture_step(channel, derotated_a)
        elif state.state == SWEEP:
            self.sweep_step(channel)
        else:
            self.track_step(channel, derotated_a)

        return outputs

    def pair_outputs(self, channel, sample_a, sample_b):
        state = self.channels[channel]
        derotated_a = derotate(sample_a[0], sample_a[1], state.phase)
        derotated_b = derotate(sample_b[0], sample_b[1], (state.phase + state.frequency) % PHASE_MODULUS)
        frame_start = int(state.state != SEARCH and state.frame_pos == 0)
        first = OutputSample(channel, derotated_a[0], derotated_a[1], frame_start, state.mode, state.locked)
        second = OutputSample(channel, derotated_b[0], derotated_b[1], 0, state.mode, state.locked)
        return (first, second), derotated_a

    # ------------------------------------------------------------------------
    # Header autocorrelator (5.4)
    # ------------------------------------------------------------------------

    def update_autocorrelator(self, state, sample_a):
        x = (quantize(sample_a[0], self.quant), quantize(sample_a[1], self.quant))
        taps = {delay: decode_nibble(state.history[(state.symbol_count - delay) % HISTORY_DEPTH])
                for delay in AUTOCORRELATOR_TAPS}

        add = conjugate_product(x, taps[255])
        drop = conjugate_product(taps[165], taps[420])
        state.c420 = (state.c420[0] + add[0] - drop[0], state.c420[1] + add[1] - drop[1])
        state.e420 += energy(x) - energy(taps[165])

        add = conjugate_product(x, taps[511])
        drop = conjugate_product(taps[434], taps[945])
        state.c945 = (state.c945[0] + add[0] - drop[0], state.c945[1] + add[1] - drop[1])
        state.e945 += energy(x) - energy(taps[434])

        assert -512 <= min(state.c420) and max(state.c420) <= 511 and 0 <= state.e420 <= 511
        assert -1024 <= min(state.c945) and max(state.c945) <= 1023 and 0 <= state.e945 <= 1023

        state.history[state.symbol_count] = encode_nibble(*x)
        state.symbol_count = (state.symbol_count + 1) % HISTORY_DEPTH

    def detector_metric(self, corr, window_energy):
        passed = 16 * (abs(corr[0]) + abs(corr[1])) > self.detect * window_energy
        return corr[0] * corr[0] + corr[1] * corr[1], passed

    def search_step(self, channel):
        state = self.channels[channel]
        metric945, pass945 = self.detector_metric(state.c945, state.e945)
        metric420, pass420 = self.detector_metric(state.c420, state.e420)

        candidate = None
        if pass945:
            candidate = (MODE_PN945, metric945, state.c945)
        elif pass420:
            candidate = (MODE_PN420, metric420, state.c420)

        if candidate is not None and (not state.peak_valid or candidate[1] > state.peak_metric):
            state.peak_valid = 1
            state.peak_mode, state.peak_metric, state.peak_corr = candidate
            state.peak_count = PEAK_HOLD
            return

        if not state.peak_valid:
            return
        state.peak_count -= 1
        if state.peak_count > 0:
            return

        state.state = DETECTED
        state.mode = state.peak_mode
        state.angle = cordic_angle(*state.peak_corr)
        state.frame_pos = state.header_format.header_length + PEAK_HOLD
        state.peak_valid = 0
        self.log(channel, "detected %s theta %d" % (MODE_NAMES[state.mode], state.angle))

    # ------------------------------------------------------------------------
    # Acquisition sequence (5.5, 5.6)
    # ------------------------------------------------------------------------

    def next_frame_pos(self, state, change=0):
        return (state.frame_pos + 1 + change) % state.header_format.frame_length

    def detected_step(self, channel, derotated_a):
        state = self.channels[channel]
        header_format = state.header_format

        if state.frame_pos == 0:
            state.frequency = nco_frequency(state.angle, 0, header_format)

        if state.frame_pos == header_format.preamble:
            free = [slot for slot in range(HEADER_SLOTS) if self.slot_owner[slot] is None]
            if free:
                slot = free[0]
                self.slot_owner[slot] = channel
                self.slot_samples[slot] = [derotated_a]
                self.slot_result[slot] = None
                state.slot = slot
                state.state = CAPTURE
                self.log(channel, "capture in slot %d" % slot)
            else:
                self.log(channel, "no free slot")

        state.frame_pos = self.next_frame_pos(state)

    def capture_step(self, channel, derotated_a):
        state = self.channels[channel]
        header_format = state.header_format
        samples = self.slot_samples[state.slot]
        samples.append(derotated_a)
        assert len(samples) == state.frame_pos - header_format.preamble + 1

        if len(samples) == header_format.pn_length:
            self.slot_result[state.slot] = sweep(samples, header_format)
            state.state = SWEEP
            self.log(channel, "sweep result k %d d %d metric %d" % self.slot_result[state.slot])

        state.frame_pos = self.next_frame_pos(state)

    def sweep_step(self, channel):
        state = self.channels[channel]
        header_format = state.header_format
        result = self.slot_result[state.slot]

        if state.frame_pos == 0 and result is not None:
            step, offset, _ = result
            state.frequency = nco_frequency(state.angle, step, header_format)
            state.frame_pos = (offset + 1) % header_format.frame_length
            self.free_slot(state.slot)
            state.state = TRACK
            self.log(channel, "track")
            return

        state.frame_pos = self.next_frame_pos(state)

    def free_slot(self, slot):
        self.slot_owner[slot] = None
        self.slot_samples[slot] = []
        self.slot_result[slot] = None

    def return_to_search(self, channel):
        state = self.channels[channel]
        if state.state in (CAPTURE, SWEEP) and self.slot_owner[state.slot] == channel:
            self.free_slot(state.slot)
        state.state = SEARCH
        state.mode = MODE_NONE
        state.phase = 0
        state.frequency = 0
        state.locked = 0
        state.missed = 0
        state.peak_valid = 0
        self.log(channel, "search")

    # ------------------------------------------------------------------------
    # Tracking loop (5.7)
    # ------------------------------------------------------------------------

    def phase_error(self, state, derotated_a):
        if state.state != TRACK or state.frame_pos >= state.header_format.header_length:
            return 0
        chip_sign = 1 - 2 * header_chip(state.header_format, state.frame_pos)
        return sign(chip_sign * (derotated_a[1] - derotated_a[0]))

    def advance_nco(self, state, error):
        # Shifts of 24 and more wrap to a step of 0
        if state.frame_pos < SETTLE_SYMBOLS:
            phase_step, frequency_step = 1 << (self.kp_shift + 3), 0
        else:
            phase_step, frequency_step = 1 << self.kp_shift, 1 << (self.ki_shift + 2)
        state.phase = (state.phase + 2 * state.frequency + error * phase_step) % PHASE_MODULUS
        state.frequency = wrap_signed(state.frequency + error * frequency_step, PHASE_BITS)

    def track_step(self, channel, derotated_a):
        state = self.channels[channel]
        header_format = state.header_format
        first_pn = header_format.preamble
        last_pn = header_format.preamble + header_format.pn_length - 1
        position = state.frame_pos

        if first_pn <= position <= last_pn:
            if position == first_pn:
                state.agree_early = state.agree_ontime = state.agree_late = 0
                state.judged = 0
            sum_iq = derotated_a[0] + derotated_a[1]
            for name, chip_position in (("agree_early", position - 1),
                                        ("agree_ontime", position),
                                        ("agree_late", position + 1)):
                chip_sign = 1 - 2 * header_chip(header_format, chip_position)
                if chip_sign * sum_iq > 0:
                    setattr(state, name, getattr(state, name) + 1)

        # A held position repeats the last PN symbol, which must not be judged twice.
        if position != last_pn or state.judged:
            state.frame_pos = self.next_frame_pos(state)
            return
        state.judged = 1

        pass_count = header_format.pass_count
        change = 0
        if state.agree_early >= pass_count and state.agree_early > state.agree_ontime + 16:
            change = -1
        elif state.agree_late >= pass_count and state.agree_late > state.agree_ontime + 16:
            change = 1
        state.frame_pos = self.next_frame_pos(state, change)

        passed = max(state.agree_early, state.agree_ontime, state.agree_late) >= pass_count
        self.log(channel, "header %s early %d ontime %d late %d shift %d" % (
            "pass" if passed else "fail", state.agree_early, state.agree_ontime, state.agree_late, change))
        if passed:
            state.locked = 1
            state.missed = 0
        elif not state.missed:
            state.missed = 1
        else:
            self.return_to_search(channel)

    # ------------------------------------------------------------------------
    # Register view (5.8)
    # ------------------------------------------------------------------------

    def ch_status(self, channel):
        state = self.channels[channel]
        return (state.state
                | state.mode << 3
                | state.locked << 5
                | state.missed << 6
                | state.slot << 7
                | state.frame_pos << 9)

    def ch_freq(self, channel):
        return self.channels[channel].frequency & 0xFFFFFFFF


# ============================================================================
# Pairing
# ============================================================================

class Pairing:

    def __init__(self):
        self.held = [None] * CHANNELS

    def take(self, channel, sample):
        if self.held[channel] is None:
            self.held[channel] = sample
            return None
        pair = (self.held[channel], sample)
        self.held[channel] = None
        return pair
