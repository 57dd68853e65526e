"""Self-test of the reference model."""

import random
import unittest

import racc_model as model

POWERS_OF_FIVE = [pow(5, i, model.GALOIS_MODULUS) for i in range(1, 9)]


def negacyclic_root(q, size):
    for base in range(2, q):
        root = pow(base, (q - 1) // (2 * size), q)
        if pow(root, size, q) == q - 1:
            return root
    raise ValueError("no root of unity of order 2N")


def evaluate(coefficients, point, q):
    total = 0
    for coefficient in reversed(coefficients):
        total = (total * point + coefficient) % q
    return total


def evaluations(coefficients, root, q):
    """Evaluations at root^(2k+1) for k = 0 to N-1, in natural order."""
    size = len(coefficients)
    twisted = [c * pow(root, i, q) % q for i, c in enumerate(coefficients)]

    bits = size.bit_length() - 1
    values = [twisted[int(format(i, f"0{bits}b")[::-1], 2)] for i in range(size)]

    length = 2
    while length <= size:
        step = pow(root, 2 * size // length, q)
        half = length // 2
        for start in range(0, size, length):
            factor = 1
            for j in range(half):
                upper = values[start + j]
                lower = values[start + j + half] * factor % q
                values[start + j] = (upper + lower) % q
                values[start + j + half] = (upper - lower) % q
                factor = factor * step % q
        length *= 2
    return values


def automorphism(coefficients, element, q):
    """p(X^e) mod X^N + 1."""
    size = len(coefficients)
    result = [0] * size
    for i, coefficient in enumerate(coefficients):
        exponent = i * element % (2 * size)
        if exponent < size:
            result[exponent] = (result[exponent] + coefficient) % q
        else:
            result[exponent - size] = (result[exponent - size] - coefficient) % q
    return result


def random_element(rng):
    while True:
        element = rng.randrange(3, model.GALOIS_MODULUS, 2)
        if element * element % model.GALOIS_MODULUS != 1:
            return element


class Arithmetic(unittest.TestCase):

    def test_montmul_matches_modular_arithmetic(self):
        rng = random.Random(1)
        for q in model.ntt_primes(3) + [97, 268435399, 40961]:
            qinv = model.montgomery_inverse(q)
            self.assertEqual(q * qinv % model.MONTGOMERY_R, model.MONTGOMERY_R - 1)
            r_inverse = pow(model.MONTGOMERY_R, -1, q)
            pairs = [(0, 0), (0, q - 1), (1, 1), (q - 1, q - 1)]
            pairs += [(rng.randrange(q), rng.randrange(q)) for _ in range(2000)]
            for a, b in pairs:
                self.assertEqual(model.montmul(a, b, q, qinv), a * b * r_inverse % q, (a, b, q))

    def test_moduli(self):
        primes = model.ntt_primes(32)
        self.assertEqual(len(set(primes)), 32)
        for q in primes:
            self.assertTrue(q < model.MONTGOMERY_R)
            self.assertEqual(q % model.GALOIS_MODULUS, 1)
            self.assertTrue(all(q % p for p in range(2, 16385)), q)


class Automorphism(unittest.TestCase):

    def test_scatter_with_inverse_equals_gather(self):
        rng = random.Random(2)
        elements = [1, 5, 25, 16383] + POWERS_OF_FIVE + [random_element(rng) for _ in range(8)]
        for element in elements:
            self.assertTrue(model.scatter_equals_gather(element), element)
        for element in (3, 5, 7, 13, 31):
            self.assertTrue(model.scatter_equals_gather(element, 16))

    def test_example_from_the_specification(self):
        self.assertEqual(model.dest(1, 5), 7)
        source = list(range(model.TILE_POSITIONS))
        self.assertEqual(model.gather(source, 5)[7], 37)

    def test_lane_address_matches_dest(self):
        rng = random.Random(3)
        for g in [1, 5, 16383, 3277] + [rng.randrange(1, model.GALOIS_MODULUS, 2) for _ in range(6)]:
            for beat in range(model.BEATS_PER_PASS):
                partitions = set()
                for lane in range(model.LANES):
                    position = model.dest(model.LANES * beat + lane, g)
                    self.assertEqual(model.lane_address(beat, lane, g), position >> 3)
                    self.assertEqual(model.partition(lane, g), position & 7)
                    partitions.add(position & 7)
                self.assertEqual(len(partitions), model.LANES)

    def test_gather_is_automorphism_small(self):
        size = 16
        q = 97
        root = negacyclic_root(q, size)
        rng = random.Random(4)
        polynomial = [rng.randrange(q) for _ in range(size)]
        points = [pow(root, 2 * k + 1, q) for k in range(size)]
        before = [evaluate(polynomial, point, q) for point in points]
        for element in range(1, 2 * size, 2):
            after = [evaluate(automorphism(polynomial, element, q), point, q) for point in points]
            self.assertEqual(after, model.gather(before, element), element)

    def test_gather_is_automorphism_full_size(self):
        size = model.TILE_POSITIONS
        q = model.ntt_primes(1)[0]
        root = negacyclic_root(q, size)
        rng = random.Random(5)
        polynomial = [rng.randrange(q) for _ in range(size)]
        before = evaluations(polynomial, root, q)
        for k in (0, 1, size - 1):
            self.assertEqual(before[k], evaluate(polynomial, pow(root, 2 * k + 1, q), q))
        for element in (5, pow(5, 5, model.GALOIS_MODULUS)):
            after = evaluations(automorphism(polynomial, element, q), root, q)
            self.assertEqual(after, model.gather(before, element), element)


class Sums(unittest.TestCase):

    def test_hoisted_sum_matches_unit(self):
        rng = random.Random(6)
        q = model.ntt_primes(4)[3]
        elements = [5, random_element(rng), 16383]
        diagonals = []
        ciphertexts = ([], [])
        beats = []
        for element in elements:
            g = model.galois_entry(element)
            diagonal = [rng.randrange(q) for _ in range(model.TILE_POSITIONS)]
            ct0 = [rng.randrange(q) for _ in range(model.TILE_POSITIONS)]
            ct1 = [rng.randrange(q) for _ in range(model.TILE_POSITIONS)]
            pt = model.encode_diagonal(diagonal, g, q)
            beats += model.operand_beats(ct0, ct1, pt, 0x5A)
            diagonals.append(diagonal)
            ciphertexts[0].append(ct0)
            ciphertexts[1].append(ct1)

        galois = [model.galois_entry(element) for element in elements]
        store = model.unit_sums(beats, galois, q)
        drained = model.drain_positions(model.drain_beats(store))
        for component in (0, 1):
            expected = model.hoisted_sum(diagonals, ciphertexts[component], elements, q)
            self.assertEqual(drained[component], expected, component)

    def test_operand_layout(self):
        values = list(range(model.TILE_POSITIONS))
        beats = model.operand_beats(values, [v + 1 for v in values], [v + 2 for v in values], 0xC3)
        word = beats[5]
        self.assertEqual(word >> 672 & 0xFF, 0xC3)
        self.assertEqual(word >> 680, 5)
        self.assertEqual(word >> (84 * 3) & 0xFFFFFFF, 43)
        self.assertEqual(word >> (84 * 3 + 28) & 0xFFFFFFF, 44)
        self.assertEqual(word >> (84 * 3 + 56) & 0xFFFFFFF, 45)
        self.assertLess(beats[-1], 1 << 690)

    def test_drain_layout(self):
        store = [[[(component << 20) | (lane << 12) | address for address in range(1024)]
                  for lane in range(model.LANES)] for component in (0, 1)]
        word = model.drain_beats(store)[9]
        self.assertEqual(word >> (56 * 6) & 0xFFFFFFF, (6 << 12) | 9)
        self.assertEqual(word >> (56 * 6 + 28) & 0xFFFFFFF, (1 << 20) | (6 << 12) | 9)
        self.assertLess(word, 1 << 448)


class Cycles(unittest.TestCase):

    def test_natural_pass_has_no_stall(self):
        rng = random.Random(7)
        for g in [1, 5, 3277, 16383] + [rng.randrange(1, model.GALOIS_MODULUS, 2) for _ in range(20)]:
            self.assertEqual(model.issue_cycles([g], 2), list(range(2, 1026)), g)
            self.assertEqual(model.issue_cycles([g, g, g], 0), list(range(3 * 1024)), g)

    def test_only_the_start_of_a_pass_waits(self):
        galois = [model.galois_entry(e) for e in POWERS_OF_FIVE]
        cycles = model.issue_cycles(galois, 0)
        for rotation in range(len(galois)):
            first = rotation * 1024
            steps = [b - a for a, b in zip(cycles[first + 3:first + 1024], cycles[first + 4:first + 1024])]
            self.assertEqual(set(steps), {1}, rotation)

    def test_galois_change_costs_at_most_four(self):
        rng = random.Random(8)
        pairs = [(a, b) for a in POWERS_OF_FIVE for b in POWERS_OF_FIVE if a != b]
        pairs += [(model.galois_entry(a), model.galois_entry(b)) for a, b in pairs]
        pairs += [(rng.randrange(1, model.GALOIS_MODULUS, 2), rng.randrange(1, model.GALOIS_MODULUS, 2))
                  for _ in range(100)]
        worst = 0
        for pair in pairs:
            second = model.reference_cycles(list(pair), 1).passes[1]
            self.assertGreaterEqual(second, 1024, pair)
            self.assertLessEqual(second, 1028, pair)
            worst = max(worst, second - 1024)
        self.assertGreater(worst, 0)

    def test_review_case(self):
        # The half-rate lock needs table entries 5^4 then 5^5. Galois elements
        # 5^4 then 5^5 give the inverse entries, and neither rule locks on them.
        entries = [625, 3125]
        self.assertLessEqual(model.reference_cycles(entries, 1).passes[1], 1028)
        self.assertIn(model.reference_cycles(entries, 1, "one_hold").passes[1], range(2040, 2049))

        elements = [model.galois_entry(g) for g in entries]
        for rule in ("current", "one_hold"):
            self.assertLessEqual(model.reference_cycles(elements, 1, rule).passes[1], 1028, rule)

    def test_one_hold_rule_loses_a_pass(self):
        # powers of five as table entries
        current = model.reference_cycles(POWERS_OF_FIVE, 1)
        one_hold = model.reference_cycles(POWERS_OF_FIVE, 1, "one_hold")
        self.assertLessEqual(current.limb_issue, 8 * 1024 + 7 * 4)
        self.assertGreater(one_hold.limb_issue, 9000)

    def test_reference_count(self):
        g = 3277
        for rotations, limbs in ((1, 1), (2, 3), (8, 1)):
            count = model.reference_cycles([g] * rotations, limbs)
            limb = rotations * 1024 - 1 + 11 + 1024
            self.assertEqual(count.total, 2 + (limbs - 1) * limb + limb - 1 + 7 + 1)
            self.assertEqual(count.passes, [1024] * rotations)

    def test_one_multiplier(self):
        # No beat is issued three cycles after another, so rule 2 never holds one.
        rng = random.Random(9)
        tables = [POWERS_OF_FIVE, [model.galois_entry(e) for e in POWERS_OF_FIVE], [625, 3125, 8505, 7879]]
        tables += [[rng.randrange(1, model.GALOIS_MODULUS, 2) for _ in range(3)] for _ in range(20)]
        for galois in tables:
            cycles = model.issue_cycles(galois, 2, multipliers=1)
            self.assertEqual(cycles, list(range(2, 2 + 2 * len(galois) * 1024, 2)), galois)

        for rotations, limbs in ((1, 1), (2, 3), (8, 1)):
            count = model.reference_cycles([3277] * rotations, limbs, multipliers=1)
            limb = 2 * (rotations * 1024 - 1) + 11 + 1024
            self.assertEqual(count.total, 2 + (limbs - 1) * limb + limb - 1 + 7 + 1)
            self.assertEqual(count.passes, [2047] + [2048] * (rotations - 1))

        workload = [model.galois_entry(e) for e in POWERS_OF_FIVE]
        self.assertEqual(model.reference_cycles(workload, 1).total, 9249)
        self.assertEqual(model.reference_cycles(workload, 1, multipliers=1).total, 17426)


if __name__ == "__main__":
    unittest.main()
