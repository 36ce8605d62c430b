Findhorn-UCID specification
===========================

Findhorn-UCID decodes 5G NR uplink control information (UCI) and detects
discontinuous transmission (DTX). Payloads of 3 to 11 bits use the (32, A)
Reed-Muller block code, and payloads of 12 to 1706 bits use the CRC-aided
polar code with a list decoder of eight paths. It is built as an ASAP7 hard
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

* f(a, b) = sign(a) sign(b) min(|a|, |b|), with sign(0) = +1, so f is 0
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

There are LIST_SIZE slots (8). At the start slot 0 is active with metric 0
and every other slot is inactive. Each active slot has a 5-bit PC register
y[0..4], cleared at the start, and a CRC register.

At every leaf i, each active slot l first finds its leaf value lambda_l.
Let m be the smallest metric over the active slots, and for a bit value b
let pen(l, b) = |lambda_l| when b differs from hd(lambda_l), else 0. The PC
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
* MAG_r = sum of |y_p|.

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
takes the first (t, w), in ascending t and then ascending w, at which |F| is
largest; a_0 = 1 when that F is negative, else 0. CORR is that |F|, MAG is
the sum of |y_i| over the 32 positions, and CRC_OK holds.

The DTX test uses the job's FORMAT threshold T (Q0.16) and NOISE estimate
sigma (Q8.8), both unsigned:

    DTX  when  DTX_EN = 1  and  2^24 * CORR <= T * sigma * MAG

so that CORR / MAG <= (T / 2^16) (sigma / 2^8) is decided without a
division. The status is DTX when the test holds, else CRC_FAIL when not
CRC_OK, else OK.

The payload is the decoded bits of code block 0 without the filler and
without its L CRC bits, followed by those of code block 1 without its CRC
bits. For a Reed-Muller job it is a_0 to a_(A-1).
