import pathlib

import pytest

from gen_cases import TWICE_CLONED, noise_field
from ucid_model import STATUS_OK, decode_job, decode_polar_block, job_params, stored_soft_bits

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
NODE_START = 960
LEFT_DONE = 991
LAST_LEAF = 1023


def hex_words(name):
    words = [int(line, 16) for line in (CASES / name).read_text().split()]
    return words[1:]


def polar_jobs():
    """A, E, NOISE and soft bits of every job of the polar set, in send order."""
    jobs = []
    beats = hex_words("polar_llr.hex")
    start = 0
    for word in hex_words("polar_job.hex"):
        tag = word & 0xFF
        A = (word >> 16) & 0x7FF
        E = (word >> 32) & 0x3FFF
        noise = (word >> 48) & 0xFFFF
        count = (word >> 64) & 0xFFF
        packet = [beat for beat in beats[start:start + count] if (beat >> 128) & 0xFF == tag]
        start += count
        values = [(packet[k // 16] >> (8 * (k % 16))) & 0xFF for k in range(min(E, 16 * len(packet)))]
        jobs.append((A, E, noise, [value - 256 if value & 0x80 else value for value in values]))
    return jobs


def traced_block(A, E, noise):
    """The one polar job with these fields, decoded with its trace."""
    matches = [soft for job_A, job_E, job_noise, soft in polar_jobs()
               if (job_A, job_E, job_noise) == (A, E, noise)]
    assert len(matches) == 1, f"A={A} E={E} NOISE={noise:#06x} is not one job of the polar set"
    soft = matches[0]
    params = job_params(A, E)
    assert params.N == 1024 and params.C == 1
    result = decode_job(A, E, soft, noise)
    block = decode_polar_block(stored_soft_bits(soft, params)[0], params, trace=True)
    assert block.bits == result.blocks[0].bits
    return result, block


def winner_history(block):
    """Slot of the winning path after every leaf and its parent slot at that leaf."""
    slots = [0] * len(block.trace)
    parents = [0] * len(block.trace)
    slot = block.winner
    for leaf in range(len(block.trace) - 1, -1, -1):
        slots[leaf] = slot
        parents[leaf] = block.trace[leaf].parents[slot]
        slot = parents[leaf]
    return slots, parents


def node_clones(block):
    """Leaves of the last stage-6 node, before and after its left half is
    combined, where the winning path's parent split and the winning path
    left the parent's slot."""
    slots, parents = winner_history(block)
    clones = []
    for leaf in range(NODE_START, LAST_LEAF + 1):
        split = block.trace[leaf].parents.count(parents[leaf]) == 2
        if split and slots[leaf] != parents[leaf]:
            clones.append(leaf)
    before = [leaf for leaf in clones if leaf < LEFT_DONE]
    after = [leaf for leaf in clones if LEFT_DONE < leaf < LAST_LEAF]
    return before, after


@pytest.mark.parametrize("A,E,sigma", TWICE_CLONED)
def test_winner_cloned_twice_in_last_node(A, E, sigma):
    result, block = traced_block(A, E, noise_field(sigma))
    assert result.status == STATUS_OK
    before, after = node_clones(block)
    assert before, f"no clone of the winner in leaves {NODE_START} to {LEFT_DONE - 1}"
    assert after, f"no second clone of the winner in leaves {LEFT_DONE + 1} to {LAST_LEAF - 1}"

    # no path that passes its CRC ranks ahead of the winner
    assert block.crc_passed[block.winner]
    rank = (block.metrics[block.winner], block.winner)
    assert not [slot for slot, passed in enumerate(block.crc_passed)
                if passed and (block.metrics[slot], slot) < rank]


def test_split_in_own_slot_is_no_clone():
    result, block = traced_block(150, 2000, noise_field(20))
    assert result.status == STATUS_OK
    slots, parents = winner_history(block)
    splits = [leaf for leaf in range(NODE_START, LAST_LEAF + 1)
              if block.trace[leaf].parents.count(parents[leaf]) == 2]
    assert splits and set(slots[NODE_START:]) == {0}
    assert node_clones(block) == ([], [])
