#!/usr/bin/env python3
import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import gen_cases as model

SHORT = [64, 100, 127, 128, 192]


def short_lengths(case, runs):
    # with runs set, one pick in five on average is a two-word, a one-word and any third packet
    pending = []

    def length():
        if not pending:
            if runs and case.rng.random() < 0.2:
                pending.extend([80, 64, case.rng.choice(SHORT)])
            else:
                pending.append(case.rng.choice(SHORT))
        return pending.pop(0)

    return length


def case_short(case):
    g = case.lanes
    for p in range(g.ports):
        model.fill(case, p, short_lengths(case, False), case.traffic_end_row(), start_row=model.LEAD_ROWS)


def case_short_runs(case):
    g = case.lanes
    for p in range(g.ports):
        model.fill(case, p, short_lengths(case, True), case.traffic_end_row(), start_row=model.LEAD_ROWS)


CASES = [
    ("sizes_2x400", 0, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("sizes_4x200", 1, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("short_2x400", 0, case_short_runs, "as sizes_2x400, with runs of 80 bytes, 64 bytes and any"),
    ("short_4x200", 1, case_short_runs, "as sizes_4x200, with runs of 80 bytes, 64 bytes and any"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", default=os.path.join(here, "cases"))
    args = parser.parse_args()
    for name, mode, build, describe in CASES:
        if not args.cases or name in args.cases:
            model.generate(name, mode, build, describe, args.out)


if __name__ == "__main__":
    main()
