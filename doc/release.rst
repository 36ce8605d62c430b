Findhorn-UCID release 1.0
=========================

Findhorn-UCID is a 5G NR uplink control information decoder with DTX
detection, delivered as an ASAP7 hard macro for 800 MHz. It decodes
payloads of 3 to 11 bits as the (32, A) Reed-Muller code and payloads of 12
to 1706 bits as the CRC-aided polar code with a list decoder of four paths,
and returns the payload, its CRC status and a DTX decision for each job.
The block has two levels, the top ``ucid_top`` and the hardened path-state
file ``ucid_psf``, and holds six SRAM macros.

Release 1.0 is commit 8dd11c1, from which it was built and signed off.
The notes were added in commit cf85dd7, and the commits between the two
change only documents and run records. ``make signoff
SIGNOFF_FLAGS=--record`` was run on 8dd11c1 in a fresh clone with an empty
build folder, and then ``signoff run signoff/NAME.toml --release`` on each
level in the same clone (runs record "Release 1.0"). ``make signoff`` on a
checkout of 8dd11c1 rebuilds every view from the committed files.

Later commits build the eight-path derivative from the same RTL files,
under a define that release 1.0 does not set (specification, "RTL
freeze"). ``make signoff`` in a fresh clone of commit c280dd8 signed
release 1.0 off again on that form: SIGNOFF PASS at both levels, every own
check passed, and every figure equal to the release run's (runs record
"Release 1.0 after the derivative"). The figures below stand for both
runs.

Status
------

=========  =============================  =============================
Level      ``make signoff``               ``--release``
=========  =============================  =============================
ucid_psf   SIGNOFF PASS, 26 checks        SIGNOFF PASS, 28 checks
ucid       SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks
=========  =============================  =============================

The partition's lock check was not applicable in the ``make signoff`` run,
because no locked limits stood beside the clone when it started. Both
release runs compared the lock and passed it. Every one of the project's
own checks passed in the ``make signoff`` run.

Views
-----

``make handoff`` writes the views below into ``build/handoff/`` and fails
when any of them is missing or empty. The integration notes describe each
one, the clock insertion delays and how the SoC connects the block.

==================  ======================================================
File                Contents
==================  ======================================================
ucid_top.gds        layout of the top, with the partition's own layout
ucid_top.lef        abstract of the top
ucid_top_ss.lib     timing at SS, clock latency included
ucid_top_ff.lib     timing at FF, for hold
ucid_top.v          final netlist of ``ucid_top``
ucid_psf.v          final netlist of ``ucid_psf``
ucid_top.spef       parasitics of the top's final layout
ucid_psf.spef       parasitics of the partition's final layout
ucid_top_func.sdc   functional constraints, plain SDC
ucid_top_shift.sdc  scan shift constraints, plain SDC
==================  ======================================================

``make clock-figures`` measures the insertion delays given in the
integration notes, and ``make picture`` draws ``doc/layout.png`` from the
final GDS.

Targets
-------

The figures come from the release run, ``make signoff`` on commit 8dd11c1.

===================================  ======================  =================================
Target                               Limit                   Release 1.0
===================================  ======================  =================================
setup at SS, 800 MHz                 slack >= 0              +50.7 ps top, +32.2 ps partition
hold at FF                           slack >= 0              +9.3 ps top, +3.5 ps partition
flat timing over both levels         slack >= 0              +30.1 ps setup, +8.5 ps hold
1,024-bit polar code block           <= 8,000 cycles         7,416
die area                             <= 38,700 um2           38,455 um2 (247.3 by 155.5 um)
static IR drop, top                  <= 2.5%                 0.74% VDD, 0.93% VSS
static IR drop, partition            <= 0.5%                 0.22% VDD, 0.24% VSS
idle standard-cell power at TT       <= 15% of full load     10.4%
SLVT share                           <= 32% of cells         3.1%
coverage, lines and branches         >= 90%                  99.7%, 98.9%
mutants, all and control             >= 85%, >= 70%          90% (27 of 30), 90% (18 of 20)
power at TT, workload                reported                38.0 mW, 32 mW of it in the SRAMs
cells                                about 50,000 planned    58,222 synthesized, 71,157 final
===================================  ======================  =================================

Scan covers every flop on 17 chains, no control output is unknown after
reset, no SRAM is enabled outside the rule of the specification, and no
exception names a port of the partition.

Known limitations
-----------------

* The SRAM macros have a typical-only Liberty view, and the kit ships no
  layout for them. Timing through them and their power are estimates, and
  the static drop counts the SRAM power twice (design review R10), so it is
  an upper bound.
* The block is built with a list of four paths and six SRAM macros, against
  eight paths and ten macros in the plan, because eight paths would have
  been far above the planned cell count (runs record "List size").
* The SoC must hold ``test_mode`` and ``scan_en`` at 0 in functional mode.
  Scan shift is timed at 100 MHz on both clocks.
* Release 1.0's pins are held only to their edges. The pin placer puts each
  pin by wirelength, so pin positions are those of the release's final
  layout (``ucid_top.lef``) and would move with any new netlist. The
  eight-path derivative has a fixed pin plan instead.

Open and unchecked
------------------

* Sign-off's DRC runs on a sample of the die's windows. Five draws of 80
  (the default and seeds 2 to 5) were clean and hold at least 192 distinct
  windows of the 400. The others were not run.
* Five mutants survive sign-off's port-only bench. The one at
  ``ucid_polar.sv`` line 259 is caught by the project's SRAM enable check,
  which sign-off's bench cannot run. The other four are argued not to reach
  a port (runs record "Mutants"), but no test kills them.
* The SRAM enable check runs on the RTL only. It does not check which
  buffer belongs to which job, and it checks that a dropped packet enables
  no macro only while no other job is in flight.
* Sign-off's rtl check rests 5 of 32,495 compare points on random cycles
  (``u_out.pack[127]`` and four bits of ``u_polar.u_prune.map_parent``),
  because its solver stops at its conflict limit on them.
* buf0 is clocked 39.1 ps ahead of its registers at FF, 0.9 ps short of the
  40 ps of design review R9. Hold at FF passes in sign-off.
* RM_BASIS was typed from the standard's table and checked by its distance
  properties, not against a copy of the table.
* ``signoff/pending`` is empty.
