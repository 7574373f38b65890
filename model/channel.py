import math
import random

import numpy as np

from gen_tables import LEVEL_UNIT
from smr_model import MARK_LENGTH, equalizer_delay, signed

PULSE_WIDTH = 1.0
TAIL_WEIGHT = 0.1
TAIL_DELAY = 1.5
TAIL_WIDTH = 0.8
PULSE_SPAN = 6
AMPLITUDE = 80.0
NOISE = 3.0

# the equalizer is trained at the sampling phase that the search reports for this channel,
# so that the timing loop starts at its own lock point
TRAINING_PHASE = 0.11

# the written mark, first bit first, in runs of two or more that suit the 1 + 2D + D^2 target
MARK_BITS = [1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1]

# the search position P is the first sample that the mark bits alone decide under the
# target, whose centre is the mark's second bit
MARK_LEAD = -1


def pulse(t):
    t = np.asarray(t, dtype=float)
    main = np.exp(-t * t / (2 * PULSE_WIDTH ** 2))
    tail = TAIL_WEIGHT * np.exp(-(t - TAIL_DELAY) ** 2 / (2 * TAIL_WIDTH ** 2))
    return main + tail


def dc_gain():
    return float(pulse(np.arange(-PULSE_SPAN, PULSE_SPAN + 1)).sum())


# python's own generator keeps its sequence for a given seed across versions, so the
# committed cases stay reproducible
def random_bits(count, seed):
    generator = random.Random(seed)
    return np.array([1 if generator.random() < 0.5 else -1 for _ in range(count)])


def gaussian_noise(count, seed, deviation):
    generator = random.Random(seed)
    values = []
    for _ in range(count):
        radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        values.append(deviation * radius * math.cos(2.0 * math.pi * generator.random()))
    return np.array(values)


def mark_template(mark_bits=MARK_BITS):
    symbols = [1 if bit else -1 for bit in mark_bits]
    template = 0
    for j in range(MARK_LENGTH):
        if symbols[j] + 2 * symbols[j + 1] + symbols[j + 2] > 0:
            template |= 1 << j
    return template


def record(sample_count, mark_sample, offset=0.0, phase=0, seed=1, amplitude=1.0, noise=NOISE):
    ratio = 1.0 + offset
    mark_centre = mark_sample + MARK_LEAD + phase / 32.0
    mark_bit = int(np.ceil(mark_centre * ratio)) + PULSE_SPAN + 4
    total_bits = mark_bit + int(np.ceil((sample_count - mark_centre) * ratio)) + PULSE_SPAN + 4
    bits = random_bits(total_bits, seed)
    bits[mark_bit:mark_bit + len(MARK_BITS)] = [1 if bit else -1 for bit in MARK_BITS]

    # sample m sits at bit time mark_bit + (m - mark_centre) * ratio
    times = mark_bit + (np.arange(sample_count) - mark_centre) * ratio
    signal = np.zeros(sample_count)
    for delta in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
        index = np.floor(times).astype(int) + delta
        valid = (index >= 0) & (index < total_bits)
        contribution = np.zeros(sample_count)
        contribution[valid] = bits[index[valid]] * pulse(times[valid] - index[valid])
        signal += contribution
    analog = signal * amplitude * AMPLITUDE / dc_gain() + gaussian_noise(sample_count, seed + 1000, noise)
    samples = np.clip(np.floor(analog + 0.5), -128, 127).astype(int)
    return {"samples": [int(value) for value in samples], "bits": bits, "mark_bit": mark_bit}


def expected_decisions(recording, count):
    bits = recording["bits"]
    mark_bit = recording["mark_bit"]
    return [1 if bits[mark_bit - 1 - r] > 0 else 0 for r in range(count) if mark_bit - 1 - r >= 0]


def training_sequence(eq_taps, length, seed, noise):
    bits = random_bits(length + 2 * PULSE_SPAN + eq_taps + 8, seed)
    taps = pulse(np.arange(-PULSE_SPAN, PULSE_SPAN + 1) + TRAINING_PHASE)
    clean = np.convolve(bits, taps)[PULSE_SPAN:PULSE_SPAN + len(bits)] * AMPLITUDE / dc_gain()
    noisy = np.clip(np.floor(clean + gaussian_noise(len(bits), seed + 1, noise) + 0.5), -128, 127)
    return bits, clean, noisy


def backward_matrix(bits, samples, eq_taps):
    # step k interpolates the sample of bit top - k, and its output is the target centred on
    # the sample of step k - delay, whose decision is the bit before that centre
    top = len(bits) - PULSE_SPAN - 4
    steps = np.arange(eq_taps + 2, top - PULSE_SPAN - 8)
    rows = np.stack([samples[top - (steps - j)] for j in range(eq_taps)], axis=1)
    decided = lambda k: bits[top - 1 - k]
    delayed = steps - equalizer_delay(eq_taps)
    target = LEVEL_UNIT * (decided(delayed) + 2 * decided(delayed - 1) + decided(delayed - 2))
    return rows, target


def design_equalizer(eq_taps, seed=7, length=40000, noise=NOISE):
    bits, clean, noisy = training_sequence(eq_taps, length, seed, noise)
    rows, target = backward_matrix(bits, clean, eq_taps)
    normal = rows.T @ rows + noise ** 2 * len(target) * np.eye(eq_taps)
    backward = np.linalg.solve(normal, rows.T @ target)
    quantized = np.clip(np.round(backward * 256), -512, 511).astype(int)
    return [int(value) for value in quantized[::-1]]


def design_predictor(coefficients, seed=11, length=40000, noise=NOISE):
    eq_taps = len(coefficients)
    bits, clean, noisy = training_sequence(eq_taps, length, seed, noise)
    rows, target = backward_matrix(bits, noisy, eq_taps)
    output = np.clip(np.round(rows @ np.array(coefficients[::-1]) / 256.0), -128, 127)
    error = output - target
    r0 = np.dot(error, error)
    r1 = np.dot(error[1:], error[:-1])
    r2 = np.dot(error[2:], error[:-2])
    p1, p2 = np.linalg.solve([[r0, r1], [r1, r0]], [r1, r2])
    return int(np.clip(round(32 * p1), -32, 31)), int(np.clip(round(32 * p2), -32, 31))


def predicted_targets(p1, p2):
    targets = []
    for branch in range(32):
        symbols = [1 if (branch >> bit) & 1 else -1 for bit in (4, 3, 2, 1, 0)]
        level = [LEVEL_UNIT * (symbols[i] + 2 * symbols[i + 1] + symbols[i + 2]) for i in range(3)]
        target = level[0] - ((p1 * level[1] + p2 * level[2] + 16) >> 5)
        targets.append(signed(max(-128, min(127, target)), 8))
    return targets
