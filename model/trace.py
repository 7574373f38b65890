#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_file import read_case, registers_from_writes
from smr_model import TRACE_FIELDS, run_fragment

DEFAULT_FIELDS = [
    "tau", "I", "phi", "y", "u", "g", "z", "q", "v", "eg", "te", "adj", "integrator", "w",
    "dec", "out_step", "out_decision", "out_flag",
]


def cell(name, value):
    if value is None:
        return "-"
    if name == "dec":
        return f"{value:04x}"
    if name in ("bm", "pm"):
        return ",".join(str(item) for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case file, for example tests/cases/off_slow_p0.hex")
    parser.add_argument("--first", type=int, default=0, help="first step")
    parser.add_argument("--last", type=int, default=40, help="last step")
    parser.add_argument("--fields", default=",".join(DEFAULT_FIELDS),
                        help="comma-separated list from: " + " ".join(TRACE_FIELDS))
    args = parser.parse_args()

    case = read_case(args.case)
    registers, eq_taps = registers_from_writes(case["writes"])
    hint = None if case["hint_group"] is None else 4 * case["hint_group"]
    result = run_fragment(case["samples"], registers, hint, eq_taps or 10, trace=True)
    print(f"found {int(result['found'])} P {result['position']} f {result['phase']} "
          f"peak {result['peak']} K {result['count']} EQ_TAPS {eq_taps}")
    if not result["found"]:
        return

    fields = [name for name in args.fields.split(",") if name]
    for name in fields:
        if name not in TRACE_FIELDS:
            parser.error(f"unknown field {name}")
    trace = result["trace"]
    rows = [["k"] + fields]
    last = min(args.last, len(trace["tau"]) - 1)
    for step in range(args.first, last + 1):
        rows.append([str(step)] + [cell(name, trace[name][step]) for name in fields])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(text.rjust(width) for text, width in zip(row, widths)))


if __name__ == "__main__":
    main()
