#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_file import case_words
from smr_model import EQ_TAPS, MARK_LENGTH, REGISTER_OFFSET, link_beats, loop_freq, run_fragment

LEVEL_UNIT = 16
PULSE_SPAN = 8
NOISE = 3.0
TAIL_BITS = 40
SEARCH_THRESH = 600
SEARCH_LEN = 1024
SLOW = 0.005
FAST = -0.005

# the written mark, first bit first
MARK_BITS = [1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1]

# the template starts at the first sample that the mark bits alone decide under 1 + 2D + D^2
TEMPLATE_LEAD = 2

CASES = [
    {"name": "sector_slow", "bits": 1957, "offset": SLOW, "seed": 711},
    {"name": "sector_fast", "bits": 2337, "offset": FAST, "seed": 712},
]


def pulse(t):
    t = np.asarray(t, dtype=float)
    window = 0.5 * (1.0 + np.cos(np.pi * t / PULSE_SPAN))
    return np.where(np.abs(t) < PULSE_SPAN, np.sinc(t) * window, 0.0)


# python's own generator keeps its sequence for a given seed across versions
def random_bits(count, generator):
    return [1 if generator.random() < 0.5 else -1 for _ in range(count)]


def gaussian_noise(count, generator, deviation):
    values = []
    for _ in range(count):
        radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        values.append(deviation * radius * math.cos(2.0 * math.pi * generator.random()))
    return np.array(values)


def sector_bits(case):
    generator = random.Random(case["seed"])
    bits = random_bits(case["bits"], generator)
    bits += [1 if bit else -1 for bit in MARK_BITS]
    bits += random_bits(TAIL_BITS, generator)
    return np.array(bits), case["bits"]


# level of bit time n, with zeros outside the sector
def ideal_levels(bits):
    padded = np.concatenate([np.zeros(2), bits, np.zeros(2)])
    return LEVEL_UNIT * (padded[2:] + 2 * padded[1:-1] + padded[:-2])


def record(case):
    bits, mark_bit = sector_bits(case)
    levels = ideal_levels(bits)
    ratio = 1.0 + case["offset"]

    # sample k sits at bit time k (1 + e), so sample 0 is at the sector's first bit, and the
    # capture runs to the last nonzero level
    count = 4 * math.ceil(((len(levels) - 1) / ratio + 1) / 4)
    times = np.arange(count) * ratio
    signal = np.zeros(count)
    for delta in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = np.floor(times).astype(int) + delta
        valid = (index >= 0) & (index < len(levels))
        signal[valid] += levels[index[valid]] * pulse(times[valid] - index[valid])

    noise = gaussian_noise(count, random.Random(case["seed"] + 1000), NOISE)
    samples = np.clip(np.floor(signal + noise + 0.5), -128, 127).astype(int)
    return {"samples": [int(value) for value in samples], "bits": bits, "levels": levels, "mark_bit": mark_bit}


def mark_template(levels, mark_bit):
    template = 0
    for j in range(MARK_LENGTH):
        level = levels[mark_bit + TEMPLATE_LEAD + j]
        if level == 0:
            raise ValueError(f"template sample {j} of the mark is zero")
        if level > 0:
            template |= 1 << j
    return template


def case_registers(case, recording):
    return {
        "MARK": mark_template(recording["levels"], recording["mark_bit"]),
        "LOOP_FREQ": loop_freq(case["offset"]),
        "SEARCH_THRESH": SEARCH_THRESH,
        "SEARCH_LEN": SEARCH_LEN,
    }


def register_writes(registers):
    return [(REGISTER_OFFSET[name], value & 0xFFFFFFFF) for name, value in registers.items()]


# decision r stands for a(m - 1 - r) while that bit is in the sector, and the decisions below
# a(0) keep the model's values
def expected_decisions(recording, model_decisions):
    bits = recording["bits"]
    mark_bit = recording["mark_bit"]
    expected = []
    for r, decided in enumerate(model_decisions):
        index = mark_bit - 1 - r
        expected.append(int(bits[index] > 0) if index >= 0 else decided)
    return expected


def build_case(case, eq_taps):
    recording = record(case)
    registers = case_registers(case, recording)
    result = run_fragment(recording["samples"], registers, None, eq_taps)
    mark_bit = recording["mark_bit"]
    ratio = 1.0 + case["offset"]
    position = int(math.floor((mark_bit + TEMPLATE_LEAD) / ratio + 0.5))
    if not result["found"]:
        raise SystemExit(f"{case['name']}: the model's search finds no mark")
    if result["position"] != position:
        raise SystemExit(f"{case['name']}: the model's search gives P = {result['position']}, "
                         f"the sample nearest bit time m + 2 is {position}")
    if result["count"] < mark_bit:
        raise SystemExit(f"{case['name']}: K = {result['count']} decisions do not reach a(0), "
                         f"which is decision {mark_bit - 1}")

    expected = expected_decisions(recording, result["decisions"])
    compared = min(result["count"], mark_bit)
    wrong = sum(1 for r in range(compared) if result["decisions"][r] != expected[r])
    checked = dict(result, beats=link_beats(expected, result["flags"]))
    words = case_words(register_writes(registers), recording["samples"], None, checked)
    summary = {"m": mark_bit, "compared": compared, "wrong": wrong, "below": result["count"] - compared,
               "registers": registers, "result": result}
    return words, summary


def write_case(path, command, words):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_sector.py ({command}), do not edit\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--eq-taps", type=int, default=EQ_TAPS)
    args = parser.parse_args()
    if not 8 <= args.eq_taps <= 14:
        parser.error("EQ_TAPS runs from 8 to 14")

    command = "python3 model/gen_sector.py --out tests/cases"
    suffix = ""
    if args.eq_taps != EQ_TAPS:
        command += f" --eq-taps {args.eq_taps}"
        suffix = f"_taps{args.eq_taps}"
    os.makedirs(args.out, exist_ok=True)

    for case in CASES:
        words, summary = build_case(case, args.eq_taps)
        name = case["name"] + suffix
        write_case(os.path.join(args.out, name + ".hex"), command, words)
        result = summary["result"]
        print(f"{name:18s} EQ_TAPS {args.eq_taps:2d} N {result['capture_count']:5d} m {summary['m']:5d} "
              f"MARK {summary['registers']['MARK']:#010x} P {result['position']:5d} f {result['phase']:3d} "
              f"peak {result['peak']:5d} K {result['count']:5d} below a(0) {summary['below']} "
              f"model errors {summary['wrong']} of {summary['compared']}")


if __name__ == "__main__":
    main()
