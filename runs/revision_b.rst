Revision B of the derivative's top (release 1.3): first runs
============================================================

Release 1.3 lays release 1.2's top out again from synthesis, as level
``ucid8b``, to recover the hold cells and design-rule buffers that the
function does not need (architecture, "Area and power recovery on the
derivative (release 1.3)"; design review, "Recovery of the derivative's
top", P1 to P5). This record holds the runs made so far: the baseline and
the stages up to the clock tree. Global route, detailed routing, the routed
repair, the hold cell trim, the final stage and sign-off of ``ucid8b`` have
not been run to the end; nothing below is a sign-off figure.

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

Placement
---------

Global placement keeps none of its timing buffers (``place_keep_resize
0``): its delta area was 0, against +4.89% (518 um2) in release 1.2.
``scan_en`` gets a planned tree of 425 buffers in three levels at
placement; the synthesized nets of 500 to 564 loads get trees too.
repair_design on the final placement then found 1,132 slew and 106
capacitance violations and added 2,113 buffers on 991 nets. Worst setup
after placement: +40.6 ps (release 1.1: +22.9 ps).

Clock tree
----------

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

Failed tries
------------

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

Open
----

Global route, detailed routing, the routed repair of the read paths on
extracted wires, the hold cell trim, the final stage, the hand-off views
and their comparison with release 1.2's, sign-off of ``ucid8b`` and the
own checks on it, and the CI and release runs.
