import filecmp
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from igr_model import Lane, receive, marker_number
from igr_tx import (LaneGroup, Scrambler, Descrambler, block_parity, marker_block, idle_block,
                    MARKER_M, SH_CONTROL)

SPACING = 256
LEAD = 256 + SPACING + 8


def lengths(rng):
    choice = rng.random()
    if choice < 0.1:
        return 1518
    if choice < 0.3:
        return 64
    return rng.randint(64, 700)


def group(mode, rows=1200, seed=1, **kwargs):
    g = LaneGroup(mode, rows, seed, spacing=SPACING, **kwargs)
    rng = random.Random(seed + 99)
    for stream in g.streams:
        stream.idle_to(g.row_start[LEAD])
        stream.due = stream.pos
        end = g.row_start[rows - 80]
        while True:
            n = lengths(rng)
            if max(stream.pos, int(stream.due)) + n // 8 + 3 > end:
                break
            stream.send(bytes(rng.getrandbits(8) for _ in range(n)))
    return g


def delivered(rx, port):
    return [(p.data, p.err) for p in rx.ports[port].packets]


def sent(g, port):
    return [(p.data, False) for p in g.streams[port].packets]


# scrambler

def test_descrambler_vector():
    d = Descrambler(0)
    ones = (1 << 64) - 1
    assert d.descramble(ones) == 0xFC00007FFFFFFFFF
    assert d.descramble(ones) == 0xFFFFFFFFFFFFFFFF
    assert d.descramble(0) == 0x03FFFF8000000000
    # the impulse s[0] = 1 reappears at payload bits 0, 39 and 58
    d = Descrambler(0)
    assert d.descramble(1) == (1 | (1 << 39) | (1 << 58))


def test_scrambler_bit_serial():
    rng = random.Random(5)
    state = rng.getrandbits(58)
    scr = Scrambler(state)
    history = [(state >> i) & 1 for i in range(58)]
    for _ in range(50):
        p = rng.getrandbits(64)
        s = scr.scramble(p)
        for j in range(64):
            bit = ((p >> j) & 1) ^ history[-39] ^ history[-58]
            history.append(bit)
            assert (s >> j) & 1 == bit


def test_descrambler_self_synchronises():
    rng = random.Random(6)
    scr = Scrambler(rng.getrandbits(58))
    des = Descrambler(rng.getrandbits(58))
    payloads = [rng.getrandbits(64) for _ in range(20)]
    out = [des.descramble(scr.scramble(p)) for p in payloads]
    assert out[1:] == payloads[1:]


# BIP

def reference_parity(b):
    bip = 0
    for i in range(8):
        bit = 0
        for m in range(8):
            bit ^= (b >> (2 + i + 8 * m)) & 1
        if i == 3:
            bit ^= b & 1
        if i == 4:
            bit ^= (b >> 1) & 1
        bip |= bit << i
    return bip


def test_block_parity():
    rng = random.Random(7)
    for _ in range(500):
        b = rng.getrandbits(66)
        assert block_parity(b) == reference_parity(b)


def test_bip_error_flagged():
    g = group(0, rows=900)
    lane, row = 5, LEAD + 40
    g.corrupt.append((lane, 2 * row + 1, 1 << 30))
    rx = receive(g.build(), 0, SPACING)
    flagged = [w for w in rx.lanes[lane].words if w.bip_err]
    assert len(flagged) == 1
    following = min(r for r in g.marker_rows() if r > row)
    assert flagged[0].block0 == g.lane_blocks[lane][2 * following]
    assert all(not w.bip_err for other in (0, 4, 6) for w in rx.lanes[other].words)
    assert rx.lanes[lane].counters["bip"] == 1


# block lock

@pytest.mark.parametrize("garbage", [0, 1, 65, 66, 67, 131, 1000])
def test_block_lock_after_offset(garbage):
    g = LaneGroup(2, 700, 3, spacing=SPACING)
    g.garbage = [garbage] * 8
    lines = g.build()
    lane = Lane(SPACING)
    blocks = lane.block_lock(lines[0])
    assert lane.counters["block_loss"] == 0
    assert len(lane.block_lock_cycles) == 1
    first = blocks[0][1]
    # the locked blocks must follow the transmitted blocks of the lane in order
    tx = g.lane_blocks[0]
    index = [i for i in range(len(tx) - 8) if tx[i:i + 8] == [b for _, b, _ in blocks[:8]]]
    assert len(index) == 1 and tx[index[0]] == first
    k = index[0]
    assert [b for _, b, _ in blocks] == tx[k:k + len(blocks)]
    # each block leaves in the lane word that holds its last bit
    valid = [c for c, (v, _) in enumerate(lines[0]) if v]
    for i, (cycle, _, _) in enumerate(blocks[:200]):
        assert cycle == valid[(garbage + 66 * (k + i + 1) - 1) // 132]


def test_block_lock_lost_by_65_headers():
    g = LaneGroup(2, 1500, 4, spacing=SPACING)
    for r in range(710, 780):
        g.corrupt.append((3, 2 * r, 1))
        g.corrupt.append((3, 2 * r + 1, 1))
    rx = receive(g.build(), 2, SPACING)
    assert rx.lanes[3].counters["block_loss"] == 1
    assert len(rx.lanes[3].block_lock_cycles) == 2
    assert rx.lanes[2].counters["block_loss"] == 0
    assert rx.ports[3].deskew_err == 1


# markers

def test_marker_table():
    for n, (m0, m1, m2) in enumerate(MARKER_M):
        b = marker_block(n, 0x5A)
        assert b & 3 == SH_CONTROL
        raw = (b >> 2).to_bytes(8, "little")
        assert raw == bytes([m0, m1, m2, 0x5A, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, 0xA5])
        assert marker_number(b) == n
        assert marker_number(b ^ (1 << 50)) is None
    assert marker_number(idle_block()) is None


@pytest.mark.parametrize("mode,width", [(0, 4), (1, 2), (2, 1)])
def test_marker_numbers_per_port(mode, width):
    g = group(mode, rows=900, seed=mode + 11)
    rx = receive(g.build(), mode, SPACING)
    for lane in range(8):
        numbers = {w.number for w in rx.lanes[lane].words if w.marker}
        port, logical = lane // width, g.perm[lane // width].index(lane % width)
        assert numbers == {logical}
    for port in range(8 // width):
        assert rx.ports[port].lane_map == g.perm[port]
        assert delivered(rx, port) == sent(g, port)


def test_global_marker_numbers_rejected():
    g = group(0, rows=900, seed=12)
    for lane in range(4, 8):
        for k in range(8):
            g.marker_override[(lane, k)] = lane
    rx = receive(g.build(), 0, SPACING)
    assert rx.ports[1].deskew_err > 0
    assert rx.ports[1].packets == []
    assert delivered(rx, 0) == sent(g, 0)


# round trips

@pytest.mark.parametrize("mode", [0, 1, 2])
def test_round_trip(mode):
    g = group(mode, seed=20 + mode)
    rx = receive(g.build(), mode, SPACING)
    for port in range(len(g.streams)):
        assert len(g.streams[port].packets) > 5
        assert delivered(rx, port) == sent(g, port)
        assert rx.ports[port].deskew_err == 0


def test_runt_dropped_and_error_closes_packet():
    g = LaneGroup(2, 900, 30, spacing=SPACING)
    rng = random.Random(3)
    stream = g.streams[0]
    stream.idle_to(g.row_start[LEAD])
    short = stream.send(bytes(rng.getrandbits(8) for _ in range(63)))
    good = stream.send(bytes(rng.getrandbits(8) for _ in range(64)))
    hit = stream.send(bytes(rng.getrandbits(8) for _ in range(200)), at=stream.pos + 10)
    lane, lane_block, _ = g.locate(0, hit.start + 5)
    g.corrupt.append((lane, lane_block, 1))
    rx = receive(g.build(), 2, SPACING)
    out = rx.ports[0].packets
    assert rx.ports[0].runts == 1
    assert [(p.data, p.err) for p in out] == [(good.data, False), (hit.data[:32], True)]
    assert short.data not in [p.data for p in out]


def test_realign_words():
    for n in (64, 65, 127, 128, 129, 1518, 9216):
        g = LaneGroup(0, 1000, n, spacing=SPACING)
        stream = g.streams[1]
        stream.idle_to(g.row_start[LEAD])
        data = bytes(range(256)) * (n // 256 + 1)
        stream.send(data[:n])
        rx = receive(g.build(), 0, SPACING)
        (packet,) = rx.ports[1].packets
        words = packet.words()
        assert len(words) == (n + 63) // 64
        assert [w[0] for w in words] == [True] + [False] * (len(words) - 1)
        assert [w[1] for w in words] == [False] * (len(words) - 1) + [True]
        assert words[-1][3] == (64 - n % 64) % 64
        assert b"".join(w[4].to_bytes(64, "little") for w in words)[:n] == data[:n]


# generated files

def test_case_files(tmp_path):
    name, mode, build, describe = gen_cases.CASES[0]
    gen_cases.generate(name, mode, build, describe, str(tmp_path), verbose=False)
    folder = tmp_path / name
    length = int((folder / "length.hex").read_text(), 16)
    for lane in range(8):
        lines = (folder / ("lane%d.hex" % lane)).read_text().split()
        assert len(lines) == length and all(len(x) == 34 for x in lines)
        words = (folder / ("lane%d_words.hex" % lane)).read_text().split()
        assert words[-1] == "0" * 34 and int(words[0], 16) >> 132 == 1
    expect = (folder / "expect.hex").read_text().split()
    assert expect[-1] == "0" * 132
    assert all(len(x) == 132 and int(x[0], 16) in (8, 9) for x in expect[:-1])
    ports = {(int(x, 16) >> 524) & 7 for x in expect[:-1]}
    assert ports == {0, 1}


def test_generation_reproducible(tmp_path):
    name, mode, build, describe = gen_cases.CASES[3]
    for sub in ("a", "b"):
        gen_cases.generate(name, mode, build, describe, str(tmp_path / sub), verbose=False)
    compare = filecmp.dircmp(tmp_path / "a" / name, tmp_path / "b" / name)
    assert compare.left_only == [] and compare.right_only == []
    assert compare.diff_files == []
    assert len(compare.same_files) == 19


def test_case_options(tmp_path):
    name, mode, build, describe, options = next(c for c in gen_cases.CASES if c[0] == "close_4x200")
    case = gen_cases.generate(name, mode, build, describe, str(tmp_path), verbose=False, **options)
    regs = (tmp_path / name / "regs.hex").read_text().split()
    assert regs[0] == "%04x%08x" % (gen_cases.REG_AM_SPACING, 32)
    assert case.lanes.spacing == 32 and max(case.lanes.garbage) < 3 * 132
    marker_rows = case.lanes.marker_rows()
    assert marker_rows[0] == 768 and marker_rows[1] == 784
    assert case.stats["deskew_err"] == [0, 0, 0, 0] and case.stats["optional"] == 0
