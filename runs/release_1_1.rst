Release 1.1
===========

Release 1.1 is the eight-path derivative ``ucid8_top`` on its locked
outline and its fixed pin plan, at commit 8aa7330. ``make signoff-ucid8
SIGNOFF_FLAGS=--record`` ran in a fresh clone of that commit with an empty
build folder and the locked limits beside the clone. It rebuilt both levels
from synthesis to GDS (10 minutes by the stages' own times), wrote the
hand-off views (6 minutes) and the clock figures, ran the whole sign-off of ``ucid8_psf`` and then ``ucid8``, and
then the project's own checks, and exited 0 after 90 minutes on seven
threads (excerpt in ``runs/signoff/make_signoff_ucid8_8aa7330.txt``).
``make handoff-ucid8`` then found every view in place, and ``make
added-cells-ucid8`` counted the cells added after synthesis (runs record
"Cells added after synthesis").

Sign-off
--------

Both levels passed, with the lock compared at both and the die-area goal
judged at the top::

    SIGNOFF PASS ucid8_psf: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ucid8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals are the die area, 64,510 um2 against at most 64,600, and the
workload's 7,420 cycles for a 1,024-bit code block against at most 8,000.
With ``--record`` the record check writes ``runs/signoff.csv`` instead of
comparing it, which is why it is not applicable here. The top's figures
moved against the derivative's sign-off before the pin plan (setup
+34.6 ps from +32.4, hold +9.4 from +9.0, cell area 11,763 from 11,680 um2,
power 62.97 from 63.07 mW), and the partition's are unchanged because its
layout is. Every own check passed::

    own-scan: PASS, 17 chains, 17145 flops shifted at 100 MHz, longest 1058, 0 flops on no chain
    own-reset: PASS, 0 unknown control outputs in 1035 samples after and between resets (6 unknown before the first reset)
    own-flat: PASS, worst setup 1.0 ps, worst hold 9.6 ps over ss and ff (routed parasitics, propagated clocks)
    own-slvt: PASS, SLVT 6.5% of 114791 cells (7508 SLVT, limit 32%)
    own-idle: PASS, idle 7.4% of full load (1.44 over 19.36 mW, limit 15%, TT, routed parasitics)
    own-psf-share: PASS, footprint 10.1% of the core, cells 27.3% of 114791, cell area 26.8%
    own-psf-exceptions: PASS, no exception names a port of ucid8_psf in 4 SDC files (3308 ports)
    own-sram: PASS, 12 runs keep the SRAM enable rule

Release runs
------------

``signoff run signoff/NAME.toml -j 7 --release`` then ran on each level in
the same clone, on the same build. Both passed, and both compared every
figure with the record that the first run had written (excerpts in
``runs/signoff/ucid8_psf_release_8aa7330.txt`` and
``runs/signoff/ucid8_release_8aa7330.txt``), in 20 and 36 minutes::

    SIGNOFF PASS ucid8_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of the top gave the same figures as the first run, and
its rtl check rested the same 197 of 43,939 compare points on random
cycles.

What changed with the pin plan
------------------------------

Three figures moved more than the others, and all three trace to the clock
tree's root:

* The tree hung buf0's SRAM clock cell on the root net ``clknet_0_core_clk``
  (before the plan it hung on a net two levels down), to give the corner
  SRAM its advance. The root buffer stands beside the clock pin in the gap
  between path5 and path6, and the branch to buf0 runs about 250 um to the
  north-west corner, so the root net holds 294 um of wire against 72 um
  before. After routing, that load slows the first level by 43 ps (84.3
  against 41.0 ps at SS, on the path to ``u_out``'s clock gate), so every register's insertion is about
  49 ps later than before the plan (mean 400.1 against 351.5 ps at SS), and
  buf0's advance grows to 101.4 ps at FF.
* The worst static drop on VDD, 1.58% (11.1 mV) against 0.91% before, sits
  at that root buffer, in the SRAM row where the grid is sparse. It is
  within the limit of 2.2%.
* The flat timing's worst setup path, from the partition's ``source_q`` out
  through a path unit's processor and back into ``alpha3``, has 1.0 ps
  left, against 9.4 ps before. The path starts late and ends early in the
  partition's own tree, and the top's share of it changed with the new
  placement. It meets, and sign-off, which times the partition by its
  views, gives +34.6 ps at the top.

A tap rule that keeps the SRAM clock cells off the root net would give
these margins back. It would change the released layout and was not tried.

DRC
---

Sign-off's DRC draws 139 of the top's 693 windows. The release run's
default draw and four seeded draws (``signoff run signoff/ucid8.toml -j 7
--only drc --seed N``, N of 2 to 5, two at a time, 19 to 21 minutes each)
were all clean, on a build whose final DEFs of both levels are
byte-identical to the release run's and whose GDS KLayout finds equal.
``scripts/drc_windows.py`` counts the distinct windows among them (paths shortened, the
first folder is the release clone's)::

    build/signoff/ucid8/drc: 139 windows, 139 not drawn before
    build/signoff/ucid8_drc_seed2/drc: 139 windows, 84 not drawn before
    build/signoff/ucid8_drc_seed3/drc: 139 windows, 49 not drawn before
    build/signoff/ucid8_drc_seed4/drc: 139 windows, 23 not drawn before
    build/signoff/ucid8_drc_seed5/drc: 139 windows, 15 not drawn before
    695 windows drawn, 310 distinct

The other 383 windows of the top, and 36 of the partition's 72, were not
run.

Release 1.0
-----------

The pin plan changed ``flow/common/pins.tcl`` and ``flow/flow.mk``, which
release 1.0 also builds from. Its flows, run again at 498fd8f in a fresh
clone, gave final DEFs and netlists of both levels byte-identical to those
it was last signed off on (runs record "Derivative pin plan"). In the same
clone, checked out at 8aa7330 with every stage up to date, ``make
signoff`` then ran release 1.0's whole sign-off and own checks (37 minutes,
exit 0, excerpt in ``runs/signoff/make_signoff_8aa7330.txt``)::

    SIGNOFF PASS ucid_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and the record were compared at both levels, every figure equals
the release run's, the rtl check rests the same 5 of 32,495 compare points
on random cycles, and every own check passed with release 1.0's figures.

Not run
-------

* The DRC windows above.
* A layout with another SRAM clock tap rule.
