"""Reference model of the rotation accumulator."""

from dataclasses import dataclass
from functools import lru_cache

RESIDUE_BITS = 28
MONTGOMERY_R = 1 << RESIDUE_BITS
LANES = 8
BEATS_PER_PASS = 1024
TILE_POSITIONS = 8192
GALOIS_MODULUS = 2 * TILE_POSITIONS

LIMB_TAG_SHIFT = 672
ADDRESS_TAG_SHIFT = 680
OPERAND_LANE_BITS = 84
DRAIN_LANE_BITS = 56

# Former banking, counted in clk cycles
FIRST_ISSUE_DELAY = 2
FLUSH_CYCLES = 11
DRAIN_TAKE_DELAY = 7

ID_VALUE = 0x52414343


# Modular arithmetic

def montgomery_inverse(q):
    return -pow(q, -1, MONTGOMERY_R) % MONTGOMERY_R


def to_montgomery(value, q):
    return value * MONTGOMERY_R % q


def montmul(a, b, q, qinv=None):
    if qinv is None:
        qinv = montgomery_inverse(q)
    product = a * b
    m = (product & (MONTGOMERY_R - 1)) * qinv & (MONTGOMERY_R - 1)
    result = (product + m * q) >> RESIDUE_BITS
    if result >= q:
        result -= q
    return result


def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13):
        if n % p == 0:
            return n == p
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    # These bases are exact for every n below 3.4e14.
    for base in (2, 3, 5, 7, 11, 13, 17):
        x = pow(base, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def ntt_primes(count):
    """The largest primes below 2^28 with q = 1 mod 16384, in descending order."""
    primes = []
    q = (MONTGOMERY_R - 1) // GALOIS_MODULUS * GALOIS_MODULUS + 1
    while len(primes) < count:
        if is_prime(q):
            primes.append(q)
        q -= GALOIS_MODULUS
    return primes


# Automorphism

def galois_entry(element):
    return pow(element, -1, GALOIS_MODULUS)


def dest(k, g, size=TILE_POSITIONS):
    return (k * g + (g - 1) // 2) % size


def gather_index(j, element, size=TILE_POSITIONS):
    return (j * element + (element - 1) // 2) % size


def scatter(values, g):
    size = len(values)
    result = [None] * size
    for k, value in enumerate(values):
        result[dest(k, g, size)] = value
    return result


def gather(values, element):
    size = len(values)
    return [values[gather_index(j, element, size)] for j in range(size)]


def scatter_equals_gather(element, size=TILE_POSITIONS):
    g = pow(element, -1, 2 * size)
    positions = list(range(size))
    return scatter(positions, g) == gather(positions, element)


def partition(lane, g):
    return (lane * g + (g - 1) // 2) % LANES


def lane_address(beat, lane, g):
    offset = (lane * g + (g - 1) // 2) % TILE_POSITIONS
    return ((beat * g) % BEATS_PER_PASS + (offset >> 3)) % BEATS_PER_PASS


# Operand and drain beats

def encode_diagonal(diagonal, g, q):
    return [to_montgomery(diagonal[dest(k, g)], q) for k in range(TILE_POSITIONS)]


def operand_beats(ct0, ct1, pt, limb_tag):
    beats = []
    for beat in range(BEATS_PER_PASS):
        word = limb_tag << LIMB_TAG_SHIFT | beat << ADDRESS_TAG_SHIFT
        for lane in range(LANES):
            k = LANES * beat + lane
            field = ct0[k] | ct1[k] << 28 | pt[k] << 56
            word |= field << (OPERAND_LANE_BITS * lane)
        beats.append(word)
    return beats


def split_operand(word):
    lanes = []
    for lane in range(LANES):
        field = word >> (OPERAND_LANE_BITS * lane)
        lanes.append((field & 0xFFFFFFF, field >> 28 & 0xFFFFFFF, field >> 56 & 0xFFFFFFF))
    return lanes


def unit_sums(beats, galois, q):
    """Sums held by the partitions after one limb, as store[component][partition][address]."""
    qinv = montgomery_inverse(q)
    store = [[[None] * BEATS_PER_PASS for _ in range(LANES)] for _ in range(2)]
    assert len(beats) == len(galois) * BEATS_PER_PASS

    for index, word in enumerate(beats):
        rotation, beat = divmod(index, BEATS_PER_PASS)
        g = galois[rotation]
        for lane, (ct0, ct1, pt) in enumerate(split_operand(word)):
            target = partition(lane, g)
            address = lane_address(beat, lane, g)
            for component, ct in enumerate((ct0, ct1)):
                product = montmul(ct, pt, q, qinv)
                if rotation == 0:
                    store[component][target][address] = product
                else:
                    total = store[component][target][address] + product
                    store[component][target][address] = total - q if total >= q else total
    return store


def drain_beats(store):
    beats = []
    for address in range(BEATS_PER_PASS):
        word = 0
        for lane in range(LANES):
            field = store[0][lane][address] | store[1][lane][address] << 28
            word |= field << (DRAIN_LANE_BITS * lane)
        beats.append(word)
    return beats


def drain_positions(beats):
    """Drain beats back to c0 and c1 in position order."""
    sums = ([0] * TILE_POSITIONS, [0] * TILE_POSITIONS)
    for address, word in enumerate(beats):
        for lane in range(LANES):
            field = word >> (DRAIN_LANE_BITS * lane)
            sums[0][LANES * address + lane] = field & 0xFFFFFFF
            sums[1][LANES * address + lane] = field >> 28 & 0xFFFFFFF
    return sums


def hoisted_sum(diagonals, ciphertexts, elements, q):
    """sum over r of d_r[j] * ct_r[gather_e(j)] mod q, from unpermuted diagonals."""
    total = [0] * TILE_POSITIONS
    for diagonal, ciphertext, element in zip(diagonals, ciphertexts, elements):
        for j in range(TILE_POSITIONS):
            total[j] = (total[j] + diagonal[j] * ciphertext[gather_index(j, element)]) % q
    return total


# Reference cycle count

@lru_cache(maxsize=None)
def bank_signatures(g):
    """Per beat, the bank {A[0], A[9]} in every partition, two bits each."""
    signatures = []
    for beat in range(BEATS_PER_PASS):
        signature = 0
        for lane in range(LANES):
            address = lane_address(beat, lane, g)
            bank = (address & 1) << 1 | address >> 9 & 1
            signature |= bank << (2 * partition(lane, g))
        signatures.append(signature)
    return tuple(signatures)


def same_bank(first, second):
    difference = first ^ second
    return ~(difference | difference >> 1) & 0x5555 != 0


def issue_cycles(galois, start, rule="current", multipliers=2):
    """Issue cycle of every beat of one limb, with op_valid always high.

    rule "current" applies both issue rules. Rule "one_hold" is the older
    scheme without the never-two-apart rule, where a beat that meets the
    write-back of the beat three cycles earlier is held and tried again in
    the next cycle. With one multiplier a lane takes a beat every other
    cycle at most, and rule 2 still applies.
    """
    issued = {}
    cycles = []
    cycle = start
    last = None
    for g in galois:
        for signature in bank_signatures(g):
            while True:
                if multipliers == 1 and last is not None and cycle - last < 2:
                    cycle += 1
                    continue
                if multipliers == 2 and rule == "current" and last is not None and cycle - last == 2:
                    cycle += 1
                    continue
                earlier = issued.get(cycle - 3)
                if earlier is not None and same_bank(earlier, signature):
                    cycle += 1
                    continue
                break
            issued[cycle] = signature
            cycles.append(cycle)
            last = cycle
            cycle += 1
    return cycles


def pass_cycles(cycles):
    """Cycles of each pass, counted from the previous pass's last beat (pass 0 from its own first beat)."""
    ends = cycles[BEATS_PER_PASS - 1::BEATS_PER_PASS]
    result = [ends[0] - cycles[0] + 1]
    for previous, end in zip(ends, ends[1:]):
        result.append(end - previous)
    return result


@dataclass
class CycleCount:
    total: int
    passes: list
    limb_issue: int
    limb_period: int


def reference_cycles(galois, limbs, rule="current", multipliers=2):
    """Count from the first accepted beat of the group to its last drain beat taken, both included."""
    if multipliers not in (1, 2):
        raise ValueError(f"{multipliers} multipliers per lane")
    start = FIRST_ISSUE_DELAY
    for _ in range(limbs):
        cycles = issue_cycles(galois, start, rule, multipliers)
        first_read = cycles[-1] + FLUSH_CYCLES
        last_read = first_read + BEATS_PER_PASS - 1
        last_taken = last_read + DRAIN_TAKE_DELAY
        limb_start = start
        start = last_read + 1
    return CycleCount(
        total=last_taken + 1,
        passes=pass_cycles(cycles),
        limb_issue=cycles[-1] - cycles[0] + 1,
        limb_period=start - limb_start,
    )
