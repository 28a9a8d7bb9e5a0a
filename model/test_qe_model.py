#!/usr/bin/env python3
import random
import re
import unittest

import make_cases
import qe_model as qe

# BN254 scalar field order, in decimal as it is usually published
FIELD_ORDER = 21888242871839275222246405745257275088548364400416034343698204186575808495617
Q = qe.MODULUS


# PLAIN ARITHMETIC
def plain(x):
    return qe.from_mont(x)


def horner(coefficients, point):
    result = 0
    for value in reversed(coefficients):
        result = (result * point + value) % Q
    return result


def multiply(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] = (product[i + j] + a * b) % Q
    return product


def divide_monic(dividend, divisor):
    remainder = list(dividend)
    degree = len(divisor) - 1
    quotient = [0] * max(len(dividend) - degree, 0)
    for top in range(len(dividend) - 1, degree - 1, -1):
        factor = remainder[top]
        quotient[top - degree] = factor
        for k, value in enumerate(divisor):
            remainder[top - degree + k] = (remainder[top - degree + k] - factor * value) % Q
    return quotient, remainder[:degree]


def plain_results(batch):
    size = batch.size
    points = [plain(t) for t in batch.points]
    gamma = plain(batch.gamma)
    z = plain(batch.z)
    h = [0] * size
    linear = [0] * size
    failed = 0

    for p, mask in enumerate(batch.masks):
        f = [plain(c) for c in batch.coefficients[p]]
        chosen = qe.members(mask)
        weight = pow(gamma, p, Q)

        vanishing = [1]
        for j in chosen:
            vanishing = multiply(vanishing, [-points[j] % Q, 1])
        quotient, _ = divide_monic(f, vanishing)
        for i, value in enumerate(quotient):
            h[i] = (h[i] + weight * value) % Q

        claims = {j: plain(batch.evaluations.get((p, j), 0)) for j in chosen}
        if any(claims[j] != horner(f, points[j]) for j in chosen):
            failed |= 1 << p

        claimed_at_z = 0
        for j in chosen:
            basis = claims[j]
            for l in chosen:
                if l != j:
                    basis = basis * (z - points[l]) * pow(points[j] - points[l], -1, Q) % Q
            claimed_at_z = (claimed_at_z + basis) % Q
        scale = weight
        for l in range(len(points)):
            if l not in chosen:
                scale = scale * (z - points[l]) % Q
        for i, value in enumerate(f):
            linear[i] = (linear[i] + scale * value) % Q
        linear[0] = (linear[0] - scale * claimed_at_z) % Q

    vanishing_at_z = 1
    for t in points:
        vanishing_at_z = vanishing_at_z * (z - t) % Q
    linear = [(value - vanishing_at_z * h_value) % Q for value, h_value in zip(linear, h)]

    z_powers = [1]
    for _ in range(size):
        z_powers.append(z_powers[-1] * z % Q)
    witness = [sum(linear[j] * z_powers[j - i - 1] for j in range(i + 1, size)) % Q for i in range(size - 1)]

    packets = [(qe.make_header(qe.PKT_HCOEF, i % 256), qe.to_mont(h[i])) for i in reversed(range(size))]
    packets.append((qe.make_header(qe.PKT_STATUS, qe.ST_QUOTIENT_DONE), failed))
    packets += [(qe.make_header(qe.PKT_WCOEF, i % 256), qe.to_mont(witness[i])) for i in reversed(range(size - 1))]
    packets.append((qe.make_header(qe.PKT_STATUS, qe.ST_BATCH_DONE), int(horner(linear, z) != 0)))
    return packets


def package_constant(text, name):
    match = re.search(rf"localparam\s+logic\s*\[[0-9:]+\]\s+{name}\s*=\s*\d+'h([0-9a-fA-F_]+)", text)
    if match is None:
        raise AssertionError(f"{name} not found in the package")
    return int(match.group(1).replace("_", ""), 16)


class Arithmetic(unittest.TestCase):
    def test_package_constants(self):
        text = (make_cases.REPOSITORY / "rtl" / "qe_pkg.sv").read_text()
        self.assertEqual(qe.MODULUS, FIELD_ORDER)
        self.assertEqual(package_constant(text, "MODULUS"), FIELD_ORDER)
        self.assertEqual(package_constant(text, "MONT_ONE"), qe.to_mont(1))
        self.assertEqual(package_constant(text, "NEG_ONE"), qe.to_mont(Q - 1))
        self.assertEqual(package_constant(text, "N_PRIME") * Q % (1 << 32), (1 << 32) - 1)

    def test_lane_against_formula(self):
        rng = random.Random("lane")
        operands = make_cases.EDGE_VALUES + [rng.randrange(Q) for _ in range(60)]
        for a in operands:
            for b in rng.sample(operands, 12):
                c = rng.choice(operands)
                expected = a * b * pow(2, -256, Q) % Q
                expected = (expected + c) % Q
                self.assertEqual(qe.lane(a, b, c), expected)
                self.assertEqual(qe.mont(a, b, c), expected)

    def test_subtract_and_inverse(self):
        rng = random.Random("subtract")
        for _ in range(200):
            x = rng.randrange(Q)
            y = rng.randrange(Q)
            self.assertEqual(qe.subtract(x, y), (x - y) % Q)
            if y:
                self.assertEqual(qe.mont(y, qe.inverse(y)), qe.MONT_ONE)


class Cases(unittest.TestCase):
    def test_model_against_plain_arithmetic(self):
        for name in make_cases.CASES:
            with self.subTest(case=name):
                batches, stimulus = make_cases.build(name)
                expected = []
                for batch in batches:
                    expected += plain_results(batch)
                model = stimulus.run.expected()
                self.assertEqual(len(model), len(expected))
                for number, (have, want) in enumerate(zip(model, expected)):
                    self.assertEqual(have, want, f"record {number}")

    def test_committed_cases(self):
        folder = make_cases.REPOSITORY / "tests" / "cases"
        for name in make_cases.CASES:
            with self.subTest(case=name):
                files = make_cases.case_files(name)
                for filename, text in files.items():
                    path = folder / name / filename
                    self.assertTrue(path.is_file(), f"{path} missing")
                    self.assertEqual(path.read_text(), text, f"{path} is not what the model writes")
                words = qe.read_hex(folder / name / "exp.hex")
                self.assertEqual(words[0], len(words) - 1)
                recorded = [(word >> 256, word & (qe.RADIX - 1)) for word in words[1:]]
                self.assertEqual(qe.replay(qe.read_hex(folder / name / "cmd.hex")), recorded)

    def test_record_widths(self):
        files = make_cases.case_files("workload")
        command = [line for line in files["cmd.hex"].splitlines() if not line.startswith("//")]
        expected = [line for line in files["exp.hex"].splitlines() if not line.startswith("//")]
        self.assertTrue(files["cmd.hex"].startswith("// generated by model/make_cases.py\n"))
        self.assertTrue(all(len(line) == 69 for line in command))
        self.assertTrue(all(len(line) == 68 for line in expected))
        self.assertEqual(command[-1], "3" + "0" * 68)


class Protocol(unittest.TestCase):
    def started_run(self):
        rng = random.Random("protocol")
        batch = make_cases.make_batch(rng, 1, 2, masks=[0b11])
        stimulus = make_cases.Stimulus(rng)
        stimulus.send(qe.PKT_BATCH, 0, 1 | 2 << 8 | 1 << 16)
        for packet in make_cases.setup_packets(batch):
            stimulus.send(*packet)
        return stimulus

    def test_chunk_needs_report(self):
        stimulus = self.started_run()
        stimulus.send(qe.PKT_SETUP_GO, 0, 0)
        with self.assertRaises(qe.ProtocolError):
            stimulus.send(qe.PKT_CHUNK_HEAD, 0, qe.CHUNK_QUOTIENT)

    def test_wait_never_met(self):
        stimulus = self.started_run()
        with self.assertRaises(qe.ProtocolError):
            stimulus.wait(qe.ST_SETUP_DONE)

    def test_wrong_weight(self):
        stimulus = self.started_run()
        stimulus.send(qe.PKT_POINT, 8, qe.MONT_ONE)
        with self.assertRaises(qe.ProtocolError):
            stimulus.send(qe.PKT_SETUP_GO, 0, 0)

    def test_stray_coefficient_discarded(self):
        stimulus = self.started_run()
        stimulus.send(qe.PKT_COEF, 3, 7)
        self.assertEqual(stimulus.run.engine.discarded, 1)


if __name__ == "__main__":
    unittest.main()
