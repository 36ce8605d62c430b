import pathlib

import pytest

from gen_cases import TWICE_CLONED, noise_field, stage3_reads, winner_slots
from ucid_model import STATUS_OK, decode_job, decode_polar_block, job_params, stored_soft_bits

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
FOLDERS = {4: CASES, 8: CASES / "ucid8"}
NODE_START = 960
LEFT_DONE = 991
LAST_LEAF = 1023

# At eight paths the word of E = 800 keeps its first clone only, so the
# word of E = 750 alone covers the case there.
CLONED_AT = {4: TWICE_CLONED, 8: TWICE_CLONED[:1]}


def hex_words(folder, name):
    words = [int(line, 16) for line in (folder / name).read_text().split()]
    return words[1:]


def polar_jobs(folder=CASES):
    """A, E, NOISE and soft bits of every job of the polar set, in send order."""
    jobs = []
    beats = hex_words(folder, "polar_llr.hex")
    start = 0
    for word in hex_words(folder, "polar_job.hex"):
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


def traced_block(A, E, noise, list_size=4):
    """The one polar job with these fields, decoded with its trace."""
    matches = [soft for job_A, job_E, job_noise, soft in polar_jobs(FOLDERS[list_size])
               if (job_A, job_E, job_noise) == (A, E, noise)]
    assert len(matches) == 1, f"A={A} E={E} NOISE={noise:#06x} is not one job of the polar set"
    soft = matches[0]
    params = job_params(A, E)
    assert params.N == 1024 and params.C == 1
    result = decode_job(A, E, soft, noise, list_size=list_size)
    block = decode_polar_block(stored_soft_bits(soft, params)[0], params, trace=True, list_size=list_size)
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


@pytest.mark.parametrize("list_size,A,E,sigma", [(size, *word) for size in CLONED_AT for word in CLONED_AT[size]])
def test_winner_cloned_twice_in_last_node(list_size, A, E, sigma):
    result, block = traced_block(A, E, noise_field(sigma), list_size)
    assert result.status == STATUS_OK
    before, after = node_clones(block)
    assert before, f"no clone of the winner in leaves {NODE_START} to {LEFT_DONE - 1}"
    assert after, f"no second clone of the winner in leaves {LEFT_DONE + 1} to {LAST_LEAF - 1}"

    # no path that passes its CRC ranks ahead of the winner
    assert block.crc_passed[block.winner]
    rank = (block.metrics[block.winner], block.winner)
    assert not [slot for slot, passed in enumerate(block.crc_passed)
                if passed and (block.metrics[slot], slot) < rank]


@pytest.mark.parametrize("list_size", FOLDERS)
def test_split_in_own_slot_is_no_clone(list_size):
    result, block = traced_block(150, 2000, noise_field(20), list_size)
    assert result.status == STATUS_OK
    slots, parents = winner_history(block)
    splits = [leaf for leaf in range(NODE_START, LAST_LEAF + 1)
              if block.trace[leaf].parents.count(parents[leaf]) == 2]
    assert splits and set(slots[NODE_START:]) == {0}
    assert node_clones(block) == ([], [])


def eight_path_jobs():
    """Polar jobs sent at eight paths only: four stage-3 pointer reads, then
    two parity-check words for each of slots 4 to 7."""
    extra = polar_jobs(FOLDERS[8])[len(polar_jobs(CASES)):]
    assert len(extra) == 12
    return extra


@pytest.mark.parametrize("slot", range(4, 8))
def test_stage3_read_through_odd_pointer(slot):
    extra = eight_path_jobs()
    A, E, noise, soft = extra[slot - 4]
    params = job_params(A, E)
    assert decode_job(A, E, soft, noise, list_size=8).status == STATUS_OK
    block = decode_polar_block(stored_soft_bits(soft, params)[0], params, trace=True, list_size=8)

    # every bit of the pointer selects the sum that is read
    reads = [(pointer, sums) for row, pointer, sums in stage3_reads(block)
             if row == slot and pointer % 2 and pointer != row]
    assert any(sums[pointer] not in [sums.get(pointer ^ (1 << bit)) for bit in range(3)]
               for pointer, sums in reads), f"no stage-3 read through an odd pointer from slot {slot}"


@pytest.mark.parametrize("slot", range(4, 8))
@pytest.mark.parametrize("word", range(2))
def test_pc_decided_in_upper_slot(slot, word):
    A, E, noise, soft = eight_path_jobs()[4 + 2 * (slot - 4) + word]
    assert (A, E) == ((12, 40), (19, 64))[word]
    params = job_params(A, E)
    slots, checks = winner_slots(stored_soft_bits(soft, params)[0], params, list_size=8)

    # the winning path passes through the slot before its last PC leaf
    assert checks, "the word has no PC leaf"
    assert slot in slots[:checks[-1]], f"the winner never sits in slot {slot} before leaf {checks[-1]}"
