Findhorn-UCID release notes
===========================

Release 1.3
-----------

Release 1.3 is revision B of release 1.2's top: the same function (release
1.2's RTL with the patch ``eco/dtx_off``), the same ports, pins, outline,
macro places, power grid and partition ``ucid8_psf`` (release 1.1's), laid
out again from synthesis as level ``ucid8b`` to recover the cells that the
function does not need. For the SoC it is a swap of views under release
1.2's file names (integration notes, "Release 1.3 (revision B)"): the
abstract LEF equals release 1.2's, the Liberty tables that differ are
listed in ``views/ucid8b/lib_compare_ss.txt`` and ``lib_compare_ff.txt``,
and the port registers' mean core_clk arrival is within 5 ps of release
1.2's at SS and FF.

What changed in the layout (runs record "Revision B of the derivative's
top (release 1.3)"):

* Hold and delay cells at the top: 1,009 against release 1.2's 7,443, of
  them 0 on SRAM read data (4,155) and 432 on scan-in paths (2,203). The
  read paths are repaired only on the routed layout, where each SRAM's
  clock driver is first slowed to 45 ps of advance at FF over its driving
  registers; none then needed a cell. A scripted stage after routing
  removed 1,482 of the hold cells that estimated wires had called for.
* Design-rule buffers of global placement: none, against 5,244. Placement
  keeps none of its timing buffers; ``scan_en`` and the large synthesized
  nets get planned buffer trees.
* No SRAM clock cell hangs on a core_clk root net; each macro taps the
  insertion chain of its own registers' subtree.
* Scan chains are ordered again after the clock tree, by bands of clock
  arrival: the same 17 chains, ports and clocks, the longest 1,059 flops.
* Top cells 72,979 against 83,559, cell area 11,234 um2 against 11,783.
* After the hold trim, 7,788 logic cells with setup slack to spare went to
  a higher threshold (SLVT or LVT to RVT, or SLVT to LVT), on the same
  footprints and wires: full-load power 19.46 mW against 19.54 without it,
  idle 1.390 mW against 1.432. The cells that drive the partition's pins
  and the rest of their fan-in are held back, since the partition's view
  reads its pins up to 83 ps better than flat timing.

Release 1.3 is commit f17d807. ``make signoff-ucid8b
SIGNOFF_FLAGS=--record`` was run on it in a fresh clone with an empty
build folder: it rebuilt the partition and revision B's top to GDS, wrote
the hand-off views and clock figures, signed off ``ucid8_psf`` and
``ucid8b``, ran the own checks and the hand-off comparison (which
rebuilt releases 1.1 and 1.2 for their views) and wrote ``views/ucid8b``.
``signoff run signoff/ucid8b.toml --release`` followed in the same clone.
Excerpts are in ``runs/signoff/`` (``make_signoff_ucid8b_f17d807.txt``
and ``ucid8b_release_f17d807.txt``). The commits after it change
documents and run records only. An earlier release run, on commit e26f6cd
before the threshold recovery, also signed off both levels (excerpts
``make_signoff_ucid8b_e26f6cd.txt`` and ``ucid8b_release_e26f6cd.txt``);
its layout is superseded.

Status
~~~~~~

==========  ============================  ============================
Level       ``make signoff-ucid8b``       ``--release``
==========  ============================  ============================
ucid8_psf   SIGNOFF PASS, 27 checks       not run again
ucid8b      SIGNOFF PASS, 29 checks       SIGNOFF PASS, 30 checks 
==========  ============================  ============================

Targets
~~~~~~~

The figures come from the release run. Every limit of the derivative
holds.

===================================  ======================  =================================
Target                               Limit                   Release 1.3
===================================  ======================  =================================
setup at SS, 800 MHz                 slack >= 0              +43.0 ps top, +17.9 ps partition
hold at FF                           slack >= 0              +6.5 ps top, +6.1 ps partition
flat timing over both levels         slack >= +1.0 ps        +32.4 ps setup, +8.0 ps hold
cell area (goal)                     <= 11,400 um2           11,234 um2
hold and delay cells                 <= 3,000                1,009
  on SRAM read data                  <= 400                  0
  on scan-in paths                   <= 800                  432
SRAM clock cells on root nets        none                    none
SRAM clock advance at FF             >= 40 ps                40.8 to 53.5 ps
port registers' mean arrival         within 5 ps             +3.0 ps SS, -2.3 ps FF
full-load cell power, TT             <= 18.9 mW              19.46 mW, missed
idle cell power, TT                  <= 1.454 mW             1.390 mW
idle against full load               <= 15%                  7.1%
SLVT share                           <= 32% of cells         7.3%
coverage                             >= 90%                  99.7%, 99.1%
mutants                              >= 85%, >= 70%          97%, 90%
longest scan chain                   <= 1,100 flops          1,059
power at TT, workload                reported                62.94 mW
===================================  ======================  =================================

Open and unchecked
~~~~~~~~~~~~~~~~~~

* Full-load standard-cell power is 19.46 mW at TT on the workload,
  against a target of at most 18.9 mW and release 1.2's 19.38 mW. Three
  attempts were made: the cell removal itself (no saving), power recovery
  at global route (taken back, saving nothing) and the threshold recovery
  on extracted wires (-0.08 mW). The partition, the top's flops and its
  clock network take 16.9 mW, and every other top cell at its smallest
  drive in RVT, timing ignored, would save 0.37 mW of the 0.56 still over
  (``make power-bound-ucid8b``). The row stands in ``signoff/pending``,
  and ``own-idle`` fails on it, so ``make signoff-ucid8b`` exits 2.
* The threshold recovery's margin at the partition's pins (85 ps) rests on
  the view's measured error, up to 83.2 ps after the recovery; flat timing
  (``own-flat``, +32.4 ps) is the check of it.
* The older releases still build from this checkout with unchanged
  layouts: release 1.0's final DEFs (``ucid`` and ``ucid_psf``) built at
  commit e26f6cd are byte-identical to those built at b45e4cd, the last
  commit before revision B. Release 1.1's and 1.2's, rebuilt in the release
  clone for the hand-off comparison, are byte-identical to a build at
  3993f04, whose flow gave the same DEFs as b45e4cd (runs record
  "Revision B of the derivative's top (release 1.3)", "Older levels").
  The commits from e26f6cd to f17d807 change only revision B's flow files
  and add analyses, and the release 1.1 and 1.2 DEFs rebuilt in the
  f17d807 release clone equal those of the e26f6cd release clone
  (``cmp``). Release 1.0's DEFs were not rebuilt at f17d807.
* The hold arcs of some inputs grew (up to +104.5 ps at FF on
  ``s_desc_tdata[51]``), since revision B meets hold at its ports against
  the constraints' input delays with 9 port hold cells instead of 266.
* Release 1.2's open items stand for release 1.3 where they concern the
  function, the bench and the partition.

Release 1.2
-----------

Release 1.2 is release 1.1's eight-path hard macro ``ucid8_top`` with a
per-format DTX disable. Bit 16 of THRESHn becomes DTX_OFF (RW, reset 0),
and a job of format f is declared DTX only when CTRL.DTX_EN is 1, DTX_OFF
of format f is 0 and the DTX test holds. Otherwise its status is CRC_FAIL
or OK as the CRC gives. A format whose transmission is known, such as CSI
part 2 after a decoded part 1, so keeps its result at low SNR. Software
that writes 0 to bit 16, the value that release 1.1 reads back, sees no
change (interface note, section "Registers"; specification, "Release 1.2:
per-format DTX disable").

The change is a functional ECO on release 1.1's signed-off top, because
its layout, pins and views are already with SoC integration. Ports, pins,
outline, macros, the partition ``ucid8_psf``, the clock tree and the power
grid are release 1.1's, and the abstract LEF is the same file. 24 flops
(16 in apb_clk, 8 in core_clk) and 133 other cells were added, 10 gates
were removed, and ``apb_pwdata[16]`` now has a port buffer. Release 1.0
and release 1.1 are unchanged and still build from the same checkout.

Release 1.2 is commit d9f3294. ``make signoff-ucid8
SIGNOFF_FLAGS=--record`` was run on it in a fresh clone with an empty build
folder, which rebuilt release 1.1, signed it off, applied the ECO and signed
off level ``ucid8_dtx_off``, and then ``signoff run
signoff/ucid8_dtx_off.toml --release`` in the same clone (runs record "ECO
dtx_off"). The commits after it change documents, run records, the tools'
notes and the layout picture's script, which marks the ECO's cells.

Status
~~~~~~

==============  ============================  ============================
Level           ``make signoff-ucid8``        ``--release``
==============  ============================  ============================
ucid8_psf       SIGNOFF PASS, 27 checks       not run again
ucid8           SIGNOFF PASS, 29 checks       not run again
ucid8_dtx_off   SIGNOFF PASS, 30 checks       SIGNOFF PASS, 31 checks
==============  ============================  ============================

Views
~~~~~

``make handoff-ucid8_dtx_off`` writes the views into
``build/ucid8_dtx_off_handoff/`` under release 1.1's file names, and ``make
handoff-compare-ucid8_dtx_off`` compares them with release 1.1's. The LEF
is the same file. Of the Liberty views' 1,444 tables, 4 are new (the setup
and hold arcs of ``apb_pwdata[16]``, whose load is 0.78 fF), and 334 at SS
and 328 at FF moved by more than 0.05 ps, from -17.8 to +60.3 ps at SS.
The largest are hold arcs of ``apb_paddr``, which the new APB registers
give shorter paths, and the apb_clk insertion grew by up to 10.2 ps at SS.
The runs record "ECO dtx_off" lists them.

Targets
~~~~~~~

The figures come from the release run, ``make signoff-ucid8`` on commit
d9f3294. Every target of release 1.1 holds for release 1.2.

===================================  ======================  =================================
Target                               Limit                   Release 1.2
===================================  ======================  =================================
setup at SS, 800 MHz                 slack >= 0              +34.6 ps top, +17.9 ps partition
hold at FF                           slack >= 0              +9.4 ps top, +6.1 ps partition
flat timing over both levels         slack >= 0              +1.0 ps setup, +9.6 ps hold
frozen against release 1.1           kept                    10 of 10 items
cells added, removed                 <= 197, <= 11           161, 10
nets rerouted                        <= 357                  301
SRAM clock advance at FF             >= 40 ps                49.2 to 101.4 ps
idle standard-cell power at TT       <= 15% of full load     7.5%
SLVT share                           <= 32% of cells         6.5%
coverage                             >= 90%                  99.7%, 99.1%
mutants                              >= 85%, >= 70%          97% (29 of 30), 90% (18 of 20)
power at TT, workload                reported                62.99 mW
===================================  ======================  =================================

Scan covers every flop on the same 17 chains (17,169 flops, the longest
1,066), no control output is unknown after reset, no SRAM is enabled
outside the rule, and the floorplan and pin-plan check passes on the final
layout.

Open and unchecked
~~~~~~~~~~~~~~~~~~

* The router's tries released 52 held nets, two apb_clk leaves among
  them, where new cells shut in pins or met held wiring in violations.
  Each is named in the last try's log, and no net of an SRAM's clock was
  routed.
* Two seeds beyond sign-off's draw left a mutant of the core copy's load,
  argued not to reach a port within the specification, and one of bit 6
  of the ERRORS counter, which every bench run reads only after an even
  number of errors. No test for the second was added.
* Sign-off's rtl check rests 187 of 44,011 compare points on random
  cycles. The DRC of the ECO'd layout ran on the default draw of 139 of
  693 windows only.
* Release 1.1's open items stand for release 1.2 (below).
* ``signoff/pending`` is empty.

Release 1.1
-----------

Release 1.1 is the eight-path derivative of Findhorn-UCID, the hard macro
``ucid8_top`` with its hardened path-state file ``ucid8_psf``. It decodes
the same jobs as release 1.0 with a list decoder of eight paths instead of
four, for a SoC that wants the better block error rate of a list of
eight, and holds ten fakeram7_64x256 macros. Ports, clocks, modes, port
budgets and pin edges are release 1.0's, and the cells have their own
names, so that a SoC library can hold both blocks. The RTL is release
1.0's files under the define ``UCID_EIGHT_PATHS`` (specification, "Eight-path
derivative"), and release 1.0 builds from the same checkout unchanged.

New in this release:

* The die outline of 320.3 by 201.4 um (64,510 um2) is a goal of the
  locked limits, at most 64,600 um2.
* Every port has a fixed place. Each interface takes one range of its
  edge at a pitch of 0.192 um, bits in index order, handshake beside the
  data, with the clock at the middle of the south edge (specification,
  "Pin plan"; ranges in the integration notes).

Release 1.1 is commit 8aa7330, from which it was built and signed off.
``make signoff-ucid8 SIGNOFF_FLAGS=--record`` was run on 8aa7330 in a
fresh clone with an empty build folder, and then ``signoff run
signoff/NAME.toml --release`` on each level in the same clone (runs record
"Release 1.1"). The commits after it change only documents and run
records.

Status
~~~~~~

==========  =============================  =============================
Level       ``make signoff-ucid8``         ``--release``
==========  =============================  =============================
ucid8_psf   SIGNOFF PASS, 27 checks        SIGNOFF PASS, 28 checks 
ucid8       SIGNOFF PASS, 29 checks        SIGNOFF PASS, 30 checks 
==========  =============================  =============================

Both levels compared the lock in both runs. The record check writes the
figures under ``--record`` rather than comparing them, and the release runs
compared every figure with the record and passed. Every one of the project's own
checks passed in the same run.

Views
~~~~~

``make handoff-ucid8`` writes the views into ``build/ucid8_handoff/``:
``ucid8_top.gds``, ``ucid8_top.lef``, ``ucid8_top_ss.lib``,
``ucid8_top_ff.lib``, ``ucid8_top.v``, ``ucid8_psf.v``,
``ucid8_top.spef``, ``ucid8_psf.spef``, ``ucid8_top_func.sdc`` and
``ucid8_top_shift.sdc``, each made as for release 1.0. The integration
notes give the pin ranges and the clock insertion.

Targets
~~~~~~~

The figures come from the release run, ``make signoff-ucid8`` on commit
8aa7330.

===================================  ======================  =================================
Target                               Limit                   Release 1.1
===================================  ======================  =================================
setup at SS, 800 MHz                 slack >= 0              +34.6 ps top, +17.9 ps partition
hold at FF                           slack >= 0              +9.4 ps top, +6.1 ps partition
flat timing over both levels         slack >= 0              +1.0 ps setup, +9.6 ps hold
1,024-bit polar code block           <= 8,000 cycles         7,420
die area                             <= 64,600 um2           64,510 um2 (320.3 by 201.4 um)
static IR drop, top                  <= 2.2%                 1.58% VDD, 0.74% VSS
static IR drop, partition            <= 0.8%                 0.18% VDD, 0.23% VSS
SRAM clock advance at FF             >= 40 ps                49.2 to 101.4 ps
idle standard-cell power at TT       <= 15% of full load     7.4%
SLVT share                           <= 32% of cells         6.5%
coverage                             >= 90%                  99.7%, 99.1% top, 100% partition
mutants, top                         >= 85%, >= 70%          97% (29 of 30), 90% (18 of 20)
mutants, partition                   >= 85%, >= 70%          93% (28 of 30), 90% (18 of 20)
power at TT, workload                reported                62.97 mW, 54.5 mW of it in the SRAMs
cells                                limits 140,000, 43,000  68,510 and 24,611 synthesized,
                                                             83,408 and 31,383 final
===================================  ======================  =================================

Scan covers every flop on 17 chains (17,145 flops, the longest 1,058), no
control output is unknown after reset, no SRAM is enabled outside the rule
of the specification, and no exception names a port of the partition.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAM macros have a typical-only Liberty view and no layout in the
  kit, so timing through them and their power are estimates, as in
  release 1.0.
* The SoC must hold ``test_mode`` and ``scan_en`` at 0 in functional mode.
  Scan shift is timed at 100 MHz on both clocks.
* The clock insertion is later than release 1.0's (a mean of 400.1 ps at
  SS against 331.4 ps), because the tree hangs buf0's SRAM clock cell on
  its root net (runs record "Release 1.1").

Open and unchecked
~~~~~~~~~~~~~~~~~~

* Sign-off's rtl check rests 197 of 43,939 compare points of the top on
  random cycles, most of them in the sixteen-candidate ranking of
  ``u_polar.u_prune``, in ``u_rm.u_fht.layer16_q`` and in
  ``u_polar.u_pctl.u_map``. There, rank counts and adder trees are built
  differently by synthesis and by the check's reading of the RTL, and its
  solver stops at its conflict limit. The flow's own equivalence check
  proves the placed top equal to the RTL.
* Sign-off's DRC ran on 139 of the top's 693 windows in each draw. Five
  clean draws (the default and seeds 2 to 5) hold 310 distinct windows,
  and the other 383 were not run. The partition's default draw covers 36
  of its 72 windows.
* The SRAM figures (timing, power, the static drop) rest on the macro's
  typical-only view.
* Four mutants of the partition survive (``ucid_psf.sv`` lines 133, 261,
  263 and 283), and the top keeps release 1.0's three. None reaches a port
  of the top, as runs record "Mutants" argues with its runs. Two of them
  (lines 261 and 263) do change the partition's ``unit_beta5`` output
  between the loads that read it, which only a bench at the partition's
  own ports could see, and none is built. The margin behind line 261 is
  zero cycles.
* The flat timing has 1.0 ps of setup slack left, and the top's worst
  static drop sits at the clock root buffer. A tap rule that keeps the
  SRAM clock cells off the root net was not tried.
* ``signoff/pending`` is empty.

Release 1.0
-----------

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
"Release 1.0 after the derivative"). After the derivative's pin plan
changed two scripts that it builds from, release 1.0's flows gave
byte-identical final DEFs and netlists, and ``make signoff`` at commit
8aa7330 passed again with the same figures (runs record "Release 1.1").
The figures below stand for all three runs.

Status
~~~~~~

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
~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
