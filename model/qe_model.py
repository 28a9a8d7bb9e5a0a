#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

# FIELD
MODULUS = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
RADIX = 1 << 256
R_INVERSE = pow(RADIX, -1, MODULUS)
MONT_ONE = RADIX % MODULUS
NEG_ONE = (MODULUS - 1) * RADIX % MODULUS
N_PRIME = -pow(MODULUS, -1, 1 << 32) % (1 << 32)
WORD_MASK = (1 << 32) - 1

# PACKET TYPES
PKT_LINK_INIT = 0
PKT_ENUM = 1
PKT_BATCH = 2
PKT_POINT = 3
PKT_MASK = 4
PKT_EVAL = 5
PKT_SETUP_GO = 6
PKT_CHUNK_HEAD = 7
PKT_POWER = 8
PKT_COEF = 9
PKT_Z = 10
PKT_LPOWER = 11
PKT_HCOEF = 12
PKT_WCOEF = 13
PKT_STATUS = 14

# STATUS CODES
ST_SETUP_DONE = 1
ST_HALF_FREE = 2
ST_QUOTIENT_DONE = 3
ST_LPOWER_FREE = 4
ST_BATCH_DONE = 5
FREE_TIMED_CODES = (ST_SETUP_DONE, ST_HALF_FREE, ST_LPOWER_FREE)

# CHUNK KINDS
CHUNK_QUOTIENT = 0
CHUNK_LINEAR = 1
CHUNK_H = 2

# CASE OPERATIONS
OP_SEND = 0
OP_WAIT = 1
OP_IDLE = 2
OP_END = 3

GROUP = 4
RANGE_LENGTH = 64
CHUNK_ENTRIES = {CHUNK_QUOTIENT: 256, CHUNK_LINEAR: 256, CHUNK_H: 64}


class ProtocolError(Exception):
    pass


# ARITHMETIC
def mont(a, b, c=0):
    return (a * b * R_INVERSE + c) % MODULUS


def lane(a, b, c):
    accumulator = 0
    for i in range(8):
        b_word = (b >> (32 * i)) & WORD_MASK
        c_word = (c >> (32 * i)) & WORD_MASK
        accumulator += a * b_word + (c_word << 256)
        m = (accumulator & WORD_MASK) * N_PRIME & WORD_MASK
        accumulator += m * MODULUS
        if accumulator & WORD_MASK:
            raise ArithmeticError("reduction word left a nonzero low word")
        accumulator >>= 32
    if accumulator >= 3 * MODULUS:
        raise ArithmeticError("lane sum above 3q")
    if accumulator >= MODULUS:
        accumulator -= MODULUS
    if accumulator >= MODULUS:
        accumulator -= MODULUS
    return accumulator


def add(x, y):
    return (x + y) % MODULUS


def subtract(x, y):
    return mont(y, NEG_ONE, x)


def to_mont(x):
    return x * RADIX % MODULUS


def from_mont(x):
    return x * R_INVERSE % MODULUS


def inverse(x):
    return to_mont(pow(from_mont(x), -1, MODULUS))


def power(base, exponent):
    result = MONT_ONE
    for _ in range(exponent):
        result = mont(result, base)
    return result


def evaluate(coefficients, point):
    result = 0
    for value in reversed(coefficients):
        result = mont(point, result, value)
    return result


# PACKETS
def make_header(kind, index, address=0):
    return kind << 12 | address << 8 | index


def packet_type(header):
    return header >> 12


def packet_index(header):
    return header & 0xFF


def members(mask):
    return [j for j in range(4) if mask >> j & 1]


def pair_index(a, b):
    return a * (a - 1) // 2 + b


class Chunk:
    def __init__(self, kind, group, range_number):
        self.kind = kind
        self.group = group
        self.range_number = range_number
        self.powers = {}
        self.entries = {}


class Engine:
    """Functional model of one instance, driven by its own packets in arrival order."""

    def __init__(self):
        self.phase = "idle"
        self.points = [0] * 4
        self.weights = [0] * 6
        self.masks = [0] * 32
        self.evaluations = [[0] * 4 for _ in range(32)]
        self.z = 0
        self.count = 0
        self.point_count = 0
        self.blocks = 0
        self.chunk = None
        self.results = []
        self.discarded = 0

    # OUTPUT
    def emit(self, kind, index, payload):
        self.results.append((make_header(kind, index), payload))

    def status(self, code, payload=0):
        self.emit(PKT_STATUS, code, payload)

    def grant_halves(self, count):
        for _ in range(count):
            if self.tokens < self.pass_chunks:
                self.status(ST_HALF_FREE, self.tokens % 2)
                self.tokens += 1

    def start_pass(self, chunks):
        self.pass_chunks = chunks
        self.tokens = 0
        self.chunks_taken = 0
        self.chunk = None
        self.grant_halves(2)

    @property
    def size(self):
        return 256 * self.blocks

    @property
    def ranges(self):
        return self.size // RANGE_LENGTH

    @property
    def groups(self):
        return (self.count + GROUP - 1) // GROUP

    # DECODE
    def take(self, header, payload):
        kind = packet_type(header)
        index = packet_index(header)
        handlers = {
            PKT_BATCH: self.take_batch,
            PKT_POINT: self.take_point,
            PKT_MASK: self.take_mask,
            PKT_EVAL: self.take_eval,
            PKT_SETUP_GO: self.take_setup_go,
            PKT_CHUNK_HEAD: self.take_chunk_head,
            PKT_POWER: self.take_power,
            PKT_COEF: self.take_coef,
            PKT_Z: self.take_z,
            PKT_LPOWER: self.take_lpower,
        }
        if kind >= PKT_HCOEF:
            return
        if kind not in handlers:
            raise ProtocolError(f"type {kind} is not an own packet of a case")
        if payload >> 256:
            raise ProtocolError("payload wider than 256 bits")
        handlers[kind](index, payload)

    def require(self, condition, message):
        if not condition:
            raise ProtocolError(message)

    def require_element(self, payload):
        self.require(payload < MODULUS, f"field element {payload:#x} not reduced")

    # SETUP
    def take_batch(self, index, payload):
        self.require(self.phase == "idle", "BATCH can never be taken before the previous batch ends")
        self.count = payload & 0x3F
        self.point_count = payload >> 8 & 0x7
        self.blocks = payload >> 16 & 0xFFFF
        self.require(1 <= self.count <= 32, "P out of range")
        self.require(1 <= self.point_count <= 4, "NT out of range")
        self.require(self.blocks >= 1, "NB out of range")
        self.evaluations = [[0] * 4 for _ in range(32)]
        self.lpowers_seen = False
        self.phase = "setup"

    def take_point(self, index, payload):
        self.require(self.phase in ("idle", "setup"), "POINT during a pass")
        self.require_element(payload)
        if index >> 3 & 1:
            self.require(index & 0x7 < 6, "pair number above 5")
            self.weights[index & 0x7] = payload
        else:
            self.points[index & 0x3] = payload

    def take_mask(self, index, payload):
        self.require(self.phase in ("idle", "setup"), "MASK during a pass")
        self.require(index < 32, "MASK index above 31")
        self.masks[index] = payload & 0xF

    def take_eval(self, index, payload):
        self.require(self.phase == "setup", "EVAL outside setup")
        self.require_element(payload)
        self.evaluations[index >> 2 & 0x1F][index & 0x3] = payload

    def take_z(self, index, payload):
        self.require(self.phase != "idle", "Z before BATCH")
        self.require(not self.lpowers_seen, "Z after the first LPOWER of the batch")
        self.require_element(payload)
        self.z = payload

    def take_setup_go(self, index, payload):
        self.require(self.phase == "setup", "SETUP_GO outside setup")
        used = self.points[:self.point_count]
        self.require(len(set(used)) == len(used), "points of T are not distinct")
        for a in range(1, self.point_count):
            for b in range(a):
                difference = subtract(self.points[a], self.points[b])
                weight = self.weights[pair_index(a, b)]
                self.require(mont(difference, weight) == MONT_ONE, f"weight of pair ({a}, {b}) is wrong")
        for p in range(self.count):
            mask = self.masks[p]
            self.require(mask != 0 and mask >> self.point_count == 0, f"mask of polynomial {p} is not a subset of T")
        self.newton = [self.newton_coefficients(p) for p in range(self.count)]
        self.carries = [[0] * 4 for _ in range(self.count)]
        self.stage_remainders = [[None] * 4 for _ in range(self.count)]
        self.h = [0] * self.size
        self.ranges_done = 0
        self.status(ST_SETUP_DONE)
        self.phase = "quotient"
        self.start_pass(self.ranges * self.groups)

    def newton_coefficients(self, p):
        points = members(self.masks[p])
        table = {j: self.evaluations[p][j] for j in points}
        for level in range(1, len(points)):
            for k in range(len(points) - 1, level - 1, -1):
                a = points[k]
                b = points[k - level]
                difference = subtract(table[a], table[points[k - 1]])
                table[a] = mont(difference, self.weights[pair_index(a, b)])
        return [table[j] for j in points]

    # CHUNKS
    def expected_chunk(self):
        number = self.chunks_taken
        if self.phase == "quotient":
            return CHUNK_QUOTIENT, number % self.groups, number // self.groups
        slot = number % (self.groups + 1)
        if slot == self.groups:
            return CHUNK_H, None, number // (self.groups + 1)
        return CHUNK_LINEAR, slot, number // (self.groups + 1)

    def take_chunk_head(self, index, payload):
        self.require(self.phase in ("quotient", "linear"), f"CHUNK_HEAD in phase {self.phase}")
        self.require(self.chunk is None, "CHUNK_HEAD before the previous chunk is complete")
        self.require(self.chunks_taken < self.tokens, "CHUNK_HEAD with no half reported free")
        kind = payload & 0x3
        group = payload >> 4 & 0x7
        range_number = payload >> 16 & 0xFFFF
        want_kind, want_group, want_range = self.expected_chunk()
        self.require(kind == want_kind and range_number == want_range, "chunk out of order")
        self.require(want_group is None or group == want_group, "chunk group out of order")
        self.chunk = Chunk(kind, group, range_number)

    def take_power(self, index, payload):
        chunk = self.chunk
        self.require(chunk is not None and chunk.kind == CHUNK_QUOTIENT, "POWER outside a quotient chunk")
        self.require(index < 4 and index not in chunk.powers, "POWER index repeated or above 3")
        self.require(not chunk.entries, "POWER after the chunk's first COEF")
        self.require_element(payload)
        chunk.powers[index] = payload

    def take_coef(self, index, payload):
        chunk = self.chunk
        if chunk is None:
            self.discarded += 1
            return
        self.require_element(payload)
        self.require(index < CHUNK_ENTRIES[chunk.kind], "COEF entry above the chunk")
        self.require(index not in chunk.entries, "COEF entry written twice")
        self.require(chunk.kind != CHUNK_QUOTIENT or len(chunk.powers) == 4, "COEF before the chunk's four POWER packets")
        chunk.entries[index] = payload
        if len(chunk.entries) == CHUNK_ENTRIES[chunk.kind]:
            self.chunk = None
            self.chunks_taken += 1
            if chunk.kind == CHUNK_QUOTIENT:
                self.divide_chunk(chunk)
            else:
                self.accumulate_chunk(chunk)
            self.grant_halves(1)

    # QUOTIENT PASS
    def divide_chunk(self, chunk):
        top = self.size - 1 - RANGE_LENGTH * chunk.range_number
        for k in range(GROUP):
            p = GROUP * chunk.group + k
            if p >= self.count:
                continue
            stages = members(self.masks[p])
            for step in range(RANGE_LENGTH):
                position = top - step
                value = chunk.entries[GROUP * step + k]
                merged = True
                for stage, point in enumerate(stages):
                    if position - stage < 0:
                        merged = False
                        break
                    carry = mont(self.points[point], self.carries[p][stage], value)
                    self.carries[p][stage] = carry
                    if position - stage == 0:
                        self.stage_remainders[p][stage] = carry
                        merged = False
                        break
                    value = carry
                if merged:
                    target = position - len(stages)
                    self.h[target] = mont(chunk.powers[k], value, self.h[target])
        if chunk.group == self.groups - 1:
            self.emit_window(chunk.range_number)
            self.ranges_done += 1
            if self.ranges_done == self.ranges:
                self.finish_quotient()

    def emit_window(self, window):
        top = self.size - 1 - RANGE_LENGTH * window
        for step in range(RANGE_LENGTH):
            position = top - step
            self.emit(PKT_HCOEF, position % 256, self.h[position])

    def finish_quotient(self):
        failed = 0
        for p in range(self.count):
            if self.stage_remainders[p][:len(self.newton[p])] != self.newton[p]:
                failed |= 1 << p
        self.status(ST_QUOTIENT_DONE, failed)
        self.phase = "scalars"
        self.lpower_group = 0
        self.lpowers = {}
        self.scales = [0] * self.count
        self.offsets = [0] * self.count

    # LINEARIZATION SCALARS
    def take_lpower(self, index, payload):
        self.require(self.phase == "scalars", "LPOWER before QUOTIENT_DONE or after the last group")
        group = index >> 2 & 0x7
        k = index & 0x3
        self.require(group == self.lpower_group, "LPOWER of a later group before the current group is complete")
        self.require(k not in self.lpowers, "LPOWER written twice")
        self.require_element(payload)
        self.lpowers_seen = True
        self.lpowers[k] = payload
        if len(self.lpowers) < GROUP:
            return
        self.group_scalars(group)
        self.status(ST_LPOWER_FREE, group)
        self.lpowers = {}
        self.lpower_group += 1
        if self.lpower_group == self.groups:
            distances = self.distances()
            vanishing = MONT_ONE
            for distance in distances:
                vanishing = mont(vanishing, distance)
            self.neg_zt = mont(vanishing, NEG_ONE)
            self.linear = [0] * self.size
            self.division_carry = 0
            self.chunk_ranges = Counter()
            self.phase = "linear"
            self.start_pass(self.ranges * (self.groups + 1))

    def distances(self):
        return [subtract(self.z, self.points[l]) for l in range(self.point_count)]

    def group_scalars(self, group):
        distances = self.distances()
        for k in range(GROUP):
            p = GROUP * group + k
            if p >= self.count:
                continue
            points = members(self.masks[p])
            scale = self.lpowers[k]
            for l in range(self.point_count):
                if l not in points:
                    scale = mont(scale, distances[l])
            newton = self.newton[p]
            remainder = newton[-1]
            for stage in range(len(newton) - 2, -1, -1):
                remainder = mont(distances[points[stage]], remainder, newton[stage])
            self.scales[p] = scale
            self.offsets[p] = mont(mont(scale, remainder), NEG_ONE)

    # LINEARIZATION PASS
    def accumulate_chunk(self, chunk):
        top = self.size - 1 - RANGE_LENGTH * chunk.range_number
        for step in range(RANGE_LENGTH):
            position = top - step
            if chunk.kind == CHUNK_H:
                self.linear[position] = add(self.linear[position], mont(self.neg_zt, chunk.entries[step]))
                continue
            for k in range(GROUP):
                p = GROUP * chunk.group + k
                if p >= self.count:
                    continue
                offset = self.offsets[p] if position == 0 else 0
                product = mont(self.scales[p], chunk.entries[GROUP * step + k], offset)
                self.linear[position] = add(self.linear[position], product)
        self.chunk_ranges[chunk.range_number] += 1
        if self.chunk_ranges[chunk.range_number] == self.groups + 1:
            self.divide_range(chunk.range_number)

    def divide_range(self, range_number):
        top = self.size - 1 - RANGE_LENGTH * range_number
        for step in range(RANGE_LENGTH):
            position = top - step
            self.division_carry = mont(self.z, self.division_carry, self.linear[position])
            if position > 0:
                self.emit(PKT_WCOEF, (position - 1) % 256, self.division_carry)
        if range_number == self.ranges - 1:
            self.status(ST_BATCH_DONE, int(self.division_carry != 0))
            self.phase = "idle"


class Run:
    """Executes the records of a case against the model and checks that every wait can be met."""

    def __init__(self):
        self.engine = Engine()
        self.consumed = Counter()
        self.chunk_heads = 0
        self.ended = False

    def execute(self, op, header, payload):
        if self.ended:
            raise ProtocolError("record after the end of the case")
        if op == OP_SEND:
            if packet_type(header) == PKT_CHUNK_HEAD:
                self.chunk_heads += 1
                if self.chunk_heads > self.consumed[ST_HALF_FREE]:
                    raise ProtocolError("CHUNK_HEAD sent without a HALF_FREE report")
            self.engine.take(header, payload)
        elif op == OP_WAIT:
            code = packet_index(header)
            if self.reports(code) <= self.consumed[code]:
                raise ProtocolError(f"wait for status {code} can never be met")
            self.consumed[code] += 1
        elif op == OP_IDLE:
            pass
        elif op == OP_END:
            self.ended = True
        else:
            raise ProtocolError(f"unknown operation {op}")

    def reports(self, code):
        return sum(1 for header, _ in self.engine.results
                   if packet_type(header) == PKT_STATUS and packet_index(header) == code)

    def expected(self):
        return [(header, payload) for header, payload in self.engine.results
                if not (packet_type(header) == PKT_STATUS and packet_index(header) in FREE_TIMED_CODES)]


# FILES
def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def split_command(word):
    return word >> 272 & 0xF, word >> 256 & 0xFFFF, word & (RADIX - 1)


def command_lines(records, generator):
    lines = [f"// generated by {generator}"]
    lines += [f"{op:01x}{header:04x}{payload:064x}" for op, header, payload in records]
    return "\n".join(lines) + "\n"


def expected_lines(packets, generator):
    lines = [f"// generated by {generator}", f"{len(packets):068x}"]
    lines += [f"{header:04x}{payload:064x}" for header, payload in packets]
    return "\n".join(lines) + "\n"


def replay(words):
    run = Run()
    for word in words:
        run.execute(*split_command(word))
    if not run.ended:
        raise ProtocolError("case has no end record")
    return run.expected()


def main():
    parser = argparse.ArgumentParser(description="Replay a case's commands and print or compare the expected results.")
    parser.add_argument("commands", help="cmd.hex of a case")
    parser.add_argument("--compare", metavar="EXP", help="exp.hex to compare against")
    arguments = parser.parse_args()

    try:
        packets = replay(read_hex(arguments.commands))
    except ProtocolError as error:
        print(f"error: {arguments.commands}: {error}", file=sys.stderr)
        return 1

    if arguments.compare is None:
        sys.stdout.write(expected_lines(packets, "model/qe_model.py"))
        return 0

    words = read_hex(arguments.compare)
    recorded = [(word >> 256, word & (RADIX - 1)) for word in words[1:]]
    if not words or words[0] != len(recorded):
        print(f"error: {arguments.compare}: count line does not match its records", file=sys.stderr)
        return 1
    for number, (want, have) in enumerate(zip(packets, recorded)):
        if want != have:
            print(f"error: record {number}: model {want[0]:04x} {want[1]:064x}, file {have[0]:04x} {have[1]:064x}", file=sys.stderr)
            return 1
    if len(packets) != len(recorded):
        print(f"error: model gives {len(packets)} records, file holds {len(recorded)}", file=sys.stderr)
        return 1
    print(f"{arguments.compare}: {len(packets)} records match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
