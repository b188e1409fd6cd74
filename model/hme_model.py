#!/usr/bin/env python3
"""Timing-free reference model of the hme engine and of a hash-table manager."""

import argparse
import random
import sys
from collections import deque

MASK32 = 0xFFFFFFFF
B = 33
C = 0x2C9277B5

WINDOW = 72
CTU = 64
BEATS_PER_ROW = 9
BEATS_PER_CTU = WINDOW * BEATS_PER_ROW
LANES = 4
GROUPS = WINDOW // LANES
MAX_CANDIDATES = 4
ID_RANGE = 512

CTRL_ENABLE = 1
CTRL_FILTER = 2
CTRL_LOOKUP = 4

ERR_FRAME = 1
ERR_EXTRA = 2
ERR_SKIP = 4
ERR_STALE = 8
ERR_ORPHAN = 16
ERR_TIMEOUT = 32

SIZE_8 = 0
SIZE_16 = 1
SIZE_32 = 2
SIZE_64 = 3


class CaseError(Exception):
    pass


# Hashes

def row_hash(samples, base=B):
    value = 0
    for sample in samples:
        value = (value * base + sample) & MASK32
    return value


def block_hash(row_values, multiplier=C):
    value = 0
    for row_value in row_values:
        value = (value * multiplier + row_value) & MASK32
    return value


def window_row_hashes(window, base=B):
    return [[row_hash(row[x:x + 8], base) for x in range(CTU + 1)] for row in window]


def window_block_hashes(row_hashes, multiplier=C):
    hashes = []
    for y in range(CTU):
        line = []
        for x in range(CTU):
            line.append(block_hash([row_hashes[y + j][x] for j in range(8)], multiplier))
        hashes.append(line)
    return hashes


def flat_map(window):
    constant = []
    identical = []
    for r, row in enumerate(window):
        constant.append([len(set(row[x:x + 8])) == 1 for x in range(CTU)])
        if r == 0:
            identical.append([False] * CTU)
        else:
            above = window[r - 1]
            identical.append([row[x:x + 8] == above[x:x + 8] for x in range(CTU)])

    flat = []
    for y in range(CTU):
        line = []
        for x in range(CTU):
            all_constant = all(constant[y + j][x] for j in range(8))
            all_identical = all(identical[y + j][x] for j in range(1, 8))
            line.append(all_constant or all_identical)
        flat.append(line)
    return flat


# Window beats

def window_beats(window):
    beats = []
    for row in window:
        for column in range(0, WINDOW, 8):
            word = 0
            for i in range(8):
                word |= row[column + i] << (8 * i)
            beats.append(word)
    return beats


def beats_window(beats):
    window = []
    for r in range(WINDOW):
        row = []
        for beat in beats[r * BEATS_PER_ROW:(r + 1) * BEATS_PER_ROW]:
            row.extend((beat >> (8 * i)) & 0xFF for i in range(8))
        window.append(row)
    return window


# Field packing

def signed14(value):
    if not -8192 <= value <= 8191:
        raise CaseError("vector component %d does not fit 14 bits" % value)
    return value & 0x3FFF


def unsigned14(field):
    return field - 0x4000 if field & 0x2000 else field


def insert_entry(key, check, x, y, tag):
    return key | check << 16 | x << 32 | y << 38 | tag << 44 | 1 << 47


def request_word(key, block, tag):
    return key | block << 16 | tag << 22


def response_beat(tag, block, check=0, vector=(0, 0), cand=0, last=0):
    vx, vy = vector
    return (signed14(vx) | signed14(vy) << 14 | check << 28 | block << 44
            | tag << 50 | cand << 53 | last << 54)


def decode_response(data):
    return {
        "vector": (unsigned14(data & 0x3FFF), unsigned14((data >> 14) & 0x3FFF)),
        "check": (data >> 28) & 0xFFFF,
        "block": (data >> 44) & 0x3F,
        "tag": (data >> 50) & 0x7,
        "cand": (data >> 53) & 1,
        "last": (data >> 54) & 1,
    }


def match_entry(vector, block, size, tag, last=0, empty=0):
    vx, vy = vector
    return (signed14(vx) | signed14(vy) << 14 | block << 28 | size << 34
            | tag << 36 | last << 39 | empty << 40)


# Engine

class Request:
    def __init__(self, index, ctu, tag, block, key, check):
        self.index = index
        self.ctu = ctu
        self.tag = tag
        self.block = block
        self.key = key
        self.check = check
        self.identifier = tag * 64 + block
        self.count = 0
        self.kept = []
        self.retired = False

    def word(self):
        return request_word(self.key, self.block, self.tag)


class CtuRecord:
    def __init__(self, index, tag, ctrl, window):
        self.index = index
        self.tag = tag
        self.ctrl = ctrl
        self.window = window
        self.inserts = []
        self.positions = []
        self.requests = []
        self.flats = 0
        self.matches = []


class Engine:
    """Accepts windows and response beats, and produces what leaves the ports."""

    def __init__(self):
        self.ctus = []
        self.requests = []
        self.err = 0
        self.events = []
        self.verified = 0
        self.responded = False

    def accept_window(self, window, ctrl):
        if not ctrl & CTRL_ENABLE:
            raise CaseError("a window is only taken with CTRL.ENABLE set")
        index = len(self.ctus)
        tag = index % 8
        record = CtuRecord(index, tag, ctrl, window)
        filter_on = bool(ctrl & CTRL_FILTER)

        row_hashes = window_row_hashes(window)
        hashes = window_block_hashes(row_hashes)
        flat = flat_map(window)

        # Insert stream in step order
        for group in range(GROUPS):
            for x in range(CTU):
                for lane in range(LANES):
                    y = LANES * group + lane - 7
                    if not 0 <= y < CTU:
                        continue
                    if filter_on and flat[y][x]:
                        record.flats += 1
                        continue
                    value = hashes[y][x]
                    record.inserts.append(insert_entry(value >> 16, value & 0xFFFF, x, y, tag))
                    record.positions.append((x, y))

        # Lookups in block order
        if ctrl & CTRL_LOOKUP:
            for block in range(64):
                x = (block % 8) * 8
                y = (block // 8) * 8
                if filter_on and flat[y][x]:
                    continue
                value = hashes[y][x]
                request = Request(len(self.requests), index, tag, block, value >> 16, value & 0xFFFF)
                record.requests.append(request)
                self.requests.append(request)

        self.ctus.append(record)
        return record

    def requests_through(self, ctu_index):
        return sum(len(record.requests) for record in self.ctus[:ctu_index + 1])

    def respond(self, beats):
        """Handles (gate, data) beats in order against the outstanding requests."""
        total = len(self.requests)
        outstanding = deque()
        taken = 0

        for number, (gate, data) in enumerate(beats):
            if gate > total:
                raise CaseError("beat %d waits for %d requests, the case has %d" % (number, gate, total))

            # The gate must be reachable while the oldest unfinished CTU holds its slot
            oldest = outstanding[0] if outstanding else (self.requests[taken] if taken < total else None)
            if oldest is not None:
                if gate > self.requests_through(oldest.ctu + 1):
                    raise CaseError("beat %d needs requests of CTU %d or later while CTU %d is open"
                                    % (number, oldest.ctu + 2, oldest.ctu))
                if gate > oldest.index + 32:
                    raise CaseError("beat %d needs more than 32 requests outstanding" % number)

            while taken < gate:
                outstanding.append(self.requests[taken])
                taken += 1
            self.handle(number, data, outstanding, taken == total)

        if taken < total or outstanding:
            raise CaseError("%d requests are never answered" % (total - taken + len(outstanding)))
        self.responded = True

    def handle(self, number, data, outstanding, all_taken):
        beat = decode_response(data)
        identifier = beat["tag"] * 64 + beat["block"]

        while True:
            if not outstanding:
                if not all_taken:
                    raise CaseError("beat %d may or may not find a request outstanding" % number)
                self.flag(number, ERR_ORPHAN, "orphan")
                return

            oldest = outstanding[0]
            distance = (identifier - oldest.identifier) % ID_RANGE

            if distance == 0:
                if beat["cand"]:
                    oldest.count += 1
                    if oldest.count > MAX_CANDIDATES:
                        self.flag(number, ERR_EXTRA, "extra")
                    elif beat["check"] != oldest.check:
                        self.events.append((number, "mismatch"))
                    elif beat["vector"] in oldest.kept:
                        self.events.append((number, "duplicate"))
                    else:
                        oldest.kept.append(beat["vector"])
                        self.verified += 1
                if beat["last"]:
                    oldest.retired = True
                    outstanding.popleft()
                return

            if distance < ID_RANGE // 2:
                oldest.retired = True
                outstanding.popleft()
                self.flag(number, ERR_SKIP, "skip")
                continue

            self.flag(number, ERR_STALE, "stale")
            return

    def flag(self, number, bit, name):
        self.err |= bit
        self.events.append((number, name))

    def extend(self):
        if self.requests and not self.responded:
            raise CaseError("matches need the responses first")
        for record in self.ctus:
            vectors = [[] for _ in range(64)]
            for request in record.requests:
                vectors[request.block] = list(request.kept)
            record.matches = merge_matches(vectors, record.tag)

    def counters(self):
        entries = [entry for record in self.ctus for entry in record.matches]
        return {
            "CTUS": len(self.ctus),
            "INSERTS": sum(len(record.inserts) for record in self.ctus),
            "FLATS": sum(record.flats for record in self.ctus),
            "REQUESTS": len(self.requests),
            "VERIFIED": self.verified,
            "MATCHES": sum(1 for entry in entries if not (entry >> 40) & 1),
            "ERR": self.err,
        }


# Promotion and merge

def quad_blocks(quad):
    qx = quad % 4
    qy = quad // 4
    return [(2 * qy + j) * 8 + 2 * qx + i for j in range(2) for i in range(2)]


def quadrant_quads(quadrant):
    hx = quadrant % 2
    hy = quadrant // 2
    return [(2 * hy + j) * 4 + 2 * hx + i for j in range(2) for i in range(2)]


def common(lists):
    first = lists[0]
    return [vector for vector in first if all(vector in other for other in lists[1:])]


def merge_matches(vectors, tag):
    """vectors[b] lists the kept vectors of block b; returns the CTU's match entries."""
    promoted16 = [common([vectors[b] for b in quad_blocks(q)]) for q in range(16)]
    promoted32 = [common([promoted16[q] for q in quadrant_quads(h)]) for h in range(4)]
    promoted64 = common(promoted32)

    found = []
    for vector in promoted64:
        found.append((vector, 0, SIZE_64))

    for h in range(4):
        top_left = (h // 2) * 32 + (h % 2) * 4
        for vector in promoted32[h]:
            if vector not in promoted64:
                found.append((vector, top_left, SIZE_32))

    for q in range(16):
        quadrant = (q // 8) * 2 + (q % 4) // 2
        top_left = quad_blocks(q)[0]
        for vector in promoted16[q]:
            if vector not in promoted32[quadrant]:
                found.append((vector, top_left, SIZE_16))

    for block in range(64):
        quad = (block // 16) * 4 + (block % 8) // 2
        for vector in vectors[block]:
            if vector not in promoted16[quad]:
                found.append((vector, block, SIZE_8))

    if not found:
        return [match_entry((0, 0), 0, 0, tag, last=1, empty=1)]

    entries = [match_entry(vector, block, size, tag) for vector, block, size in found]
    entries[-1] |= 1 << 39
    return entries


# Hash-table manager

class Manager:
    """Holds the inserts of earlier CTUs and answers lookups with up to four candidates, newest first."""

    def __init__(self, depth=MAX_CANDIDATES):
        self.depth = depth
        self.table = {}

    def insert(self, record, origin):
        ox, oy = origin
        for entry, (x, y) in zip(record.inserts, record.positions):
            key = entry & 0xFFFF
            check = (entry >> 16) & 0xFFFF
            self.table.setdefault(key, []).append((check, ox + x, oy + y))

    def candidates(self, request, origin):
        ox, oy = origin
        bx = ox + (request.block % 8) * 8
        by = oy + (request.block // 8) * 8
        found = []
        for check, x, y in reversed(self.table.get(request.key, [])):
            found.append((check, (x - bx, y - by)))
            if len(found) == self.depth:
                break
        return found

    def answer(self, request, origin):
        found = self.candidates(request, origin)
        if not found:
            return [response_beat(request.tag, request.block, last=1)]
        beats = []
        for number, (check, vector) in enumerate(found):
            last = int(number == len(found) - 1)
            beats.append(response_beat(request.tag, request.block, check, vector, cand=1, last=last))
        return beats


# Self-test

def check_ramp_row():
    # 1*33^6 + 2*33^5 + 3*33^4 + 4*33^3 + 5*33^2 + 6*33 + 7, worked by hand
    return row_hash(range(8)) == 1373445916


def check_base_power():
    return pow(B, 8, 1 << 32) == 0x747C7101


def check_rolling_update():
    generator = random.Random(7)
    row = [generator.randrange(256) for _ in range(WINDOW)]
    b8 = 0x747C7101
    value = row_hash(row[0:8])
    for x in range(CTU):
        addend = (row[x + 8] - row[x] * b8) & MASK32
        value = (value + (value << 5) + addend) & MASK32
        if value != row_hash(row[x + 1:x + 9]):
            return False
    return True


def check_column_roll():
    generator = random.Random(11)
    column = [generator.randrange(1 << 32) for _ in range(WINDOW)]
    c7 = pow(C, 7, 1 << 32)
    state = 0
    history = [0] * 8 + column
    for y in range(-7, CTU):
        leaving = history[y + 7]
        state = ((state - leaving * c7) * C + history[y + 15]) & MASK32
        if y >= 0 and state != block_hash(column[y:y + 8]):
            return False
    return True


def check_b257_pair():
    first = row_hash([32, 0, 0, 32, 0, 32, 32, 0], 257)
    second = row_hash([0, 32, 32, 0, 32, 0, 0, 32], 257)
    return first == second == 0xE381C080


def check_flat_examples():
    plain = [[90] * WINDOW for _ in range(WINDOW)]
    ramp = [[x for x in range(WINDOW)] for _ in range(WINDOW)]
    generator = random.Random(3)
    noise = [[generator.randrange(256) for _ in range(WINDOW)] for _ in range(WINDOW)]
    count = lambda window: sum(map(sum, flat_map(window)))
    return count(plain) == 4096 and count(ramp) == 4096 and count(noise) == 0


def check_insert_order():
    generator = random.Random(5)
    window = [[generator.randrange(256) for _ in range(WINDOW)] for _ in range(WINDOW)]
    engine = Engine()
    record = engine.accept_window(window, CTRL_ENABLE | CTRL_FILTER)
    first = record.positions[:3]
    return (len(record.inserts) == 4096 and first == [(0, 0), (1, 0), (2, 0)]
            and record.positions[64:68] == [(0, 1), (0, 2), (0, 3), (0, 4)]
            and record.positions[-1] == (63, 63))


def check_merge_example():
    # Vector promoted to 32x32 in quadrant 0, three quads of quadrant 1, one flat block in the fourth
    vector = (0, -16)
    vectors = [[] for _ in range(64)]
    for block in range(64):
        bx = block % 8
        by = block // 8
        if by < 4 and bx < 8 and block != 31:
            vectors[block] = [vector]
    entries = merge_matches(vectors, 0)
    sizes = sorted(((entry >> 34) & 3, (entry >> 28) & 0x3F) for entry in entries)
    expected = sorted([(SIZE_32, 0), (SIZE_16, 4), (SIZE_16, 6), (SIZE_16, 20), (SIZE_8, 22), (SIZE_8, 23), (SIZE_8, 30)])
    return sizes == expected and (entries[-1] >> 39) & 1 == 1


def check_response_table():
    generator = random.Random(9)
    window = [[generator.randrange(256) for _ in range(WINDOW)] for _ in range(WINDOW)]
    engine = Engine()
    engine.accept_window(window, CTRL_ENABLE | CTRL_FILTER | CTRL_LOOKUP)
    first, second, third = engine.requests[0:3]
    beats = []
    for number in range(5):
        beats.append((1, response_beat(0, 0, first.check, (number, 0), cand=1, last=int(number == 4))))
    beats.append((2, response_beat(0, 0, first.check, (9, 9), cand=1, last=1)))
    beats.append((3, response_beat(0, 2, third.check, (1, 1), cand=1, last=1)))
    for request in engine.requests[3:]:
        beats.append((request.index + 1, response_beat(0, request.block, last=1)))
    beats.append((64, response_beat(0, 63, last=1)))
    engine.respond(beats)
    names = [name for _, name in engine.events]
    return (len(first.kept) == 4 and second.kept == [] and third.kept == [(1, 1)]
            and names == ["extra", "stale", "skip", "orphan"]
            and engine.err == ERR_EXTRA | ERR_STALE | ERR_SKIP | ERR_ORPHAN)


SELF_CHECKS = [
    ("ramp row hash", check_ramp_row),
    ("B^8 constant", check_base_power),
    ("rolling row-hash update", check_rolling_update),
    ("rolling column hash", check_column_roll),
    ("B = 257 collision pair", check_b257_pair),
    ("flat examples", check_flat_examples),
    ("insert order", check_insert_order),
    ("merge example", check_merge_example),
    ("response table", check_response_table),
]


def selftest():
    failures = 0
    for name, check in SELF_CHECKS:
        try:
            passed = check()
        except CaseError as error:
            passed = False
            name = "%s (%s)" % (name, error)
        print("%-26s %s" % (name, "pass" if passed else "FAIL"))
        failures += not passed
    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the known-answer checks")
    parser.add_argument("--collision", action="store_true", help="run the collision and field-order search")
    options, rest = parser.parse_known_args()

    if options.selftest:
        return selftest()
    if options.collision:
        import collision
        return collision.main(rest)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
