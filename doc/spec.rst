Findhorn-UCID specification
===========================

Findhorn-UCID decodes 5G NR uplink control information (UCI) and detects
discontinuous transmission (DTX). Payloads of 3 to 11 bits use the (32, A)
Reed-Muller block code, and payloads of 12 to 1706 bits use the CRC-aided
polar code with a list decoder of four paths. It is built as an ASAP7 hard
macro that closes at 800 MHz at SS, 0.63 V, 100 C. The ports, job formats
and registers are in the interface note. This document gives the decoding
rules, which define every result bit for bit, and then the architecture,
floorplan, clocking and budgets.

The NR rules are those of 3GPP TS 38.212, "Multiplexing and channel coding":
CRC polynomials (section 5.1), polar coding (5.3.1), the (32, K) block code
(5.3.3), polar rate matching (5.4.1) and UCI coding (6.3.1). The reference
model in ``model/`` implements these rules, and the testbench compares every
result with it.

Decoding rules
--------------

Code selection and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job with A from 3 to 11 is a Reed-Muller job, and one with A from 12 to
1706 is a polar job. For a polar job:

* CRC length L is 6 for A from 12 to 19 (g(D) = D^6 + D^5 + 1) and 11 for A
  of 20 and above (g(D) = D^11 + D^10 + D^9 + D^5 + 1). The CRC register
  starts at zero.
* The job is split into C = 2 code blocks when A >= 1013, or when A >= 360
  and E >= 1088. Otherwise C = 1.
* A' = ceil(A/C) * C. When A' > A, one filler bit of value 0 is put in front
  of the payload. Code block r carries A'/C payload bits (the filler in
  block 0) and its own L CRC bits, so K_r = A'/C + L.
* E_r = floor(E/C). Code block r takes soft bits r*E_r to r*E_r + E_r - 1 of
  the packet. When E is odd and C = 2 the last soft bit is ignored.
* n_PC = 3 when K_r is 18 to 25, with n_PC^wm = 1 when E_r - K_r + 3 > 192
  and 0 otherwise. n_PC = 0 when K_r > 30.
* N = 2^n with n1 = ceil(log2 E_r) - 1 when E_r <= (9/8) 2^(ceil(log2 E_r)
  - 1) and K_r/E_r < 9/16, else n1 = ceil(log2 E_r); n2 = ceil(log2(8 K_r));
  n = max(min(n1, n2, 10), 5).
* Bit selection: repetition when E_r >= N; otherwise puncturing when K_r/E_r
  <= 7/16, and shortening when not.

Mother-code soft bits
~~~~~~~~~~~~~~~~~~~~~

The sub-block interleaver pattern P(i), i = 0 to 31, is 0, 1, 2, 4, 3, 5,
6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21, 14, 22, 15, 23, 24, 25,
26, 28, 27, 29, 30, 31. With B = N/32, J(n) = P(floor(n/B)) * B + (n mod
B). Soft bit k of code block r (k = 0 to E_r - 1) belongs to rate-matcher
position

* n = k mod N for repetition,
* n = k + N - E_r for puncturing,
* n = k for shortening,

and so to mother-code position p = J(n). The stored soft bit y_p starts at
0 and takes every soft bit of position p in order of k, y_p = sat(y_p + v),
where sat() limits to -127 to +127 after each addition. For shortening, the
positions p = J(n) with n from E_r to N - 1 are shortened, and y_p = +127.
For puncturing, positions that no soft bit reaches keep y_p = 0.

For a Reed-Muller job the same rule applies with N = 32 and p = k mod 32.

Frozen set
~~~~~~~~~~

Q is the reliability sequence of TS 38.212 section 5.3.1.2 restricted to
indices below N, least reliable first. Q_F,tmp is empty when E_r >= N. For
puncturing it holds J(n) for n below N - E_r, and also the indices below
ceil(3N/4 - E_r/2) when E_r >= 3N/4, or below ceil(9N/16 - E_r/4)
otherwise. For shortening it holds J(n) for n from E_r to N - 1.

Q_I is the K_r + n_PC most reliable indices of Q that are not in Q_F,tmp.
Of these, the n_PC - n_PC^wm least reliable are parity-check (PC) bits.
When n_PC^wm = 1, one more PC bit is taken among the K_r most reliable
indices of Q_I: the one of least row weight (weight of index i is
2^popcount(i)), and of these the most reliable. The other K_r indices of
Q_I are information bits, and carry c_0 to c_(K_r - 1) in ascending index
order. When block 0 holds the filler bit, c_0 is known to be 0 and its index
is decoded as a frozen bit. All other indices are frozen.

Values and arithmetic
~~~~~~~~~~~~~~~~~~~~~

Soft values are integers from -127 to +127, held in sign-magnitude form with
zero always positive.

* f(a, b) = sign(a) sign(b) min(\|a\|, \|b\|), with sign(0) = +1, so f is 0
  when either input is 0.
* g(a, b, u) = sat(b + a) when u = 0 and sat(b - a) when u = 1.
* The hard decision hd(v) is 1 when v < 0 and 0 otherwise.
* A path metric is an integer from 0 to 4095.

List successive-cancellation decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder works on the mother code x = u G_N with G_N the n-fold
Kronecker power of [[1, 0], [1, 1]], in natural index order. Each path keeps
its own decoding state as if it were a separate successive-cancellation
decoder: a node of stage s with input values alpha[0 .. 2^s - 1] first
forms the left child's values f(alpha[j], alpha[j + h]) with h = 2^(s-1),
decodes the left child into partial sums beta_l, forms the right child's
values g(alpha[j], alpha[j + h], beta_l[j]), decodes it into beta_r, and
returns beta_l xor beta_r followed by beta_r. The root's input is y, and
leaves are decided in index order i = 0 to N - 1.

There are LIST_SIZE slots (4). At the start slot 0 is active with metric 0
and every other slot is inactive. Each active slot has a 5-bit PC register
y[0..4], cleared at the start, and a CRC register.

At every leaf i, each active slot l first finds its leaf value lambda_l.
Let m be the smallest metric over the active slots, and for a bit value b
let pen(l, b) = \|lambda_l\| when b differs from hd(lambda_l), else 0. The PC
register rotates by one place (y[0] takes y[1], ..., y[4] takes the old
y[0]). Then:

* Frozen leaf: u = 0, and M_l becomes min(4095, M_l - m + pen(l, 0)).
* PC leaf: u = y[0], M_l becomes min(4095, M_l - m + pen(l, y[0])).
* Information leaf: each active slot l offers two candidates, b = 0 and
  b = 1, each with metric min(4095, M_l - m + pen(l, b)). Candidates are
  ranked by metric, then by l, then by b (lower first). The first
  min(LIST_SIZE, number of candidates) become the active slots 0, 1, 2, ...
  in rank order. A new slot takes the whole state of its candidate's slot
  (partial sums, PC and CRC registers) and the decision u = b.

After an information or PC leaf the PC register's y[0] takes y[0] xor u. An
information leaf also shifts u into the slot's CRC register. A frozen leaf
changes neither.

After the last leaf each active slot's CRC register is 0 (CRC passed) or not.
The winner is the first active slot in the order: CRC passed first, then
lower metric, then lower slot. The code block's decoded bits are the
winner's c_0 to c_(K_r - 1), and its codeword x is the winner's root partial
sum.

Correlation and DTX test
~~~~~~~~~~~~~~~~~~~~~~~~

For each code block, over the positions p that are not shortened,

* CORR_r = sum of y_p where x_p = 0, minus sum of y_p where x_p = 1,
* MAG_r = sum of \|y_p\|.

The job's CORR and MAG are the sums over its code blocks. CRC_OK holds when
every code block's winner passed its CRC.

A Reed-Muller job uses the basis sequences M_i,n of TS 38.212 Table 5.3.3-1
(i = 0 to 31, n = 0 to 10). Column 0 is all ones, and the pattern of
columns 1 to 5 is distinct in every row. For a mask number t from 0 to
2^(A-6) - 1 (only t = 0 when A <= 6), mask bit a_(6+j) is bit j of t. For
each t and each w from 0 to 31, where bit (n-1) of w gives a_n for n = 1 to
5,

    F(t, w) = sum over i of y_i (-1)^(a_1 M_i,1 + ... + a_10 M_i,10)

with a_n = 0 for n >= A among the mask bits. When A < 6, only w below
2^(A-1) is a codeword of the code, and the other w are not considered. The decoder
takes the first (t, w), in ascending t and then ascending w, at which \|F\| is
largest; a_0 = 1 when that F is negative, else 0. CORR is that \|F\|, MAG is
the sum of \|y_i\| over the 32 positions, and CRC_OK holds.

The DTX test uses the job's FORMAT threshold T (Q0.16) and NOISE estimate
sigma (Q8.8), both unsigned:

    DTX  when  DTX_EN = 1  and  DTX_OFF = 0  and  2^24 * CORR <= T * sigma * MAG

so that CORR / MAG <= (T / 2^16) (sigma / 2^8) is decided without a
division. DTX_OFF is the bit of the job's format (THRESHn[16]), which
exists in release 1.2 of ``ucid8_top`` only and is 0 in releases 1.0 and
1.1. The status is DTX when the test holds, else CRC_FAIL when not CRC_OK,
else OK.

The payload is the decoded bits of code block 0 without the filler and
without its L CRC bits, followed by those of code block 1 without its CRC
bits. For a Reed-Muller job it is a_0 to a_(A-1).

Architecture
------------

Data flow
~~~~~~~~~

A descriptor enters the four-deep descriptor FIFO in ``u_in``, which checks
its range and derives the job parameters above. The soft bits of its packet
pass through the combiner ``u_comb`` into the fill side of the ping-pong
buffer ``u_buf``. When the packet is complete the buffers swap, and the
sequencer starts either the Reed-Muller decoder ``u_rm`` or the polar engine
``u_polar`` on the decode side. The decision unit ``u_dec`` applies the DTX
test and hands the result to ``u_out``, which sends it on the result stream.
The buffer is released when the last result beat has left. Thresholds and
control arrive from ``u_apb`` through a handshake from ``apb_clk``.

=============  ==================  ===============================================
Instance       Module              Job
=============  ==================  ===============================================
u_core_rst     ucid_reset_sync     core reset, synchronized on both edges
u_in           ucid_in             descriptor FIFO, range check, job parameters,
                                   packet framing and the tag rule
u_comb         ucid_comb           repeats summed into mother-code order by
                                   read-modify-write, shortened and punctured
                                   positions, saturation at +-127
u_buf          ucid_buf            buf0 and buf1, one filling while the other
                                   is decoded
u_rm           ucid_rm             (32, A) decoder, one 32-point fast Hadamard
                                   transform per mask
u_polar        ucid_polar          polar engine, holding the units below
u_pctl         ucid_pctl           frozen and PC map from the reliability
                                   sequence, node schedule, SRAM addresses
g_path[i]      ucid_path           eight LLR processors, SRAM interface with
                                   word-pair hold registers and write gather,
                                   correlator slice
u_psf          ucid_psf            path-state file (hardened partition)
u_prune        ucid_prune          metric update, 2L candidates to L survivors
u_corr         ucid_corr           correlation and magnitude sums, winner
u_dec          ucid_dec            sequencer, DTX test without division
u_out          ucid_out            result header, metric and payload beats
u_apb          ucid_apb            registers, both handshakes, counters
=============  ==================  ===============================================

List size
~~~~~~~~~

LIST_SIZE is 4. The plan started at 8 and allowed 4 to 8, to be set after
the first synthesis so that the design comes nearest 50,000 standard cells
as placed over both levels. At 8 the polar engine alone came to about
71,000 cells, and the rest of the design to about 13,000. The engine scales
with the list size as below (synthesis at SS, 1.25 ns, record
``runs/list_size.rst``):

==========  ==============  ==============  ========================
LIST_SIZE   ucid_polar      of which PSF    whole design (estimate)
==========  ==============  ==============  ========================
8           71,420          21,385          about 84,000
7           63,594          19,628          about 77,000
6           55,138          15,216          about 68,000
5           47,638          12,506          about 61,000
4           39,523          8,744           about 52,500
==========  ==============  ==============  ========================

We therefore build with four paths. The block then holds six SRAM macros
(buf0, buf1 and four path SRAMs) instead of the ten of an eight-path build,
and the PSF is about 8,700 cells instead of the planned 18,000. The cycle
budget below does not depend on the list size.

Polar engine
~~~~~~~~~~~~

The decoder is a lazy-copy list successive-cancellation decoder. Every path
unit works in lockstep on the same node. Stage s of a node holds 2^s values,
and the root of a code block is stage n.

* Values are kept in sign-magnitude form in the memories and processors, so
  that the symmetric saturation and min-sum f need no negation.
* Upper stages (s = 9 to 5), their left partial sums and the candidate
  codeword live in the path's own SRAM. Lower stages (s = 4 to 1), their
  partial sums, the 12-bit metric, the CRC and PC registers and a 3-bit
  stage pointer per stage live in the path's row of the PSF.
* A clone copies no values. The new path takes its parent's stage pointers
  and reads a stage through the pointer until it rewrites that stage itself.
  Every cross-path read goes through the PSF read crossbar, and a path unit
  writes only its own SRAM and its own PSF row.
* The left partial sum of a stage-s node is read through the pointer of
  stage s-1. A path writes that partial sum just before its g writes the
  right child's values at stage s-1, so both lie in the same slot.
* An upper-stage operation reads a word pair from every path SRAM. Both
  words are registered beside the SRAM, because the macro holds its read
  data for one cycle only. The port then serves the gather write.
* Bit-decision loop, at most five cycles a leaf: leaf value through the
  crossbar and a processor, metric update with normalization, prune of 2L
  candidates to L survivors in rank order, survivor map registered at the
  PSF, row update. Frozen leaves skip the prune.

Cycle budget for one 1,024-bit code block with eight processors a path:

=====================================================  ========
Part                                                   Cycles
=====================================================  ========
operations with 8 or more outputs (s = 10 to 4)        896
s = 3 and s = 2 operations in the PSF                  768
1,024 leaves at 5 cycles (every leaf informative)      5,120
pipeline fill on the 63 f operations that read SRAMs   315
final combine, correlation, decision                   150
total                                                  about 7,250
=====================================================  ========

The limit is 8,000 cycles for any list size. The SRAM reads for a g and the
stores of upper partial sums are issued during the leaf loops that precede
them. The testbench reports the worst figure of the workload run as
``polar1024_cycles``.

Memories
~~~~~~~~

All six macros are fakeram7_64x256 (64 words of 256 bits, one port, no write
mask, pins on one edge in M4, typical-only Liberty). The kit ships an empty
stub, and our model (``macros/fakeram7_64x256.sv``) gives read data only in
the cycle after a read. Every macro sits behind ``ucid_sram``. Timing that
rests on the macro's view is an estimate.

=============  ==============================================================
Macro          Contents
=============  ==============================================================
buf0, buf1     stored soft bits of one job, two code blocks of up to 1,024
path0..path3   stages 9 to 5 (16, 8, 4, 2 and 1 words), left partial sums,
               candidate codeword (4 words), the winner's decoded bits
=============  ==============================================================

SRAM enables
~~~~~~~~~~~~

A macro spends a read's or a write's energy at every rising edge of its
clock at which its ``ce`` is high, whatever its data. The idle target
(standard-cell power within 15% of full load at TT, see below) assumes that
an idle block enables no macro, and the power figures assume that a busy
one enables a macro only for work that needs it. A macro is therefore
enabled only for a job that uses it. A job is in flight from the
``core_clk`` edge that takes its descriptor until the edge that takes its
last result beat, or until a core reset acts. At each rising edge of its
clock:

* buf0 and buf1 may be enabled only while a job is in flight whose own
  soft-bit packet has started, that is from the edge that takes its first
  beat on. A packet dropped on its tag enables no macro.
* The path macros (path0 to path3, and path0 to path7 in the eight-path
  derivative) may be enabled only while a polar job that is decoded
  (status OK, DTX or CRC_FAIL) is in flight and its packet is complete.
* The path macros work in lockstep. When more than one is enabled, all of
  them are, with the same address and write enable.
* One path macro is enabled alone only for a decoded-bit word. With L
  paths, word w of code block c is held by path (w mod L) at address
  48 + 4c + floor(w/L).
  That macro alone writes the word while its code block is decoded. It
  alone reads the word while the job's result packet is sent, from the
  edge at which the header beat is first offered until the last beat is
  taken. Each of the ceil(A'/(64 C)) words of each code block is read
  once, code block 0 first and word 0 first.
* From the fourth ``core_clk`` edge after ``core_rst_n`` falls (the
  synchronized reset acts at the third) until the pin rises again, no
  macro is enabled.

No macro is enabled while the block is idle, so none is enabled in the
idle window of the workload run. The testbench judges this rule at every
``core_clk`` cycle after the first core reset has acted, and a violation
fails the run. The enables are not visible at the ports, so the rule is
compiled only with a probe bound to every fakeram7_64x256 instance, which
the project's own check ``own-sram`` adds to every bench run on the RTL.
Sign-off's bench runs see the ports alone and leave the rule out. A run
that does not find all the block's macros (six, or ten in the derivative)
fails at once.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ========  ==========  ========  =============================
Clock      Port      func        shift     Uncertainty (hold, setup)
=========  ========  ==========  ========  =============================
core_clk   core_clk  1.25 ns     10 ns     10 ps, 30 ps
apb_clk    apb_clk   10 ns       10 ns     10 ps, 300 ps
=========  ========  ==========  ========  =============================

* The clocks are asynchronous. There is no divided or generated clock.
* Modes are ``func`` and ``shift`` (scan_en = 1 and test_mode = 1 by case
  analysis).
* Each reset passes a two-flop synchronizer (``ucid_reset_sync``) that
  synchronizes assertion as well as release, so that ready, valid and
  clock-gate enables driven by the reset change only after a clock edge.
  All flops reset synchronously, because no ASAP7 scan flop has an
  asynchronous reset. In shift mode test_mode takes the reset from its pin.
* Every ready and valid output is gated by its domain's synchronized reset.
  Each clock gate whose registers have a reset includes the reset in its
  enable.
* Register writes reach the core through a four-phase handshake with held
  data, and counters return the same way. Each crossing passes a two-flop
  ``ucid_sync`` and is bounded by set_max_delay of at most 1.25 ns.
* Clock gates (``ucid_clock_gate``, test enable from test_mode) stop the
  path units, the PSF, the prune, the Reed-Muller decoder and the combiner
  when idle. They sit high in the tree so that the tree itself stops,
  because idle standard-cell power at TT must stay within 15% of full load.
* Scan uses SDFH flops, 16 chains in core_clk (four of them inside the PSF)
  and one in apb_clk, stitched by location after the first global
  placement.

Floorplan
~~~~~~~~~

The core is sized from the synthesized netlist at 50% utilization, counting
standard cells, taps, the SRAM macros and the partition's whole footprint
(design review R7), as a 1.6:1 rectangle. With four paths that gives a die
of 247.7 by 156.1 um (core 245.5 by 153.9 um, 37,788 um2). The partition's
own die is 67.2 by 35.1 um, sized at 63% for its 8,800 cells, because its
cells have no macro to share the core with.

The placed top (global placement with its port buffers and repair) starts
at 53.1% of the core: standard cells and taps 21.9%, the six SRAMs 24.8% and
the partition's footprint 6.3% (``make check-floorplan`` on the release 1.0
build). The built die is 247.3 by 155.5 um (38,455 um2), within the
outline's limit of 38,700 um2.

* The four path SRAMs stand in two rows along the north and south core
  edges, units 0 and 1 north and 2 and 3 south, as facing pairs whose pins
  share a 24 um channel. Each pair's channel holds both units' word-pair
  hold registers and write gather, and the processors lie between the
  channel and the partition.
* The partition sits at the centre of the band between the rows, with the
  pins of units 0 and 1 on its north edge, units 2 and 3 on its south edge,
  the buffer's channel slice on its west edge and the prune and controller
  on its east edge.
* buf0 and buf1 stand at the north-west and south-west corners with their
  pins facing east. The input logic, combiner and Reed-Muller decoder lie in
  the west band between them, next to the west pins.
* The correlator, decision, output and APB logic lie in the east band, next
  to the east pins.
* Every macro keeps a 2 um halo, and the channels between SRAMs carry soft
  blockages.
* Soft bits and descriptors enter on the west edge, results and APB leave on
  the east, clock, reset and test pins are on the south. Signals use M1 to
  M7.

Power grid
~~~~~~~~~~

The SoC feeds the block from micro-bumps of 16 um on a 25 um lattice
centred on the block, VDD and VSS alternating like a chessboard, so each
rail has a bump 35 um away on the diagonals and 50 um away along a row. A
bump lands on the block's M9 straps of its rail that lie under it, and
sign-off takes three points on each such strap (at the bump's centre and
6 um either side) as the sources. The block's own M9 is the last layer
before the bumps.

* The top has M1 and M2 rails along the rows and M7 columns of 0.416 um,
  one VDD and one VSS in every 10.8 um, each stacked to every rail it
  crosses with an 80 nm cut pitch. M8 straps of 1.6 um at 10.8 um cross the
  columns, and M9 straps of 1.6 um at 10.8 um cross the M8 straps (114 nm
  cut pitch). The M8 mesh feeds the M9 straps that no bump covers.
* Each SRAM has a macro grid of M5 straps (0.12 um at 2.16 um) across its
  M4 supply pins and M6 straps (0.288 um at 5.4 um) over it, which meet the
  top's M7 columns.
* The partition has M1 and M2 rails, M7 columns of 0.416 um at 5.4 um for
  each net stacked to the rails (80 nm cut pitch), and M8 straps of 0.8 um
  at 10.8 um, which are its supply pins. It is fed only where the top's M9
  straps cross those pins, 18 points for each net.

The drop is budgeted at 3% of the 0.7 V supply at TT for each rail, 2.5%
(17.5 mV) in the top and 0.5% (3.5 mV) in the partition, because the two
add. Sign-off adds 3 mW to each SRAM on top of the power that its view
already states, so the top's figure is an upper bound.

The budgets set the pitches. The partition draws 2.7 mW (3.8 mA) over
about 2,100 um2. With columns every 10.8 um its cells at the west edge, 3 um from
the nearest column of their net and 5 um from the nearest feed point, saw
4.4 mV, more than the whole budget, so the columns stand at half that
pitch, which gives 2.4 mV (0.35%).

The top draws 38.1 mW (54 mA) at TT, of which 32.2 mW are the SRAMs with
their 3 mW each and the partition. Over 38,400 um2 with 23 VDD bumps, a
bump carries about 2.3 mA. An SRAM draws 7.7 mA from a corner of about
35 by 49 um, more than three bumps give, so its current must come sideways
from several straps. With M9 straps alone and no M8, sign-off measured
18.0 mV (2.57%) on VDD and 20.8 mV (2.98%) on VSS at the SRAMs' pins, since
the straps over an SRAM that no bump covers were fed over the rails. With
the M8 mesh and wider M9 straps the drop is 5.2 mV (0.74%) on VDD and
6.5 mV (0.93%) on VSS, again at the SRAMs (runs record "Top power grid").

Levels and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

==========  ==========  ============================  =========  ========
Level       Top module  Cells (placed, four paths)    Limit      IR drop
==========  ==========  ============================  =========  ========
ucid        ucid_top    about 54,200                  70,000     2.5%
ucid_psf    ucid_psf    about 9,100                   36,000     0.5%
==========  ==========  ============================  =========  ========

The partition closes at 800 MHz with no multicycle or false-path exception
on any of its ports. Its inputs end in its own registers, its outputs come
from its registers through the read crossbar, and no path runs from an
input to an output. Its port budgets share each cycle with the path units:

* Window outputs (the crossbar's values to the processors) are given 700 ps
  outside, because a processor and the metric logic follow them in the top.
* Result inputs (the processors' outputs back into the rows) are given
  1,000 ps outside, because the processors precede them in the same cycle.
  The partition registers them next to its pins.
* All other inputs (controller and prune commands, the channel slice) are
  given 500 ps outside, since they leave top registers through little logic.

The window-to-result loop through a processor thus takes 1,250 ps less the
partition's own clock-to-output and input setup, which is what the placed
top measured (runs record "Partition budgets").

Eight-path derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative is the same block at a list size of eight, a second hard
macro for a SoC that wants the better block error rate of a list of eight.
It holds eight path units, each with its own SRAM, and ten
fakeram7_64x256 macros in all. Release 1.0 stays as it is and builds from
the same checkout.

* The same RTL builds both. With the define ``UCID_EIGHT_PATHS`` the top
  elaborates as ``ucid8_top`` with LIST_SIZE 8, and its partition as
  ``ucid8_psf``, which it instantiates with no parameter override. The cells
  have their own names so that a SoC library can hold both blocks. Ports,
  clocks, modes, port prefixes, port budgets and instance paths are
  release 1.0's.
* The sign-off levels are ``ucid8`` and ``ucid8_psf``. The IR drop budget
  is 2.2% at the top and 0.8% in the partition, which still add to 3% per
  rail. The partition's drop follows the current per feed point, about the
  same at both sizes, and the distance from its edge cells to the nearest
  feed (design review D3).
* The throughput bound is unchanged (at most 8,000 cycles for a 1,024-bit
  code block). The bench's workload measured 7,420 cycles at eight paths
  against 7,416 at four.
* The SRAM clock advance is at least 40 ps at FF on all ten macros in the
  final layout (design review D1). The tree stage aims at 50 ps, and the
  ECO stage moves the clock cell of any SRAM below 40 ps on extracted
  wires to SLVT.
* Every other target holds as for release 1.0: SLVT share, idle ratio,
  flat timing, scan, reset, the partition's share and its freedom from
  port exceptions.

The first synthesis at SS with the mission clock (the derivative's
``make VARIANT=ucid8 cells-by-unit``, one build of each module) gave:

==========================================  =======  ===========
Unit                                        Cells    Area (um2)
==========================================  =======  ===========
u_in                                        2,748    401
u_comb                                      5,384    695
u_buf (buf0 and buf1 aside)                 1,244    89
u_rm (with its transform and maximum)       5,133    763
u_polar.u_pctl (with the map)               8,166    992
u_polar.g_path[0..7] (SRAMs aside)          27,448   3,758
u_polar.u_prune                             5,934    787
u_polar.u_corr                              4,951    697
u_polar.u_polar_chan                        983      184
u_dec                                       1,002    141
u_out                                       2,086    299
u_apb                                       3,367    474
top level and u_polar's own                 62       --
top, without the partition                  68,508
ucid8_psf                                   24,611   3,469
==========================================  =======  ===========

The top came to 68,508 cells against the plan's 71,000, and the partition
to 24,611 against 21,400, both within their limits of 140,000 and 43,000.

Outline of the partition. Its 3,469 um2 of cells at release 1.0's 63%
would give a core of 5,506 um2, 105 by 52.5 um at 2:1. Its 3,306 pins put
1,440 on each of the north and south edges, which at two tracks a pin on
M3 and M5 (72 and 96 nm) need about 59 um of edge, so the pins do not bind
(design review D2). The crossbar's wiring does: every unit's window mux
reads all eight units' slices, and at 63% on M2 to M5 global routing
overflowed over 71% of the die (runs record "Eight-path partition,
outline"). The partition therefore routes on M2 to M7, as the top never
crosses it, and starts at 58%, a core of 5,981 um2. Its die width is then
taken as the nearest width of 10.8 k + 5.78 um to the 2:1 shape, so that a
VDD and a VSS strap of the top lie within 5 um of its west and east edges:
113.8 by 56.2 um (6,390 um2, core 111.6 by 54.0 um).

Outline of the top. By release 1.0's rule, 9,669 um2 of synthesized cells,
15,561 um2 of SRAMs and the partition's 6,390 um2 at 50% give a core of
63,240 um2, 318.1 by 199.3 um at 1.6:1, and a die of 320.3 by 201.4 um
(64,510 um2).

Floorplan of the derivative:

* buf0 and buf1 stand at the north-west and south-west corners, pins facing
  east. path0 to path3 stand along the north edge and path4 to path7 along
  the south edge, as facing pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7),
  each pair sharing a 24 um pin channel.
* The partition sits in the middle band with the pins of units 0 to 3 on
  its north edge and 4 to 7 on its south edge. It stands up to half a
  strap pitch off the centre, on the top's strap lattice: its west edge lies
  1.09 um short of a strap, and the two nets' M9 straps stand 3.6 um apart
  in each 10.8 um pitch, so that each edge has a strap of each net within
  4.7 um.
* The pins keep release 1.0's edges, each interface in a fixed range (see
  "Pin plan" below). The clock enters at the middle of the south edge, so
  that the tree reaches the four corners' SRAMs equally early. With the
  clock pin 100 um east of the middle, buf0's clock could lead its
  registers by no more than 46.3 ps at the tree stage.
* The supply sources follow release 1.0's bump rule on the larger die
  (``make power-sources-ucid8`` writes them into both levels'
  configurations).

Pin plan
~~~~~~~~

A SoC that carries four of these blocks routes its buses to fixed pins, and
the demodulator beside the west edge sends the descriptor and soft-bit
buses as two groups. Every port of the derivative therefore has a fixed
place. Each interface takes one contiguous range of its edge, its bits in
index order from the range's start (south end on the west and east edges,
west end on the south edge), with its valid, last and ready beside the data.
The pins are fixed at the floorplan, so they no longer move with the
netlist.

The free spans of each edge come from the floorplan:

* West. buf1 covers 1.1 to 47.9 um from the south end and buf0 153.4 to
  200.2 um, so with their 2 um halos the band between the corner SRAMs is
  49.9 to 151.4 um (101.5 um).
* East. The path SRAMs end 59.7 um short of the east edge, so no macro
  stands beside it. We keep the west edge's band there too, so that the
  block's pins sit in the same rows on both sides.
* South. The SRAMs line the edge. Between their halos lie the gap beside
  buf1's pins (36.3 to 57.6 um), the pin channels of the pairs 4 and 5 and 6
  and 7, the gap between path5 and path6 (152.1 to 168.1 um, with the middle
  of the edge at 160.14 um), and the free east end from 262.6 um. The pin
  channels carry the SRAM pin wiring and are not used.

The pins stand 0.192 um apart, four M4 tracks (0.048 um) on the west and
east edges and four M5 tracks on the south, so that every pin lies on a
track with three free tracks between neighbours for the wires that leave
it inside and outside the block. On the busiest edge, the west, the two
ranges of 205 pins span 41.0 um of the 101.5 um band, and each bus's pins
span about the same length as the registers that take it.

Each range was chosen from where the first registers behind its ports lay
in the derivative's final layout of commit 1df5a8d, before the plan
(``scripts/port_registers.py``, flops within four cells of each port, 10th
to 90th percentile along the edge). The descriptor registers lie 72 um
inside the edge, so their range can sit just south of the soft-bit bus.

==========  =====  =====  =============================================  =============  ===========
Interface   Edge   Layer  Ports in order                                 Pins (um)      Registers
==========  =====  =====  =============================================  =============  ===========
s_desc      west   M4     s_desc_tdata[0..63], tvalid, tready            66.49-78.97    73.2-79.9
s_llr       west   M4     s_llr_tdata[0..127], tuser[0..7], tvalid,      80.99-107.48   79.7-105.8
                          tlast, tready
apb         east   M4     apb_clk, apb_rst_n, psel, penable, pwrite,     50.99-66.73    54.5-67.2
                          paddr[0..11], pwdata[0..31], prdata[0..31],
                          pready, pslverr
m_res       east   M4     m_res_tdata[0..63], tvalid, tlast, tready      68.99-81.66    69.7-79.4
scan        south  M5     scan_in[0..16], scan_out[0..16], scan_en       152.46-158.99  --
clock       south  M5     core_clk                                       160.14         --
reset       south  M5     core_rst_n                                     161.29         95.4
test        south  M5     test_mode                                      161.68         --
==========  =====  =====  =============================================  =============  ===========

The south pins stay in the gap between path5 and path6. The clock pin is at
the middle of the edge with 1.15 um clear on each side, and the scan range
takes the west half of the gap because its chains run in stripes across the
whole die and the middle is nearest to all of them.

``make check-floorplan-ucid8`` holds every pin within half a track of its
planned place and in its order, keeps every range off the span of a macro
that stands at its edge (halo included), and finds the clock within half a
pitch of the middle of the south edge. Its test moves one soft-bit pin
30 um north along its edge and must see that rule fail.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a41699d, which builds the reset synchronizer's
test bypass as a gate that test_mode closes, because the top's crossings
report found the raw reset pins reaching registers in functional mode. From
that commit on, an RTL change needs a reason from a sign-off report, a
design review or a failing test, and its commit names that reason.
One change has followed. Commit 60339bd keeps the correlator's running
magnitude after each lane, because the sign-off rtl check could not prove
``mag_step_q`` equal to the RTL once synthesis had merged the chain of
conditional adds into one adder tree. The function is unchanged.

Commit 8fe950b builds the eight-path derivative from the same files, for
the plan's derivative with its own cell names and its partition
instantiated without a parameter override. Under the define
``UCID_EIGHT_PATHS`` the top and the partition take the names
``ucid8_top`` and ``ucid8_psf`` and the list size 8. Release 1.0's
elaborated design is unchanged, and release 1.0 was signed off again on
the result (runs record "Release 1.0 after the derivative").

The derivative's RTL is frozen at commit 8fe950b. Its layout runs called
for no RTL change. Its derived outline is a die of 320.3 by 201.4 um
(64,510 um2), with the partition's die at 113.8 by 56.2 um (6,390 um2).

Release 1.2: per-format DTX disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DTX test is meaningful only where the UE may not have sent anything,
as for HARQ-ACK after a missed grant. For a format whose transmission is
known, such as CSI part 2 after a decoded part 1, a DTX decision throws
away a valid result at low SNR, and CTRL.DTX_EN acts on every format at
once. Release 1.2 is ``ucid8_top`` with the functional ECO dtx_off, which
gives each format a disable of its own. Bit 16 of THRESHn becomes DTX_OFF
(RW, reset 0), and a job of format f is declared DTX only when DTX_EN is 1,
DTX_OFF of format f is 0 and the test holds. Otherwise its status is
CRC_FAIL or OK as the CRC gives. Software that writes 0 to bit 16, the value
it reads back in release 1.1, sees no change.

The register image grows from 130 to 138 bits ({DTX_OFF7 .. DTX_OFF0,
THRESH7 .. THRESH0, DTX_EN, ENABLE}) and crosses by the same four-phase
handshake with held data. The core's copy ``u_apb.u_core.cfg_dtx_off``
follows the thresholds' reset rules (interface note, section "Resets"). The
descriptor FIFO in ``u_in`` still captures the job's DTX enable when the
descriptor is accepted, now as DTX_EN and not DTX_OFF of the descriptor's
format. The capture point is unchanged, so the interface note's rule on the
order of register writes and jobs stands. No port, macro, partition port or
SRAM access changes.

================  ========================================  ========  =====
Unit              Change                                    Clock     Flops
================  ========================================  ========  =====
u_apb.u_regs      ``dtx_off[7:0]``, THRESHn bit 16          apb_clk   8
u_apb.u_regs      ``image_data[137:130]``                   apb_clk   8
u_apb.u_core      ``cfg_dtx_off[7:0]``                      core_clk  8
u_in              DTX enable captured into ``fifo_mem``     core_clk  0
                  bit 68
================  ========================================  ========  =====

The ECO adds 24 flops, 16 in apb_clk and 8 in core_clk (design review E2).
The core's copy sits on the ungated ``core_clk`` leaf, like ``cfg_thresh``.
``apb_pwdata[16]`` is read for the first time and gets a port buffer like
every other input (design review E3).

The committed RTL stays release 1.1's, and the change lives in
``eco/dtx_off/dtx_off.patch``. The build applies it to a copy of the sources
in the build folder and synthesizes the copy with release 1.1's settings.
The ECO stage starts from release 1.1's final routed top database. It copies
in the fan-in cones of the changed and new registers, removes the gates that
went dead and places only the new cells, with every other cell locked. The
new flops are stitched into existing chains of their own clock domains, so
the chain count, the scan ports and the pin plan stay as they are. The stage
then adds the port buffer on ``apb_pwdata[16]`` and repairs only new and
changed nets. For routing, the wiring of every unchanged net, clock nets
first, is held as special wiring in a scratch session, and only the changed
nets are routed (design review E1). Fill and GDS follow as for release 1.1.

The sign-off level is ``ucid8_dtx_off``. It includes release 1.1's locked
limits unchanged and adds a ``[frozen]`` table against release 1.1's final
top database, with goals on ``cells_added``, ``cells_removed`` and
``nets_rerouted``. The final stage reports the clock advance of all ten
SRAMs on the ECO'd layout, and each must stay at least 40 ps at FF.
``make signoff-ucid8`` signs off release 1.1 first and then the ECO.

The goal on ``cells_added`` is the synthesized difference with a margin for
repair, which that difference does not hold. The synthesized difference is
157 cells: 132 gates of the patched cones that the layout has no match for,
the 24 registers and the port buffer (runs record "ECO dtx_off"). The
margin is one set of two repair buffers on each long new net and one hold
cell on each of the 24 new scan joins (design review E4), 197 cells in
all. The long nets are the eight core copies, which the plan expected to
run about 200 um from ``u_apb`` in the east band to the capture in
``u_in``. The goals on ``cells_removed`` and ``nets_rerouted`` are derived
the same way in the runs record.

The RTL of releases 1.0 and 1.1 is unchanged, and both read THRESHn[16]
as 0. Release 1.2 uses release 1.1's partition ``ucid8_psf`` as it is.
