from igr_tx import (M64, M66, MARKER_M, MODE_PORTS, TERM_TYPES, TYPE_START, TYPE_IDLE,
                    TYPE_ORDERED_SET, SH_CONTROL, SH_DATA, Descrambler, block_parity,
                    port_lanes)

IDLE, START, DATA, TERM, ERROR = range(5)

LOCK_GOOD = 64
LOCK_WINDOW = 1024
LOCK_BAD = 65
AM_BAD = 4
DESKEW_WORDS = 32
DESKEW_SEARCH_WORDS = 28
# 64 core cycles at 1.0 GHz in lane cycles at 830.08 MHz
STALL_LANE_CYCLES = 53
MIN_PACKET = 64

MARKER_BY_BYTES = {m: n for n, m in enumerate(MARKER_M)}
TERM_LENGTH = {t: k for k, t in enumerate(TERM_TYPES)}


def marker_number(b):
    if b & 3 != SH_CONTROL:
        return None
    raw = ((b >> 2) & M64).to_bytes(8, "little")
    number = MARKER_BY_BYTES.get((raw[0], raw[1], raw[2]))
    if number is None:
        return None
    if (raw[4], raw[5], raw[6]) != (raw[0] ^ 0xFF, raw[1] ^ 0xFF, raw[2] ^ 0xFF):
        return None
    return number


def read_lane_hex(path):
    lines = []
    with open(path) as f:
        for text in f:
            value = int(text, 16)
            lines.append(((value >> 132) & 1, value & ((1 << 132) - 1)))
    return lines


class LaneWord:
    __slots__ = ("cycle", "lock", "block0", "block1", "marker", "bip_err", "number")

    def __init__(self, cycle, lock, block0=0, block1=0, marker=False, bip_err=False, number=None):
        self.cycle = cycle
        self.lock = lock
        self.block0 = block0
        self.block1 = block1
        self.marker = marker
        self.bip_err = bip_err
        self.number = number

    @property
    def hdr_err0(self):
        return self.block0 & 3 not in (SH_CONTROL, SH_DATA)

    @property
    def hdr_err1(self):
        return self.block1 & 3 not in (SH_CONTROL, SH_DATA)


class Lane:
    def __init__(self, spacing):
        self.spacing = spacing
        self.words = []
        self.counters = {"hdr": 0, "bip": 0, "block_loss": 0, "am_loss": 0}
        self.block_lock_cycles = []
        self.am_lock_words = []

    def run(self, lines):
        blocks = self.block_lock(lines)
        self.am_lock(blocks)
        return self

    def block_lock(self, lines):
        # (cycle, block, epoch) of every block taken in block lock
        offset = 0
        locked = False
        count = 0
        invalid = 0
        previous = 0
        epoch = 0
        out = []
        for cycle, (valid, data) in enumerate(lines):
            if not valid:
                continue
            window = (previous >> 67) | (data << 65)
            previous = data
            for position in (0, 1):
                b = (window >> (offset + 66 * position)) & M66
                good = b & 3 in (SH_CONTROL, SH_DATA)
                count += 1
                if not locked:
                    if not good:
                        offset = (offset + 1) % 66
                        count = 0
                        break
                    if count == LOCK_GOOD:
                        locked = True
                        count = 0
                        invalid = 0
                        epoch += 1
                        self.block_lock_cycles.append(cycle)
                    continue
                if not good:
                    invalid += 1
                    if invalid == LOCK_BAD:
                        locked = False
                        self.counters["block_loss"] += 1
                        offset = (offset + 1) % 66
                        count = 0
                        invalid = 0
                        break
                    self.counters["hdr"] += 1
                out.append((cycle, b, epoch))
                if count == LOCK_WINDOW:
                    count = 0
                    invalid = 0
        return out

    def am_lock(self, blocks):
        spacing = self.spacing
        state = "search"
        epoch = None
        number = None
        since = 0
        parity = 0
        bad = 0
        pending = None
        unlocked_half = False
        for cycle, b, block_epoch in blocks:
            if block_epoch != epoch:
                if state == "locked":
                    self.counters["am_loss"] += 1
                state = "search"
                epoch = block_epoch
                pending = None
                unlocked_half = False

            slot = False
            if state != "search":
                since += 1
                if since == spacing:
                    slot = True
            if state == "search" or (slot and state == "confirm"):
                found = marker_number(b)
                if state == "confirm" and found == number:
                    state = "locked"
                    bad = 0
                    bip_err = ((b >> 26) & 0xFF) != parity
                    self.counters["bip"] += bip_err
                    pending = LaneWord(cycle, True, b, marker=True, bip_err=bip_err, number=found)
                    self.am_lock_words.append(len(self.words))
                    since = 0
                    parity = block_parity(b)
                    continue
                # a failed confirmation is searched again as a first marker
                if found is not None:
                    state = "confirm"
                    number = found
                    since = 0
                    parity = block_parity(b)
                else:
                    state = "search"
                unlocked_half = not unlocked_half
                if not unlocked_half:
                    self.words.append(LaneWord(cycle, False))
                continue

            if state == "confirm":
                parity ^= block_parity(b)
                unlocked_half = not unlocked_half
                if not unlocked_half:
                    self.words.append(LaneWord(cycle, False))
                continue

            # locked
            if slot:
                found = marker_number(b)
                bip_err = False
                if found == number:
                    bad = 0
                    bip_err = ((b >> 26) & 0xFF) != parity
                    self.counters["bip"] += bip_err
                else:
                    bad += 1
                since = 0
                parity = block_parity(b)
                if bad == AM_BAD:
                    self.counters["am_loss"] += 1
                    pending = None
                    state = "confirm" if found is not None else "search"
                    number = found
                    unlocked_half = True
                    continue
                pending = LaneWord(cycle, True, b, marker=True, bip_err=bip_err, number=found)
                continue
            parity ^= block_parity(b)
            if pending is None:
                pending = LaneWord(cycle, True, b)
            else:
                pending.block1 = b
                pending.cycle = cycle
                self.words.append(pending)
                pending = None


def decode(b, payload):
    header = b & 3
    if header == SH_DATA:
        return DATA, payload.to_bytes(8, "little")
    if header != SH_CONTROL:
        return ERROR, b""
    kind = payload & 0xFF
    if kind == TYPE_START:
        return START, b""
    if kind in TERM_LENGTH:
        k = TERM_LENGTH[kind]
        return TERM, payload.to_bytes(8, "little")[1:1 + k]
    if kind in (TYPE_IDLE, TYPE_ORDERED_SET):
        return IDLE, b""
    return ERROR, b""


class OutPacket:
    def __init__(self, port, data, err, cycle, start_cycle):
        self.port = port
        self.data = bytes(data)
        self.err = err
        self.cycle = cycle
        self.start_cycle = start_cycle

    def words(self):
        # (sop, eop, err, mty, data) beats with the unused top bytes zero
        out = []
        count = max(1, (len(self.data) + 63) // 64)
        for i in range(count):
            chunk = self.data[64 * i:64 * i + 64]
            last = i == count - 1
            mty = (64 - len(chunk)) if last else 0
            out.append((i == 0, last, self.err and last, mty,
                        int.from_bytes(chunk.ljust(64, b"\0"), "little")))
        return out


class Port:
    def __init__(self, index, lanes):
        self.index = index
        self.lanes = lanes
        self.width = len(lanes)
        self.descrambler = Descrambler(0)
        self.packets = []
        self.runts = 0
        self.deskew_err = 0
        self.skew_resets = 0
        self.align_cycles = []
        self.fault_cycles = []
        self.fragile = 0
        self.open = None
        self.open_cycle = None
        self.search()
        self.last_seen = {lane: None for lane in lanes}

    def search(self):
        self.aligned = False
        self.buffers = {lane: [] for lane in self.lanes}
        self.seen = {lane: False for lane in self.lanes}
        self.first_lane = None
        self.first_count = 0
        self.lane_map = None
        self.numbers = None

    def fault(self, cycle):
        self.deskew_err += 1
        self.fault_cycles.append(cycle)
        self.close(cycle, err=True)
        self.search()

    def write(self, lane, word):
        self.last_seen[lane] = word.cycle
        if not word.lock:
            if self.aligned:
                self.fault(word.cycle)
            return
        if self.aligned:
            self.buffers[lane].append(word)
            if len(self.buffers[lane]) > DESKEW_WORDS:
                self.fault(word.cycle)
            return
        if word.marker:
            self.buffers[lane] = [word]
            if self.first_lane is None:
                self.first_lane = lane
                self.first_count = 0
            self.seen[lane] = True
        elif self.seen[lane]:
            self.buffers[lane].append(word)
        if lane == self.first_lane and not word.marker:
            self.first_count += 1
            if self.first_count >= DESKEW_SEARCH_WORDS and not all(self.seen.values()):
                self.skew_resets += 1
                self.search()
                return
        if all(self.seen.values()):
            self.aligned = True
            self.fresh = True
            self.align_cycles.append(word.cycle)

    def check_stall(self, cycle):
        if not self.aligned:
            return
        for lane in self.lanes:
            seen = self.last_seen[lane]
            if seen is None or cycle - seen > STALL_LANE_CYCLES:
                self.fault(cycle)
                return

    def read(self, cycle):
        while self.aligned and all(self.buffers[lane] for lane in self.lanes):
            row = [self.buffers[lane].pop(0) for lane in self.lanes]
            if not self.row(row, cycle):
                return

    def row(self, row, cycle):
        flags = {w.marker for w in row}
        if len(flags) != 1:
            self.fault(cycle)
            return False
        marker = row[0].marker
        if marker:
            numbers = [w.number for w in row]
            if any(n is None or n >= self.width for n in numbers) or len(set(numbers)) != self.width:
                self.fault(cycle)
                return False
            if self.numbers is not None and numbers != self.numbers:
                self.fault(cycle)
                return False
            if self.lane_map is None:
                self.lane_map = [numbers.index(j) for j in range(self.width)]
            self.numbers = numbers
        if self.lane_map is None:
            self.fault(cycle)
            return False
        ordered = [row[i] for i in self.lane_map]
        stream = [] if marker else [w.block0 for w in ordered]
        stream += [w.block1 for w in ordered]
        if self.fresh:
            self.fresh = False
            self.fragile += self.unprimed_start(stream[0])
        for b in stream:
            payload = self.descrambler.descramble((b >> 2) & M64)
            kind, data = decode(b, payload)
            self.track(kind, data, cycle)
        return True

    def unprimed_start(self, b):
        # first block after alignment read as a start under a stale or a zero state
        s = (b >> 2) & M64
        for state in (self.descrambler.hist, 0):
            if decode(b, Descrambler(state).descramble(s))[0] == START:
                return True
        return False

    def track(self, kind, data, cycle):
        if kind == START:
            self.close(cycle, err=True)
            self.open = bytearray()
            self.open_cycle = cycle
        elif self.open is None:
            return
        elif kind == DATA:
            self.open += data
        elif kind == TERM:
            self.open += data
            if len(self.open) < MIN_PACKET:
                self.runts += 1
            else:
                self.packets.append(OutPacket(self.index, self.open, False, cycle, self.open_cycle))
            self.open = None
        else:
            self.close(cycle, err=True)

    def close(self, cycle, err):
        # a packet closed before its first data byte leaves no word
        if self.open:
            self.packets.append(OutPacket(self.index, self.open, err, cycle, self.open_cycle))
        self.open = None


class Receiver:
    def __init__(self, mode, spacing):
        self.mode = mode
        self.spacing = spacing

    def run(self, lanes_lines):
        self.lanes = [Lane(self.spacing).run(lines) for lines in lanes_lines]
        ports = MODE_PORTS[self.mode]
        self.ports = [Port(p, port_lanes(self.mode, p)) for p in range(ports)]
        length = max(len(lines) for lines in lanes_lines)
        by_cycle = [[] for _ in range(length)]
        for lane, result in enumerate(self.lanes):
            for word in result.words:
                by_cycle[word.cycle].append((lane, word))
        owner = {}
        for port in self.ports:
            for lane in port.lanes:
                owner[lane] = port
        for cycle in range(length):
            for lane, word in by_cycle[cycle]:
                owner[lane].write(lane, word)
            for port in self.ports:
                port.read(cycle)
                port.check_stall(cycle)
        return self

    def packets(self):
        out = []
        for port in self.ports:
            out.extend(port.packets)
        out.sort(key=lambda p: (p.cycle, p.port))
        return out

    def aligned_lane_words(self, lane):
        # words of the first AM lock, from the marker that gave it
        result = self.lanes[lane]
        if not result.am_lock_words:
            return []
        out = []
        for word in result.words[result.am_lock_words[0]:]:
            if not word.lock:
                break
            out.append(word)
        return out


def receive(lanes_lines, mode, spacing):
    return Receiver(mode, spacing).run(lanes_lines)
