#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import qe_model as qe

GENERATOR = "model/make_cases.py"
REPOSITORY = Path(__file__).resolve().parent.parent

EDGE_VALUES = [
    0,
    1,
    2,
    qe.MODULUS - 1,
    qe.MODULUS - 2,
    qe.MONT_ONE,
    qe.NEG_ONE,
    (1 << 253) - 1,
    (1 << 32) - 1,
    1 << 224,
    qe.MODULUS >> 1,
    (qe.MODULUS + 1) >> 1,
]


@dataclass
class Batch:
    blocks: int
    points: list
    masks: list
    coefficients: list
    evaluations: dict
    gamma: int
    z: int
    shuffle_setup: bool = False
    z_slot: str = "setup"
    early_lpower: bool = False
    wait_done: bool = True
    rewrites: bool = False
    stray_coefficients: bool = False
    gaps: int = 0
    gap_seed: str = ""  # draws the gaps apart from the data, when set
    quotient_chunks: int = 0  # chunks sent before the case ends; 0 sends the whole batch

    @property
    def count(self):
        return len(self.masks)

    @property
    def size(self):
        return 256 * self.blocks

    @property
    def groups(self):
        return (self.count + qe.GROUP - 1) // qe.GROUP


# BATCH CONTENTS
def random_element(rng):
    return rng.randrange(qe.MODULUS)


def nonzero_element(rng):
    return rng.randrange(1, qe.MODULUS)


def distinct_points(rng, count):
    points = []
    while len(points) < count:
        value = random_element(rng)
        if value not in points:
            points.append(value)
    return points


def claimed_evaluations(rng, coefficients, points, masks, faults):
    evaluations = {}
    for p, mask in enumerate(masks):
        fault = faults.get(p)
        kind, target = fault if isinstance(fault, tuple) else (fault, None)
        if kind == "zero_omitted":
            shift = qe.evaluate(coefficients[p], points[target])
            coefficients[p][0] = qe.subtract(coefficients[p][0], shift)

        values = {j: qe.evaluate(coefficients[p], points[j]) for j in qe.members(mask)}
        chosen = rng.choice(sorted(values)) if target is None else target
        if kind == "value":
            values[chosen] = qe.add(values[chosen], nonzero_element(rng))
        elif kind == "offset":
            delta = nonzero_element(rng)
            values = {j: qe.add(value, delta) for j, value in values.items()}
        elif kind == "top":
            top = max(values)
            values[top] = qe.add(values[top], nonzero_element(rng))
        elif kind in ("missing", "zero_omitted"):
            del values[chosen]
        elif kind is not None:
            raise ValueError(f"unknown fault {kind}")

        for j, value in values.items():
            evaluations[(p, j)] = value
    return evaluations


def make_batch(rng, count, point_count, blocks=1, masks=None, faults=None, points=None,
               coefficients=None, gamma=None, z=None, **drive):
    if masks is None:
        masks = [rng.randrange(1, 1 << point_count) for _ in range(count)]
    if points is None:
        points = distinct_points(rng, point_count)
    if coefficients is None:
        coefficients = [[random_element(rng) for _ in range(256 * blocks)] for _ in range(count)]
    evaluations = claimed_evaluations(rng, coefficients, points, masks, faults or {})
    return Batch(
        blocks=blocks,
        points=list(points),
        masks=masks,
        coefficients=coefficients,
        evaluations=evaluations,
        gamma=random_element(rng) if gamma is None else gamma,
        z=random_element(rng) if z is None else z,
        **drive,
    )


# STIMULUS
class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.run = qe.Run()
        self.records = []
        self.gaps = 0
        self.gap_rng = rng

    def record(self, op, header, payload):
        self.run.execute(op, header, payload)
        self.records.append((op, header, payload))

    def send(self, kind, index, payload):
        self.record(qe.OP_SEND, qe.make_header(kind, index), payload)
        if self.gaps and self.gap_rng.random() < 0.1:
            self.idle(self.gap_rng.randint(1, self.gaps))

    def wait(self, code):
        self.record(qe.OP_WAIT, qe.make_header(qe.PKT_STATUS, code), 0)

    def idle(self, cycles):
        self.record(qe.OP_IDLE, 0, cycles)

    def end(self):
        self.record(qe.OP_END, 0, 0)

    def stray_coefficient(self):
        self.send(qe.PKT_COEF, self.rng.randrange(256), random_element(self.rng))


def setup_packets(batch):
    packets = []
    for j, point in enumerate(batch.points):
        packets.append((qe.PKT_POINT, j, point))
    for a in range(1, len(batch.points)):
        for b in range(a):
            weight = qe.inverse(qe.subtract(batch.points[a], batch.points[b]))
            packets.append((qe.PKT_POINT, 8 | qe.pair_index(a, b), weight))
    for p, mask in enumerate(batch.masks):
        packets.append((qe.PKT_MASK, p, mask))
    for (p, j), value in sorted(batch.evaluations.items()):
        packets.append((qe.PKT_EVAL, p << 2 | j, value))
    if batch.z_slot == "setup":
        packets.append((qe.PKT_Z, 0, batch.z))
    return packets


def junk_copy(rng, batch, packet):
    kind, index, payload = packet
    if kind == qe.PKT_MASK:
        choices = [mask for mask in range(1, 1 << len(batch.points)) if mask != payload]
        return kind, index, rng.choice(choices) if choices else payload
    return kind, index, qe.add(payload, nonzero_element(rng))


def with_rewrites(rng, batch, packets):
    packets = list(packets)
    rewritable = [packet for packet in packets if packet[0] in (qe.PKT_POINT, qe.PKT_MASK, qe.PKT_EVAL)]
    chosen = rng.sample(rewritable, min(8, len(rewritable)))
    chosen += [packet for packet in packets if packet[0] == qe.PKT_Z]
    for packet in chosen:
        position = packets.index(packet)
        packets.insert(rng.randint(0, position), junk_copy(rng, batch, packet))
    if batch.z_slot in ("after_go", "quotient", "after_last_coef"):
        packets.insert(rng.randint(0, len(packets)), (qe.PKT_Z, 0, qe.add(batch.z, nonzero_element(rng))))

    # evaluations at points outside a mask are written but never read
    for p, mask in enumerate(batch.masks):
        outside = [j for j in range(len(batch.points)) if not mask >> j & 1]
        if outside:
            extra = (qe.PKT_EVAL, p << 2 | rng.choice(outside), random_element(rng))
            packets.insert(rng.randint(0, len(packets)), extra)
    return packets


def chunk_entries(rng, batch, group, range_number):
    top = batch.size - 1 - qe.RANGE_LENGTH * range_number
    entries = []
    for step in range(qe.RANGE_LENGTH):
        for k in range(qe.GROUP):
            p = qe.GROUP * group + k
            if p < batch.count:
                entries.append(batch.coefficients[p][top - step])
            else:
                entries.append(random_element(rng))
    return entries


def send_chunk(stimulus, kind, group, range_number, entries, powers=()):
    stimulus.wait(qe.ST_HALF_FREE)
    stimulus.send(qe.PKT_CHUNK_HEAD, 0, kind | group << 4 | range_number << 16)
    for k, value in enumerate(powers):
        stimulus.send(qe.PKT_POWER, k, value)
    for entry, value in enumerate(entries):
        stimulus.send(qe.PKT_COEF, entry, value)


def drive_batch(stimulus, batch):
    rng = stimulus.rng
    engine = stimulus.run.engine
    stimulus.gaps = batch.gaps
    stimulus.gap_rng = random.Random(batch.gap_seed) if batch.gap_seed else rng
    first_result = len(engine.results)
    ranges = batch.size // qe.RANGE_LENGTH
    powers = [qe.power(batch.gamma, exponent) for exponent in range(qe.GROUP * batch.groups)]

    # SETUP
    packets = setup_packets(batch)
    if batch.shuffle_setup:
        rng.shuffle(packets)
    if batch.rewrites:
        packets = with_rewrites(rng, batch, packets)

    stimulus.send(qe.PKT_BATCH, 0, batch.count | len(batch.points) << 8 | batch.blocks << 16)
    if batch.z_slot == "first":
        stimulus.send(qe.PKT_Z, 0, batch.z)
    if batch.stray_coefficients:
        stimulus.stray_coefficient()
    for packet in packets:
        stimulus.send(*packet)
    stimulus.send(qe.PKT_SETUP_GO, 0, 0)
    if batch.z_slot == "after_go":
        stimulus.send(qe.PKT_Z, 0, batch.z)
    stimulus.wait(qe.ST_SETUP_DONE)
    if batch.stray_coefficients:
        stimulus.stray_coefficient()

    # QUOTIENT PASS
    z_chunk = rng.randrange(ranges * batch.groups) if batch.z_slot == "quotient" else None
    order = [(range_number, group) for range_number in range(ranges) for group in range(batch.groups)]
    if batch.quotient_chunks > 0:
        order = order[:batch.quotient_chunks]
    for number, (range_number, group) in enumerate(order):
        entries = chunk_entries(rng, batch, group, range_number)
        group_powers = powers[qe.GROUP * group:qe.GROUP * (group + 1)]
        send_chunk(stimulus, qe.CHUNK_QUOTIENT, group, range_number, entries, group_powers)
        if batch.stray_coefficients and number == 0:
            stimulus.stray_coefficient()
        if number == z_chunk:
            stimulus.send(qe.PKT_Z, 0, batch.z)
    if batch.z_slot == "after_last_coef":
        stimulus.send(qe.PKT_Z, 0, batch.z)

    # A cut pass ends with the reports of its last two chunks, and the batch stays open.
    if batch.quotient_chunks > 0:
        for _ in range(min(2, batch.quotient_chunks)):
            stimulus.wait(qe.ST_HALF_FREE)
        return
    stimulus.wait(qe.ST_QUOTIENT_DONE)

    # LINEARIZATION POWERS
    for group in range(batch.groups):
        for k in range(qe.GROUP):
            stimulus.send(qe.PKT_LPOWER, group << 2 | k, powers[qe.GROUP * group + k])
        if not batch.early_lpower:
            stimulus.wait(qe.ST_LPOWER_FREE)
    if batch.early_lpower:
        for group in range(batch.groups):
            stimulus.wait(qe.ST_LPOWER_FREE)

    # h as received by the row source, top position first
    received = [payload for header, payload in engine.results[first_result:]
                if qe.packet_type(header) == qe.PKT_HCOEF]
    assert len(received) == batch.size
    h = list(reversed(received))

    # LINEARIZATION PASS
    for range_number in range(ranges):
        for group in range(batch.groups):
            entries = chunk_entries(rng, batch, group, range_number)
            send_chunk(stimulus, qe.CHUNK_LINEAR, group, range_number, entries)
        top = batch.size - 1 - qe.RANGE_LENGTH * range_number
        entries = [h[top - step] for step in range(qe.RANGE_LENGTH)]
        send_chunk(stimulus, qe.CHUNK_H, 0, range_number, entries)
    if batch.wait_done:
        stimulus.wait(qe.ST_BATCH_DONE)


# CASES
def workload(rng):
    return [make_batch(rng, 8, 2, masks=[0b11] * 8)]


def one_group_workload(rng):
    # One group of two-point sets, so consecutive chunks hold the same group.
    return [make_batch(rng, 4, 2, blocks=2, masks=[0b11] * 4)]


def shapes(rng):
    return [make_batch(rng, 5, 4, masks=[0b0001, 0b1111, 0b0110, 0b1011, 0b0100], shuffle_setup=True,
                       z_slot="first")]


def single(rng):
    return [make_batch(rng, 1, 2, blocks=4, masks=[0b11])]


def errors(rng):
    # Polynomial 1 has one wrong evaluation; polynomial 2 has both evaluations
    # off by the same value, which only the first stage's remainder shows.
    return [make_batch(rng, 4, 2, masks=[0b11] * 4, faults={1: "value", 2: "offset"})]


def triple(rng):
    # Three points in T, which no other case has, with one- and two-point sets
    # in the first group and a short second group of one polynomial, so that
    # c_p takes one or two points outside each set. The gaps move the divider's
    # jobs so that a read of a state macro meets a result written to it; their
    # seed is one of 32 tried with the stall run that does.
    return [make_batch(rng, 5, 3, masks=[0b010, 0b110, 0b101, 0b110, 0b100], gaps=3,
                       gap_seed="triple gaps 201")]


def small(rng):
    return [make_batch(rng, 2, 1, masks=[0b1, 0b1], z_slot="after_last_coef")]


def small2(rng):
    return [make_batch(rng, 2, 1, masks=[0b1, 0b1])]


def barrier(rng):
    first = make_batch(rng, 2, 1, masks=[0b1, 0b1], z_slot="after_last_coef", wait_done=False)
    second = make_batch(rng, 2, 2, masks=[0b11, 0b10])
    return [first, second]


def long_pass(rng):
    # The BATCH declares 2,052 quotient chunks of one group, so that 2,050
    # reports are due after the two opening ones; only three chunks are sent.
    return [make_batch(rng, 1, 1, blocks=513, masks=[0b1], quotient_chunks=3)]


def wide(rng):
    # One-point sets in groups 0 to 3 except polynomial 2, whose four points
    # stay in its mask for a later batch of two; sets of one to four points in
    # groups 4 to 7, so that state entries 16 to 31 take Newton steps.
    masks = [1 << p % 4 for p in range(16)]
    masks[2] = 0b1111
    masks += [0b0011, 0b0001, 0b1111, 0b0110, 0b1011, 0b0010, 0b1100, 0b0101,
              0b1110, 0b1001, 0b0111, 0b1000, 0b1101, 0b1010, 0b0100, 0b0011]
    return [make_batch(rng, 32, 4, masks=masks)]


def edges(rng):
    points = [0, qe.MONT_ONE, qe.NEG_ONE, qe.MODULUS - 1]
    coefficients = [
        [qe.MODULUS - 1] * 256,
        [0] * 256,
        [rng.choice(EDGE_VALUES) for _ in range(256)],
        [(qe.MODULUS - 1) * (position % 2) for position in range(256)],
    ]
    masks = [0b1111, 0b0011, 0b1000, 0b0110]
    return [make_batch(rng, 4, 4, masks=masks, points=points, coefficients=coefficients,
                       gamma=qe.NEG_ONE, z=points[1], rewrites=True, stray_coefficients=True)]


CASES = {
    "workload": workload,
    "shapes": shapes,
    "single": single,
    "errors": errors,
    "triple": triple,
    "small": small,
    "small2": small2,
    "barrier": barrier,
    "wide": wide,
    "edges": edges,
    "one_group/workload": one_group_workload,
}

# Cases that stop inside a batch, which the model's check by plain arithmetic
# does not take, since it computes whole batches.
CUT_CASES = {
    "long_pass": long_pass,
}

ALL_CASES = {**CASES, **CUT_CASES}


def build(name):
    rng = random.Random(name)
    batches = ALL_CASES[name](rng)
    stimulus = Stimulus(rng)
    for batch in batches:
        drive_batch(stimulus, batch)
    for _ in range(sum(1 for batch in batches if not batch.wait_done)):
        stimulus.wait(qe.ST_BATCH_DONE)
    stimulus.end()
    return batches, stimulus


def case_files(name):
    _, stimulus = build(name)
    return {
        "cmd.hex": qe.command_lines(stimulus.records, GENERATOR),
        "exp.hex": qe.expected_lines(stimulus.run.expected(), GENERATOR),
    }


def text_records(text):
    return sum(1 for line in text.splitlines() if line and not line.startswith("//"))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the cases in --out instead of writing")
    parser.add_argument("names", nargs="*", help="cases to write or check (default all)")
    arguments = parser.parse_args()

    names = arguments.names or list(ALL_CASES)
    unknown = [name for name in names if name not in ALL_CASES]
    if unknown:
        print(f"error: unknown case {', '.join(unknown)}", file=sys.stderr)
        return 1

    failures = 0
    for name in names:
        folder = arguments.out / name
        files = case_files(name)
        if arguments.check:
            for filename, text in files.items():
                path = folder / filename
                if not path.is_file() or path.read_text() != text:
                    print(f"error: {path} differs from the model", file=sys.stderr)
                    failures += 1
            continue
        folder.mkdir(parents=True, exist_ok=True)
        for filename, text in files.items():
            (folder / filename).write_text(text)
        commands = text_records(files["cmd.hex"])
        results = text_records(files["exp.hex"]) - 1
        print(f"{name}: {commands} commands, {results} expected packets")

    if arguments.check and not arguments.names and arguments.out.is_dir():
        for folder in sorted(arguments.out.iterdir()):
            case_sets = {name.split("/")[0] for name in ALL_CASES}
            if folder.is_dir() and folder.name not in case_sets:
                print(f"error: {folder} is not a case of the model", file=sys.stderr)
                failures += 1

    if arguments.check:
        print(f"{len(names)} cases checked, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
