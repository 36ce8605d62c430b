#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys
import tempfile

from ucid_model import (
    DEFAULT_THRESHOLD, LIST_SIZE, PC, STATUS_DESC_ERROR, STATUS_OK, STATUS_PACKET_ERROR,
    ceil_div, decode_job, decode_polar_block, descriptor, encode_job, error_result,
    job_params, polar_transform, result_beats, soft_beats, stored_soft_bits, trailing_zeros,
)

AMPLITUDE = 32   # nominal soft-bit amplitude of a clean job
NODE_LEAVES = 64   # leaves of a stage-6 node
STATUS_NAMES = ("OK", "DTX", "CRC_FAIL", "DESC_ERROR", "PACKET_ERROR", "ABORT")

# Single-block N = 1024 jobs, as A, E and sigma, whose winner is cloned twice
# in the last stage-6 node. A = 54 is the smallest payload that gives
# N = 1024. With larger ones the node's leaves are too reliable for the
# winning path to be cloned there in a word that still decodes.
TWICE_CLONED = ((54, 750, 55), (54, 800, 55))


def noise_field(sigma):
    """NOISE field: noise standard deviation over the nominal amplitude, Q8.8."""
    return round(256 * sigma / AMPLITUDE)


class Source:
    """Seeded numbers built on random() alone, which stays stable across Python versions."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def uniform(self):
        return self.rng.random()

    def bit(self):
        return int(self.rng.random() < 0.5)

    def bits(self, count):
        return [self.bit() for _ in range(count)]

    def integer(self, low, high):
        return low + int(self.rng.random() * (high - low + 1))

    def gauss(self):
        first = self.rng.random()
        second = self.rng.random()
        return math.sqrt(-2.0 * math.log(1.0 - first)) * math.cos(2.0 * math.pi * second)

    def soft(self, bits, amplitude, sigma):
        values = []
        for bit in bits:
            value = (-amplitude if bit else amplitude) + sigma * self.gauss()
            values.append(max(-128, min(127, round(value))))
        return values

    def noise(self, count, sigma):
        return [max(-128, min(127, round(sigma * self.gauss()))) for _ in range(count)]


# CASE SET

class CaseSet:
    def __init__(self, name, seed, list_size, first_tag=1, thresholds=None):
        self.name = name
        self.list_size = list_size
        self.source = Source(seed)
        self.tag = first_tag
        self.thresholds = thresholds or {"": DEFAULT_THRESHOLD}
        self.jobs = []
        self.beats = []
        self.results = {suffix: [] for suffix in self.thresholds}
        self.large_jobs = 0
        self.statuses = {}
        self.outcomes = []

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFF
        return tag

    def packet(self, tag, soft, E, length=None):
        """Beats of a packet, ceil(E/16) unless length is given. Lanes past
        the soft bits carry garbage, which the block must ignore."""
        count = max(ceil_div(E, 16) if length is None else length, 1)
        values = list(soft[:E])
        while len(values) < 16 * count:
            values.append(self.source.integer(-128, 127))
        return soft_beats(values[:16 * count], tag)

    def add(self, A, E, soft=None, fmt=0, noise=0, spare=0, framing="good", foreign=0):
        """Adds a job. framing is good, early or late; foreign counts beats of a
        wrong-tag packet sent ahead of the job's own packet."""
        tag = self.next_tag()
        params = job_params(A, E)
        word = descriptor(tag, fmt, A, E, noise, spare)
        if soft is None:
            soft = self.source.noise(E, AMPLITUDE)

        stream = []
        if foreign:
            stream += self.packet((tag + 128) & 0xFF, self.source.noise(16 * foreign, 50), 16 * foreign)
        beats = ceil_div(E, 16)
        if framing == "early":
            stream += self.packet(tag, soft, E, length=beats - 1)
        elif framing == "late":
            stream += self.packet(tag, soft, E, length=beats + 2)
        else:
            stream += self.packet(tag, soft, E)

        outcomes = {}
        for suffix, threshold in self.thresholds.items():
            if not params.valid:
                result = error_result(STATUS_DESC_ERROR)
            elif framing != "good":
                result = error_result(STATUS_PACKET_ERROR)
            else:
                result = decode_job(A, E, soft, noise, threshold, list_size=self.list_size)
            outcomes[suffix] = result
            self.results[suffix] += result_beats(tag, fmt, A, result)

        self.outcomes.append((tag, A, E, outcomes))
        result = outcomes[next(iter(self.thresholds))]
        self.statuses[result.status] = self.statuses.get(result.status, 0) + 1
        decoded = result.status not in (STATUS_DESC_ERROR, STATUS_PACKET_ERROR)
        polar = decoded and params.polar
        n = params.n if polar else 0
        if polar and n == 10:
            self.large_jobs += 1
        error = int(not decoded)
        count = len(result_beats(tag, fmt, A, result))
        entry = word | len(stream) << 64 | count << 76 | n << 84
        entry |= int(polar and params.C == 2) << 88 | int(polar) << 89 | error << 90
        self.jobs.append(entry)
        self.beats += stream
        return result

    def clean(self, A, E, amplitude=AMPLITUDE, **options):
        payload = self.source.bits(A)
        bits = encode_job(payload, A, E, spare_bit=self.source.bit())
        soft = [-amplitude if bit else amplitude for bit in bits]
        return self.add(A, E, soft, **options), payload

    def noisy(self, A, E, sigma, amplitude=AMPLITUDE, noise=None, **options):
        payload = self.source.bits(A)
        bits = encode_job(payload, A, E, spare_bit=self.source.bit())
        soft = self.source.soft(bits, amplitude, sigma)
        field = noise_field(sigma) if noise is None else noise
        return self.add(A, E, soft, noise=field, **options), payload

    def write(self, folder):
        write_hex(folder / f"{self.name}_job.hex", self.jobs, 24)
        write_hex(folder / f"{self.name}_llr.hex",
                  [data | tag << 128 | last << 136 for data, tag, last in self.beats], 35)
        for suffix, beats in self.results.items():
            write_hex(folder / f"{self.name}{suffix}_res.hex",
                      [data | last << 64 for data, last in beats], 17)


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


# SEARCHES FOR NOISY WORDS
# Searches pick their words with the release decoder of LIST_SIZE paths
# whatever the list size of the set, so that every size sends the same jobs
# and only the expected results differ. Words for the slots that only a
# larger list has are searched at that size and go after the shared jobs.

def list_needed(source, A, E, sigma, tries=200):
    """Soft bits of a word that SC alone loses and the list recovers."""
    params = job_params(A, E)
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        y = stored_soft_bits(soft, params)[0]
        single = decode_polar_block(y, params, list_size=1)
        if single.crc_ok:
            continue
        full = decode_job(A, E, soft, noise_field(sigma))
        if full.crc_ok and full.payload == payload:
            return soft
    raise RuntimeError(f"no list-only word for A={A} E={E}")


def late_winner(source, A, E, sigma, tries=200):
    """Soft bits of a correctly decoded word whose winner is not slot 0."""
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        result = decode_job(A, E, soft, noise_field(sigma))
        if result.payload == payload and result.blocks[0].winner > 0:
            return soft
    raise RuntimeError(f"no late winner for A={A} E={E}")


def crc_failure(source, A, E, sigma, tries=200):
    """Soft bits of a noisy word whose winner fails its CRC. With two code
    blocks, block 0 must pass and block 1 fail."""
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        passed = [block.crc_ok for block in decode_job(A, E, soft, 0).blocks]
        if passed in ([False], [True, False]):
            return soft
    raise RuntimeError(f"no CRC failure for A={A} E={E}")


def flipped(source, A, E, magnitude, share, tries=50):
    """Soft bits of fixed magnitude with a share of wrong signs, which the
    normalized metric decodes and a 12-bit metric without normalization loses."""
    params = job_params(A, E)
    for _ in range(tries):
        payload = source.bits(A)
        bits = encode_job(payload, A, E)
        soft = [(magnitude if bit else -magnitude) if source.uniform() < share else
                (-magnitude if bit else magnitude) for bit in bits]
        result = decode_job(A, E, soft, 0)
        if not result.crc_ok or result.payload != payload:
            continue
        y = stored_soft_bits(soft, params)[0]
        plain = decode_polar_block(y, params, normalize=False)
        if not plain.crc_ok or plain.bits != result.blocks[0].bits:
            return soft
    raise RuntimeError(f"no normalization case for A={A} E={E}")


def shortened_edge(source, A, E, count):
    """Soft bits of a clean shortened word whose last count soft bits ahead
    of the shortened positions have the wrong sign, so that CORR subtracts
    them right next to positions that it skips."""
    params = job_params(A, E)
    if params.mode != "shortening" or params.C != 1:
        raise RuntimeError(f"A={A} E={E} is not a single shortened block")
    payload = source.bits(A)
    soft = [-AMPLITUDE if bit else AMPLITUDE for bit in encode_job(payload, A, E)]
    for k in range(params.E_r - count, params.E_r):
        soft[k] = -soft[k]
    if decode_job(A, E, soft, 0).payload != payload:
        raise RuntimeError(f"wrong signs not corrected for A={A} E={E}")
    return soft


def several_passing(source, A, E, sigma, tries=3000):
    """Soft bits of a noisy word on which more than one path passes its CRC
    and the winner is not the last of them."""
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        block = decode_job(A, E, soft, 0).blocks[0]
        passed = [slot for slot, ok in enumerate(block.crc_passed) if ok]
        if len(passed) > 1 and passed[-1] != block.winner:
            return soft
    raise RuntimeError(f"no word with several CRC passes for A={A} E={E}")


def winner_slots(y, params, list_size=LIST_SIZE):
    """Slot of the winning path after every leaf, and the PC leaves."""
    block = decode_polar_block(y, params, trace=True, list_size=list_size)
    slot = block.winner
    slots = [0] * params.N
    for leaf in range(params.N - 1, -1, -1):
        slots[leaf] = slot
        slot = block.trace[leaf].parents[slot]
    checks = [leaf for leaf in range(params.N) if block.trace[leaf].kind == PC]
    return slots, checks


def pc_through_slot(source, A, E, sigma, slot, tries=1000, list_size=LIST_SIZE):
    """Soft bits of a noisy parity-check word whose winning path sits in the
    given slot before its last PC leaf, so that the PC register of that slot
    decides the word."""
    params = job_params(A, E)
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        slots, checks = winner_slots(stored_soft_bits(soft, params)[0], params, list_size)
        if checks and slot in slots[:checks[-1]]:
            return soft
    raise RuntimeError(f"no winner through slot {slot} for A={A} E={E}")


def winner_clones(block, first, last):
    """Clones on the winner's line from leaf first to leaf last, as (leaf,
    parent slot, slot). A split that leaves the winner in its parent's slot
    is not counted, because only a path in another slot reads the parent's
    partial sums through its stage pointers."""
    slot = block.winner
    clones = []
    for leaf in range(len(block.trace) - 1, -1, -1):
        parents = block.trace[leaf].parents
        parent = parents[slot]
        if first <= leaf <= last and slot != parent and parents.count(parent) > 1:
            clones.append((leaf, parent, slot))
        slot = parent
    return clones[::-1]


def last_node_clones(block, params):
    """First and second clone of the winner in the last stage-6 node, or None.
    The first falls before the node's left half is combined, so the clone
    writes that left partial sum itself after the split. The second falls
    after that combine and before the final one, which then reads the sum
    through a pointer."""
    start = params.N - NODE_LEAVES
    middle = start + NODE_LEAVES // 2 - 1
    first = winner_clones(block, start, middle - 1)
    second = winner_clones(block, middle + 1, params.N - 2)
    if not block.crc_ok or not first or not second:
        return None
    return first[0], second[0]


def trailing_ones(value):
    return trailing_zeros(~value)


def stage3_reads(block):
    """Reads of a stage-3 left partial sum by the winning path, as (slot,
    pointer, sums). The path-state file keeps a pointer a stage for every
    slot. A split copies the parent's pointers, the combine at a leaf points
    the slot at itself for the stage that it writes, and the leaf that ends
    a stage-3 node writes that node's sum into every slot. sums holds those
    sums by slot at the read."""
    slot = block.winner
    before = [0] * len(block.trace)
    for leaf in range(len(block.trace) - 1, 0, -1):
        slot = block.trace[leaf].parents[slot]
        before[leaf] = slot

    decisions = [[]]
    pointers = [[0] * 5]
    sums = {}
    reads = []
    for leaf, step in enumerate(block.trace):
        level = trailing_ones(leaf)
        if level >= 4:
            reads.append((before[leaf], pointers[before[leaf]][3], dict(sums)))
        decisions = [decisions[parent] + [bit] for parent, bit in zip(step.parents, step.decisions)]
        pointers = [list(pointers[parent]) for parent in step.parents]
        if level < 5:
            for row, pointer in enumerate(pointers):
                pointer[level] = row
        if level == 3:
            sums = {row: polar_transform(bits[-8:]) for row, bits in enumerate(decisions)}
    return reads


def pointer_read(source, A, E, sigma, slot, list_size, tries=2000):
    """Soft bits of a noisy word that list_size paths decode correctly, whose
    winning path, in the given slot at the end of a stage-4 node, reads the
    node's left stage-3 partial sum through an odd pointer to another slot.
    A change of any one bit of that pointer would select another sum."""
    params = job_params(A, E)
    for _ in range(tries):
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        block = decode_polar_block(stored_soft_bits(soft, params)[0], params, trace=True, list_size=list_size)
        if not block.crc_ok:
            continue
        for row, pointer, sums in stage3_reads(block):
            others = [sums.get(pointer ^ (1 << bit)) for bit in range(3)]
            if row == slot and pointer % 2 and pointer != row and sums[pointer] not in others:
                result = decode_job(A, E, soft, noise_field(sigma), list_size=list_size)
                if result.status == STATUS_OK and result.payload == payload:
                    return soft
                break
    raise RuntimeError(f"no stage-3 read through an odd pointer from slot {slot} for A={A} E={E}")


def twice_cloned(A, E, sigma, tries=300):
    """Seed, soft bits and clones of the first noisy word, from seed 0 on,
    that decodes correctly with a winner cloned twice in the last stage-6
    node."""
    params = job_params(A, E)
    if params.N != 1024 or params.C != 1:
        raise RuntimeError(f"A={A} E={E} is not a single block of N = 1024")
    for seed in range(tries):
        source = Source(seed)
        payload = source.bits(A)
        soft = source.soft(encode_job(payload, A, E), AMPLITUDE, sigma)
        y = stored_soft_bits(soft, params)[0]
        block = decode_polar_block(y, params, trace=True)
        clones = last_node_clones(block, params)
        if clones is None:
            continue
        result = decode_job(A, E, soft, noise_field(sigma))
        if result.status == STATUS_OK and result.payload == payload:
            return seed, soft, clones
    raise RuntimeError(f"no twice-cloned winner for A={A} E={E} in {tries} seeds")


# CASE SETS

def workload(list_size):
    cases = CaseSet("workload", 101, list_size)
    cases.clean(11, 64, fmt=1)
    cases.noisy(1012, 1087, 6, fmt=2)
    cases.noisy(40, 96, 12)
    cases.noisy(1000, 1087, 6, fmt=3)
    cases.clean(6, 32, fmt=1)
    cases.noisy(200, 400, 20, fmt=4)
    cases.noisy(1005, 1050, 6, fmt=2)
    cases.noisy(1706, 2200, 10, fmt=5)
    cases.noisy(20, 64, 16)
    cases.noisy(990, 1080, 6, fmt=3)
    cases.noisy(100, 300, 24, fmt=4)
    cases.noisy(1012, 1087, 6, fmt=2)
    cases.clean(8, 40, fmt=1)
    return cases


def reed_muller(list_size):
    cases = CaseSet("rm", 102, list_size)
    lengths = [32, 20, 48, 100, 12]
    for A in (3, 4, 5):
        for value in range(1 << A):
            payload = [(value >> j) & 1 for j in range(A)]
            E = max(A, lengths[value % len(lengths)])
            bits = encode_job(payload, A, E)
            cases.add(A, E, [-AMPLITUDE if bit else AMPLITUDE for bit in bits])
            sigma = 28 + 4 * (value % 5)
            soft = cases.source.soft(bits, AMPLITUDE, sigma)
            cases.add(A, E, soft, noise=noise_field(sigma))
    for A in range(6, 12):
        for E in (A, 24, 32, 64, 200):
            cases.clean(A, E)
            cases.noisy(A, E, 36)
    return cases


def polar(list_size):
    cases = CaseSet("polar", 103, list_size)
    source = cases.source

    # parity checks, around the n_PC^wm boundary
    for A, E in ((12, 24), (12, 40), (13, 250), (15, 100), (16, 300), (17, 196),
                 (18, 212), (18, 214), (19, 64), (19, 600)):
        cases.clean(A, E)
        cases.noisy(A, E, 24)

    # CRC11, every mode, N from 64 to 1024
    for A, E in ((20, 40), (20, 64), (40, 96), (40, 200), (64, 140), (100, 150)):
        cases.clean(A, E)
        cases.noisy(A, E, 20)
    for A, E in ((24, 500), (100, 300), (150, 2000), (200, 300), (300, 400)):
        cases.noisy(A, E, 20)

    # words that need the list, and one whose winner is not slot 0
    for A, E, sigma in ((40, 200, 44), (30, 120, 40), (100, 300, 40)):
        cases.add(A, E, list_needed(source, A, E, sigma), noise=noise_field(sigma))
    cases.add(64, 256, late_winner(source, 64, 256, 44), noise=noise_field(44))

    # two code blocks, N = 1024 included
    cases.clean(360, 1088)
    cases.noisy(361, 1100, 16)
    cases.noisy(1013, 2001, 12)
    cases.clean(1706, 3000)
    cases.add(400, 1100, crc_failure(source, 400, 1100, 32), noise=noise_field(32))

    # CORR with wrong signs right before the shortened positions
    for A, E, count in ((100, 201, 1), (100, 206, 6), (40, 66, 2)):
        cases.add(A, E, shortened_edge(source, A, E, count))

    # several paths pass their CRC
    for A, E, sigma in ((12, 40, 24), (19, 64, 32), (16, 60, 48)):
        cases.add(A, E, several_passing(source, A, E, sigma), noise=noise_field(sigma))

    # the winning path takes its PC bits from every slot's register
    for slot in (1, 2, 3):
        for A, E in ((12, 40), (19, 64)):
            cases.add(A, E, pc_through_slot(source, A, E, 40, slot), noise=noise_field(40))

    # the winner cloned twice in the last stage-6 node
    for A, E, sigma in TWICE_CLONED:
        seed, soft, clones = twice_cloned(A, E, sigma)
        cases.add(A, E, soft, noise=noise_field(sigma))
        events = " and ".join(f"leaf {leaf} (slot {parent} to {slot})" for leaf, parent, slot in clones)
        print(f"polar: A={A} E={E} seed {seed}, winner cloned at {events}")

    # larger lists only: the winner in each upper slot reads a stage-3 sum through another slot's pointer
    for slot in range(LIST_SIZE, list_size):
        cases.add(30, 120, pointer_read(source, 30, 120, 40, slot, list_size), noise=noise_field(40))

    # larger lists only: the winner takes its PC bits from each upper slot's register
    for slot in range(LIST_SIZE, list_size):
        for A, E in ((12, 40), (19, 64)):
            soft = pc_through_slot(source, A, E, 40, slot, list_size=list_size)
            cases.add(A, E, soft, noise=noise_field(40))
    return cases


def dtx(list_size):
    cases = CaseSet("dtx", 104, list_size)
    level = 0x03E0   # T sigma = 0.969 at the default threshold

    for A, E in ((40, 96), (11, 288), (40, 96), (11, 288), (20, 64), (12, 40), (6, 32), (200, 600)):
        cases.add(A, E, cases.source.noise(E, 4 * AMPLITUDE), noise=level)
    for A, E in ((40, 96), (11, 288), (20, 64), (200, 600)):
        cases.clean(A, E, amplitude=40, noise=level)
        cases.clean(A, E, amplitude=40, noise=0)

    # the test is inclusive: CORR = MAG is DTX at exactly T sigma = 1
    cases.clean(40, 96, noise=0x0400)
    cases.clean(40, 96, noise=0x03FF)
    cases.clean(9, 40, noise=0x0400)

    # CRC failures that are not DTX
    sigma = 48
    cases.add(40, 96, crc_failure(cases.source, 40, 96, sigma), noise=noise_field(sigma))
    cases.add(100, 200, crc_failure(cases.source, 100, 200, sigma), noise=0)
    return cases


def errors(list_size):
    cases = CaseSet("errors", 105, list_size)

    def good():
        cases.clean(40, 96, spare=cases.source.integer(0, 0xFFF))

    for A, E in ((2, 40), (1707, 4000), (40, 0), (100, 8193), (300, 9000), (40, 50), (15, 23), (8, 7)):
        cases.add(A, E, fmt=3)
        good()
    for framing in ("early", "late"):
        cases.add(40, 96, framing=framing)
        good()
        cases.add(11, 64, framing=framing)
        good()
    for A, E in ((40, 96), (11, 20)):
        cases.clean(A, E, foreign=3)
        cases.clean(A, E, foreign=1)
    cases.clean(100, 8192)
    good()
    return cases


def normalize(list_size):
    cases = CaseSet("normalize", 106, list_size)
    for A, E, magnitude, share in ((100, 2048, 48, 0.25), (60, 2048, 32, 0.3), (60, 2048, 48, 0.25)):
        cases.add(A, E, flipped(cases.source, A, E, magnitude, share))

    # saturated g outputs give exact-zero leaf values here, and the tie rule decides
    payload = cases.source.bits(100)
    bits = encode_job(payload, 100, 1024)
    cases.add(100, 1024, [(32 if bit else -32) if cases.source.uniform() < 0.2 else
                          (-32 if bit else 32) for bit in bits])
    return cases


def reset(list_size):
    cases = CaseSet("reset", 107, list_size)
    for index in range(24):
        if index % 3 == 0:
            cases.clean(7 + index % 5, 48)
        elif index % 3 == 1:
            cases.noisy(20 + index, 100 + 4 * index, 16)
        else:
            cases.clean(40, 96 + 16 * (index % 4))
    return cases


def apb(list_size):
    thresholds = {"": DEFAULT_THRESHOLD, "_hi": 0xFFFF, "_lo": 0x0000}
    cases = CaseSet("apb", 108, list_size, thresholds=thresholds)
    level = 0x03E0
    for fmt in range(8):
        A, E = ((40, 96), (11, 64), (20, 64), (100, 200))[fmt % 4]
        if fmt % 2:
            cases.add(A, E, cases.source.noise(E, 4 * AMPLITUDE), fmt=fmt, noise=level)
        else:
            cases.clean(A, E, fmt=fmt, noise=level)
    for fmt in range(8):
        cases.noisy(40, 96, 20, fmt=fmt, noise=level)
    return cases


BUILDERS = {
    "workload": workload,
    "rm": reed_muller,
    "polar": polar,
    "dtx": dtx,
    "errors": errors,
    "normalize": normalize,
    "reset": reset,
    "apb": apb,
}


# DIFFERENCES BETWEEN LIST SIZES

THRESHOLD_NAMES = {"": "", "_hi": " at thresholds 0xFFFF", "_lo": " at thresholds 0x0000"}


def difference(first, second, size):
    """What differs between two outcomes of one job, or an empty string."""
    base = first[""]
    other = second[""]
    parts = []
    for suffix in first:
        if first[suffix].status != second[suffix].status:
            parts.append(f"{STATUS_NAMES[first[suffix].status]} at {LIST_SIZE} paths and "
                         f"{STATUS_NAMES[second[suffix].status]} at {size}{THRESHOLD_NAMES[suffix]}")
    if base.payload != other.payload:
        distance = sum(a != b for a, b in zip(base.payload, other.payload))
        parts.append(f"payload {distance} bits apart")
    if base.crc_ok != other.crc_ok and base.status == other.status:
        parts.append("CRC " + ("passes" if other.crc_ok else "fails") + f" at {size}")
    if base.corr != other.corr:
        parts.append(f"CORR {base.corr} to {other.corr}")
    if parts and base.polar:
        for block, (first_block, second_block) in enumerate(zip(base.blocks, other.blocks)):
            where = f" of code block {block}" if len(base.blocks) > 1 else ""
            if first_block.winner == second_block.winner:
                parts.append(f"winner{where} in slot {first_block.winner} at both sizes")
            else:
                parts.append(f"winner{where} moves from slot {first_block.winner} to slot {second_block.winner}")
    return ", ".join(parts)


def differences(names, size):
    """Jobs whose expected results at size paths differ from those at
    LIST_SIZE, and the jobs that only size paths send."""
    changed = []
    extra = []
    for name in names:
        release = BUILDERS[name](LIST_SIZE)
        derived = BUILDERS[name](size)
        for index, (first, second) in enumerate(zip(release.outcomes, derived.outcomes), 1):
            tag, A, E, outcomes = first
            if (tag, A, E) != second[:3]:
                raise RuntimeError(f"{name} job {index} is not the same job at both sizes")
            text = difference(outcomes, second[3], size)
            if text:
                changed.append(f"{name} job {index} (tag 0x{tag:02x}, A={A} E={E}): {text}")
        if len(derived.outcomes) > len(release.outcomes):
            extra.append(f"{name} jobs {len(release.outcomes) + 1} to {len(derived.outcomes)}: "
                         f"sent at {size} paths only")
    return changed, extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list-size", type=int, choices=(4, 8), default=LIST_SIZE)
    parser.add_argument("--out", type=pathlib.Path, help="default tests/cases, or tests/cases/ucid8 at eight paths")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("--differences", action="store_true",
                        help=f"list the jobs whose results at --list-size differ from those at {LIST_SIZE}, write nothing")
    parser.add_argument("sets", nargs="*", default=list(BUILDERS))
    options = parser.parse_args()

    if options.out is None:
        options.out = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        if options.list_size != LIST_SIZE:
            options.out /= f"ucid{options.list_size}"

    if options.differences:
        if options.list_size == LIST_SIZE:
            parser.error(f"--differences needs a --list-size other than {LIST_SIZE}")
        changed, extra = differences(options.sets, options.list_size)
        for line in changed + extra:
            print(line)
        print(f"{len(changed)} jobs decode differently at {options.list_size} paths")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch) if options.check else options.out
        folder.mkdir(parents=True, exist_ok=True)
        for name in options.sets:
            cases = BUILDERS[name](options.list_size)
            cases.write(folder)
            statuses = ", ".join(f"{STATUS_NAMES[status]} {count}"
                                 for status, count in sorted(cases.statuses.items()))
            print(f"{cases.name}: {len(cases.jobs)} jobs, {cases.large_jobs} with N = 1024, "
                  f"{len(cases.beats)} soft-bit beats, {len(cases.results[''])} result beats ({statuses})")
        if not options.check:
            return 0

        stale = []
        for fresh in sorted(folder.iterdir()):
            committed = options.out / fresh.name
            if not committed.exists() or committed.read_bytes() != fresh.read_bytes():
                stale.append(fresh.name)
        for name in stale:
            print(f"differs from a fresh run: {options.out / name}")
        return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
