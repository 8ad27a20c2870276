import bisect
import random

M64 = (1 << 64) - 1
M66 = (1 << 66) - 1
M132 = (1 << 132) - 1

SH_DATA = 0b10
SH_CONTROL = 0b01

MARKER_M = [
    (0xC1, 0x68, 0x21),
    (0x9D, 0x71, 0x8E),
    (0x59, 0x4B, 0xE8),
    (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09),
    (0xDD, 0x14, 0xC2),
    (0x9A, 0x4A, 0x26),
    (0x7B, 0x45, 0x66),
]

TYPE_IDLE = 0x1E
TYPE_ORDERED_SET = 0x4B
TYPE_START = 0x78
TERM_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]

MODE_PORTS = {0: 2, 1: 4, 2: 8}

LANE_CLOCK_MHZ = 830.08
LANE_GBPS = 103.125


def port_lanes(mode, port):
    width = 8 // MODE_PORTS[mode]
    return list(range(port * width, port * width + width))


def block(header, payload):
    return header | (payload << 2)


def payload_bytes(data):
    return int.from_bytes(bytes(data).ljust(8, b"\0"), "little")


def idle_block():
    return block(SH_CONTROL, TYPE_IDLE)


def start_block():
    preamble = bytes([TYPE_START, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5])
    return block(SH_CONTROL, payload_bytes(preamble))


def data_block(data):
    assert len(data) == 8
    return block(SH_DATA, payload_bytes(data))


def term_block(data):
    assert len(data) < 8
    return block(SH_CONTROL, payload_bytes(bytes([TERM_TYPES[len(data)]]) + bytes(data)))


def marker_block(number, bip3):
    m0, m1, m2 = MARKER_M[number]
    raw = bytes([m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF])
    return block(SH_CONTROL, payload_bytes(raw))


def block_parity(b):
    p = b >> 2
    x = 0
    for _ in range(8):
        x ^= p & 0xFF
        p >>= 8
    return x ^ ((b & 1) << 3) ^ (((b >> 1) & 1) << 4)


def packet_blocks(data):
    out = [start_block()]
    whole = len(data) // 8
    for i in range(whole):
        out.append(data_block(data[8 * i:8 * i + 8]))
    out.append(term_block(data[8 * whole:]))
    return out


class Scrambler:
    def __init__(self, state=0):
        self.hist = state & ((1 << 58) - 1)

    def scramble(self, payload):
        low = (payload ^ (self.hist >> 19) ^ self.hist) & ((1 << 39) - 1)
        y = self.hist | (low << 58)
        high = ((payload >> 39) ^ (y >> 58) ^ (y >> 39)) & ((1 << 25) - 1)
        s = low | (high << 39)
        self.hist = s >> 6
        return s


class Descrambler:
    def __init__(self, state=0):
        self.hist = state & ((1 << 58) - 1)

    def descramble(self, s):
        y = self.hist | (s << 58)
        self.hist = s >> 6
        return (s ^ (y >> 19) ^ y) & M64


class Packet:
    def __init__(self, port, data, start, optional=False, tag=""):
        self.port = port
        self.data = bytes(data)
        self.start = start
        self.term = start + 1 + len(data) // 8
        self.optional = optional
        self.tag = tag


class PortStream:
    def __init__(self, port, length):
        self.port = port
        self.length = length
        self.blocks = []
        self.packets = []
        self.due = 0.0

    @property
    def pos(self):
        return len(self.blocks)

    def idle_to(self, index):
        assert index >= self.pos
        self.blocks.extend([idle_block()] * (index - self.pos))

    def room(self, data):
        return self.pos + len(data) // 8 + 2

    def send(self, data, optional=False, tag="", at=None):
        # line rate with an average IPG of 12 bytes unless a start index is given
        if at is None:
            at = max(self.pos, int(self.due))
        self.idle_to(at)
        packet = Packet(self.port, data, at, optional, tag)
        self.blocks.extend(packet_blocks(data))
        self.due = max(self.due, at) + (len(data) + 20) / 8
        # 0xFF terminate carries no idle byte, so force one idle block after it
        if len(data) % 8 == 7:
            self.blocks.append(idle_block())
        self.packets.append(packet)
        return packet

    def finish(self):
        assert self.pos <= self.length, (self.pos, self.length)
        self.idle_to(self.length)


class LaneGroup:
    def __init__(self, mode, rows, seed, spacing=256, first_marker_row=256,
                 max_skew_words=16, valid_fraction=None):
        assert spacing % 2 == 0
        self.mode = mode
        self.ports = MODE_PORTS[mode]
        self.width = 8 // self.ports
        self.rows = rows
        self.spacing = spacing
        self.first_marker_row = first_marker_row
        self.rng = random.Random(seed)
        self.max_skew_words = max_skew_words
        # raise the lane rate by the marker overhead so that the stream runs at the port's rate
        if valid_fraction is None:
            nominal = LANE_GBPS * 1000 / 132 / LANE_CLOCK_MHZ
            valid_fraction = nominal * spacing / (spacing - 1)
        self.valid_fraction = valid_fraction

        self.row_marker = [self.is_marker_row(r) for r in range(rows)]
        self.row_start = []
        count = 0
        for r in range(rows):
            self.row_start.append(count)
            count += self.width if self.row_marker[r] else 2 * self.width
        self.stream_length = count
        self.streams = [PortStream(p, count) for p in range(self.ports)]
        self.perm = []
        for p in range(self.ports):
            order = list(range(self.width))
            self.rng.shuffle(order)
            self.perm.append(order)
        self.corrupt = []
        self.marker_override = {}
        self.forced_gaps = {lane: set() for lane in range(8)}
        self.garbage = [self.rng.randrange(self.max_skew_words + 1) * 132 + self.rng.randrange(132)
                        for _ in range(8)]
        self.valid_phase = [self.rng.random() for _ in range(8)]
        self.scrambler_state = [self.rng.getrandbits(58) for _ in range(self.ports)]

    def is_marker_row(self, r):
        half = self.spacing // 2
        return r >= self.first_marker_row and (r - self.first_marker_row) % half == 0

    def physical_lane(self, port, logical):
        return port * self.width + self.perm[port][logical]

    def locate(self, port, index):
        # stream index to (physical lane, lane block index, row)
        r = bisect.bisect_right(self.row_start, index) - 1
        offset = index - self.row_start[r]
        if self.row_marker[r]:
            logical, position = offset, 1
        else:
            logical, position = offset % self.width, offset // self.width
        return self.physical_lane(port, logical), 2 * r + position, r

    def row_of(self, index):
        return bisect.bisect_right(self.row_start, index) - 1

    def lane_bit(self, lane, lane_block):
        return self.garbage[lane] + 66 * lane_block

    def marker_rows(self):
        return [r for r in range(self.rows) if self.row_marker[r]]

    def build(self):
        lane_blocks = [[None] * (2 * self.rows) for _ in range(8)]
        for p, stream in enumerate(self.streams):
            stream.finish()
            scr = Scrambler(self.scrambler_state[p])
            scrambled = [(b & 3) | (scr.scramble(b >> 2) << 2) for b in stream.blocks]
            index = 0
            for r in range(self.rows):
                if self.row_marker[r]:
                    positions = [1]
                else:
                    positions = [0, 1]
                for position in positions:
                    for logical in range(self.width):
                        lane = self.physical_lane(p, logical)
                        lane_blocks[lane][2 * r + position] = scrambled[index]
                        index += 1
            assert index == len(scrambled)

        # markers and BIP per lane
        for lane in range(8):
            p = lane // self.width
            logical = self.perm[p].index(lane % self.width)
            blocks = lane_blocks[lane]
            parity = 0
            count = 0
            for i in range(len(blocks)):
                r = i // 2
                if self.row_marker[r] and i % 2 == 0:
                    number = self.marker_override.get((lane, count), logical)
                    blocks[i] = marker_block(number, parity)
                    parity = 0
                    count += 1
                parity ^= block_parity(blocks[i])
        for lane, index, mask in self.corrupt:
            lane_blocks[lane][index] ^= mask
        self.lane_blocks = lane_blocks
        return self.serialise()

    def serialise(self):
        rng = self.rng
        lanes = []
        for lane in range(8):
            words = []
            acc = rng.getrandbits(self.garbage[lane]) if self.garbage[lane] else 0
            nacc = self.garbage[lane]
            for b in self.lane_blocks[lane]:
                acc |= b << nacc
                nacc += 66
                while nacc >= 132:
                    words.append(acc & M132)
                    acc >>= 132
                    nacc -= 132
            lines = []
            phase = self.valid_phase[lane]
            forced = self.forced_gaps[lane]
            v = 0
            gap_last = False
            while v < len(words):
                phase += self.valid_fraction
                # a forced gap keeps its credit, so the lane catches up at its next natural gap
                if (v in forced and not gap_last) or phase < 1.0:
                    lines.append((0, rng.getrandbits(132)))
                    gap_last = True
                else:
                    phase -= 1.0
                    lines.append((1, words[v]))
                    v += 1
                    gap_last = False
            lanes.append(lines)
        length = min(len(lines) for lines in lanes)
        return [lines[:length] for lines in lanes]
