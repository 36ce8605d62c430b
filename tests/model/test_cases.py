import pathlib

import pytest

from ucid_model import (
    STATUS_DESC_ERROR, STATUS_PACKET_ERROR, ceil_div, decode_job, error_result,
    job_params, result_beats,
)

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
FOLDERS = {4: CASES, 8: CASES / "ucid8"}
THRESHOLDS = {"": 0x4000, "_hi": 0xFFFF, "_lo": 0x0000}
NAMES = {"workload", "rm", "polar", "dtx", "errors", "normalize", "reset", "apb"}


def set_names(folder):
    return sorted(path.name[:-len("_job.hex")] for path in folder.glob("*_job.hex"))


def read_words(path, bits):
    words = [int(line, 16) for line in path.read_text().split()]
    assert words[0] == len(words) - 1, path.name
    assert all(word < 1 << bits for word in words), path.name
    return words[1:]


def signed(value):
    return value - 256 if value & 0x80 else value


@pytest.mark.parametrize("list_size", FOLDERS)
def test_every_set_present(list_size):
    assert set(set_names(FOLDERS[list_size])) == NAMES


@pytest.mark.parametrize("name", sorted(NAMES))
def test_same_jobs_at_eight_paths(name):
    # the four-path jobs come first, and only the polar set adds any
    for suffix, bits in (("_job.hex", 96), ("_llr.hex", 140)):
        four = read_words(CASES / f"{name}{suffix}", bits)
        eight = read_words(FOLDERS[8] / f"{name}{suffix}", bits)
        assert eight[:len(four)] == four
        assert len(eight) == len(four) or name == "polar"


@pytest.mark.parametrize("list_size,name", [(size, name) for size in FOLDERS for name in set_names(FOLDERS[size])])
def test_case_set(list_size, name):
    folder = FOLDERS[list_size]
    jobs = read_words(folder / f"{name}_job.hex", 96)
    beats = read_words(folder / f"{name}_llr.hex", 140)
    results = {suffix: read_words(folder / f"{name}{suffix}_res.hex", 68)
               for suffix in THRESHOLDS if (folder / f"{name}{suffix}_res.hex").exists()}
    assert "" in results

    tags = [job & 0xFF for job in jobs]
    for start in range(len(tags)):
        window = tags[start:start + 8]
        assert len(set(window)) == len(window)

    beat_at = 0
    result_at = {suffix: 0 for suffix in results}
    for job in jobs:
        tag = job & 0xFF
        fmt = (job >> 8) & 0x7
        A = (job >> 16) & 0x7FF
        E = (job >> 32) & 0x3FFF
        noise = (job >> 48) & 0xFFFF
        beat_count = (job >> 64) & 0xFFF
        result_count = (job >> 76) & 0xFF
        n = (job >> 84) & 0xF
        assert job >> 91 == 0

        stream = beats[beat_at:beat_at + beat_count]
        beat_at += beat_count
        assert len(stream) == beat_count > 0
        own = [index for index, beat in enumerate(stream) if (beat >> 128) & 0xFF == tag]
        assert own and own == list(range(own[0], beat_count))
        assert all((beat >> 128) & 0xFF != tag for beat in stream[:own[0]])
        assert own[0] == 0 or (stream[own[0] - 1] >> 136) & 1
        packet = stream[own[0]:]
        lasts = [index for index, beat in enumerate(packet) if (beat >> 136) & 1]
        assert lasts == [len(packet) - 1]

        params = job_params(A, E)
        good_length = len(packet) == max(ceil_div(E, 16), 1)
        error = (job >> 90) & 1
        assert error == int(not params.valid or not good_length)
        soft = [signed((packet[k // 16] >> (8 * (k % 16))) & 0xFF) for k in range(min(E, 16 * len(packet)))]

        for suffix, words in results.items():
            if not params.valid:
                result = error_result(STATUS_DESC_ERROR)
            elif not good_length:
                result = error_result(STATUS_PACKET_ERROR)
            else:
                result = decode_job(A, E, soft, noise, THRESHOLDS[suffix], list_size=list_size)
                assert n == (params.n if params.polar else 0)
            expected = [data | last << 64 for data, last in result_beats(tag, fmt, A, result)]
            assert len(expected) == result_count
            assert words[result_at[suffix]:result_at[suffix] + result_count] == expected
            result_at[suffix] += result_count

    assert beat_at == len(beats)
    assert all(result_at[suffix] == len(words) for suffix, words in results.items())
