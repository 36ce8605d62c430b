Reference model
===============

The reference model in ``model/`` is a plain Python version of the decoding
rules in the specification and of the result packets in the interface note.
It is written for clarity and not for speed: the list decoder keeps a full
copy of every path's state, where the RTL clones paths through stage
pointers. Both give the same slots, metrics and decisions at every leaf,
so the model's traces can be compared with the RTL leaf by leaf. The model
needs Python 3.11 and no package beyond the standard library.

Files
-----

==================  ==========================================================
File                Contents
==================  ==========================================================
nr_tables.py        polar reliability sequence, sub-block interleaver pattern
                    and Reed-Muller basis sequences of TS 38.212
ucid_model.py       job parameters, rate recovery, frozen and parity-check
                    map, list decoder, Reed-Muller decoder, DTX test,
                    encoders, descriptor and beat packing
gen_cases.py        writes the case sets of ``tests/cases`` and, at eight
                    paths, of ``tests/cases/ucid8``
==================  ==========================================================

The modules import each other by plain name, so ``model/`` must be on the
Python path (``PYTHONPATH=model``, or ``sys.path`` in a harness). Running
``gen_cases.py`` as a script puts it there by itself.

Functions for unit harnesses
----------------------------

=====================================================  ==============================================
Function                                               Result
=====================================================  ==============================================
``job_params(A, E)``                                   C, K_r, E_r, n_PC, n_PC^wm, N, bit-selection
                                                       mode, or ``valid = False`` with the reason
``stored_soft_bits(soft, params)``                     stored soft bits y of each code block
``polar_map(params, block)``                           leaf kinds (FROZEN, INFO, PC), information
                                                       and PC indices
``decode_polar_block(y, params, block, trace,``        decoded bits c_0 to c_(K_r-1), CRC result,
``list_size)``                                         CORR, MAG, winner slot, codeword x and, with
                                                       ``trace``, every leaf's values, metrics,
                                                       parents and decisions
``decode_rm(y, A)``                                    payload, CORR, MAG, mask and word indices
``dtx_decision(corr, mag, threshold, noise, dtx_en)``  the DTX test
``decode_job(A, E, soft, noise, threshold, dtx_en,``   status, CORR, MAG and payload of a job
``list_size)``
``result_beats(tag, fmt, A, result)``                  result beats, CYCLES written as 0
``encode_job(payload, A, E)``                          rate-matched bits e_0 to e_(E-1)
``segment``, ``polar_encode_block``, ``rate_match``,   the encoder steps one by one
``rm_codeword``, ``crc_bits``
``descriptor``, ``soft_beats``                         descriptor word and soft-bit beats
=====================================================  ==============================================

Soft bits are plain integers, positive for bit 0. ``decode_job`` takes the
packet's soft bits in rate-matcher order and maps -128 to -127 itself.
``list_size`` defaults to LIST_SIZE (4, release 1.0), and 8 gives the
eight-path derivative.

Test cases
----------

``python3 model/gen_cases.py`` rewrites every case set in ``tests/cases``,
and ``--check`` compares a fresh run with the committed files and fails on
any difference. Names of sets may be given to write only those. With
``--list-size 8`` the generator writes the eight-path sets to
``tests/cases/ucid8`` instead, and ``--list-size 8 --differences`` lists
every job whose expected result differs between the two sizes. All numbers
come from ``random.random()`` with fixed seeds, because its sequence is the
one part of the module that Python keeps stable across versions.

Clean jobs use soft bits of magnitude 32. Noisy jobs add Gaussian noise of
standard deviation sigma and clip to -128 to 127, and their NOISE field is
sigma / 32 in Q8.8. Noise-only jobs use sigma = 128 and NOISE = 0x03E0, so
the default threshold 0x4000 sets the DTX limit at CORR / MAG <= 0.969. A
clean job has CORR / MAG = 1 and passes, and the noise-only jobs of the sets
lie between 0.51 and 0.86. The dtx set also holds a clean job at NOISE =
0x0400, where the test holds with equality, and the same job at 0x03FF.

Some cases are found by search over seeded trials: words that the list
decodes and a single path does not, words whose winner is not slot 0, CRC
failures, and fixed-magnitude words that the normalized metric decodes but a
12-bit metric without normalization loses. These searches are deterministic
and stop with an error if no word is found. They run with the four-path
decoder at every list size, so the eight-path sets send the same jobs and
differ only in their expected results. The eight-path polar set then adds
four words searched at that size, one for each of slots 4 to 7, in which
the winning path reads a stage-3 left partial sum through an odd pointer to
another slot, and a change of any one pointer bit would select another sum.

Two polar words of N = 1024 are searched from seed 0 on, one seed a trial,
through the decoder's trace. Each is the first word that decodes correctly
and whose winning path, inside the last stage-6 node, leaves its parent's
slot at a split before the node's left half is combined, and again at a
split after that combine and before the final one. Such a path writes its
stage-5 left partial sum itself after the first split, and after the second
it holds only a pointer to that sum, which the final combine reads. This is
the case of R1 in the Design review. The generator prints the seed and the
two clone leaves.

Checks
------

``tests/model`` holds the pytest checks. They cover the tables (lengths,
permutations, the published first entries, the bitwise partial order of the
reliability sequence, the minimum distances of the (32, A) code for every A),
noise-free encode and decode of jobs in every mode, the parity-check and
filler maps, the arithmetic rules, the packing of descriptors and beats, and
every committed case set at both list sizes: each job's beats are parsed
back from the files, decoded again and compared with the expected results,
and each eight-path set must begin with the four-path jobs. The two
twice-cloned polar words are traced again from the files, and the check
fails if either clone of the winner is missing. At eight paths the word of
E = 800 keeps only its first clone, so the check there takes the word of
E = 750 alone. The four eight-path pointer words are traced in the same way.

.. code-block:: sh

   python3 -m pytest -q tests/model
