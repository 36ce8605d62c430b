Revision B of the derivative's top (release 1.3)
================================================

Release 1.3 lays release 1.2's top out again from synthesis, as level
``ucid8b``, to recover the hold cells and design-rule buffers that the
function does not need (architecture, "Area and power recovery on the
derivative (release 1.3)"; design review, "Recovery of the derivative's
top", P1 to P5). This record holds the baseline, the first runs through
the clock tree, the runs to the final layout class by class, and the
sign-off. Figures marked "flow" come from the stage reports and the own
checks of the build at commit 0ef701a (``make final-ucid8b``, then
``make own-added-cells-ucid8b clock-figures-ucid8b``); the sign-off
figures are those of the runs named in "Sign-off".

Baseline
--------

Release 1.2's top was rebuilt from commit b45e4cd (release 1.2's sources
and flow) in a clean clone with an empty build folder: ``make
psf-views-ucid8 psf-gds-ucid8``, then ``make gds-ucid8_dtx_off
handoff-ucid8_dtx_off clock-figures-ucid8_dtx_off``.

The added-cells count by kind on that final layout
(``tests/own/added_cells/ucid8_dtx_off.txt``, the bad case of
``own-added-cells-fails``) gives every "before" figure::

    hold and delay cells: 7443 (SRAM read data 4155, scan-in paths 2203, top ports 266,
      partition ports 0, reset 4, SRAM inputs 0, other logic 815)
    design rules, global placement  5244 cells, 374.1 um2
    SRAM clock cells on the core_clk root net: 1 of 10 (sram_clkbuf_0)

Of the 4,155 read-data cells, 1,288 were added at the tree stage, 2,865 at
global route and 2 in the routed repair; of the 2,203 scan-in cells, 776 at
the tree, 791 at global route and 636 in the routed repair. Of the 5,244
design-rule buffers of global placement, 616 sit on ``scan_en`` (13,151
pins), 115 on ``slice_line[32]`` (1,708 pins) and 43 on the core reset
(746 pins).

The clock figures of the same layout (``scripts/clock_figures.tcl``, one
corner a session, nominal) give the port registers' mean core_clk
arrival, which revision B must keep within 5 ps::

    FIGURE ss core_clk mean port register arrival 409.2 ps over 259 pins
    FIGURE ff core_clk mean port register arrival 253.8 ps over 259 pins

Release 1.1's tree-stage database (``build/ucid8/cts/cts.odb`` of the same
rebuild), measured the same way on the placement estimate, gives 435.2 ps
at SS and 266.4 ps at FF: the estimate reads 26.0 and 12.6 ps above the
final extraction.

Older levels
------------

After the flow's shared rules changed for revision B (commit 9b94ff6), a
clean clone of commit c3fc7f2 rebuilt release 1.1 and release 1.2
(``make psf-views-ucid8 psf-gds-ucid8``, then ``make
final-ucid8_dtx_off``): both final DEFs are byte-identical (``cmp``) to
those of the baseline rebuild at b45e4cd. ``make test`` passed in a clean
clone of c3fc7f2 with an empty home folder (17 passed, 0 failed).

At commit e26f6cd, after the later shared changes (the hand-off comparison
moved into flow/flow.mk, a hook added to the router's hooks, the
added-cells script), release 1.0's final DEFs of both levels, built in a
clean clone, are byte-identical (``cmp``) to those of a clean clone of
b45e4cd, and release 1.1's and 1.2's final DEFs, built in the release
clone of e26f6cd, are byte-identical to those built at 3993f04 (whose
flow is c3fc7f2's).

Placement
---------

Global placement keeps none of its timing buffers (``place_keep_resize
0``): its delta area was 0, against +4.89% (518 um2) in release 1.2.
``scan_en`` gets a planned tree of 425 buffers in three levels at
placement; the synthesized nets of 500 to 564 loads get trees too.
repair_design on the final placement then found 1,132 slew and 106
capacitance violations and added 2,113 buffers on 991 nets. Worst setup
after placement: +40.6 ps (release 1.1: +22.9 ps).

Clock tree (first runs)
-----------------------

**Insertion.** The tree builder's tree on the new placement is shallower
than release 1.2's: its port registers' mean arrival was 302.0 ps at SS
and 178.7 ps at FF on the placement estimate, against the aim of 435.2 and
266.4. Chains of six buffers below the root buffer, one on each of its two
branches, with the cell of each stage chosen for the worse corner, reach
441.7 ps at SS (+6.5) and 261.2 ps at FF (-5.2) on the estimate
(``insertion.rpt``). The tree alone is slower at SS against FF (1.69
times) than the chains' cells, so the two corners cannot both meet the aim
with buffers alone; the routed figure decides.

**SRAM clock taps.** With all ten macros' clock cells on their own
registers' subtrees and none on the root nets (the port's and the root
buffer's output), the advance at FF on the placement estimate is::

    u_buf.u_buf0      53.7 ps (1 repeater)    u_polar.g_path[3]  51.3 ps (1 repeater)
    u_buf.u_buf1      55.0 ps (2 repeaters)   u_polar.g_path[4]  53.6 ps
    u_polar.g_path[0] 54.0 ps (1 repeater)    u_polar.g_path[5]  63.1 ps
    u_polar.g_path[1] 50.9 ps (1 repeater)    u_polar.g_path[6]  62.2 ps
    u_polar.g_path[2] 54.5 ps                 u_polar.g_path[7]  65.4 ps

**Scan order.** The 12 core_clk chains hold 1,055 to 1,059 flops each and
the apb_clk chain 482, with 3 to 5 arrival bands of 5 ps a chain.

**Hold at the tree stage.** With the SRAM read paths cut from hold
repair, 986 hold cells were added (10 inside setup repair, 976 by hold
repair), against 2,699 at release 1.1's tree stage (1,288 of them on read
data). The ends that missed hold before repair are listed in
``cts_hold_before.rpt``: the worst were the input registers
``u_in.hold_data[*]`` at about -42 ps (input ports) and one scan join,
``u_polar.g_path[5].u_path.hold_a[25]/SI``, at -50.2 ps. Worst setup
after the stage: +28.5 ps.

Failed tries of the first runs
------------------------------

- One chain between the clock port and the root buffer. Its nets lie on
  the root's side, so they count as root nets, and ``u_buf.u_buf0`` (at
  the die's left edge, its registers' tree about 230 um away) found no tap
  of 40 ps: 18.1 ps from ``clknet_leaf_0_core_clk`` with a cell beside its
  pin, 5.2 ps with two repeaters. The chains moved below the root buffer.
- A chain of ``BUFx4_ASAP7_75t_L`` alone: SS +12.3 ps and FF -5.5 ps
  against the aim; of the cells tried, SLVT buffers have the lowest delay
  ratio of SS to FF, so the chains choose from SLVT and LVT buffers.
- Useful skew off in the tree builder: no change in the tree.
- Setup repair with the read paths' hold still timed padded them too: 546
  hold cells in one pass. The read paths' hold checks are now cut around
  every repair before the routed stage and restored for the reports.

Runs to the final layout
------------------------

Six runs took revision B from the tree stage to a final layout, each with
``make final-ucid8b`` from a clean stage folder on seven threads (about
eight minutes from synthesis to the final stage). Each changed what the
run before it had traced, as below; the last is the committed flow.

**Run 1: the routed read paths.** With the chains aimed at 435.2 and 266.4
ps and each SRAM clock cell beside its SRAM, the routed stage found the
read paths at -47.1 ps of hold at SS (``g_path[5].hold_a[249]``: SRAM
clock 291.0 ps early, capture clock 550.1 ps late, 34.9 ps of common path
credited) and mended 3,224 ends with 4,963 hold cells. At FF every read
path met (+50.3 ps). Two causes showed in the paths:

- The advance at FF over the driving registers had grown from 63.1 ps at
  the tree stage to 68.6 ps routed for ``g_path[5]``, and each ps of it is
  about 1.7 ps of skew at SS, where the SRAM's typical-only delay is not
  slowed.
- The read-capture registers (``hold_a``, ``hold_b``, behind a second
  clock gate) lay 57 ps (FF) and 94 ps (SS) after the earliest driver of
  their SRAM, against 38 and 61 ps in release 1.2's layout (the same
  measure on its eco.odb).

The port registers' mean read 495.0 ps at SS and 284.2 at FF in the tree
stage's own measure (extracted), 53.3 and 23.0 ps over the tree stage's
estimate. On the routed database the placement estimate gave 494.7 ps,
equal to extraction, so the estimate was not at fault: the chains had
become slower after they were matched. The last chain nets carried up to
four SRAM clock gates 70 to 80 um away (``clock_insertion_net31073``), and
the six stages took 190 ps at SS against 139.7 estimated. The trim stage
stopped at its first report call (a script error, mended).

**Run 2: aim and a second match.** The aim became the routed figures
(below), and the chains were matched again after the SRAM clock cells
hung on them. Those cells added 103.0 ps at SS and 33.4 at FF to the mean,
more than stage swaps could take back (+14.0 and -8.3 ps left). The run
was stopped at global route.

**Run 3: SRAM clock cells at the tapped net's driver.** Each cell now
stands at the driver of the net that it taps, so the chain carries only
its input pin, and repeaters carry the clock to the SRAM. The cells then
added 21 and 11 ps, and the second match ended at +4.0 and -4.7 ps on the
estimate. Routed, the read paths still missed by 32.1 ps at SS (2,507
ends, 3,740 hold cells); ``g_path[5]``'s advance was 64.2 ps at FF.

**Run 4: SRAM advance set on the routed layout.** Before the routed stage's
repair, each SRAM's clock driver now takes the weakest buffer that keeps
45 ps of advance at FF on global-route estimates (flow/ucid8b/eco.tcl):
69.2 to 75.6 ps came down to 45.5 to 50.1 ps in the committed run
(``eco_sram_advance.rpt``). The routed stage then found hold met on every
path (+6.8 ps worst) and added no read-path cell. The trim removed 1,806
of 2,578 hold cells, but two ends were left at +0.95 and +2.99 ps, under
the 3 ps margin, and the common routed repair then mended every end up to
about 9 ps and put back 1,715 cells.

**Run 5: trim mended by single cells.** The trim now keeps a guard of
2 ps, and an end still under the margin gets one delay cell of its own,
routed and extracted again, for at most two rounds; slew, load and setup
are then mended without hold repair. The trim removed 1,570 of 2,521, and
168 and then 8 ends got a cell (176 in all, each on a read path whose
slack the rerouting had moved). Hold and delay cells: 1,223 (176 on read
data, 453 on scan-in paths). The port registers' mean came out at 404.7
ps at SS and 248.0 at FF in the clock figures, while the tree stage's
measure on the same routed layout read 429.6 and 257.8, equal to its
estimate at the tree stage (428.3 and 258.4). The gap is the clock port's
driving cell, which the constraints give and the clock figures leave out:
24.9 and 9.8 ps here, against 12.9 and 5.6 ps on release 1.2's layout,
whose root buffer lies nearer the clock pin. The added-cells count also
found three buffers that the scan order had removed without a log line.

**Run 6 (committed flow, 0ef701a).** The aim is release 1.2's clock
figures plus revision B's offset, 434.1 and 263.6 ps, and the second match
may take out a stage that feeds only the next one. Every flow script
prints the cells it adds and removes, so that each stage's count closes.

Figures of the committed flow
-----------------------------

From the build at commit 0ef701a: ``own-added-cells`` passes, and every
stage's cell count agrees with its log.

=============================  ==========================  =======================
Figure                         Release 1.2 (baseline)       Revision B (flow)
=============================  ==========================  =======================
final top cells                83,559                       72,979
cells added after synthesis    15,049 (1,110.7 um2)         5,502 (589.0 um2)
hold and delay cells           7,443                        1,009
of these on SRAM read data     4,155                        0
of these on scan-in paths      2,203                        432
of these on other logic        815                          564
design-rule buffers, GPL       5,244 (374.1 um2)            0
repair_design buffers          143 (12.8 um2)               2,266 (265.3 um2)
planned buffer trees           --                           496 (52.5 um2)
SRAM clock cells on root nets  1                            0
standard-cell area, final      11,782.7 um2                 11,234.1 um2
=============================  ==========================  =======================

The runs table has the stages of the release clone's build (run
``revision_b``): at the tree stage and at global route the worst hold,
-26.0 and -42.5 ps, is on SRAM read paths, which are left to the routed
stage by design; the final stage's worst hold is +6.8 ps.

**Read data (P1).** Cause: the read paths' hold was repaired on global
route's estimates in release 1.2 (2,865 of its 4,155 cells came at global
route), and in revision B's first runs the SRAM advance and the capture
registers' lateness left real misses of 32 to 47 ps at SS. Fix: read paths
are cut from every repair before the routed stage; there, each SRAM clock
driver is slowed to 45 ps of advance at FF, and no read path needed a
cell. Before 4,155, after 0.

**Scan-in paths.** Cause: chains stitched by place before the tree joined
flops of leaves up to tens of ps apart. Fix: after the tree, each chain
is walked in bands of 5 ps of clock arrival at FF from the latest down
(``scan_order.rpt``: 12 core_clk chains of 1,055 to 1,059 flops and the
apb_clk chain of 482, 3 to 5 bands each). Before 2,203, after 432 (322
at the tree stage, 110 at global route).

**Other hold cells and the trim.** 701 hold cells were added at the tree
stage and 1,834 at global route on estimates; the trim on the routed
layout removed 1,482 of the 2,405 that it tried (12 feeding more than 16
ends were left), and no end needed a cell again. Other logic: before 815,
after 564; top ports 266 before, 9 after.

**Design-rule buffers of global placement.** Cause: release 1.2 kept the
5,244 buffers that timing-driven global placement sized on its spread
middle iterations (616 on ``scan_en``, 115 on ``slice_line[32]``, 43 on
the core reset). Fix: placement keeps none of them, ``scan_en`` and the
synthesized nets of 500 loads or more get planned trees (496 buffers), and
repair_design on the final placement adds 2,042. Before 5,387 design-rule
cells of both kinds (386.9 um2), after 2,762 with the trees (317.8 um2).

**SRAM clock taps.** No SRAM clock cell hangs on a root net (0 of 22 SRAM
clock cells); every macro taps an insertion chain net of its own
registers' subtree through a cell at the net's driver and one or two
repeaters. The advance at FF was 52.1 to 63.9 ps at the tree stage (after
the second match), 45.5 to 50.1 ps once set on the routed layout, and
40.8 to 53.5 ps in the final stage's report.

**Port registers' clock arrival (P3).** Clock figures of the final layout:
412.2 ps at SS (+3.0 against release 1.2's 409.2) and 251.5 ps at FF
(-2.3 against 253.8), over 257 port registers. The partition's clock pin
is reached at 235.9 ps at SS and 144.9 at FF, against 194.9 and 126.7 in
release 1.1; the mean over all registers is 415.4 and 250.5 ps, against
400.1 and 247.4.

Failed tries of the runs to the final layout
--------------------------------------------

- SRAM clock cells beside their SRAMs on the chain nets (runs 1 and 2):
  their wires slowed the chains by up to 103 ps at SS.
- The aim taken from release 1.1's tree-stage estimate (run 1), and then
  a drift of 5.9 and 0.4 ps read from run 4 (run 5): the offset is the
  clock port's driving cell, not a drift.
- The common routed repair after the trim (run 4): 1,715 cells back for
  two ends under the margin.
- Stage swaps alone after the SRAM clock cells hung on the chains (runs 2
  and 5): they cannot take a whole stage out.

Flat timing (P4)
----------------

``own-flat`` on the final layout (build of commit 0ef701a, both levels'
netlists and extracted parasitics, propagated clocks): worst setup +33.7
ps at SS, worst hold +8.0 ps over SS and FF, against release 1.2's +1.0
and +9.6 ps. The worst setup path is still the one that P4 names: from
the partition's ``source_q[0]`` out through the partition's output buffer,
through the top's logic from 928.2 to 1,547.3 ps of arrival, and back
into the partition's ``alpha1[55]``. Both ends share the top's clock path
down to the partition's clock gate (``u_polar.u_psf_gate``), which the
common-path credit returns, so the lever is the top's segment of the path
and not the root tap; revision B's setup repair on its own placement took
the gain there. The worst flat hold end is an SRAM read path at SS
(``g_path[1].hold_a[12]``, +10.3 ps) with no delay cell.

After the threshold recovery (build of commit f17d807) the worst flat
setup is +32.4 ps at SS, from the partition's ``source_q[1]`` out to the
top's ``u_polar.u_prune.leaf_q[37]``: a path out of the partition, which
the recovery held to its 40 ps floor in the flow's own timing, so the
view's clock-to-output side reads at least 7.6 ps better than flat there.
Flat hold is unchanged (+8.0 ps).

Power
-----

``own-idle`` (TT, the released workload, routed parasitics) on release
1.2's rebuilt layout and on revision B's (build of commit 0ef701a), by
group of the full-load report:

===============  ============  ============
group (mW)       release 1.2   revision B
===============  ============  ============
sequential       8.873         8.887
combinational    5.818         5.938
clock            4.694         4.720
standard cells   19.38         19.54
idle             1.454         1.432
===============  ============  ============

The idle target holds (1.432 mW, at most 1.454); full load misses its
target of 18.9 mW by 0.64 mW and is 0.16 mW over release 1.2. The cells
that revision B removed sat on read data, scan-in paths and other hold
paths whose switching adds little to the workload's power; flops and
clock tree, which the recovery keeps (17,169 flops at 800 MHz, and the
insertion held at release 1.2's by P3), take 13.6 mW of the 19.54.
Tries:

- The removal itself (runs 1 to 6): 5,502 added cells against 15,049, and
  no saving.
- Power recovery at global route (``repair_timing -recover_power 100`` with
  a setup margin of 20 ps, after setup repair): the repair was taken back,
  "it saved no area, or it cost slack", since setup repair had already
  sized every cell for slack and area. The setting was not kept.
- Threshold voltage recovery on extracted wires (commit 96c8635,
  ``flow/ucid8b/recover.tcl`` in the trim stage), described below.

Threshold recovery
~~~~~~~~~~~~~~~~~~

Cause. Setup repair at placement, on estimated wires, took 17,526 cells to
a lower threshold (``place.log``: "Resized 23889 instances: 5292 up, 0 up
match, 1071 down, 17526 VT"), and the routed top kept +41.7 ps of worst
setup slack at SS in the trim stage's own timing (sign-off +52.6 ps),
with tens of ps more through most of those cells: in the first try below,
10,662 of 14,682 could take a slower threshold and keep 40 ps. Leakage is small at TT (0.13 mW of the cells'
19.54), but an SLVT cell also takes more internal power than its RVT twin.

Fix. After the hold trim, on the wires just extracted, each logic cell in
SLVT or LVT takes the RVT cell of the same function and drive (failing
that, LVT for an SLVT cell) where the worst setup slack through its
outputs at SS stays at least 40 ps, just under the top's worst, and the
slew on its nets at most 280 ps. Cells are tried from the largest slack
down and each swap is timed at once; a guard then takes back the swapped
cells on any path that ends under its floor. Clock network, port, hold,
reset delay cells and flops keep their threshold, and so do cells without
a timed path (the test controls' trees). The twins share footprint and
pins, so no wire changes.

First try (floor 40 ps everywhere, working tree on commit d656775): 10,662
cells swapped (3,330 SLVT to RVT, 683 SLVT to LVT, 6,649 LVT to RVT),
full load 19.38 mW and idle 1.368 mW in ``own-idle``, but ``own-flat``
failed: -31.3 ps at SS, on the path from ``u_polar.u_pctl.slice_line[35]``
into the partition's ``unit_slice[586]``, which the flow's own timing read
at +44.1 ps. The partition's Liberty view gives each input pin a scalar
setup figure, written with an ideal input edge, while flat timing sees the
pin's real slew through the partition's input buffer and hold cells.
``make partition-pin-error-ucid8b`` (scripts/partition_pin_slack.tcl and
scripts/partition_pin_error.py, commit f17d807) times every input pin both
ways. Run on the final files of the release clone of commit e26f6cd,
before any recovery (``OWN_TOP_NETLIST`` and the other inputs pointed
there), the view read the 1,731 timed pins 11.3 to 81.0 ps better than
flat (median 39.9), the more the slower the pin's slew; on the layout
with the recovery (build of f17d807) 11.1 to 83.2 ps (median 39.8):

================  ==========================  ==========================
slew at the pin   e26f6cd: pins, worst, med.  f17d807: pins, worst, med.
================  ==========================  ==========================
0 to 50 ps        140, 39.1, 23.4             139, 39.1, 23.2
50 to 100 ps      612, 54.5, 33.0             615, 54.5, 32.8
100 to 150 ps     622, 59.8, 42.6             611, 59.8, 42.4
150 to 200 ps     293, 70.2, 49.6             298, 69.9, 49.6
200 to 250 ps      53, 77.6, 58.5              57, 77.6, 58.1
250 to 300 ps       9, 81.0, 70.4               9, 83.2, 70.4
300 to 350 ps       2, 73.1, 70.8               2, 71.9, 70.2
================  ==========================  ==========================

The margin was set from the same comparison made before these scripts
were committed, by a scratch script that read the view side from the
flow's own timing of the trim stage's database: worst 80.9 ps, on the same
pin (``unit_slice[862]``).

Kept (commit 96c8635): the cells that drive the partition's input pins
keep their threshold, so the pins' slews and the view's error stay as
measured, and the rest of the pins' fan-in keeps 85 ps more than the
floor (125 ps), the worst error and about 4 ps. Of 13,514 cells tried, 7,788
were swapped (2,011 SLVT to RVT, 515 SLVT to LVT, 5,262 LVT to RVT) and 91
of them taken back by the guard; 1,168 drive the pins and 11,811 lie in
their fan-in. Before: the e26f6cd release run and its clone's build;
with the recovery: the build of commit f17d807, whose layout the second
release run rebuilt byte for byte:

============================  ==========  =================
figure                        before      with the recovery
============================  ==========  =================
full-load cell power, TT      19.54 mW    19.46 mW
idle cell power, TT           1.432 mW    1.390 mW
flat setup at SS              +33.7 ps    +32.4 ps
final stage's worst setup SS  +41.9 ps    +39.1 ps
SLVT share                    9.7%        7.3%
view minus flat at the pins   11.3-81.0   11.1-83.2 ps
============================  ==========  =================

Hold, the hold and buffer counts, the SRAM clock advance and the port
registers' arrival are unchanged (``own-added-cells``,
``own-sram-clock``, ``own-port-arrival``), since no clock cell and no wire
moved. The worst view error after the recovery, 83.2 ps on
``unit_slice[861]`` (75.0 ps before, at the same slew of 269.9 ps: the
swaps ahead of its driver changed which path and edge are worst through
it), stays within the 85 ps margin, with 1.8 ps to spare. The margin is
thin there, and ``own-flat`` is what judges it.

What limits it
~~~~~~~~~~~~~~

``make power-bound-ucid8b`` (scripts/power_bound.tcl, commit f17d807) on
the same build splits the full-load figure and bounds what the top's cell
choice could still give, each what-if timed by nothing:

==========================================  ========
part or what-if                             mW
==========================================  ========
partition (release 1.1's, unchanged)        8.537
top: 13,150 flops                           5.225
top: 682 clock network cells                3.121
top: 59,147 other cells                     2.579
every other top cell in RVT, same drive     -0.196
the same at the smallest RVT drive          -0.369
every top flop as SDFHx1 in RVT             -0.040
==========================================  ========

The target needs 0.56 mW more. Even every logic cell of the top at its
smallest drive and RVT, with timing broken, would give 0.37 mW of it, and
flops 0.04. The rest would have to come from the clock network (3.12 mW,
with the insertion held by P3) or from fewer flops toggling, which is the
RTL's clock gating and outside this job. The miss stands in
``signoff/pending`` with the best figure, 19.46 mW.

Sign-off
--------

A working-tree run of ``make signoff-ucid8b`` on the flow of commit
0ef701a passed every check of ``ucid8b`` but levels (the partition had no
run of its own in that build folder; the target now signs the partition
off first) and record (no row yet), and every own check but own-idle's
full-load power.

Release run: ``make signoff-ucid8b SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e26f6cd with an empty build folder, 93 minutes on seven
threads (``runs/signoff/make_signoff_ucid8b_e26f6cd.txt``): SIGNOFF PASS
for ``ucid8_psf`` (27 checks) and for ``ucid8b`` (29 checks, the lock
compared, goal ``cell_area_um2`` 11,234 of at most 11,400 um2), setup
+52.6 ps at SS, hold +6.7 ps at FF. Every own check passed except
own-idle's full-load power (19.54 mW, at most 18.9), which stands in
``signoff/pending``, so make exited 2. The hand-off comparison found the
abstract equal to release 1.2's, and ``views/ucid8b`` came out equal to
the committed files. The same run's CI, ``make test`` in a clean clone of
e26f6cd with an empty home folder, passed 18 of 18 checks in 17.3 minutes
beside it. ``signoff run signoff/ucid8b.toml --release`` followed in the
same clone (``runs/signoff/ucid8b_release_e26f6cd.txt``): SIGNOFF PASS, 30 checks passed (record among them, within 2% of the row that --record wrote), exit 0 after 40 minutes.

That layout is superseded by the threshold recovery (section "Power").
Second release run: ``make signoff-ucid8b SIGNOFF_FLAGS=--record`` in a
fresh clone of commit f17d807 with an empty build folder, 88 minutes on
seven threads (``runs/signoff/make_signoff_ucid8b_f17d807.txt``): SIGNOFF
PASS for ``ucid8_psf`` (27 checks) and ``ucid8b`` (29 checks, the lock
compared, goal ``cell_area_um2`` 11,234 um2), setup +43.0 ps at SS, hold
+6.5 ps at FF, power at TT on the workload 62.94 mW (was 63.00). Every own
check passed except own-idle's full-load power (19.46 mW), so make exited
2; ``own-flat`` +32.4 ps, ``own-slvt`` 7.3%, idle 1.390 mW (7.1% of full
load), and the hold counts, SRAM advance and port arrival as before. The
hand-off comparison found the abstract equal to release 1.2's, and
``views/ucid8b`` came out equal to the files committed at f8fd963. The
final DEF of ``ucid8b`` equals the working build's of the same commit,
and the DEFs of releases 1.1 and 1.2 that the comparison rebuilt equal
those of the e26f6cd release clone (``cmp``); the commits between change
only revision B's flow files and add analyses. ``make test`` in a clean
clone of f17d807 with an empty home folder passed 18 of 18 checks in 11.6
minutes beside it. ``signoff run signoff/ucid8b.toml --release`` followed
in the same clone (``runs/signoff/ucid8b_release_f17d807.txt``): SIGNOFF PASS, 30 checks passed (record among them), exit 0 after 29 minutes.
