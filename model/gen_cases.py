#!/usr/bin/env python3
import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from igr_tx import LaneGroup, packet_blocks, port_lanes
from igr_model import receive

SPACING = 256
FIRST_MARKER_ROW = 256
LEAD_ROWS = FIRST_MARKER_ROW + SPACING + 8
TAIL_ROWS = 96
ROWS = 3000
BANK_WORDS = {0: 256, 1: 128, 2: 64}

# lengths at or above one word per cycle at 400G (65 to 80, 129, 130) stay out of the random mixes
ODD_LENGTHS = list(range(65, 80)) + [129]
RATE_LIMIT = set(range(65, 81)) | {129, 130}
EIGHTS = [64, 96, 104, 112, 120, 128, 160, 192, 256, 384, 512]

REG_CTRL = 0x004
REG_AM_SPACING = 0x00C


class Case:
    def __init__(self, name, mode, seed, describe, rows=ROWS, spacing=SPACING, max_skew_words=16,
                 first_marker_row=FIRST_MARKER_ROW):
        self.name = name
        self.mode = mode
        self.seed = seed
        self.describe = describe
        self.rows = rows
        self.spacing = spacing
        self.first_marker_row = first_marker_row
        self.max_skew_words = max_skew_words
        self.windows = {}
        self.after_receive = None

    def group(self, attempt):
        self.lanes = LaneGroup(self.mode, self.rows, self.seed * 1000 + attempt, spacing=self.spacing,
                               first_marker_row=self.first_marker_row, max_skew_words=self.max_skew_words)
        self.rng = random.Random(self.seed * 1000 + attempt + 7)
        return self.lanes

    def traffic_end_row(self):
        return self.rows - TAIL_ROWS

    def window(self, port, first, last):
        self.windows.setdefault(port, []).append((first, last))

    def risky(self, packet):
        g = self.lanes
        first = g.row_of(packet.start) - 1
        last = g.row_of(packet.term) + 1
        return any(a <= last and first <= b for a, b in self.windows.get(packet.port, ()))


def payload(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


def fill(case, port, lengths, end_row, optional=lambda n: False, start_row=None, tag=""):
    g = case.lanes
    stream = g.streams[port]
    if start_row is not None:
        stream.idle_to(max(stream.pos, g.row_start[start_row]))
        stream.due = stream.pos
    end = g.row_start[end_row]
    count = 0
    while True:
        n = lengths()
        at = max(stream.pos, int(stream.due))
        if at + n // 8 + 3 > end:
            break
        stream.send(payload(case.rng, n), optional=optional(n), tag=tag)
        count += 1
    return count


def mix_length(rng):
    r = rng.random()
    if r < 0.05:
        return 1518
    while True:
        n = rng.randint(64, 600)
        if n not in RATE_LIMIT:
            return n


# cases

def case_workload(case):
    g = case.lanes
    for p in range(g.ports):
        fill(case, p, lambda: 64, case.traffic_end_row(), start_row=LEAD_ROWS)


def case_mix(case):
    g = case.lanes
    for p in range(g.ports):
        fill(case, p, lambda: mix_length(case.rng), case.traffic_end_row(), start_row=LEAD_ROWS)


def case_small(case):
    case_workload(case)


def special_72(case, port, row):
    # 72-byte packet whose terminate block completes in the lane word after a valid gap
    g = case.lanes
    stream = g.streams[port]
    lane = g.physical_lane(port, 0)
    # take block1 where a row's block0 would end in the same lane word as the block before it
    position = 1 if 1 <= g.garbage[lane] % 132 <= 66 else 0
    while g.row_marker[row]:
        row += 1
    term = g.row_start[row] + position * g.width
    start = term - 10
    stream.idle_to(max(stream.pos, start - 4 * g.width))
    assert stream.pos <= start
    packet = stream.send(payload(case.rng, 72), at=start, tag="t72")
    assert packet.term == term
    lane, lane_block, _ = g.locate(port, term)
    assert lane_block % 2 == position
    end_bit = g.lane_bit(lane, lane_block) + 65
    assert (end_bit - 66) // 132 != end_bit // 132
    g.forced_gaps[lane].add(end_bit // 132)
    stream.idle_to(g.row_start[row + 4])
    stream.due = stream.pos
    return row + 4


def special_marker_end(case, port, row):
    # 64-byte packet whose terminate, with no data, is the first block after the markers of a marker row
    g = case.lanes
    stream = g.streams[port]
    while not g.row_marker[row]:
        row += 1
    term = g.row_start[row]
    start = term - 9
    stream.idle_to(max(stream.pos, start - 4 * g.width))
    assert stream.pos <= start
    packet = stream.send(payload(case.rng, 64), at=start, tag="m64")
    assert packet.term == term
    stream.idle_to(g.row_start[row + 4])
    stream.due = stream.pos
    return row + 4


def case_odd(case):
    g = case.lanes
    run_rows = 48 if case.mode == 0 else 96
    drain_rows = 8 if case.mode == 0 else 48
    row = LEAD_ROWS
    end = case.traffic_end_row()
    while row + 2 * (run_rows + drain_rows) + 32 < end:
        for p in range(g.ports):
            fill(case, p, lambda: case.rng.choice(ODD_LENGTHS), row + run_rows,
                 optional=lambda n: True, start_row=row, tag="odd")
        row += run_rows + drain_rows
        after = row
        for p in range(g.ports):
            if p % 2 == (row // 8) % 2:
                after = max(after, special_72(case, p, row + 2))
        row = after + drain_rows
        marker_row = next((r for r in range(row + 2, end) if g.row_marker[r]), end)
        if marker_row + 4 + drain_rows + run_rows + 32 < end:
            for p in range(g.ports):
                after = max(after, special_marker_end(case, p, marker_row))
            row = after + drain_rows
        for p in range(g.ports):
            fill(case, p, lambda: case.rng.choice(EIGHTS), row + run_rows, start_row=row, tag="eight")
        row += run_rows + drain_rows


def case_close(case):
    g = case.lanes
    lead = case.first_marker_row + case.spacing + 8
    for p in range(g.ports):
        fill(case, p, lambda: mix_length(case.rng), case.traffic_end_row(), start_row=lead)


def case_long(case):
    g = case.lanes
    capacity = BANK_WORDS[case.mode] * 64

    def length():
        r = case.rng.random()
        if r < 0.3:
            return 9216
        if r < 0.7:
            return 1518
        return mix_length(case.rng)

    for p in range(g.ports):
        fill(case, p, length, case.traffic_end_row(), optional=lambda n: n > capacity,
             start_row=LEAD_ROWS)


def loaded_length(case):
    stream_gap = case.rng.randint(0, 24)
    return stream_gap, case.rng.randint(64, 300)


def fill_loaded(case, end_row):
    g = case.lanes
    for p in range(g.ports):
        stream = g.streams[p]
        stream.idle_to(g.row_start[LEAD_ROWS])
        end = g.row_start[end_row]
        while True:
            gap, n = loaded_length(case)
            at = stream.pos + gap
            if at + n // 8 + 3 > end:
                break
            stream.send(payload(case.rng, n), at=at)


def case_err_hdr(case):
    g = case.lanes
    fill_loaded(case, case.traffic_end_row())
    rng = case.rng
    hdr_lane = 1
    bip_lane = 6
    first = LEAD_ROWS + 64
    last = case.traffic_end_row() - 200
    # the sparse errors keep block lock. The burst is kept 520 rows clear of them, so no
    # 1,024-header window holds 65 invalid headers
    sparse_end = first + 1040
    burst = sparse_end + 520
    rows = []
    for r in range(first, sparse_end, 32):
        if g.row_marker[r]:
            r += 1
        rows.append(r)
    rows.extend(r for r in range(burst, burst + 30))
    assert not any(g.row_marker[r] for r in rows)
    for r in rows:
        for position in (0, 1):
            g.corrupt.append((hdr_lane, 2 * r + position, 1 << rng.randrange(2)))
    for r in rows:
        case.window(hdr_lane // g.width, r, r)
    half = SPACING // 2
    bip_rows = []
    markers = [r for r in g.marker_rows() if first <= r < last][:8]
    for m in markers:
        r = rng.randrange(m + 1, m + half)
        position = rng.randrange(2)
        g.corrupt.append((bip_lane, 2 * r + position, 1 << (2 + rng.randrange(64))))
        bip_rows.append(r)
    for r in bip_rows:
        case.window(bip_lane // g.width, r, r)
    case.notes = ("header errors on lane %d in both blocks of every 32nd row from %d to %d and of "
                  "rows %d to %d, one payload bit flipped on lane %d in each of %d marker periods"
                  % (hdr_lane, first, sparse_end, burst, burst + 29, bip_lane, len(bip_rows)))


def case_err_map(case):
    g = case.lanes
    fill_loaded(case, case.traffic_end_row())
    port = 1
    lanes = port_lanes(case.mode, port)
    wrong = g.physical_lane(port, 1)
    duplicated = 4
    for k in range(duplicated):
        g.marker_override[(wrong, k)] = 0
    markers = g.marker_rows()
    # four bad markers lose AM lock, two more relock, one more in case the locking word is not written
    recovery = markers[duplicated + 6] + 8
    case.window(port, 0, recovery)
    case.notes = ("lane %d of port %d carries marker number 0 for its first %d markers and then 1, "
                  "port %d packets starting before row %d are optional"
                  % (wrong, port, duplicated, port, recovery))


def case_err_loss(case):
    g = case.lanes
    fill_loaded(case, case.traffic_end_row())
    lane = 5
    port = lane // g.width
    burst = LEAD_ROWS + 300
    while any(g.row_marker[r] for r in range(burst, burst + 40)):
        burst += 1
    for r in range(burst, burst + 40):
        for position in (0, 1):
            g.corrupt.append((lane, 2 * r + position, 1 << case.rng.randrange(2)))

    def recovery(rx, lines):
        valid = [c for c, (v, _) in enumerate(lines[lane]) if v]
        cycle = rx.ports[port].align_cycles[-1]
        row = (valid.index(cycle) * 132 - g.garbage[lane]) // 132 + 1
        # two more marker periods in case the design locks more slowly than the model
        end = row + SPACING + 8
        case.window(port, burst, end)
        case.notes = ("header errors on lane %d in both blocks of rows %d to %d lose block lock, "
                      "port %d realigns near row %d, packets from row %d to %d are optional"
                      % (lane, burst, burst + 39, port, row, burst, end))

    case.after_receive = recovery


RUNT_BURSTS = 40
RUNT_GAP = 40


def case_runt(case):
    # Runts are written as blocks only, not as packets, because the model drops them and the
    # expectation must not list them. The first runt of a burst has at most 6 bytes, so that its
    # terminate carries an idle byte and the second start can follow at once.
    g = case.lanes
    same_row = 0
    for p in range(g.ports):
        stream = g.streams[p]
        at = g.row_start[LEAD_ROWS]
        for _ in range(RUNT_BURSTS):
            stream.idle_to(at)
            ends = []
            for longest in (6, 7):
                stream.blocks.extend(packet_blocks(payload(case.rng, case.rng.randint(0, longest))))
                ends.append(g.row_of(stream.pos - 1))
            same_row += ends[0] == ends[1]
            at += 4 + RUNT_GAP
        stream.idle_to(at)
        stream.due = stream.pos
        # ended early, so that the bench reads the counters well before the lanes stop
        fill(case, p, lambda: mix_length(case.rng), case.traffic_end_row() - 64)

    def count(rx, lines):
        for port in rx.ports:
            if port.runts != 2 * RUNT_BURSTS:
                raise RuntimeError("%s: port %d, the model drops %d runts" % (case.name, port.index, port.runts))

    case.after_receive = count
    case.notes = ("%d bursts of two runts on each port, %d of all bursts with both ends in one row"
                  % (RUNT_BURSTS, same_row))


CASES = [
    ("workload_2x400", 0, case_workload, "64-byte packets at 400G line rate on both ports"),
    ("mix_2x400", 0, case_mix, "random lengths 64 to 600 and some 1,518 at line rate"),
    ("mix_4x200", 1, case_mix, "random lengths 64 to 600 and some 1,518 at line rate"),
    ("mix_8x100", 2, case_mix, "random lengths 64 to 600 and some 1,518 at line rate"),
    ("small64_4x200", 1, case_small, "64-byte packets at line rate on every port"),
    ("small64_8x100", 2, case_small, "64-byte packets at line rate on every port"),
    ("odd_8x100", 2, case_odd, "runs of 65 to 79 and 129 bytes, isolated 72-byte packets, runs of multiples of 8"),
    ("odd_2x400", 0, case_odd, "runs of 65 to 79 and 129 bytes, isolated 72-byte packets, runs of multiples of 8"),
    ("odd_4x200", 1, case_odd, "runs of 65 to 79 and 129 bytes, isolated 72-byte packets, runs of multiples of 8"),
    ("long_8x100", 2, case_long, "1,518 and 9,216-byte packets with a few shorter ones"),
    ("long_2x400", 0, case_long, "1,518 and 9,216-byte packets with a few shorter ones"),
    ("err_hdr_2x400", 0, case_err_hdr, "invalid sync headers on one lane, BIP errors on another"),
    ("err_map_4x200", 1, case_err_map, "duplicated marker number on one port, then correct numbers"),
    ("err_loss_8x100", 2, case_err_loss, "loss of block lock on one lane, relock and realignment"),
    # the bench skews each port's lanes by one marker interval less a core cycle
    ("close_4x200", 1, case_close, "random lengths 64 to 600 and some 1,518 at a marker spacing of 32 blocks",
     {"spacing": 32, "max_skew_words": 2, "first_marker_row": 768, "rows": 1700}),
    ("runt_2x400", 0, case_runt, "bursts of two back-to-back runts 40 idle blocks apart, then random lengths",
     {"rows": 1400}),
    ("runt_4x200", 1, case_runt, "bursts of two back-to-back runts 40 idle blocks apart, then random lengths",
     {"rows": 1400}),
    # the bench opens and restarts the deskew search at many points of a marker row
    ("spaced_4x200", 1, case_mix, "random lengths 64 to 600 and some 1,518 at a marker spacing of 512 blocks",
     {"spacing": 512, "rows": 5000}),
]


def check_lock(case, lines, rx):
    # block lock well before the first marker and AM lock on the second
    g = case.lanes
    half = case.spacing // 2
    for lane in range(8):
        valid_cycles = [c for c, (v, _) in enumerate(lines[lane]) if v]
        result = rx.lanes[lane]
        if not result.block_lock_cycles or not result.am_lock_words:
            return "lane %d never locked" % lane
        early = g.lane_bit(lane, 2 * (case.first_marker_row - 96)) // 132
        if result.block_lock_cycles[0] > valid_cycles[early]:
            return "lane %d block lock late" % lane
        second = (g.lane_bit(lane, 2 * (case.first_marker_row + half) + 2) - 1) // 132
        word = result.words[result.am_lock_words[0]]
        if word.cycle != valid_cycles[second]:
            return "lane %d AM lock not on the second marker" % lane
        if word.block0 != g.lane_blocks[lane][2 * (case.first_marker_row + half)]:
            return "lane %d AM lock word differs" % lane
    return None


def similar(a, b):
    if len(a) != len(b):
        return False
    return sum(x != y for x, y in zip(a, b)) <= 16


def expectations(case, rx):
    g = case.lanes
    entries = []
    stats = {"delivered": 0, "optional": 0, "model_err": 0, "model_drop": 0, "spurious": 0}
    for port in range(g.ports):
        sent = g.streams[port].packets
        got = [p for p in rx.ports[port].packets]
        i = 0
        last_cycle = 0
        for m in got:
            match = None
            for t in range(i, len(sent)):
                s = sent[t]
                if m.err and len(m.data) <= len(s.data) and similar(m.data, s.data[:len(m.data)]):
                    match = t
                    break
                if not m.err and similar(m.data, s.data):
                    match = t
                    break
            if match is None:
                entries.append((m.cycle, port, m.data, m.err, True))
                stats["spurious"] += 1
                continue
            for t in range(i, match):
                if not case.risky(sent[t]):
                    raise RuntimeError("%s: port %d packet %d lost by the model" % (case.name, port, t))
                entries.append((last_cycle, port, sent[t].data, False, True))
                stats["model_drop"] += 1
            s = sent[match]
            i = match + 1
            last_cycle = m.cycle
            if m.err:
                if not case.risky(s):
                    raise RuntimeError("%s: port %d packet %d ended with error" % (case.name, port, match))
                entries.append((m.cycle, port, s.data, False, True))
                stats["model_err"] += 1
            elif m.data != s.data:
                if not case.risky(s):
                    raise RuntimeError("%s: port %d packet %d corrupted" % (case.name, port, match))
                entries.append((m.cycle, port, m.data, False, True))
                stats["model_err"] += 1
            else:
                entries.append((m.cycle, port, s.data, False, s.optional or case.risky(s)))
        for t in range(i, len(sent)):
            if not case.risky(sent[t]):
                raise RuntimeError("%s: port %d packet %d never received" % (case.name, port, t))
            entries.append((last_cycle, port, sent[t].data, False, True))
            stats["model_drop"] += 1
    entries.sort(key=lambda e: (e[0], e[1]))
    stats["delivered"] = len(entries)
    stats["optional"] = sum(1 for e in entries if e[4])
    return entries, stats


def beats(data, err):
    count = max(1, (len(data) + 63) // 64)
    for i in range(count):
        chunk = data[64 * i:64 * i + 64]
        last = i == count - 1
        yield i == 0, last, err and last, (64 - len(chunk)) if last else 0, \
            int.from_bytes(chunk.ljust(64, b"\0"), "little")


def write_case(case, lines, rx, entries, folder):
    os.makedirs(folder, exist_ok=True)
    for lane in range(8):
        with open(os.path.join(folder, "lane%d.hex" % lane), "w") as f:
            for valid, data in lines[lane]:
                f.write("%034x\n" % ((valid << 132) | data))
        with open(os.path.join(folder, "lane%d_words.hex" % lane), "w") as f:
            for w in rx.aligned_lane_words(lane):
                f.write("%034x\n" % ((int(w.marker) << 132) | (w.block1 << 66) | w.block0))
            f.write("0" * 34 + "\n")
    with open(os.path.join(folder, "length.hex"), "w") as f:
        f.write("%08x\n" % len(lines[0]))
    with open(os.path.join(folder, "regs.hex"), "w") as f:
        f.write("%04x%08x\n" % (REG_AM_SPACING, case.spacing))
        f.write("%04x%08x\n" % (REG_CTRL, 1 | (case.mode << 4)))
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for _, port, data, err, optional in entries:
            for sop, eop, e, mty, word in beats(data, err):
                value = ((1 << 527) | (port << 524) | (sop << 523)
                         | (eop << 522) | (e << 521) | (mty << 515) | (word << 3) | int(optional))
                f.write("%0132x\n" % value)
        f.write("0" * 132 + "\n")


def markers_inside(case):
    g = case.lanes
    count = 0
    for stream in g.streams:
        for p in stream.packets:
            rows = range(g.row_of(p.start), g.row_of(p.term) + 1)
            count += any(g.row_marker[r] for r in rows)
    return count


def generate(name, mode, build, describe, out, verbose=True, **options):
    seed = zlib.crc32(name.encode()) & 0xFFFF
    case = Case(name, mode, seed, describe, **options)
    case.notes = ""
    for attempt in range(20):
        case.group(attempt)
        build(case)
        lines = case.lanes.build()
        rx = receive(lines, mode, case.spacing)
        problem = check_lock(case, lines, rx)
        if problem is None and any(p.fragile for p in rx.ports):
            problem = "a start block may follow an alignment"
        if problem is None:
            break
        if verbose:
            print("%s: attempt %d: %s" % (name, attempt, problem))
    else:
        raise RuntimeError("%s: no attempt locked cleanly" % name)
    if case.after_receive:
        case.after_receive(rx, lines)
    entries, stats = expectations(case, rx)
    write_case(case, lines, rx, entries, os.path.join(out, name))
    stats["lines"] = len(lines[0])
    stats["sent"] = sum(len(s.packets) for s in case.lanes.streams)
    stats["across_markers"] = markers_inside(case)
    stats["runts"] = sum(p.runts for p in rx.ports)
    stats["deskew_err"] = [p.deskew_err for p in rx.ports]
    stats["lane_counters"] = [(l.counters["hdr"], l.counters["bip"], l.counters["block_loss"],
                               l.counters["am_loss"]) for l in rx.lanes]
    stats["attempt"] = attempt
    case.stats = stats
    if verbose:
        print("%s: %s" % (name, stats))
        if case.notes:
            print("%s: %s" % (name, case.notes))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    chosen = [c for c in CASES if not args.cases or c[0] in args.cases]
    for name, mode, build, describe, *options in chosen:
        generate(name, mode, build, describe, args.out, **(options[0] if options else {}))


if __name__ == "__main__":
    main()
