Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8dd11c1 with an empty build folder. It rebuilt the partition and the top
from synthesis to GDS, wrote the hand-off views and the clock figures, ran
the whole sign-off of each level and then the project's own checks. It
exited 0 after 98 minutes on seven threads: about 10 for both flows, 11 for
the hand-off views and clock figures, 12 for the partition's sign-off, 56
for the top's and 10 for the own checks. ``signoff run signoff/NAME.toml
--release`` then ran on each level in the same clone, on the same build.

Since the last whole run (commit cc8265d, runs record "Whole sign-off from
a clean checkout") the locked limits gained the outline as a goal
(``die_area_um2`` at most 38,700), the correlator keeps its running
magnitude after each lane so that the rtl check can prove it, the SRAM
enable rule joined the specification with its own check, the hand-off
gained the partition's netlist and parasitics, and the layout picture and
the clock figures were added.

Result
------

Both levels gave SIGNOFF PASS (excerpt in ``runs/signoff/make_signoff.txt``)::

    SIGNOFF PASS ucid_psf: 26 passed; not applicable: lock, frozen, macros, antenna, levels, goals, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ucid: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals check read a die of 38,455 um2 (at most 38,700) and a worst
1,024-bit polar block of 7,416 cycles (at most 8,000). Every own check
passed::

    own-scan: PASS, 17 chains, 11968 flops shifted at 100 MHz, longest 792, 0 flops on no chain
    own-reset: PASS, 0 unknown control outputs in 1035 samples after and between resets (6 unknown before the first reset)
    own-flat: PASS, worst setup 30.1 ps, worst hold 8.5 ps over ss and ff (routed parasitics, propagated clocks)
    own-slvt: PASS, SLVT 3.1% of 71157 cells (2238 SLVT, limit 32%)
    own-idle: PASS, idle 10.4% of full load (1.154 over 11.1 mW, limit 15%, TT, routed parasitics)
    own-psf-share: PASS, footprint 6.3% of the core, cells 16.6% of 71157, cell area 16.7%
    own-psf-exceptions: PASS, no exception names a port of ucid_psf in 4 SDC files (1804 ports)
    own-sram: PASS, 12 runs keep the SRAM enable rule

The release runs on the same build both passed (excerpts in
``runs/signoff/ucid_psf_release.txt`` and ``runs/signoff/ucid_release.txt``)::

    SIGNOFF PASS ucid_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 12 and 45 minutes.

The partition's lock check was not applicable in the ``make signoff`` run,
because the clone had no lock folder beside it when that run started. The
top's run and both release runs compared the lock and passed it.

Equivalence
-----------

The rtl check now rests 5 of 32,495 compare points on random cycles,
against 13 before::

    not a full proof: 5 of 32495 compare points rest on 20000 random cycles (u_out.pack[127], u_polar.u_prune.map_parent[11], u_polar.u_prune.map_parent[2] and 2 more)

The correlator's ``mag_step_q[2]`` to ``[9]`` prove since commit 60339bd.
Synthesis had merged the RTL's chain of conditional adds into one adder
tree that shares no midpoint with the chain, and the solver gave up on it
even at 100,000 conflicts on module level. With each lane's partial sum
kept, all 923 compare points of the correlator prove at 100 conflicts.
Each ``map_parent`` bit comes from rank counts over 16 inputs, which
synthesis and the check's reading of the RTL build as different adder
trees. On module level 54 of the prune unit's 529 points stayed open after
1,109 s at 3,000 conflicts, while a miter of the whole top proved them at
100, so the proof depends on its context. ``pack[127]`` proves on module
level and in that miter at 100 conflicts but stayed open inside the check.
No plainer form of either was found.

Other figures
-------------

* Mutants: 27 of 30 and 18 of 20, the same draw and the same survivors as
  before (runs record "Mutants"). The survivor at ``ucid_polar.sv`` line 259
  is caught by ``own-sram``.
* DRC: the whole run drew 80 of the die's 400 windows, and
  ``signoff run signoff/ucid.toml --only drc --seed N`` for N of 2 to 5
  drew 80 more each on the same layout. All five draws were clean. Their
  windows overlap: comparing each window's instances and shape count finds
  192 distinct windows among the 400 drawn. The other 208 were not run.
* SRAM clock advance at FF, from the top's final report::

      u_buf.u_buf0.u_macro                          registers  174.9 ps, SRAM  135.8 ps, advance  39.1 ps at FF
      u_buf.u_buf1.u_macro                          registers  174.8 ps, SRAM  133.5 ps, advance  41.4 ps at FF

  buf0 is 0.9 ps short of the 40 ps of design review R9. The tree stage
  reported 47.0 ps for it, and the advance fell to 39.1 ps by the final
  layout, where the SRAM's clock arrives 11.4 ps later and its registers'
  3.5 ps later than at the tree stage. Hold at FF passes in sign-off (worst
  +9.3 ps), so the miss is left open rather than changing the released
  layout.
* The placed top starts at 53.1% of the core (``make check-floorplan`` in
  the same clone).

=============================  ============  ============
Figure                         cc8265d       8dd11c1
=============================  ============  ============
setup slack at SS, top         +50.5 ps      +50.7 ps
hold slack at FF, top          +8.5 ps       +9.3 ps
setup and hold, partition      +32.2, +3.5   +32.2, +3.5
flat setup and hold            +40.9, +8.5   +30.1, +8.5
IR drop, top VDD and VSS       0.74, 0.93%   0.74, 0.93%
synthesized cells, top         49,776        49,469
final cells, both levels       70,628        71,157
SLVT share                     5.7%          3.1%
power at TT                    38.1 mW       38.0 mW
idle share at TT               11.1%         10.4%
die area                       38,480 um2    38,455 um2
rtl points on random cycles    13            5
DRC windows checked            160 claimed   192 counted
verdict, partition and top     PASS, PASS    PASS, PASS
=============================  ============  ============

The first column's DRC figure counted two draws as 160 windows without
checking their overlap.

Not checked
-----------

* 208 of the 400 DRC windows.
* ``own-sram`` on the netlists. It ran on the RTL only.
* The five compare points above, beyond 64 random runs of 20,000 cycles.
