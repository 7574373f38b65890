#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
from case_file import case_words, write_case
from smr_model import EQ_TAPS, bm_cfg, loop_cfg, loop_freq, np_coef, register_writes, reset_registers, run_fragment, signed

KP = 6
KI = 7
KG = 2
SEARCH_THRESH = 640
SETTLE_DECISIONS = 300
EDGE_DECISIONS = 8
SLOW = 0.005
FAST = -0.005

CASES = [
    {"name": "workload", "count": 20480, "mark": 20444, "offset": SLOW, "phase": 0, "seed": 101},
    {"name": "off_slow_p0", "count": 4096, "mark": 4052, "offset": SLOW, "phase": 0, "seed": 201},
    {"name": "off_slow_p31", "count": 4096, "mark": 4051, "offset": SLOW, "phase": 31, "seed": 202, "amplitude": 0.95},
    {"name": "off_fast_p0", "count": 4096, "mark": 4053, "offset": FAST, "phase": 0, "seed": 203, "amplitude": 1.05,
     "erase": 66},
    {"name": "off_fast_p31", "count": 4096, "mark": 4050, "offset": FAST, "phase": 31, "seed": 204, "preset": False},
    {"name": "hint", "count": 4096, "mark": 3002, "offset": 0.002, "phase": 4, "seed": 301, "search_len": 256,
     "hint_group": 750},
    {"name": "hint_above", "count": 512, "mark": 403, "offset": -0.001, "phase": 22, "seed": 302, "search_len": 5,
     "hint_group": 100},
    {"name": "edge_n0", "count": 0, "seed": 401},
    {"name": "edge_short", "count": 28, "mark": 0, "offset": 0.0, "phase": 0, "seed": 402},
    {"name": "edge_1052_top", "count": 1052, "mark": 1022, "offset": -0.003, "phase": 0, "seed": 403},
    {"name": "edge_1052_bottom", "count": 1052, "mark": 0, "offset": 0.003, "phase": 0, "seed": 404},
    {"name": "edge_full_bottom", "count": 20480, "mark": 19427, "offset": 0.0025, "phase": 2, "seed": 405,
     "search_len": 2047},
    {"name": "edge_below", "count": 512, "mark": 477, "offset": 0.001, "phase": 8, "seed": 406, "amplitude": 2.0,
     "search_len": 5, "search_thresh": -4096, "gain_init": 4095},
    {"name": "satbm", "count": 2048, "mark": 2010, "offset": 0.001, "phase": 12, "seed": 501, "bms": 0},
    {"name": "clamp_upper", "count": 512, "mark": 470, "offset": 0.0, "phase": 0, "seed": 508, "amplitude": 2.0,
     "loop_freq": 0x7FFFFF, "kg": 0, "coefficient": -512, "search_thresh": 0},
    {"name": "clamp_lower", "count": 480, "mark": 440, "offset": 0.0, "phase": 0, "seed": 505, "amplitude": 0.05,
     "noise": 0.5, "loop_freq": 0x800000, "gain_init": 4095, "search_thresh": 0},
    {"name": "decision_limit", "count": 12288, "mark": 12250, "offset": 0.0, "phase": 0, "seed": 509,
     "loop_freq": 0x800000},
    {"name": "nomark", "count": 2048, "mark": 2000, "offset": 0.0, "phase": 8, "seed": 502, "threshold": "above"},
    {"name": "short_a", "count": 512, "mark": 470, "offset": -0.002, "phase": 20, "seed": 601, "threshold": "equal"},
    {"name": "short_b", "count": 512, "mark": 470, "offset": 0.003, "phase": 9, "seed": 603, "amplitude": 1.04,
     "predictor": True, "preset": False, "search_len": 13, "erase": 41},
]


def case_loop_freq(case):
    if "loop_freq" in case:
        return case["loop_freq"]
    if not case.get("preset", True):
        return 0
    return loop_freq(case.get("offset", 0.0))


def case_registers(case, eq_taps, coefficients, predictor):
    registers = reset_registers(eq_taps)
    registers.update({
        "SEARCH_LEN": case.get("search_len", 1024),
        "SEARCH_THRESH": case.get("search_thresh", SEARCH_THRESH) & 0x1FFF,
        "MARK": channel.mark_template(),
        "GAIN_INIT": case.get("gain_init", 256),
        "LOOP_CFG": loop_cfg(KP, KI, case.get("kg", KG)),
        "LOOP_FREQ": case_loop_freq(case),
        "BM_CFG": bm_cfg(case.get("bms", 6), case.get("erase", 127)),
        "EQ_COEF": list(coefficients),
    })
    if "coefficient" in case:
        registers["EQ_COEF"] = [case["coefficient"]] * eq_taps
    if case.get("predictor"):
        p1, p2 = predictor
        registers["NP_COEF"] = np_coef(p1, p2)
        registers["BM_TARGET"] = channel.predicted_targets(p1, p2)
    return registers


def build_case(case, eq_taps, coefficients, predictor):
    recording = {"samples": []}
    if case["count"]:
        recording = channel.record(case["count"], case["mark"], case["offset"], case["phase"], case["seed"],
                                   case.get("amplitude", 1.0), case.get("noise", channel.NOISE))
    samples = recording["samples"]
    registers = case_registers(case, eq_taps, coefficients, predictor)
    hint_group = case.get("hint_group")
    hint = None if hint_group is None else 4 * hint_group

    # the threshold cases sit exactly on either side of the peak
    if "threshold" in case:
        peak = run_fragment(samples, registers, hint, eq_taps)["search"]["best"][1]
        registers["SEARCH_THRESH"] = (peak + 1 if case["threshold"] == "above" else peak) & 0x1FFF

    result = run_fragment(samples, registers, hint, eq_taps)
    words = case_words(register_writes(registers), samples, hint_group, result)
    return words, result, recording


def bit_errors(result, recording):
    if not result["found"] or not result["count"]:
        return {"start": 0, "settled": 0, "edge": 0, "compared": 0}
    expected = channel.expected_decisions(recording, result["count"])
    wrong = [r for r, (decided, written) in enumerate(zip(result["decisions"], expected)) if decided != written]

    # the last decisions read the zeros below sample 0
    edge = len(expected) - EDGE_DECISIONS
    return {
        "start": sum(1 for r in wrong if r < SETTLE_DECISIONS),
        "settled": sum(1 for r in wrong if SETTLE_DECISIONS <= r < edge),
        "edge": sum(1 for r in wrong if r >= max(edge, SETTLE_DECISIONS)),
        "compared": max(0, edge - SETTLE_DECISIONS),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--eq-taps", type=int, default=EQ_TAPS)
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()
    if not 8 <= args.eq_taps <= 14:
        parser.error("EQ_TAPS runs from 8 to 14")

    command = "python3 model/gen_cases.py --out tests/cases"
    if args.eq_taps != EQ_TAPS:
        command += f" --eq-taps {args.eq_taps}"
    coefficients = channel.design_equalizer(args.eq_taps)
    predictor = channel.design_predictor(coefficients)
    selected = set(args.only.split(",")) if args.only else None
    os.makedirs(args.out, exist_ok=True)
    print(f"EQ_COEF {coefficients} NP {predictor} MARK {channel.mark_template():#010x} "
          f"KP {KP} KI {KI} KG {KG}")

    for case in CASES:
        if selected and case["name"] not in selected:
            continue
        words, result, recording = build_case(case, args.eq_taps, coefficients, predictor)
        write_case(os.path.join(args.out, case["name"] + ".hex"), command, words)
        errors = bit_errors(result, recording)
        print(f"{case['name']:18s} N {result['capture_count']:5d} found {int(result['found'])} "
              f"P {result['position']:5d} f {result['phase']:3d} peak {result['peak']:5d} "
              f"K {result['count']:5d} LOOP_FREQ {signed(case_loop_freq(case), 24):6d} "
              f"beats {len(result['beats']):4d} lines {len(words) + 1:4d} "
              f"errors {errors['start']} {errors['settled']}/{errors['compared']} {errors['edge']}")


if __name__ == "__main__":
    main()
