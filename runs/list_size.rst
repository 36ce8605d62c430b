List size
=========

The first synthesis of the whole design at LIST_SIZE = 8 gave about 114,000
cells (``runs/first_synthesis.rst``), partly because one long correlator path
made synthesis relax the clock. After that path was pipelined, the polar
engine was synthesized alone at each list size, at SS with the 1.25 ns
clock and RVT and LVT cells. The rest of the design adds about 13,000
cells at any list size.

==========  ==========  =========  ============  ==========  ===========
LIST_SIZE   ucid_polar  registers  slack (ps)    ucid_psf    psf slack
==========  ==========  =========  ============  ==========  ===========
8           71,420      12,659     2             21,385      1
7           63,594      11,383     53            19,628      4
6           55,138      10,095     2             15,216      6
5           47,638      8,817      16            12,506      6
4           39,523      7,516      26            8,744       6
==========  ==========  =========  ============  ==========  ===========

Slack is synthesis's own estimate before placement. LIST_SIZE = 4 gives
about 52,500 cells in all, the nearest to the planned 50,000 (5 gives about
60,600), so the design is built with four paths. The worst 1,024-bit code
block takes 7,416 cycles at 4 against 7,420 at 8, since only the winner scan
depends on the list size.

The model and the cases were regenerated at four paths. One list-decoded
case of the polar set that passed its CRC at eight paths fails it at four
(CRC_FAIL, and the bench expects that). The bench passed all runs at four
paths (``signoff run --only lock,design,bench``, polar1024_cycles = 7416).
