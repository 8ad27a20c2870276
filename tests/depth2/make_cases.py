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


def mixed_lengths(case):
    # 64 and 80 to 200 bytes (129 left out), a few of 256 to 1,518 bytes, and one pick in four a run of
    # two packets of 80 to 128 bytes and any third
    pending = []

    def one():
        if case.rng.random() < 0.02:
            return case.rng.randint(256, 1518)
        while True:
            n = case.rng.choice([64] + list(range(80, 201)))
            if n != 129:
                return n

    def length():
        if not pending:
            if case.rng.random() < 0.25:
                pending.extend([case.rng.randint(80, 128), case.rng.randint(80, 128), one()])
            else:
                pending.append(one())
        return pending.pop(0)

    return length


def send_spaced(case, stream, lengths, end):
    # Each packet starts at the first block after a gap of nominally 12 bytes, counted from the byte
    # after its data, with a deficit idle count of up to 3: the gap is cut to the block boundary
    # below while the deficit allows, and is never under 9 bytes.
    deficit = 0
    while True:
        n = lengths()
        at = stream.pos
        if at + n // 8 + 3 > end:
            break
        packet = stream.send(model.payload(case.rng, n), at=at)
        last = packet.term * 8 + n % 8
        nominal = last + 12
        down = nominal // 8 * 8
        up = -(-nominal // 8) * 8
        if nominal - down <= 3 - deficit and down - last >= 9:
            start = down
            deficit += nominal - down
        else:
            start = up
            deficit = max(0, deficit - (up - nominal))
        stream.idle_to(max(stream.pos, start // 8))


def case_mixed(case):
    g = case.lanes
    for p in range(g.ports):
        model.fill(case, p, mixed_lengths(case), case.traffic_end_row(), start_row=model.LEAD_ROWS)


def case_mixed_spaced(case):
    g = case.lanes
    for p in range(g.ports):
        stream = g.streams[p]
        stream.idle_to(g.row_start[model.LEAD_ROWS])
        send_spaced(case, stream, mixed_lengths(case), g.row_start[case.traffic_end_row()])


# Nine packets with the gaps between them, in bytes, after which the tracking unit once dropped the
# 92-byte packet in 2x400G: the 132- and 134-byte packets each end two words in a row, with no row gap
# between them, and the 92-byte packet's first word follows in the next row.
DOUBT_LENGTHS = [154, 88, 105, 149, 126, 132, 134, 92, 124]
DOUBT_GAPS = [14, 16, 15, 11, 10, 12, 10, 12]

# Four packets with the gaps between them, in bytes, that make five rows in a run finish eight words in
# 2x400G: after a row gap the 134-byte packet and both 133-byte packets each end two words in a row, and
# the tracking unit dropped the second 133-byte packet at the end of the run.
QUARTET_LENGTHS = [110, 134, 133, 133]
QUARTET_GAPS = [18, 10, 11]


def repeated_run(lengths, gaps):
    # the run again and again, each starting 2 to 9 blocks after the last ended, so that it meets
    # every place in a row and every phase of the row gaps
    def build(case):
        g = case.lanes
        end = g.row_start[case.traffic_end_row()]
        for p in range(g.ports):
            stream = g.streams[p]
            stream.idle_to(g.row_start[model.LEAD_ROWS])
            while stream.pos + 200 < end:
                stream.idle_to(stream.pos + 2 + case.rng.randrange(8))
                for i, n in enumerate(lengths):
                    packet = stream.send(model.payload(case.rng, n), at=stream.pos)
                    if i < len(gaps):
                        start = packet.term * 8 + n % 8 + gaps[i]
                        assert start % 8 == 0, (n, gaps[i])
                        stream.idle_to(max(stream.pos, start // 8))

    return build


CASES = [
    ("sizes_2x400", 0, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("sizes_4x200", 1, case_short, "64, 100, 127, 128 and 192 bytes in random order at line rate"),
    ("short_2x400", 0, case_short_runs, "as sizes_2x400, with runs of 80 bytes, 64 bytes and any"),
    ("short_4x200", 1, case_short_runs, "as sizes_4x200, with runs of 80 bytes, 64 bytes and any"),
    ("burst_2x400", 0, case_burst, "runs of 100, 128, 80 and 64 bytes with one idle block inside", {"rows": 1500}),
    ("mixed_2x400", 0, case_mixed, "64 and 80 to 200 bytes, a few up to 1,518, runs of two 80 to 128", {"rows": 6000}),
    ("spaced_2x400", 0, case_mixed_spaced, "as mixed_2x400, every gap 9 bytes or more", {"rows": 6000}),
    ("doubt_2x400", 0, repeated_run(DOUBT_LENGTHS, DOUBT_GAPS),
     "nine packets after which a 92-byte packet was dropped, repeated", {"rows": 3000}),
    ("quartet_2x400", 0, repeated_run(QUARTET_LENGTHS, QUARTET_GAPS),
     "110, 134, 133 and 133 bytes with gaps of 18, 10 and 11, repeated", {"rows": 3000}),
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
