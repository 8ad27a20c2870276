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


def case_burst(case):
    # A two-word packet, then a 128-byte packet, an 80-byte packet and a 64-byte packet with one
    # gap of an idle block, either between the 80 and the 64 or between the 128 and the 80, so
    # that the 80-byte packet ends two words in the row where the 64-byte packet starts. The
    # first packet of each run starts up to seven blocks late, to take every row alignment.
    g = case.lanes
    end = g.row_start[case.traffic_end_row()]
    for p in range(g.ports):
        stream = g.streams[p]
        stream.idle_to(g.row_start[model.LEAD_ROWS])
        stream.due = stream.pos
        run = 0
        while max(stream.pos, int(stream.due)) + 60 < end:
            gaps = (0, 1) if run % 2 == 0 else (1, 0)
            stream.send(model.payload(case.rng, 100), at=max(stream.pos, int(stream.due)) + case.rng.randrange(8))
            stream.send(model.payload(case.rng, 128))
            stream.send(model.payload(case.rng, 80), at=stream.pos + gaps[0])
            stream.send(model.payload(case.rng, 64), at=stream.pos + gaps[1])
            run += 1


CASES = [
    ("sizes_2x400", 0, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("sizes_4x200", 1, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("short_2x400", 0, case_short_runs, "as sizes_2x400, with runs of 80 bytes, 64 bytes and any"),
    ("short_4x200", 1, case_short_runs, "as sizes_4x200, with runs of 80 bytes, 64 bytes and any"),
    ("burst_2x400", 0, case_burst, "runs of 100, 128, 80 and 64 bytes with one idle block inside", {"rows": 1500}),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", default=os.path.join(here, "cases"))
    args = parser.parse_args()
    for name, mode, build, describe, *options in CASES:
        if not args.cases or name in args.cases:
            model.generate(name, mode, build, describe, args.out, **(options[0] if options else {}))


if __name__ == "__main__":
    main()
