Release 1.0 after the derivative
================================

Commit 8fe950b changed files that release 1.0 builds from
(``rtl/ucid_top.sv``, ``rtl/ucid_psf.sv``, ``rtl/ucid_polar.sv``): under the
define ``UCID_EIGHT_PATHS`` they now give the eight-path derivative its
names and list size. The specification's "RTL freeze" asks for release 1.0
to be signed off again on the result, so ``make signoff`` (without
``--record``) ran in a fresh clone of commit c280dd8, with an empty build
folder and the locked limits beside the clone. It rebuilt both levels of
release 1.0 from synthesis to GDS, wrote the hand-off views and the clock
figures, ran the whole sign-off of ``ucid_psf`` and then ``ucid``, and then
the project's own checks. It exited 0 after 61 minutes on seven threads:
about 14 for both flows, the views and the clock figures, 7.5 for the
partition's sign-off, 30.5 for the top's (its rtl check 1,827 s) and 9 for
the own checks.

Result
------

Both levels gave SIGNOFF PASS, with the lock compared at both, and the
record check compared every figure with ``runs/signoff.csv`` (excerpt in
``runs/signoff/make_signoff_c280dd8.txt``)::

    SIGNOFF PASS ucid_psf: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
    SIGNOFF PASS ucid: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that sign-off printed equals the release run's (runs record
"Release 1.0") to its last digit: synthesized cells 8,753 and 49,469,
setup slack +32.2 and +50.7 ps, hold slack +3.5 and +9.3 ps, die areas
2,357.9 and 38,455 um2, wire lengths 87,525 and 5.4334e+05 um (as printed), power 2.68 and
37.97 mW, and the workload's 7,416 cycles for a 1,024-bit block. The rtl
check rests the same 5 of 32,495 compare points on random cycles. Every
own check passed with the release run's figures::

    own-scan: PASS, 17 chains, 11968 flops shifted at 100 MHz, longest 792, 0 flops on no chain
    own-reset: PASS, 0 unknown control outputs in 1035 samples after and between resets (6 unknown before the first reset)
    own-flat: PASS, worst setup 30.1 ps, worst hold 8.5 ps over ss and ff (routed parasitics, propagated clocks)
    own-slvt: PASS, SLVT 3.1% of 71157 cells (2238 SLVT, limit 32%)
    own-idle: PASS, idle 10.4% of full load (1.154 over 11.1 mW, limit 15%, TT, routed parasitics)
    own-psf-share: PASS, footprint 6.3% of the core, cells 16.6% of 71157, cell area 16.7%
    own-psf-exceptions: PASS, no exception names a port of ucid_psf in 4 SDC files (1804 ports)
    own-sram: PASS, 12 runs keep the SRAM enable rule

What this decided
-----------------

Release 1.0's design, layout and figures are unchanged by the
derivative's RTL form, and ``make signoff`` still signs it off from a
clean checkout. ``signoff run --release`` was not run again on this build;
the release's own ``--release`` runs stand on commit 8dd11c1.
