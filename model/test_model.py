# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import math
import random

import numpy as np
import pytest

import gismondine_model as model
import make_cases as cases


# ============================================================================
# Helpers
# ============================================================================

def lock_symbol(header_format, lead):
    return lead + 2 * header_format.frame_length + header_format.preamble + header_format.pn_length


def detection_offset(run, positions, header_format):
    offsets = run.detection_offsets(0, positions, header_format.frame_length)
    return offsets[0] if offsets else None


def header_judgements(run):
    return [text for _, text in run.events[0] if text.startswith("header")]


# ============================================================================
# Tables, sequences and arithmetic
# ============================================================================

def test_tables():
    assert model.COS10[0] == 2047 and model.SIN10[256] == 2047 and model.COS10[512] == -2047
    assert model.COS8[0] == 255 and model.SIN8[64] == 255 and model.SIN8[192] == -255
    assert all(-2048 <= v <= 2047 for v in model.COS10 + model.SIN10)
    assert all(-256 <= v <= 255 for v in model.COS8 + model.SIN8)
    assert model.COS10[128] == model.SIN10[128] == 1447


@pytest.mark.parametrize("mode", [model.MODE_PN420, model.MODE_PN945])
def test_pn_period(mode):
    pn_length = model.FORMATS[mode].pn_length
    state = 1
    for step in range(1, pn_length + 1):
        state = model.pn_next_state(state, mode)
        if state == 1:
            break
    assert step == pn_length
    assert sum(model.PN_CHIPS[mode]) == (pn_length + 1) // 2


@pytest.mark.parametrize("mode, taps", [(model.MODE_PN420, (0, 2, 3, 4)), (model.MODE_PN945, (0, 4))])
def test_pn_recurrence(mode, taps):
    chips = model.PN_CHIPS[mode]
    pn_length = len(chips)
    order = 9 if mode == model.MODE_PN945 else 8
    assert chips[:order] == (1,) + (0,) * (order - 1)
    for n in range(pn_length):
        feedback = 0
        for tap in taps:
            feedback ^= chips[(n + tap) % pn_length]
        assert chips[(n + order) % pn_length] == feedback


@pytest.mark.parametrize("mode", [model.MODE_PN420, model.MODE_PN945])
def test_header_is_cyclic_extension(mode):
    header_format = model.FORMATS[mode]
    chips = [model.header_chip(header_format, h) for h in range(header_format.header_length)]
    assert header_format.window == header_format.header_length - header_format.pn_length
    for h in range(header_format.window):
        assert chips[h] == chips[h + header_format.pn_length]
    assert chips[header_format.preamble:header_format.preamble + header_format.pn_length] == \
        list(model.PN_CHIPS[mode])


def test_cordic_against_atan2():
    rng = random.Random(7)
    for _ in range(20000):
        corr_i = rng.randint(-1024, 1023)
        corr_q = rng.randint(-1024, 1023)
        magnitude = math.hypot(corr_i, corr_q)
        if magnitude < 16:
            continue
        reference = math.atan2(corr_q, corr_i) / (2 * math.pi) * 65536
        error = (model.cordic_angle(corr_i, corr_q) - reference + 32768) % 65536 - 32768
        assert abs(error) <= (5 if magnitude >= 128 else 32), (corr_i, corr_q)


@pytest.mark.parametrize("mode", [model.MODE_PN420, model.MODE_PN945])
def test_nco_frequency_and_lane_step(mode):
    header_format = model.FORMATS[mode]
    for theta in (-32768, -12345, -1, 0, 1, 777, 32767):
        for step in range(-header_format.step_limit, header_format.step_limit + 1):
            exact = (theta / 65536 + step) / (2 * header_format.pn_length) * 2 ** 24
            assert abs(model.nco_frequency(theta, step, header_format) - exact) <= 7
    for step in range(-header_format.step_limit, header_format.step_limit + 1):
        exact = step * 65536 / header_format.pn_length
        assert abs(model.lane_step(step, header_format.pn_length) - exact) <= 0.5


def test_derotator_fits_16_bits():
    worst = 0
    for index in range(1024):
        phase = index << 14
        for sample in ((8191, 8191), (-8192, -8192), (8191, -8192), (-8192, 8191)):
            out_i, out_q = model.derotate(sample[0], sample[1], phase)
            worst = max(worst, abs(out_i), abs(out_q))
    assert worst <= 23170


# ============================================================================
# Autocorrelator and history map
# ============================================================================

def test_history_map_accesses():
    for symbol_count in range(model.HISTORY_DEPTH):
        written = model.history_location(0, symbol_count)[0]
        taps = [0] * model.HISTORY_MACROS
        for delay in model.AUTOCORRELATOR_TAPS:
            taps[model.history_location(0, (symbol_count - delay) % model.HISTORY_DEPTH)[0]] += 1
        assert taps[written] <= 1, symbol_count
        accesses = [count + (2 if macro == written else 0) for macro, count in enumerate(taps)]
        assert max(accesses) <= 3, symbol_count


def test_history_map_fills_macros():
    seen = set()
    for channel in range(model.CHANNELS):
        for symbol_count in range(model.HISTORY_DEPTH):
            seen.add(model.history_location(channel, symbol_count))
    assert len(seen) == model.CHANNELS * model.HISTORY_DEPTH
    assert {location[1] for location in seen} == set(range(256))


def test_running_sums_match_window_sums():
    rng = np.random.default_rng(3)
    channel_model = model.GismondineModel()
    values = rng.choice([-3000, -500, 0, 500, 3000], size=(3000, 2))
    for sample in values:
        channel_model.process_pair(0, tuple(sample), (0, 0))
    state = channel_model.channels[0]
    x = [(model.quantize(int(v[0]), 1024), model.quantize(int(v[1]), 1024)) for v in values]
    t = len(x) - 1
    for window, lag, corr, window_energy in ((165, 255, state.c420, state.e420),
                                             (434, 511, state.c945, state.e945)):
        expected = [0, 0]
        for tau in range(t - window + 1, t + 1):
            product = model.conjugate_product(x[tau], x[tau - lag])
            expected[0] += product[0]
            expected[1] += product[1]
        assert tuple(expected) == corr
        assert sum(model.energy(x[tau]) for tau in range(t - window + 1, t + 1)) == window_energy


# ============================================================================
# Acquisition
# ============================================================================

ACQUISITION_OFFSETS = [-299e3, -150e3, -7e3, 0.0, 3e3, 151e3, 287e3]


@pytest.mark.parametrize("mode", [model.MODE_PN945, model.MODE_PN420])
@pytest.mark.parametrize("offset_hz", ACQUISITION_OFFSETS)
def test_acquisition(mode, offset_hz):
    # Guard symbols keep the body from tying with the peak, which
    # test_detection_spread_on_random_bodies covers on its own. The run goes
    # one frame past the first tracked header, because a PN420 loop that
    # starts far off in phase may only pass the second one. Later headers
    # belong to test_loop_holds_frequency_between_headers.
    header_format = model.FORMATS[mode]
    lead = 40
    count = lock_symbol(header_format, lead) + header_format.frame_length + 10
    signal = cases.Signal(mode=mode, offset_hz=offset_hz, seed=5, guard=2,
                          start_pos=header_format.frame_length - lead)
    run, positions = cases.run_single(signal, count)
    state = run.model.channels[0]

    assert detection_offset(run, positions, header_format) == 0
    sweeps = run.sweep_results(0)
    assert len(sweeps) == 1
    _, step, offset = sweeps[0]
    assert step == cases.expected_step(signal, state.angle)
    assert offset == 0
    lock = run.first_lock(0)
    assert lock is not None
    assert run.records[0][lock].state == model.TRACK
    assert [n for n in run.track_mismatches(0, positions) if n <= lock] == []


@pytest.mark.parametrize("mode", [model.MODE_PN945, model.MODE_PN420])
def test_early_tie_corrected_by_phase_hypothesis(mode):
    header_format = model.FORMATS[mode]
    lead = 40
    count = lock_symbol(header_format, lead) + 10
    signal = cases.Signal(mode=mode, offset_hz=151e3, seed=5, guard=2, tie_early=True,
                          start_pos=header_format.frame_length - lead)
    run, positions = cases.run_single(signal, count)

    assert detection_offset(run, positions, header_format) == 1
    _, step, offset = run.sweep_results(0)[0]
    assert offset == -1
    assert step == cases.expected_step(signal, run.model.channels[0].angle)
    assert run.track_mismatches(0, positions) == []
    assert run.model.channels[0].locked == 1


def test_slip_corrected_by_late_count():
    case = cases.case_slip()
    channel = 12
    signal = case.signals[channel]
    header_format = model.FORMATS[signal.mode]
    count = case.counts[channel] + header_format.frame_length
    run, positions = cases.run_single(signal, count)

    judgements = header_judgements(run)
    assert judgements[0].startswith("header pass") and judgements[0].endswith("shift 0")
    assert judgements[1].startswith("header pass") and judgements[1].endswith("shift 1")
    assert judgements[2].startswith("header pass") and judgements[2].endswith("shift 0")

    records = run.records[0]
    first_lock = run.first_lock(0)
    assert all(record.locked for record in records[first_lock:])
    assert records[-1].missed == 0
    mismatches = run.track_mismatches(0, positions)
    corrected = lock_symbol(header_format, 40) + header_format.frame_length
    assert mismatches and mismatches[-1] == corrected - 1


def test_lost_pair_frees_slot_and_searches():
    header_format = model.PN420
    lead = 40
    count = lead + header_format.frame_length + header_format.preamble + 10
    signal = cases.Signal(mode=model.MODE_PN420, offset_hz=50e3, seed=5, guard=2,
                          start_pos=header_format.frame_length - lead)
    run, _ = cases.run_single(signal, count)
    block = run.model
    assert block.channels[0].state == model.CAPTURE and block.slot_owner[0] == 0

    outputs = block.process_pair(0, (0, 0), (0, 0), lost=True)
    assert block.channels[0].state == model.SEARCH and block.channels[0].mode == model.MODE_NONE
    assert block.slot_owner == [None] * model.HEADER_SLOTS
    assert outputs[0].header_mode == model.MODE_NONE and outputs[0].frame_start == 0


def test_fifth_channel_waits_for_slot():
    case = cases.case_contention()
    events = case.result.events
    assert [text for _, text in events[25] if "slot" in text] == ["no free slot", "capture in slot 0"]
    claims = [(channel, text) for channel in (2, 7, 11, 20) for _, text in events[channel] if "capture" in text]
    assert claims == [(2, "capture in slot 0"), (7, "capture in slot 1"),
                      (11, "capture in slot 2"), (20, "capture in slot 3")]
    # The first tracked header may fail while the loop pulls in the phase, so only TRACK is required.
    assert all(case.result.model.channels[channel].state == model.TRACK for channel in (2, 7, 11, 20))


def test_outputs_follow_state_before_pair():
    header_format = model.PN945
    lead = 40
    count = lock_symbol(header_format, lead) + 10
    signal = cases.Signal(mode=model.MODE_PN945, offset_hz=-150e3, seed=5, guard=2,
                          start_pos=header_format.frame_length - lead)
    run, positions = cases.run_single(signal, count)
    outputs = run.outputs[0]
    records = run.records[0]
    for n, record in enumerate(records):
        first, second = outputs[2 * n], outputs[2 * n + 1]
        assert first.frame_start == int(record.state != model.SEARCH and record.frame_pos == 0)
        assert second.frame_start == 0
        assert first.header_mode == second.header_mode
        assert (first.header_mode == 0) == (record.state == model.SEARCH)
    starts = [n for n in range(len(records)) if outputs[2 * n].frame_start]
    assert starts and all(positions[n] == 0 for n in starts)


# ============================================================================
# Known limits of the specified algorithm
# ============================================================================

@pytest.mark.parametrize("mode, offset_hz", [(model.MODE_PN945, 0.0), (model.MODE_PN420, -7e3)])
def test_detection_spread_on_random_bodies(mode, offset_hz):
    """Random body symbols move the correlation peak; the phase hypotheses cover two symbols each way."""
    header_format = model.FORMATS[mode]
    lead = 40
    count = lead + header_format.header_length + 60
    misses = []
    for seed in range(1, 21):
        signal = cases.Signal(mode=mode, offset_hz=offset_hz, seed=seed,
                              start_pos=header_format.frame_length - lead)
        run, positions = cases.run_single(signal, count)
        misses.append(detection_offset(run, positions, header_format))
    outside = [miss for miss in misses if miss is None or abs(miss) > max(model.PHASE_HYPOTHESES)]
    assert len(outside) <= 1, misses


@pytest.mark.parametrize("ki_shift", [0, 4])
def test_loop_holds_frequency_between_headers(ki_shift):
    header_format = model.PN945
    lead = 40
    offset_hz = -7e3
    count = lock_symbol(header_format, lead) + 2 * header_format.frame_length
    signal = cases.Signal(mode=model.MODE_PN945, offset_hz=offset_hz, seed=5, guard=2,
                          start_pos=header_format.frame_length - lead)
    run, _ = cases.run_single(signal, count, ki_shift=ki_shift)
    state = run.model.channels[0]
    assert state.state == model.TRACK and state.locked == 1
    error_hz = (offset_hz * cases.SYMBOL_PERIOD / 2 - state.frequency / 2 ** 24) * 2 * cases.SYMBOL_RATE
    assert abs(error_hz) < 200


# ============================================================================
# Tracking loop pull-in
# ============================================================================

PULL_IN_BOUNDS = {model.MODE_PN420: (30, 150.0), model.MODE_PN945: (15, 40.0)}


@pytest.mark.parametrize("mode", [model.MODE_PN420, model.MODE_PN945])
@pytest.mark.parametrize("error_hz", [-8000.0, -2500.0, 2500.0, 8000.0])
@pytest.mark.parametrize("phase", [0.0, math.pi / 4, 1.3 * math.pi])
def test_loop_pulls_in_to_carrier(mode, error_hz, phase):
    """The loop settles on the carrier offset, not on a multiple of the frame rate."""
    header_format = model.FORMATS[mode]
    frames, bound_hz = PULL_IN_BOUNDS[mode]
    offset_hz = 3000.0
    count = frames * header_format.frame_length + 1
    signal = cases.Signal(mode=mode, offset_hz=offset_hz, amplitude=2600.0, noise=0.0, phase=phase)
    sample_a, sample_b, _ = cases.channel_samples(signal, count)

    block = model.GismondineModel()
    state = block.channels[0]
    state.state, state.mode, state.frame_pos = model.TRACK, mode, 0
    hertz_per_step = cases.SYMBOL_RATE * 2 / 2 ** 24
    state.frequency = round((offset_hz + error_hz) / hertz_per_step)
    for n in range(count):
        block.process_pair(0, tuple(sample_a[n]), tuple(sample_b[n]))

    residual_hz = state.frequency * hertz_per_step - offset_hz
    assert state.state == model.TRACK and state.locked == 1
    assert abs(residual_hz) <= bound_hz, residual_hz
