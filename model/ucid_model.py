from dataclasses import dataclass, field

from nr_tables import RELIABILITY, RM_BASIS, SUBBLOCK_PATTERN

LIST_SIZE = 4
METRIC_MAX = 4095
SOFT_MAX = 127
DEFAULT_THRESHOLD = 0x4000

CRC6_POLY = 0x61   # D^6 + D^5 + 1
CRC11_POLY = 0xE21   # D^11 + D^10 + D^9 + D^5 + 1

FROZEN = 0
INFO = 1
PC = 2

STATUS_OK = 0
STATUS_DTX = 1
STATUS_CRC_FAIL = 2
STATUS_DESC_ERROR = 3
STATUS_PACKET_ERROR = 4
STATUS_ABORT = 5


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def ceil_log2(value):
    return (value - 1).bit_length()


def sat(value):
    return max(-SOFT_MAX, min(SOFT_MAX, value))


# JOB PARAMETERS

@dataclass
class JobParams:
    A: int
    E: int
    valid: bool
    polar: bool = False
    reason: str = ""
    crc_length: int = 0
    crc_poly: int = 0
    C: int = 1
    A_prime: int = 0
    filler: bool = False
    K: int = 0
    E_r: int = 0
    n_pc: int = 0
    n_pc_wm: int = 0
    n: int = 0
    N: int = 32
    mode: str = ""


def job_params(A, E):
    if A < 3 or A > 1706:
        return JobParams(A, E, False, reason="A out of range")
    if E == 0:
        return JobParams(A, E, False, reason="E is 0")

    if A <= 11:
        params = JobParams(A, E, True, polar=False, N=32, E_r=E, K=A)
        if E < A:
            params.valid = False
            params.reason = "Reed-Muller E below A"
        return params

    params = JobParams(A, E, True, polar=True)
    if A <= 19:
        params.crc_length = 6
        params.crc_poly = CRC6_POLY
    else:
        params.crc_length = 11
        params.crc_poly = CRC11_POLY

    params.C = 2 if A >= 1013 or (A >= 360 and E >= 1088) else 1
    params.A_prime = ceil_div(A, params.C) * params.C
    params.filler = params.A_prime > A
    params.K = params.A_prime // params.C + params.crc_length
    params.E_r = E // params.C

    K = params.K
    E_r = params.E_r
    if 18 <= K <= 25:
        params.n_pc = 3
        params.n_pc_wm = 1 if E_r - K + 3 > 192 else 0

    if E_r < K + params.n_pc:
        params.valid = False
        params.reason = "E_r below K_r + n_PC"
        return params
    if E_r > 8192:
        params.valid = False
        params.reason = "E_r above 8192"
        return params

    # code length
    log_e = ceil_log2(E_r)
    if 8 * E_r <= 9 * (1 << (log_e - 1)) and 16 * K < 9 * E_r:
        n1 = log_e - 1
    else:
        n1 = log_e
    n2 = ceil_log2(8 * K)
    params.n = max(min(n1, n2, 10), 5)
    params.N = 1 << params.n

    if E_r >= params.N:
        params.mode = "repetition"
    elif 16 * K <= 7 * E_r:
        params.mode = "puncturing"
    else:
        params.mode = "shortening"
    return params


# RATE RECOVERY

def interleaver_index(position, N):
    block = N // 32
    return SUBBLOCK_PATTERN[position // block] * block + position % block


def rate_matcher_position(k, params):
    """Rate-matcher position n of soft bit k of a code block."""
    if not params.polar:
        return k % 32
    if params.mode == "repetition":
        return k % params.N
    if params.mode == "puncturing":
        return k + params.N - params.E_r
    return k


def shortened_mask(params):
    mask = [False] * params.N
    if params.polar and params.mode == "shortening":
        for position in range(params.E_r, params.N):
            mask[interleaver_index(position, params.N)] = True
    return mask


def clamp_soft(value):
    return -SOFT_MAX if value == -128 else value


def stored_soft_bits(soft, params):
    """Mother-code soft bits y of every code block from a packet's E soft bits."""
    blocks = []
    block_count = params.C if params.polar else 1
    length = params.E_r if params.polar else params.E
    for block in range(block_count):
        y = [0] * params.N
        for k in range(length):
            value = clamp_soft(soft[block * length + k])
            n = rate_matcher_position(k, params)
            p = interleaver_index(n, params.N) if params.polar else n
            y[p] = sat(y[p] + value)
        for p, shortened in enumerate(shortened_mask(params)):
            if shortened:
                y[p] = SOFT_MAX
        blocks.append(y)
    return blocks


# FROZEN, PARITY-CHECK AND INFORMATION MAP

@dataclass
class PolarMap:
    kinds: list
    info: list
    pc: list
    frozen_tmp: set


def polar_map(params, block=0):
    """Leaf kinds of a code block. The filler index of block 0 is FROZEN."""
    N = params.N
    E_r = params.E_r
    frozen_tmp = set()
    if params.mode == "puncturing":
        for position in range(N - E_r):
            frozen_tmp.add(interleaver_index(position, N))
        if 4 * E_r >= 3 * N:
            bound = ceil_div(3 * N - 2 * E_r, 4)
        else:
            bound = ceil_div(9 * N - 4 * E_r, 16)
        frozen_tmp.update(range(bound))
    elif params.mode == "shortening":
        for position in range(E_r, N):
            frozen_tmp.add(interleaver_index(position, N))

    order = [index for index in RELIABILITY if index < N]
    candidates = [index for index in order if index not in frozen_tmp]
    selected_count = params.K + params.n_pc
    if len(candidates) < selected_count:
        raise ValueError("too few unfrozen indices for K_r + n_PC")
    selected = candidates[len(candidates) - selected_count:]

    pc = selected[:params.n_pc - params.n_pc_wm]
    if params.n_pc_wm:
        top = selected[params.n_pc:]
        lowest = min(1 << bin(index).count("1") for index in top)
        lightest = [index for index in top if 1 << bin(index).count("1") == lowest]
        pc.append(lightest[-1])

    pc_set = set(pc)
    info = sorted(index for index in selected if index not in pc_set)
    kinds = [FROZEN] * N
    for index in info:
        kinds[index] = INFO
    for index in pc:
        kinds[index] = PC
    if block == 0 and params.filler:
        kinds[info[0]] = FROZEN
    return PolarMap(kinds, info, sorted(pc), frozen_tmp)


# CRC

def crc_remainder(bits, length, poly):
    register = 0
    top = 1 << length
    for bit in bits:
        register = (register << 1) | bit
        if register & top:
            register ^= poly
    return register


def crc_bits(bits, length, poly):
    remainder = crc_remainder(list(bits) + [0] * length, length, poly)
    return [(remainder >> (length - 1 - j)) & 1 for j in range(length)]


# POLAR TRANSFORM

def polar_transform(u):
    x = list(u)
    half = 1
    while half < len(x):
        for start in range(0, len(x), 2 * half):
            for j in range(start, start + half):
                x[j] ^= x[j + half]
        half *= 2
    return x


# LIST SUCCESSIVE-CANCELLATION DECODER

def f_op(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_op(a, b, u):
    return sat(b - a) if u else sat(b + a)


def hard(value):
    return 1 if value < 0 else 0


class Path:
    __slots__ = ("alpha", "left", "metric", "pc", "crc", "bits", "root")

    def copy(self):
        other = Path()
        other.alpha = [stage[:] for stage in self.alpha]
        other.left = [stage[:] for stage in self.left]
        other.metric = self.metric
        other.pc = self.pc[:]
        other.crc = self.crc
        other.bits = self.bits[:]
        other.root = self.root
        return other


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


@dataclass
class LeafTrace:
    """llrs are listed by the slots before the leaf, the rest by the slots after it."""

    leaf: int
    kind: int
    llrs: list
    metrics: list
    parents: list
    decisions: list


@dataclass
class BlockResult:
    bits: list
    crc_ok: bool
    corr: int
    mag: int
    winner: int
    codeword: list
    crc_passed: list = field(default_factory=list)
    metrics: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def leaf_llr(path, leaf, n):
    """Runs the path's f and g steps down to the leaf and returns its value."""
    alpha = path.alpha
    if leaf == 0:
        top = n - 1
    else:
        top = trailing_zeros(leaf)
        parent = alpha[top + 1]
        beta = path.left[top]
        half = 1 << top
        alpha[top] = [g_op(parent[j], parent[j + half], beta[j]) for j in range(half)]
        top -= 1
    for stage in range(top, -1, -1):
        parent = alpha[stage + 1]
        half = 1 << stage
        alpha[stage] = [f_op(parent[j], parent[j + half]) for j in range(half)]
    return alpha[0][0]


def settle_leaf(path, leaf, u, n):
    """Combines partial sums upward after the leaf's decision u."""
    beta = [u]
    stage = 0
    while stage < n and (leaf >> stage) & 1:
        left = path.left[stage]
        beta = [left[j] ^ beta[j] for j in range(len(beta))] + beta
        stage += 1
    if stage == n:
        path.root = beta
    else:
        path.left[stage] = beta


def decode_polar_block(y, params, block=0, trace=False, list_size=LIST_SIZE, normalize=True):
    """List SC decoding of one code block's stored soft bits y.

    list_size is 4 for release 1.0 and 8 for the eight-path derivative, and 1
    gives SC alone. normalize exists only to build test cases (metrics
    without the running minimum subtracted).
    """
    n = params.n
    N = params.N
    mapping = polar_map(params, block)
    kinds = mapping.kinds
    length = params.crc_length
    poly = params.crc_poly
    top = 1 << length

    start = Path()
    start.alpha = [[0] * (1 << stage) for stage in range(n)] + [list(y)]
    start.left = [[0] * (1 << stage) for stage in range(n)]
    start.metric = 0
    start.pc = [0] * 5
    start.crc = 0
    start.bits = []
    start.root = None
    paths = [start]
    leaves = []

    for leaf in range(N):
        kind = kinds[leaf]
        llrs = [leaf_llr(path, leaf, n) for path in paths]
        floor = min(path.metric for path in paths) if normalize else 0
        for path in paths:
            path.pc = path.pc[1:] + path.pc[:1]

        if kind == INFO:
            candidates = []
            for slot, path in enumerate(paths):
                for bit in (0, 1):
                    penalty = abs(llrs[slot]) if bit != hard(llrs[slot]) else 0
                    metric = min(METRIC_MAX, path.metric - floor + penalty)
                    candidates.append((metric, slot, bit))
            candidates.sort()
            survivors = candidates[:list_size]
            # every copy is taken before any survivor changes
            taken = set()
            new_paths = []
            for metric, slot, bit in survivors:
                if slot in taken:
                    path = paths[slot].copy()
                else:
                    path = paths[slot]
                    taken.add(slot)
                new_paths.append((path, metric, bit))
            paths = []
            decisions = []
            for path, metric, bit in new_paths:
                path.metric = metric
                path.pc[0] ^= bit
                path.crc = (path.crc << 1) | bit
                if path.crc & top:
                    path.crc ^= poly
                path.bits.append(bit)
                paths.append(path)
                decisions.append(bit)
            parents = [slot for metric, slot, bit in survivors]
        else:
            parents = list(range(len(paths)))
            decisions = []
            for slot, path in enumerate(paths):
                bit = path.pc[0] if kind == PC else 0
                penalty = abs(llrs[slot]) if bit != hard(llrs[slot]) else 0
                path.metric = min(METRIC_MAX, path.metric - floor + penalty)
                if kind == PC:
                    path.pc[0] ^= bit
                decisions.append(bit)

        for path, bit in zip(paths, decisions):
            settle_leaf(path, leaf, bit, n)
        if trace:
            leaves.append(LeafTrace(leaf, kind, llrs, [path.metric for path in paths], parents, decisions))

    passed = [path.crc == 0 for path in paths]
    ranking = sorted(range(len(paths)), key=lambda slot: (not passed[slot], paths[slot].metric, slot))
    winner = ranking[0]
    best = paths[winner]

    bits = []
    decoded = iter(best.bits)
    for index in mapping.info:
        bits.append(next(decoded) if kinds[index] == INFO else 0)

    corr, mag = correlate(y, best.root, shortened_mask(params))
    return BlockResult(bits, passed[winner], corr, mag, winner, best.root, passed,
                       [path.metric for path in paths], leaves)


def correlate(y, codeword, shortened):
    corr = 0
    mag = 0
    for p, value in enumerate(y):
        if shortened[p]:
            continue
        corr += -value if codeword[p] else value
        mag += abs(value)
    return corr, mag


# REED-MULLER

@dataclass
class RmResult:
    bits: list
    corr: int
    mag: int
    mask: int
    word: int


def rm_codeword(bits):
    return [sum(bits[n] * RM_BASIS[i][n] for n in range(len(bits))) % 2 for i in range(32)]


def decode_rm(y, A):
    """Maximum-correlation decoding of 32 stored soft bits for payload size A."""
    masks = 1 << (A - 6) if A > 6 else 1
    words = 32 if A >= 6 else 1 << (A - 1)
    word_rows = [sum(RM_BASIS[i][n] << (n - 1) for n in range(1, 6)) for i in range(32)]
    mask_rows = [sum(RM_BASIS[i][6 + j] << j for j in range(5)) for i in range(32)]
    best = None
    for mask in range(masks):
        for word in range(words):
            total = 0
            for i in range(32):
                parity = bin((word & word_rows[i]) ^ (mask & mask_rows[i])).count("1") & 1
                total += -y[i] if parity else y[i]
            if best is None or abs(total) > abs(best[0]):
                best = (total, mask, word)
    total, mask, word = best
    bits = [1 if total < 0 else 0]
    bits += [(word >> (n - 1)) & 1 for n in range(1, 6)]
    bits += [(mask >> j) & 1 for j in range(5)]
    return RmResult(bits[:A], abs(total), sum(abs(value) for value in y), mask, word)


# DTX TEST AND JOB DECODING

def dtx_decision(corr, mag, threshold, noise, dtx_en=True):
    return bool(dtx_en) and (corr << 24) <= threshold * noise * mag


@dataclass
class JobResult:
    status: int
    polar: bool
    two_cb: bool
    corr: int = 0
    mag: int = 0
    crc_ok: bool = True
    payload: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    stored: list = field(default_factory=list)


def decode_job(A, E, soft, noise, threshold=DEFAULT_THRESHOLD, dtx_en=True, list_size=LIST_SIZE):
    """Decodes a job with an in-range packet. soft holds at least E soft bits."""
    params = job_params(A, E)
    if not params.valid:
        return JobResult(STATUS_DESC_ERROR, False, False)

    stored = stored_soft_bits(soft, params)
    if not params.polar:
        rm = decode_rm(stored[0], A)
        result = JobResult(STATUS_OK, False, False, rm.corr, rm.mag, True, rm.bits, [rm], stored)
    else:
        blocks = [decode_polar_block(y, params, block, list_size=list_size) for block, y in enumerate(stored)]
        payload = []
        for block, decoded in enumerate(blocks):
            data = decoded.bits[:len(decoded.bits) - params.crc_length]
            if block == 0 and params.filler:
                data = data[1:]
            payload += data
        result = JobResult(STATUS_OK, True, params.C == 2,
                           sum(decoded.corr for decoded in blocks),
                           sum(decoded.mag for decoded in blocks),
                           all(decoded.crc_ok for decoded in blocks),
                           payload, blocks, stored)

    if dtx_decision(result.corr, result.mag, threshold, noise, dtx_en):
        result.status = STATUS_DTX
    elif not result.crc_ok:
        result.status = STATUS_CRC_FAIL
    return result


# ENCODERS

def segment(payload, params):
    """Code-block bits c_0 .. c_(K_r - 1) of every block, with filler and CRC."""
    bits = list(payload)
    if params.filler:
        bits = [0] + bits
    size = params.A_prime // params.C
    blocks = []
    for block in range(params.C):
        data = bits[block * size:(block + 1) * size]
        blocks.append(data + crc_bits(data, params.crc_length, params.crc_poly))
    return blocks


def polar_encode_block(c, params, block=0):
    """Mother codeword x of a code block from its bits c, parity checks included."""
    mapping = polar_map(params, block)
    kinds = list(mapping.kinds)
    if block == 0 and params.filler:
        kinds[mapping.info[0]] = INFO
    u = [0] * params.N
    register = [0] * 5
    data = iter(c)
    for index in range(params.N):
        register = register[1:] + register[:1]
        if kinds[index] == INFO:
            u[index] = next(data)
            register[0] ^= u[index]
        elif kinds[index] == PC:
            u[index] = register[0]
            register[0] ^= u[index]
    return polar_transform(u)


def rate_match(x, params):
    length = params.E_r if params.polar else params.E
    out = []
    for k in range(length):
        position = rate_matcher_position(k, params)
        out.append(x[interleaver_index(position, params.N)] if params.polar else x[position])
    return out


def encode_job(payload, A, E, spare_bit=0):
    """Rate-matched bits e_0 .. e_(E-1) of a UCI payload."""
    params = job_params(A, E)
    if not params.valid:
        raise ValueError(params.reason)
    if not params.polar:
        return rate_match(rm_codeword(payload), params)
    out = []
    for block, c in enumerate(segment(payload, params)):
        out += rate_match(polar_encode_block(c, params, block), params)
    if len(out) < E:
        out.append(spare_bit)
    return out


# DESCRIPTORS AND BEATS

def descriptor(tag, fmt, A, E, noise, spare=0):
    """spare sets the ignored bits [15:11], [31:27] and [47:46]."""
    word = tag & 0xFF
    word |= (fmt & 0x7) << 8
    word |= (A & 0x7FF) << 16
    word |= (E & 0x3FFF) << 32
    word |= (noise & 0xFFFF) << 48
    word |= (spare & 0x1F) << 11
    word |= ((spare >> 5) & 0x1F) << 27
    word |= ((spare >> 10) & 0x3) << 46
    return word


def parse_descriptor(word):
    return {
        "tag": word & 0xFF,
        "format": (word >> 8) & 0x7,
        "A": (word >> 16) & 0x7FF,
        "E": (word >> 32) & 0x3FFF,
        "noise": (word >> 48) & 0xFFFF,
    }


def soft_beats(soft, tag, last=True):
    """(tdata, tuser, tlast) beats of soft bits, sixteen a beat."""
    beats = []
    count = ceil_div(len(soft), 16)
    for beat in range(count):
        data = 0
        for lane, value in enumerate(soft[16 * beat:16 * beat + 16]):
            data |= (value & 0xFF) << (8 * lane)
        beats.append((data, tag, int(last and beat == count - 1)))
    return beats


def header_beat(tag, fmt, status, A, polar=False, two_cb=False, cycles=0):
    word = tag & 0xFF
    word |= (fmt & 0x7) << 8
    word |= (status & 0x7) << 12
    word |= int(polar) << 15
    word |= (A & 0x7FF) << 16
    word |= int(two_cb) << 27
    word |= (min(cycles, 0xFFFF)) << 32
    return word


def result_beats(tag, fmt, A, result):
    """(tdata, tlast) result beats of a job, with CYCLES written as 0."""
    header = header_beat(tag, fmt, result.status, A, result.polar, result.two_cb)
    if result.status in (STATUS_DESC_ERROR, STATUS_PACKET_ERROR):
        return [(header, 1)]
    metric = (result.corr & 0xFFFFF) | ((result.mag & 0xFFFFF) << 32)
    beats = [header, metric]
    for start in range(0, A, 64):
        word = 0
        for j, bit in enumerate(result.payload[start:start + 64]):
            word |= bit << j
        beats.append(word)
    return [(word, int(index == len(beats) - 1)) for index, word in enumerate(beats)]


def error_result(status):
    return JobResult(status, False, False)
