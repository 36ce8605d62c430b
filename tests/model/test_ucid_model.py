import random

import pytest

from ucid_model import (
    INFO, PC, STATUS_CRC_FAIL, STATUS_DESC_ERROR, STATUS_DTX, STATUS_OK,
    decode_job, decode_polar_block, descriptor, dtx_decision, encode_job, f_op, g_op,
    job_params, parse_descriptor, polar_map, polar_transform, result_beats,
    soft_beats, stored_soft_bits,
)

CLEAN_JOBS = [
    # Reed-Muller, truncated, plain and repeated
    (3, 3), (4, 20), (5, 32), (6, 16), (8, 40), (11, 11), (11, 288),
    # CRC6 with parity checks, with and without n_PC^wm
    (12, 40), (15, 150), (18, 250), (19, 300),
    # CRC11, every bit-selection mode and several N
    (20, 64), (40, 96), (40, 200), (64, 1000), (100, 150), (300, 700),
    (1012, 1087),
    # two code blocks, odd and even A
    (361, 1088), (1013, 1400), (1706, 3001),
]


def payload_for(A, seed):
    rng = random.Random(seed)
    return [int(rng.random() < 0.5) for _ in range(A)]


@pytest.mark.parametrize("list_size", (4, 8))
@pytest.mark.parametrize("A,E", CLEAN_JOBS)
def test_clean_job_decodes(A, E, list_size):
    payload = payload_for(A, A * 10000 + E)
    bits = encode_job(payload, A, E)
    assert len(bits) == E
    soft = [-40 if bit else 40 for bit in bits]
    result = decode_job(A, E, soft, noise=0x0100, list_size=list_size)
    assert result.status == STATUS_OK
    assert result.payload == payload
    assert result.corr == result.mag > 0


def test_modes_covered():
    modes = {job_params(A, E).mode for A, E in CLEAN_JOBS}
    assert modes == {"", "repetition", "puncturing", "shortening"}
    assert {job_params(A, E).C for A, E in CLEAN_JOBS} == {1, 2}


def test_job_parameters():
    params = job_params(40, 96)
    assert (params.K, params.N, params.mode, params.n_pc) == (51, 128, "shortening", 0)
    params = job_params(19, 300)
    assert (params.K, params.n_pc, params.n_pc_wm, params.mode) == (25, 3, 1, "repetition")
    params = job_params(1013, 2000)
    assert (params.C, params.A_prime, params.filler, params.K, params.E_r) == (2, 1014, True, 518, 1000)
    params = job_params(360, 1088)
    assert params.C == 2 and not params.filler
    assert job_params(359, 5000).C == 1
    assert not job_params(2, 100).valid
    assert not job_params(1707, 4000).valid
    assert not job_params(40, 0).valid
    assert not job_params(5, 4).valid
    assert not job_params(40, 50).valid
    assert not job_params(100, 8193).valid
    assert job_params(100, 8192).valid


def test_parity_check_map():
    mapping = polar_map(job_params(19, 300))
    assert len(mapping.pc) == 3
    assert len(mapping.info) == 25
    assert mapping.kinds.count(INFO) == 25 and mapping.kinds.count(PC) == 3
    without_weight = polar_map(job_params(19, 100))
    assert len(without_weight.pc) == 3


def test_filler_is_frozen():
    params = job_params(1013, 2000)
    first = polar_map(params, 0)
    second = polar_map(params, 1)
    assert first.kinds.count(INFO) == params.K - 1
    assert second.kinds.count(INFO) == params.K


def test_soft_bit_rules():
    params = job_params(11, 96)
    stored = stored_soft_bits([-128] * 96, params)[0]
    assert stored == [-127] * 32
    assert f_op(0, -5) == 0
    assert f_op(-3, -7) == 3
    assert f_op(4, -2) == -2
    assert g_op(100, 100, 0) == 127
    assert g_op(100, -100, 1) == -127


def test_shortened_positions_are_saturated():
    params = job_params(40, 96)
    stored = stored_soft_bits([0] * 96, params)[0]
    assert stored.count(127) == 32


def test_polar_transform_matches_kronecker():
    kernel = [[1]]
    for _ in range(3):
        size = len(kernel)
        kernel = [row + [0] * size for row in kernel] + [row + row for row in kernel]
    rng = random.Random(3)
    u = [int(rng.random() < 0.5) for _ in range(8)]
    expected = [sum(u[i] * kernel[i][j] for i in range(8)) % 2 for j in range(8)]
    assert polar_transform(u) == expected


def test_list_beats_single_path():
    A, E = 40, 200
    params = job_params(A, E)
    rng = random.Random(11)
    wins = 0
    for trial in range(30):
        payload = [int(rng.random() < 0.5) for _ in range(A)]
        bits = encode_job(payload, A, E)
        soft = [max(-127, min(127, (-32 if bit else 32) + round(rng.gauss(0, 40)))) for bit in bits]
        y = stored_soft_bits(soft, params)[0]
        listed = decode_polar_block(y, params)
        single = decode_polar_block(y, params, list_size=1)
        if listed.crc_ok and not single.crc_ok:
            wins += 1
    assert wins > 0


@pytest.mark.parametrize("list_size", (4, 8))
def test_list_fills_every_slot(list_size):
    params = job_params(40, 200)
    rng = random.Random(13)
    soft = [max(-127, min(127, round(rng.gauss(0, 40)))) for _ in range(200)]
    block = decode_polar_block(stored_soft_bits(soft, params)[0], params, trace=True, list_size=list_size)
    sizes = [len(leaf.metrics) for leaf in block.trace]
    assert max(sizes) == list_size == len(block.crc_passed)
    assert all(0 <= parent < list_size for leaf in block.trace for parent in leaf.parents)


def test_dtx_rule():
    assert dtx_decision(-5, 100, 0, 0)
    assert dtx_decision(100, 100, 0x4000, 0x0400)
    assert not dtx_decision(100, 100, 0x4000, 0x03FF)
    assert not dtx_decision(-5, 100, 0xFFFF, 0xFFFF, dtx_en=False)


def test_noise_only_statuses():
    rng = random.Random(5)
    soft = [round(rng.gauss(0, 40)) for _ in range(96)]
    soft = [max(-128, min(127, value)) for value in soft]
    assert decode_job(40, 96, soft, noise=0x0400).status == STATUS_DTX
    assert decode_job(40, 96, soft, noise=0).status == STATUS_CRC_FAIL
    assert decode_job(2, 96, soft, noise=0).status == STATUS_DESC_ERROR


def test_packing():
    word = descriptor(0x5A, 6, 1706, 16383, 0xBEEF, spare=0xFFF)
    assert parse_descriptor(word) == {"tag": 0x5A, "format": 6, "A": 1706, "E": 16383, "noise": 0xBEEF}
    beats = soft_beats(list(range(-8, 12)), 0x21)
    assert [(tuser, last) for _, tuser, last in beats] == [(0x21, 0), (0x21, 1)]
    assert beats[0][0] & 0xFF == 0xF8
    assert beats[1][0] == 0x0B0A0908
    payload = payload_for(70, 1)
    bits = encode_job(payload, 70, 200)
    result = decode_job(70, 200, [-40 if bit else 40 for bit in bits], noise=0)
    beats = result_beats(0x33, 2, 70, result)
    assert [last for _, last in beats] == [0, 0, 0, 1]
    header = beats[0][0]
    assert header & 0xFFFF == 0x8233 and (header >> 16) & 0x7FF == 70
    assert beats[1][0] & 0xFFFFF == result.corr
    assert sum(((beats[2 + j // 64][0] >> (j % 64)) & 1) << j for j in range(70)) == sum(b << j for j, b in enumerate(payload))
