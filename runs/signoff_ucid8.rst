Derivative sign-off
===================

The derivative's first whole sign-off ran on the layout built from commit
394b44d's settings: the partition ``ucid8_psf`` first and then the top
``ucid8``, each a full ``signoff run`` with the lock compared.

The partition's first run (commit 9b8b107's files less their commit)
passed 27 checks and failed only ``record``, because ``runs/signoff.csv``
had no row for the new level:

::

    error run: runs/signoff.csv has no row for ucid8_psf: run once with --record, and commit it
    SIGNOFF FAIL ucid8_psf (not signed off): 27 passed; failed: record; ...

It was run again with ``--record`` on commit 9b8b107 and gave the same
figures, and the top's run followed with ``--record`` and twice the
tools' time-outs (``patience = 2``, committed in 40b1fc1 a minute after the
run began). The partition's run took 25 minutes on seven jobs and the top's 88 minutes on four.

::

    SIGNOFF PASS ucid8_psf: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF PASS ucid8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===============  ===============
Figure                              ucid8_psf        ucid8
==================================  ===============  ===============
setup at SS (func)                  +17.9 ps         +32.4 ps
hold (worst corner)                 +6.1 ps          +9.0 ps
IR drop VDD / VSS                   0.18% / 0.23%    0.91% / 0.62%
limit                               0.8%             2.2%
port register skew, core_clk, SS    4.9 ps           23.2 ps
cells, synthesized                  24,611           68,510
die                                 6,390 um2        64,510 um2
power at TT, workload               6.1 mW           63.1 mW
coverage, lines and branches        100%, 100%       99.7%, 99.1%
mutants, all and control            28/30, 17/20     29/30, 18/20
==================================  ===============  ===============

The top's worst setup path lies inside the correlator
(``u_polar.u_corr.x_bits_q[0]`` to ``corr_step_q[19]``), the partition's on
a result input (``unit_result[496]`` to ``alpha3[496]``).

The project's own checks on the same layout (``make VARIANT=ucid8 ...``):

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-scan               17 chains, 17,145 flops shifted at 100 MHz, longest 1,058
own-reset              0 unknown control outputs in 1,035 samples
own-flat               +9.4 ps setup at SS, +9.2 ps hold at FF
own-slvt               9.5% of 113,867 cells
own-idle               7.8% (1.521 over 19.51 mW, TT, routed parasitics)
own-psf-share          10.1% of the core, 27.6% of the cells
own-psf-exceptions     no exception names a port of ucid8_psf (3,308 ports)
own-sram               12 runs keep the SRAM enable rule, all ten macros seen
check-floorplan        every rule, both levels
=====================  ==========================================================

What was not run or not proved:

* Sign-off's DRC ran its deck on 139 of the top die's 693 windows, and no
  other draw was run.
* ``signoff run --release`` was not run on the derivative in this first
  run (it passed later, see "Release runs" below).
* Sign-off's rtl check left 194 of 43,939 compare points of the top on
  20,000 random cycles with no difference: 105 in ``u_polar.u_prune``
  (metrics, parent indexes, decision bits and active flags of the
  sixteen-candidate ranking), 67 in ``u_rm.u_fht.layer16_q``, 19 in
  ``u_polar.u_pctl.u_map`` and three in ``u_in`` and ``u_out``. The flow's
  own equivalence check proved the placed top (before scan) equal to the
  RTL.
* The survivors of the top's draw are release 1.0's three argued ones
  (``ucid_rm.sv:107``, ``ucid_apb_regs.sv:104``, ``ucid_pctl.sv:716``).
  The partition's draw, over its own module alone, left five:
  ``ucid_psf.sv`` lines 133, 248, 261, 263 and 283 (see the run from a
  clean checkout below for the one that is now caught).
* The SRAM figures rest on the macro's typical-only view, so timing and
  power at the SRAMs are estimates.

From a clean checkout
---------------------

The derivative's make target was then run from a fresh clone. Its flows
were built there at commit c280dd8 (``make VARIANT=ucid8 psf-views
psf-gds`` and then ``gds handoff clock-figures``, 22 minutes on seven
threads). The clone was then brought to commit 6031214, which adds eight
polar cases at eight paths and changes no flow input, and ``make
signoff-ucid8`` found every stage up to date, ran the whole sign-off of
``ucid8_psf`` and then ``ucid8`` without ``--record``, with the lock beside
the clone, and then every own check. It exited 0 after 89 minutes: 21 for
the partition's sign-off, 52 for the top's (its rtl check 3,105 s) and 16
for the own checks (excerpt in ``runs/signoff/make_signoff_ucid8_6031214.txt``)::

    SIGNOFF PASS ucid8_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both lock checks passed, and both record checks compared every figure with
the first run's rows in ``runs/signoff.csv``. The layout gave the first
run's figures to every printed digit (setup +17.9 and +32.4 ps, hold +6.1
and +9.0 ps, dies 6,389.8 and 64,510 um2, power 6.108 and 63.073 mW), and
every own check repeated its figure from the table above.

The partition's mutant draw, with the new cases, caught 28 of 30 and 18 of
20 (93% and 90%). The mutant at ``ucid_psf.sv`` line 248 (the PC
register's update enable stuck at 1) is now caught, and four survive:

* line 133: ``source_q[1]`` stuck at 0 in the stage-4 source select;
* line 261: ``update_q`` stuck at 1 as the condition of the partial-sum
  update;
* line 263: bit 0 of the level constant ``4'd1`` inverted in the stage-1
  partial-sum update;
* line 283: the condition of the stage-2 result capture stuck at 0.

No test kills them yet. The top's draw left release 1.0's three argued
survivors again (29 of 30 and 18 of 20), and the rtl check rests the same
194 of 43,939 compare points on random cycles.

Release runs
------------

``signoff run signoff/NAME.toml -j 7 --release`` then ran on each level in
the same clone, on the same build, at commit 1df5a8d (which changes only
documents and run records). Both passed (excerpts in
``runs/signoff/ucid8_psf_release.txt`` and
``runs/signoff/ucid8_release.txt``), in 18 and 49 minutes::

    SIGNOFF PASS ucid8_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal the runs' above. The DRC deck ran on the same draw of
windows (36 of the partition's 72, 139 of the top's 693).

DRC draws
---------

On the same build, ``signoff run signoff/ucid8.toml -j 7 --only drc --seed
N`` for N of 2 and 3 (two runs side by side, 16 minutes each) drew 139
more of the top's 693 windows each. Both were clean::

    PASS  drc          3 of 3 items passed, 958 s
            note: the deck ran on 139 of the die's 693 windows; --seed draws others

The draws overlap. Comparing each window's shapes (count and extent on
every layer) finds 273 distinct windows among the 417 drawn in the release
run and the two seeded runs. The other 420 windows of the top, and every
window of the partition beyond its default draw of 36 of 72, were not run.
