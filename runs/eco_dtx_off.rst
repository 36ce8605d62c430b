ECO dtx_off
===========

Release 1.2 is release 1.1's routed top with the functional ECO dtx_off
(specification, section "Release 1.2: per-format DTX disable"). The patch
in ``eco/dtx_off`` is applied to a copy of the sources in the build
folder, the copy is synthesized with release 1.1's settings, and the
stages in ``flow/eco.mk`` take release 1.1's final top database
(``build/ucid8/eco/eco.odb``, written out as ``build/ucid8/final/final.def``)
to the database of level ``ucid8_dtx_off``. The figures come from the
release run, ``make signoff-ucid8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit d9f3294 with an empty build folder, unless a line names another
run. The working build at the same commit gave a byte-identical final DEF.

Release 1.1 as the start
------------------------

Release 1.1's RTL, constraints and flow scripts are as they were:
``git diff 8aa7330 d9f3294 -- rtl constraints`` is empty. In ``flow/``,
``flow.mk`` gained the variant ``ucid8_dtx_off``, which names its RTL copy,
the partition's synthesis now always reads the committed files, and the
ECO's own stage replaces the routed repair for that variant only.
``flow/eco.mk`` and ``flow/ucid8_dtx_off/`` are new. Release 1.1's layout
sees none of it: its final DEF from the release run is byte-identical to
the one of release 1.1's own release run at 8aa7330, and its sign-off in
the same run passed with every figure equal to the record (``runs/signoff.csv``
was rewritten with the same rows for ``ucid8`` and ``ucid8_psf``).

Synthesized difference
----------------------

The patched synthesis has 67,488 cells and 13,150 registers, against
68,521 and 13,126 for release 1.1's RTL. Synthesis restructured logic well
away from the patch too, so only the cones of the registers that the patch
adds or changes are taken (``cones.txt`` of the stage)::

    new registers 24
    changed registers 5
    cone cells 132
    port buffers 1
    gates taken from the layout 30
    new nets 157
    layout nets read 50
    layout gates read only by the changed data pins 11

The 24 new registers are ``dtx_off[7:0]`` and ``image_data[137:130]`` in
``u_apb.u_regs`` and ``cfg_dtx_off[7:0]`` in ``u_apb.u_core``. The changed
registers are ``fifo_mem[0..3][68]`` in ``u_in`` (the captured DTX enable)
and ``prdata[16]``. Sign-off's equivalence check proves that no other
register changed. Of the 162 gates in the patched cones, 30 have a gate of
the same function in the layout that reads the same nets, buffers and
inverter pairs seen through, and are taken from it.

The patched synthesis names 1,313 unchanged registers after another kind
of flop than release 1.1's run did (``jobs[0]$_SDFFE_PP0P_`` against
``jobs[0]$_DFFE_PP_``). Sign-off's equivalence pairs registers by name,
and trial 1 (below) left 440 of them unpaired on each side, so that 11,797
next-state functions could not be proved. The stage therefore gives those
registers the layout's names before it takes the cones
(``scripts/eco_register_names.py``), and ``files.synth`` is that renamed
netlist. The unrenamed netlist is proved equal to the patched RTL by the
equivalence job of CI (``make synth-equivalence-ucid8_dtx_off``).

Goals
-----

The goals are set from the synthesized difference, with the margin of
design review E4:

==============  =====================================================  ======  =========
Figure          Derivation                                             Goal    Measured
==============  =====================================================  ======  =========
cells_added     132 cone gates, 24 registers, 1 port buffer; margin     197     161
                of 2 repair buffers on each of the 8 core copies
                and 1 hold cell on each of the 24 scan joins
cells_removed   11 layout gates read only by the changed data pins     11      10
nets_rerouted   157 new nets, 50 layout nets read, 5 data-pin nets,    357     301
                at most 48 clock-leaf and scan-enable nets, 24 scan
                joins and 33 inputs of removed gates; margin of one
                net for each of the 40 repair and hold cells
==============  =====================================================  ======  =========

The core copies lie beside the capture registers in the layout
(``cfg_dtx_off`` at x = 283 to 289 um, ``fifo_mem[0][68]`` at 273 um),
because release 1.1 placed ``u_in``'s FIFO in the east band beside
``u_apb``. The 200 um nets of the plan did not arise, and repair added two
slew buffers and two hold cells.

Edit
----

The edit stage (``flow/ucid8_dtx_off/eco_edit.tcl``) adds the cells,
removes the gates that went dead, places the new cells and stitches the
new registers.

* Added, 161 cells: 132 cone gates (45 inverters, 23 AO32, 14 OR2, 8 OR3,
  8 OAI22, 8 AO21, 6 OA332, 5 AND3, 3 AND2, 3 OR4, 2 OA331, 2 NAND2,
  2 AND4, 1 OAI21 and 2 BUF), 24 SDFH registers, the port buffer
  ``dtx_off_input_apb_pwdata_16`` and, from repair, ``load_slew18033``
  and ``load_slew18034`` (BUFx2) and ``hold18035`` and ``hold18036``
  (HB1). No start cell was resized or moved.
* Removed, 10 cells: ``_090773_``, ``_090803_``, ``_090833_`` (OAI22),
  ``_091013_`` (AO32), ``_091862_`` (OA22), ``_091863_`` (OA332),
  ``_091864_`` (AND3), ``_091865_`` (INV) and the hold cells
  ``hold15810`` and ``hold15902``, all in the old cones of
  ``fifo_mem[*][68]`` and ``prdata[16]``.
* Each new cell starts at the mean of what it connects to and is
  legalized with every start cell locked and two sites of padding either
  side. The port buffer stays at its pin (x = 318.2 um, beside
  ``apb_pwdata[15]``'s at 318.8), and repair leaves the port's own net
  alone. A few cells of the copied reset path lie west of the APB block,
  toward the core reset synchronizer, as the picture shows.
* Each new register takes the clock leaf and scan-enable net of the
  nearest start register on its clock and joins the chain after the
  nearest start register of its clock whose successor is a register: the
  16 apb_clk registers after ``image_data[43]``, ``[53]``, ``[57]``,
  ``[59]``, ``[62]`` and ``[63]`` of the apb_clk chain, and the 8 core_clk
  registers after ``u_in.desc_word[8]`` and ``[10]``. The chain count stays
  17 and the scan ports are unchanged.
* Of the start's 157,479 fill cells, 199 gave way to new cells, and new
  fill took the sites left over.

Routing
-------

Every net that the edit did not touch is held: in a scratch session from
the edited DEF its wires become special wiring, which the router keeps and
routes round, and only the touched nets are routed. The routed nets are
then spliced back into the edited DEF (``scripts/eco_splice.py``). A try
that the router cannot close names what stood in its way, and the next try
routes it too (``scripts/eco_route_tries.py``):

=====  ===========  ==================================================  ======================
Try    Nets routed  What was left                                       Released
=====  ===========  ==================================================  ======================
1      243 touched  no access point on ``dtx_off_76`` (OR2) A, B and    18 held nets over the
                    Y, ``dtx_off_32`` A1 and B1, ``dtx_off_130`` A1     three cells
2      261          47 violations, 25 of them shorts, with 18 held      those 18 nets
                    nets
3      279          16 violations on M2 among routed nets alone         16 held nets round the
                                                                        boxes
4      295          clean
=====  ===========  ==================================================  ======================

The 52 held nets that were routed again are named with their reasons in
``route.log`` of the last try. Two of them are apb_clk leaves
(``clknet_leaf_7_apb_clk`` and ``clknet_leaf_14_apb_clk``), which met new
cells' violations. The touched nets hold four clock leaves, which took new
registers (``clknet_leaf_3``, ``_8`` and ``_10`` of apb_clk and
``clknet_leaf_60_core_clk``). No other clock net, and no net of an SRAM's
clock, was routed. The held nets' wiring is the start's by construction,
and the frozen check's ``nets_rerouted`` counts every net whose wiring
differs from the start.

Sign-off
--------

The ECO's level passed in the release run, after release 1.1's two levels
passed as before::

    SIGNOFF PASS ucid8_psf: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record
    SIGNOFF PASS ucid8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       10 of 10 items passed, 305 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 24 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ucid8_dtx_off: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run signoff/ucid8_dtx_off.toml -j 7 --release`` then ran in the
same clone on the same build and passed in 41 minutes, with the record
that the first run had written compared (excerpt in
``runs/signoff/ucid8_dtx_off_release_d9f3294.txt``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ucid8_dtx_off: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on the ECO'd layout (excerpt in
``runs/signoff/make_signoff_ucid8_d9f3294.txt``)::

    own-scan: PASS, 17 chains, 17169 flops shifted at 100 MHz, longest 1066, 0 flops on no chain
    own-reset: PASS, 0 unknown control outputs in 1035 samples after and between resets (6 unknown before the first reset)
    own-flat: PASS, worst setup 1.0 ps, worst hold 9.6 ps over ss and ff (routed parasitics, propagated clocks)
    own-slvt: PASS, SLVT 6.5% of 114942 cells (7517 SLVT, limit 32%)
    own-idle: PASS, idle 7.5% of full load (1.454 over 19.38 mW, limit 15%, TT, routed parasitics)
    own-psf-share: PASS, footprint 10.1% of the core, cells 27.3% of 114942, cell area 26.7%
    own-psf-exceptions: PASS, no exception names a port of ucid8_psf in 4 SDC files (3308 ports)
    own-sram: PASS, 12 runs keep the SRAM enable rule
    own-floorplan: 0 rules failed
    own-sram-clock: PASS  SRAM clock advance 49.2 to 101.4 ps at FF on 10 of 10 macros, at least 40 ps

Timing, sign-off's figures from release 1.1's release run and the ECO's:

=====================================  ============  ===========
Figure                                 Release 1.1   Release 1.2
=====================================  ============  ===========
setup, func, SS                        +34.6 ps      +34.6 ps
setup, shift, SS                       +1,007.3 ps   +981.4 ps
setup, func, FF                        +373.2 ps     +373.1 ps
hold, func and shift, FF               +9.4 ps       +9.4 ps
hold, func, SS                         +26.9 ps      +26.9 ps
core_clk mean arrival, SS              419.0 ps      419.0 ps
apb_clk mean arrival, SS               107.4 ps      109.7 ps
clock skew                             60.2 ps       59.7 ps
static IR drop, worst rail             1.58%         1.58%
power at TT, workload                  62.97 mW      62.99 mW
cell area                              11,763 um2    11,783 um2
final cells                            83,408        83,559
=====================================  ============  ===========

Shift setup went from +1,007.3 to +981.4 ps. The path was not traced, and
close to 1 ns of slack remains at the shift clock of 100 MHz.

SRAM clock advance at FF, from the final stage's reports of both levels in
the release run:

=========================================  ============  ========
Macro                                      Release 1.1   ECO
=========================================  ============  ========
``u_buf.u_buf0``                           101.4 ps      101.4 ps
``u_buf.u_buf1``                           54.8 ps       54.8 ps
``g_path[0]``                              61.3 ps       61.3 ps
``g_path[1]``                              68.1 ps       67.9 ps
``g_path[2]``                              53.9 ps       53.9 ps
``g_path[3]``                              49.6 ps       49.6 ps
``g_path[4]``                              72.4 ps       72.4 ps
``g_path[5]``                              54.1 ps       54.1 ps
``g_path[6]``                              58.5 ps       58.3 ps
``g_path[7]``                              49.2 ps       49.2 ps
=========================================  ============  ========

Two moved by 0.2 ps, which was not traced further. The core_clk tree's
only touched net is the leaf that took the eight core copies.

Hand-off views
--------------

``make handoff-compare-ucid8_dtx_off`` in the release run::

    handoff-compare: PASS, the abstract equals ucid8's
    handoff-compare: ss: lib compare: 348 arcs and loads differ of 1444 tables and 395 pins
    handoff-compare: ff: lib compare: 341 arcs and loads differ of 1444 tables and 395 pins

The four new tables are the setup and hold arcs of ``apb_pwdata[16]``,
whose load is now 0.78 fF (0.01 fF unread in release 1.1; 0.71 fF at
``apb_pwdata[15]``). The arcs that moved by more than 0.05 ps are mostly
APB and descriptor ports (64 ``apb_prdata`` clock-to-output arcs, 75
``s_desc_tdata`` and 63 ``apb_pwdata`` setup and hold arcs, 40
``apb_paddr`` arcs, 40 scan arcs), from -17.8 to +60.3 ps at SS and -7.5 to
+29.4 ps at FF. The largest are the hold arcs of ``apb_paddr``, up to
+54 ps at SS, because the new APB registers give those ports shorter paths
than before (``apb_paddr[8]`` hold from -182.8 to -128.7 ps). The apb_clk
insertion arcs grew by up to 10.2 ps at SS and 6.1 ps at FF, from the new
sinks on its leaves, while core_clk's moved by less than 0.05 ps. Every arc
is listed in ``lib_compare_ss.txt`` and ``lib_compare_ff.txt`` of the
hand-off folder.

Failed runs
-----------

* The first route stopped on shut-in pins (DRT-0073). A route that
  released every held net over a new cell's bounding box closed, but
  rerouted 549 nets, 484 of them counted by the frozen check, over the
  goal.
* A route that released only the nets over shut-in cells left 44
  violations, 23 of them shorts between held wires and new registers' M2
  shapes, and the final stage's extraction stopped on 11 touching nets
  (RCX-0577). The tries since release every held net named in a
  violation.
* Trial 1 of sign-off (working build, commit c543449 and uncommitted
  fixes) failed parasitics (64 nets), power and ir, because the new
  registers' names kept their brackets unescaped in the database and did
  not match the parasitics' names. The edit now escapes them as the
  start's registers are. It failed equiv on the 440 unpaired registers
  above, and gatesim on the patched synthesized netlist: with every flop
  starting at random, that netlist offered a result beat at the second
  edge of the power-up reset, before the interface note's reset window
  begins, and the bench took it. The patched bench now takes no transfer
  before the first reset has acted.
* Trial 2 (commit c543449 with the renaming) passed 29 checks and failed
  only gatesim, for the bench's reason above, and record, which had no
  row yet. Its port buffer had moved 16 um inward with a hold cell on the
  port's net, which made the port's load 3.28 fF in the hand-off view; the
  buffer now stays at its pin.
* The first release run, started at commit 681a4d3, was stopped for that
  fix before the ECO's stages.

Bench, mutants and coverage
---------------------------

The patched bench adds the directed cases of the specification: DTX_OFF
set and clear on jobs whose DTX test holds, DTX_OFF with DTX_EN 0,
read-back of bit 16 with bits 31:17 at 0, per-format masks, writes at both
sides of the ordering window (101 ns after a write, against the window of
100 ns, and one well inside it, where either outcome is accepted), each
reset alone in mid-traffic, and an access in the first cycle after each
reset. Where DTX is off, the expected status comes from a no-DTX result
set of the model and is exact.

Sign-off's draw of mutants on the patched RTL leaves release 1.1's three
survivors (runs record "Mutants"), and the only drawn mutant in the
patched lines (``ucid_apb_regs.sv`` line 131) is killed. Further draws
with seeds 2 and 3, run while the bench was written, killed a mutant at
``ucid_in.sv`` line 103 and left two:

* ``ucid_apb_core.sv`` line 55, the core's copy taken in every cycle. The
  APB side holds the image still while it may be taken, so the copy only
  changes earlier, inside the time in which the order of a write and a job
  is free.
* ``ucid_apb_core.sv`` line 81, bit 6 of the ERRORS counter. Every run
  reads ERRORS after an even number of errors (12), at which the mutant
  is right. This is a gap of release 1.1's bench too, and no test for it
  was added.

Of 18 mutations made by hand in the new logic, 15 were killed. The three
that survive cannot be seen at the ports within the specification: the
reset value of the core's copy and a lost core reset of the copy (no
descriptor is accepted before the reload), and the copy taken in every
cycle (as above).

What was not checked
--------------------

* Sign-off's rtl check rests 187 of 44,011 compare points on random
  cycles, in the same units as release 1.1's 197.
* The DRC ran on the default draw of 139 of 693 windows, and no other
  seed was drawn on the ECO'd layout.
* The partition is release 1.1's, judged by its own run in the same
  ``make signoff-ucid8``; it was not run again for the ECO.
