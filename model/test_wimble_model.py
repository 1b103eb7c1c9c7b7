"""Checks of the wimble-chest reference model."""

import cmath
import math
import random

import pytest

from wimble_model import (
    BPSK, CONFIGURATION, DATA, LTS, PILOTS, QAM16, QAM64, QPSK, RECIPROCAL, RESERVED,
    SOFT_BEAT, STATUS_BEAT, THRESHOLD, TRAINING, WINDOW_WEIGHT,
    Beat, Model, Output, asr, bitlen, clamp, combine, decision_word, decode_decision, demap,
    mantissa, old_value, pack_samples, raw_estimate, rnd, soft_values, unpack_samples,
    validate, write_exponent_for,
)

NORMALIZATION = (1.0, 1 / math.sqrt(2), 1 / math.sqrt(10), 1 / math.sqrt(42))
GAINS = (600 + 800j, -700 + 300j, 250 - 900j, 40 - 30j)


def configuration(channel, modulation=BPSK, shift=18, clear=False):
    return Beat(CONFIGURATION, channel, 0, modulation | shift << 2 | clear << 7)


def received(gains, li, lq, modulation):
    scale = NORMALIZATION[modulation]
    samples = []
    for gain in gains:
        y = gain * complex(li, lq) * scale
        samples.append((round(y.real), round(y.imag)))
    return pack_samples(samples)


def training_symbol(channel, gains):
    return [Beat(TRAINING, channel, k, received(gains, LTS[k], 0, BPSK)) for k in range(52)]


def data_symbol(channel, gains, modulation, rng):
    levels = {BPSK: (-1, 1), QPSK: (-1, 1), QAM16: (-3, -1, 1, 3), QAM64: tuple(range(-7, 8, 2))}[modulation]
    beats, points = [], []
    for k in range(52):
        if k in PILOTS:
            point = (BPSK, rng.choice((-1, 1)), 0)
        elif modulation == BPSK:
            point = (BPSK, rng.choice(levels), 0)
        else:
            point = (modulation, rng.choice(levels), rng.choice(levels))
        beats.append(Beat(DATA, channel, k, received(gains, point[1], point[2], point[0])))
        points.append(point)
    return beats, points


def gain_errors(model, channel, gains):
    """Largest relative estimate error over the subcarriers, per antenna."""
    errors = []
    for a, gain in enumerate(gains):
        scale = 2.0 ** -model.read_exponent[channel][a]
        estimates = [complex(*model.estimate[channel][a][k]) * scale for k in range(52)]
        errors.append(max(abs(h - gain) / abs(gain) for h in estimates))
    return errors


# number formats

def test_rounding_helpers():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(7, 0) == 7
    assert asr(-5, 1) == -3
    assert asr(5, 1) == 2
    assert clamp(40000, 32767) == 32767
    assert clamp(-40000, 32767) == -32767
    assert clamp(-12, 15) == -12
    assert [bitlen(v) for v in (0, 1, 255, 256)] == [0, 1, 8, 9]


def test_constants_match_their_definitions():
    for modulation, threshold in ((QAM16, 2591), (QAM64, 1264)):
        assert THRESHOLD[modulation] == threshold == round(2 * NORMALIZATION[modulation] * 4096)
    for modulation, table in enumerate(RECIPROCAL):
        for s, value in table.items():
            assert value == round(2**14 / (NORMALIZATION[modulation] * s))
    assert sorted(RECIPROCAL[QAM64]) == sorted({li * li + lq * lq for li in (1, 3, 5, 7) for lq in (1, 3, 5, 7)})
    assert WINDOW_WEIGHT == {n: round(65536 / n) for n in (3, 4, 5)}
    assert len(LTS) == 52 and sum(LTS[:26]) == 10 and sum(LTS[26:]) == 0
    assert LTS[:4] == (1, 1, -1, -1) and LTS[-4:] == (1, 1, 1, 1)


def test_sample_packing():
    samples = [(2047, -2048), (-1, 0), (0, 1), (-300, 299)]
    word = pack_samples(samples)
    assert word >> 24 & 0xFFF == 0xFFF
    assert word & 0xFFFFFF == 0x8007FF
    assert word < 2**96
    assert unpack_samples(word) == samples


def test_decision_word():
    assert decision_word(QAM64, -7, 7) == 0b11_111_000
    assert decision_word(BPSK, 1, 0) == 0b00_000_100
    assert decode_decision(decision_word(QAM16, 3, -1)) == (QAM16, 3, -1)


# demapping and combination

def test_demap_16qam_thresholds():
    # Q = 4096 puts t1 at T itself
    assert demap(2591, -2590, 4096, QAM16) == (3, -1, [2591, 0, -2590, 1])
    assert demap(0, -2591, 4096, QAM16)[:2] == (1, -3)


def test_demap_64qam_thresholds():
    # t1 = 1264, t2 = 2528, t3 = 3792
    li, lq, distances = demap(3792, -3791, 4096, QAM64)
    assert (li, lq) == (7, -5)
    assert distances == [3792, 2528 - 3792, 0, -3791, 2528 - 3791, 1]
    li, lq, distances = demap(1263, 2528, 4096, QAM64)
    assert (li, lq) == (1, 5)
    assert distances == [1263, 1265, -1, 2528, 0, 1264]


def test_demap_bpsk_and_qpsk():
    assert demap(0, -50, 7, BPSK) == (1, 0, [0])
    assert demap(-1, 0, 7, QPSK) == (-1, 1, [-1, 0])


def test_combination_aligns_exponents():
    # H = 1 on every antenna, stored with exponents 4, 4, 4 and 8
    samples = [(100, -20)] * 4
    mantissas = [(16, 0)] * 3 + [(256, 0)]
    assert combine(samples, mantissas, (4, 4, 4, 8)) == (6400, -1280, 64, 4)


def test_raw_estimate_16qam():
    # Y = 1000 and X = K (3 + j) give H = 316.23 (3 - j)
    validation, smoothing = raw_estimate([(1000, 0)] * 4, 3, 1, QAM16)
    assert validation[0] == (3795, -1265)
    assert smoothing[0] == (3885750, -1295250)


def test_validation_against_previous_symbol():
    gains = [500 - 200j] * 4
    previous = unpack_samples(received(gains, 3, 1, QAM16))
    current = unpack_samples(received(gains, -1, 3, QAM16))
    hv, _ = raw_estimate(current, -1, 3, QAM16)
    assert validate(hv, previous, decision_word(QAM16, 3, 1))
    assert validate(hv, previous, decision_word(BPSK, 1, 0))
    assert not validate(hv, previous, decision_word(QAM16, 3, -1))
    assert not validate(hv, previous, decision_word(QAM16, 1, 1))


def test_smoothing_scale():
    assert old_value(100, 4) == 25600
    assert old_value(-100, 14) == -25
    assert mantissa(25600, 4) == 100
    assert mantissa(-3, 15) == -24
    assert mantissa(2**27 - 1, 0) == 32767
    assert [write_exponent_for(p) for p in (0, 163840, 2**22, 2**26)] == [15, 8, 3, 0]


# flat channel

def test_training_writes_exact_estimates():
    model = Model()
    outputs = [out for beat in training_symbol(3, GAINS) for out in model.step(beat)]
    assert outputs == []
    assert model.trained[3] and not any(model.trained[:3])
    assert model.read_exponent[3] == [4] * 4
    for a, gain in enumerate(GAINS):
        expected = (int(16 * gain.real), int(16 * gain.imag))
        assert all(model.estimate[3][a][k] == expected for k in range(52))


def run_flat_channel(drift, expected_points=None):
    """Train on GAINS, then send 64-QAM symbols through GAINS * drift."""
    rng = random.Random(7)
    model = Model()
    for beat in training_symbol(5, GAINS):
        model.step(beat)
    assert model.step(configuration(5, QAM64, 16))[0].kind == STATUS_BEAT
    gains = [gain * drift for gain in GAINS]
    errors = []
    for number in range(12):
        beats, points = data_symbol(5, gains, QAM64, rng)
        if expected_points is not None:
            points = expected_points(points)
        for k, (beat, point) in enumerate(zip(beats, points)):
            outputs = model.step(beat)
            assert outputs[0].kind == SOFT_BEAT and (outputs[0].channel, outputs[0].subcarrier) == (5, k)
            assert model.last_decision == point
            assert model.last_accept
            soft = soft_values(outputs[0], 1 if k in PILOTS else 6)
            assert soft[0] * point[1] > 0
            if number == 0 and k == 0:
                assert model.write_exponent[5] == [4, 4, 4, 8]
                assert model.read_exponent[5] == [4, 4, 4, 4]
        assert model.read_exponent[5] == [4, 4, 4, 8]
        errors.append(gain_errors(model, 5, gains))
    return errors


def test_flat_channel_decisions_and_convergence():
    errors = run_flat_channel(1.02 * cmath.exp(0.02j))
    assert all(0.01 < error < 0.02 for error in errors[0])

    # the weak fourth antenna sees samples of a few LSB only
    strong = [max(error[:3]) for error in errors]
    assert strong[3] < strong[0] / 4
    assert strong[-1] < 0.002
    assert errors[-1][3] < 0.02


def test_wrong_expectation_is_caught():
    def flip_one(points):
        modulation, li, lq = points[9]
        points[9] = (modulation, -li, lq)
        return points

    with pytest.raises(AssertionError):
        run_flat_channel(1.0, flip_one)


def test_untrained_and_broken_symbols():
    rng = random.Random(3)
    model = Model()
    beats, _ = data_symbol(0, GAINS, QPSK, rng)
    outputs = [model.step(beat) for beat in beats]
    assert all(len(out) == 1 and out[0].soft == 0 for out in outputs)

    for beat in training_symbol(0, GAINS):
        model.step(beat)
    beats, _ = data_symbol(0, GAINS, BPSK, rng)
    soft = [model.step(beat)[0].soft for beat in beats[:20]]
    assert all(soft)
    assert model.step(Beat(DATA, 0, 30, beats[30].data)) == []
    assert not model.trained[0] and model.order_error
    assert model.step(beats[0])[0].soft == 0


# configuration and status

def test_status_word():
    model = Model()
    assert model.step(configuration(2, QAM16, 20)) == [Output(STATUS_BEAT, 2, 0, 2 << 10 | 20 << 12)]

    # orphan, channel 7, subcarrier 52
    assert model.step(Beat(DATA, 3, 7, 0)) == []
    assert model.step(Beat(DATA, 7, 0, 0)) == []
    assert model.step(Beat(TRAINING, 1, 52, 0)) == []
    assert model.step(configuration(7, clear=True)) == []
    assert model.step(configuration(1, clear=True))[0].soft == 1 << 7 | 1 << 8 | 18 << 12
    assert model.step(configuration(1))[0].soft == 18 << 12

    # set wins over clear
    for beat in training_symbol(4, GAINS):
        model.step(beat)
    assert model.step(Beat(RESERVED, 6, 3, 0)) == []
    model.step(Beat(TRAINING, 4, 0, 0))
    assert model.step(configuration(5, QPSK, 3, clear=True))[0].soft == 1 << 4 | 1 << 8 | 1 << 10 | 3 << 12
    assert model.step(configuration(5, QPSK, 3))[0].soft == 1 << 7 | 1 << 10 | 3 << 12


def test_reset_keeps_memories():
    model = Model()
    for beat in training_symbol(2, GAINS):
        model.step(beat)
    model.step(configuration(2, QAM64, 5))
    estimate = [list(row) for row in model.estimate[2]]
    model.reset()
    assert model.estimate[2] == estimate
    assert not model.trained[2] and model.read_exponent[2] == [0] * 4
    assert model.step(configuration(2))[0].soft == 18 << 12


def test_any_input_runs():
    rng = random.Random(11)
    model = Model()
    count = 0
    for _ in range(60):
        channel = rng.randrange(8)
        kind = rng.choice((DATA, DATA, TRAINING))
        modulation = rng.randrange(4)
        model.step(configuration(channel % 7, modulation, rng.randrange(32)))
        for k in range(52):
            if rng.random() < 0.01:
                beat = Beat(rng.randrange(4), rng.randrange(8), rng.randrange(64), rng.getrandbits(96))
            else:
                beat = Beat(kind, channel, k, rng.getrandbits(96))
            outputs = model.step(beat)
            count += len(outputs)
            assert len(outputs) <= 1
            if outputs:
                assert beat.kind in (DATA, CONFIGURATION) and beat.channel < 7
    assert count > 1000
