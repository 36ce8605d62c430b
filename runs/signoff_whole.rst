Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
cc8265d with an empty build folder. It rebuilt the partition and the top
from synthesis to GDS, wrote the hand-off views, ran the whole sign-off of
each level and then the project's own checks. The layouts are the ones
that ``make`` builds in the working tree: both final DEFs compare equal.

The run took about 85 minutes on seven threads: 15 for both flows and the
hand-off views, 13 for the partition's sign-off, 47 for the top's and 5 for
the own checks.

Result
------

The partition gave SIGNOFF PASS, with the same figures as its last run.
The top passed 28 checks and failed ``levels`` on one item only::

    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/ucid_psf: nothing fails under the pending row ucid:levels:ucid_psf: remove the row
    SIGNOFF FAIL ucid (not signed off): 28 passed; failed: levels

The row had stood for the partition's earlier layout. It was removed
(commit 0db29f1, no change to any input of the layout), and
``signoff run signoff/ucid.toml --record`` ran again in the same clone on
the same build.

That run passed every check (excerpt in ``runs/signoff/ucid_pass.txt``)::

    PASS  slack        36 of 36 items passed, 723 s
    PASS  ir           2 of 2 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 2367 s
    PASS  mutants      2 of 2 items passed, 2550 s
    PASS  rtl          7 of 7 items passed, 3168 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ucid: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv``. The worst setup
path at SS runs inside the correlator (x_bits_q to corr_step_q), and the
worst hold at FF is a scan input of the APB side's status register.
Coverage is 99.7% of lines and 98.9% of branches, mutants 27 of 30 and 18
of 20.

Figures
-------

=========================  ==============  ==============  ==============
Figure                     first top run   partition       top, this run
=========================  ==============  ==============  ==============
setup slack at SS          +43.5 ps        +32.2 ps        +50.5 ps
hold slack at FF           +8.4 ps         +3.5 ps         +8.5 ps
IR drop, worse rail        2.98%           0.35%           0.93%
DRC rules with markers     9               none            none
unlisted crossings         2,157           none            none
synthesized cells          50,319          8,753           49,776
power at TT                38.1 mW         2.68 mW         38.1 mW
verdict                    FAIL            PASS            PASS
=========================  ==============  ==============  ==============

The first top run is the one on commit 4c1e213 (runs record "First sign-off
of both levels").

Own checks, in the same run::

    own-scan: PASS, 17 chains, 11968 flops shifted at 100 MHz, longest 792, 0 flops on no chain
    own-reset: PASS, 0 unknown control outputs in 1035 samples after and between resets
    own-flat: PASS, worst setup 40.9 ps, worst hold 8.5 ps over ss and ff (routed parasitics, propagated clocks)
    own-slvt: PASS, SLVT 5.7% of 70628 cells (4060 SLVT, limit 32%)
    own-idle: PASS, idle 11.1% of full load (1.247 over 11.26 mW, limit 15%, TT, routed parasitics)
    own-psf-share: PASS, footprint 6.3% of the core, cells 16.8% of 70628, cell area 16.8%
    own-psf-exceptions: PASS, no exception names a port of ucid_psf in 4 SDC files (1804 ports)

Not checked
-----------

* Sign-off's DRC ran on 80 of the die's 400 windows. A second run with
  ``--seed 2`` on the same layout took 80 others and was clean too; the
  remaining 240 windows were not run.
* The rtl check rests 13 of 32,495 compare points, the correlator's
  magnitude steps, on 20,000 random cycles instead of a proof.
* Five mutants survive (runs record "Mutants").
