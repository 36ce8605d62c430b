Clock tree padding
==================

The release layout's worst core_clk path at SS (+38.0 ps in the flow's
final report) runs from ``u_buf.dec_ptr`` to
``u_polar.u_pctl.u_map.eligible_q[5]``. Its launch clock passes five
buffers in series between a leaf buffer and the register's own leaf, four
of them with a single load, and arrives 72 ps after the capture clock:

::

    Fanout    Cap   Slew  Delay   Time   Description
         4   17.1   41.6  107.5  201.7 ^ clkbuf_leaf_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    0.6   12.2   38.7  240.3 ^ clkbuf_3_1_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    0.6   11.2   25.9  266.2 ^ clkbuf_4_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         1    0.9   12.0   26.1  292.3 ^ clkbuf_5_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
         3    4.8   16.0   27.5  319.8 ^ clkbuf_6_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
         1    1.7   14.0   29.4  349.2 ^ clkbuf_7_1__f_core_clk/Y (BUFx4_ASAP7_75t_L)
        21   19.7   30.7   34.6  383.8 ^ clkbuf_leaf_22_core_clk/Y (BUFx12_ASAP7_75t_L)
                32.4    4.1  387.9 ^ u_buf.dec_ptr$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_L)
    ...
                26.8    0.6 1565.7 ^ u_polar.u_pctl.u_map.eligible_q[5]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)

We traced the core_clk tree in the release build's tree-stage and routed
databases and reran the top's tree stage on a copy of the release
placement with one change at a time. Arrivals below are nominal, as in the
integration notes ("Clock insertion"): derates off, ports undriven, each
pin midway between its early and late arrival. On the routed release they
agree with those notes to 0.1 ps.

Cause
-----

The tree builder balances every branch to the slowest ones, and two kinds
are slow by structure. The path units' hold registers sit behind two of the
RTL's gates (ICGx1, RVT), nine levels from the port. The partition's pin
must be reached 134.1 ps before the top's registers, the latency of its
Liberty view at SS, and it sits behind a gate as well. Straight after the
build the registers lie at 301.5 to 326.9 ps at SS and the partition's
registers at 313.9 to 328.8 ps. Every shorter branch is padded up to them:
besides the root buffer, 26 buffers drive a single buffer, in 20 series,
most of them stacked within a few microns. They feed the ungated registers
of ``u_in``, ``u_buf``, ``u_apb``'s core side, ``u_out`` and ``u_dec``, a
few small gated groups, and the path units' registers directly under the
unit's gate. The longest are three BUFx4 under ``clkbuf_leaf_0_core_clk``
at (80, 55) um and three under ``clkbuf_3_5_0_core_clk`` at (182, 41) um.
The padding costs little power (26 cells, 0.05 of 2.83 mW of clock power in
the final layout), and the gated branches, not the padding, set the
insertion delay.

The balance was broken after the build. The SRAM clock step hangs all six
SRAM clock cells beside their SRAM pins and feeds them from the first trunk
net, ``clknet_1_0__f_core_clk``, the latest net that gives 45 ps of advance
at FF. That net goes from 6 loads and 34.5 fF, which the builder balanced,
to 12 loads and 78.9 fF. The second-level buffers then see their clock 11
to 38 ps later, the most at ``clkbuf_leaf_0_core_clk`` in the west, whose
wire shares the route to the cells of buf0 and buf1. All 2,136 registers
below it, the padded series included, move by 52 ps. The series to
``dec_ptr`` already fed the latest registers of the built tree (319.4 to
326.9 ps), so it became the latest branch of the die.

=========================  ================  =================  ========
Release build              Registers, SS     Registers, FF      Mean, SS
=========================  ================  =================  ========
straight after the build   301.5 to 326.9    170.1 to 199.2     312.5
end of the tree stage      321.0 to 379.7    179.0 to 239.2     342.9
final, routed              311.1 to 359.1    176.0 to 224.0     331.5
=========================  ================  =================  ========

The first row comes from a rerun of the release tree stage that stopped
after the build. The rerun reproduced the release tree cell for cell (450
buffers, the same arrivals at the end of the stage).

Trials
------

Each trial is the top's tree stage on the release placement with the
release settings and one change, in ``build/clockstudy/trials``. Figures
are at the end of the stage, before routing. The padding column counts the
buffers that drive a single buffer, with their series in parentheses.

==================================  ==============  ======  ======  =======  =====  ========  =====  ======
Trial                               Registers, SS   Spread  Spread  Padding  Tree   Clock     Hold   Setup
                                                    SS      FF               cells  power SS  cells  WNS SS
==================================  ==============  ======  ======  =======  =====  ========  =====  ======
``base``, the release               321.0 to 379.7  58.7    60.3    26 (20)  450    2.90 mW   2,042  +36.9
``sram_rows_trunk``                 310.0 to 335.2  25.2    28.8    26 (20)  450    2.91 mW   1,936  +44.1
``gates_x3l``                       324.9 to 364.4  39.4    41.5    14 (10)  401    2.85 mW   1,802  +38.3
``proposal``                        301.0 to 319.5  18.5    20.4    14 (10)  401    2.88 mW   1,727  +33.1
``latency8``                        359.6 to 399.6  40.0    32.9    11 (9)   479    2.97 mW   1,248  +45.1
``latency8_gates_sram_rows_trunk``  322.4 to 338.9  16.5    17.1    17 (13)  408    2.92 mW   2,082  +34.5
==================================  ==============  ======  ======  =======  =====  ========  =====  ======

* ``sram_rows_trunk``, SRAM roots: one BUFx24 for each row of SRAMs on
  the root net, beside the first trunk buffer, and the SRAM clock cells fed
  from these nets or else from the root net. The trunk keeps the loads
  that it was balanced with, and the root net gains two short stubs (+8 ps
  on every register). The SRAMs lead their registers by 53.1 to 71.6 ps at FF, against 46.0 to
  56.6 ps in the release.
* ``gates_x3l``, stronger gates: every ICGx1_ASAP7_75t_R of the RTL becomes
  ICGx3_ASAP7_75t_L before the build. Straight after the build the
  registers lie at 291.5 to 309.4 ps, 15 ps earlier and 7.6 ps closer
  together than in the release, and the partition's gate drives its pin
  directly.
* ``proposal``: the tree stage script with both changes, run as the flow
  runs it. SRAM advance 50.9 to 63.6 ps at FF.
* ``latency8``: the release Liberty views of the partition with the clock
  pin latencies of the eight-path partition (194.9 ps instead of 134.1 ps
  at SS, 118.3 instead of 83.6 ps at FF), on the release placement, with
  the release settings. The partition becomes the slowest branch and every
  register moves by 53 ps straight after the build. In ``latency8_gates_sram_rows_trunk``, the same views with both
  changes, the gate drives the pin at 143.8 ps instead of 169.7 ps and the
  move is 22 ps.

Other settings left the tree no better:

* A skew bound of 55 ps instead of 30 ps, and the platform's clock wire
  figure in place of M5 during the build, gave the release tree unchanged.
  The builder's own skew is 18 to 25 ps, so the bound does not act.
* BUFx16f and BUFx24 in the buffer list with a BUFx24 root: 346.3 to
  373.6 ps, 592 tree buffers and 3.57 mW.
* A slew aim of 55 ps at the registers: 358.1 to 395.3 ps, 473 tree
  buffers.
* ``-no_insertion_delay``: registers at 135.8 to 485.6 ps straight after
  the build, and the stage stopped because no net led buf0's registers by
  45 ps.
* SRAM clock cells tried beside the trunk driver first: none met the
  advance there (buf0 at 260.4 ps for registers at 171.4 ps), so the stage
  ended as the release did.
* Sink clusters of at most 24 sinks, with both changes: 303.6 to 323.7 ps,
  576 tree buffers and 3.12 mW.
* Sink clusters at most 25 um across, with both changes: 308.0 to
  322.7 ps, a spread of 14.7 ps for 7 ps more insertion, 444 tree buffers.
* One SRAM root for all six: two gated SRAMs fell back to the root net,
  whose long new wires moved every register by 34 ps. Roots at the middle
  of each row moved them by 43 ps for the same reason.

Setup WNS at the end of the stage ranged from +17.7 to +49.8 ps over the
trials, set by the repair of data paths rather than by the tree. The
+17.7 ps came from a trial script that differed from ``proposal`` only in
when the swapped gates were legalized, on ``u_buf.record[0][32]`` to
``u_map.lookup_kind[0]``, whose clocks were 2.7 ps apart.

Eight paths
-----------

The eight-path die is about 30% wider with ten SRAMs, and its partition's
own tree is 61 ps deeper. Three things grow the top's insertion with it:
the partition's latency, which every register is padded up to, the trunk
wire, and the SRAM clock cells, which would hang on a longer trunk at up to
420 um. We propose to build the eight-path top's tree as follows:

* ``clock_tree_synthesis`` as now: BUFx12 root, BUFx4, BUFx8 and BUFx12
  (LVT) in the list, the skew bound of 30 ps, ``-apply_ndr none`` and no
  copies of gates. No larger buffers, no slew target and the default sink
  clusters.
* The partition's pin keeps its Liberty latency in the balance. Leaving it
  out unbalances the boundary paths by the partition's whole tree.
* The RTL's gates become ICGx3_ASAP7_75t_L before the build.
* One BUFx24 root for each SRAM row beside the first trunk buffer, and the
  SRAM clock cells on these nets, never on the trunk.
* No hand-built trunk or H-tree. The builder centres its own trunk buffer,
  the root and the first trunk net cost 84 to 95 ps at SS to the second
  level, and the depth of the tree is set by the gates and the partition.

The top's insertion cannot fall below the partition pin's arrival plus the
partition's own latency, about 144 + 195 ps at SS in the trial. Less than
that needs a shallower tree inside the partition.

On the eight-path die
---------------------

The proposal was then tried on the derivative's own placement (320 by
201 um, ten SRAMs, the eight-path partition's views), each trial to global
routing. The first tree stage there, with release 1.0's settings and the
clock pin where the pin placer put it (x = 260 um on the south edge),
stopped: no tree net led buf0's registers by the 50 ps that the derivative
aims at, the best being 46.3 ps. With the clock pin at the middle of the
south edge every SRAM reached 50 ps, and that is the baseline below.
Figures are nominal at SS at the end of the tree stage, measured as above;
the trials ran on 4 threads and the baseline on 7, so their placements
differ slightly and the setup column is only a rough guide.

=============================  ==============  ======  =====  =============  ======  ======
Derivative, tree stage         Registers, SS   Spread  Mean   SRAM advance   Setup   Hold
                                                              FF (ps)        at grt  at grt
=============================  ==============  ======  =====  =============  ======  ======
centred clock pin (baseline)   337.9 to 378.4  40.5    357.5  50.4 to 61.9   +29.6   +6.9
and ICGx3_L gates              340.7 to 371.9  31.2    353.6  50.6 to 60.9   +23.1   +5.3
and gates and SRAM roots       387.1 to 399.5  12.4    392.5  56.8 to 100.5  +24.9   +8.0
=============================  ==============  ======  =====  =============  ======  ======

On the wider die the two SRAM roots drive wires of up to 200 um from the
trunk buffer at the middle of the south edge, and every register moved
about 35 ps later, so the roots were left out. The SRAMs' advance also
came out coarse (up to 100 ps), since only three nets were left to feed
them, and the advance costs setup on the paths into the SRAMs. The
stronger gates were kept: 6.5 ps less insertion and 9 ps less spread.

Against release 1.0's tree stage (321.0 to 379.7 ps, spread 58.7 ps) the
derivative's tree is no later and its spread smaller, on a die 30% wider
with a partition whose own tree is 61 ps deeper. The final figures of the
routed derivative are in the integration notes.

The baseline went on through routing and the ECO to the final report:
setup +39.4 ps, hold +8.8 ps, no DRC violation, and SRAM advance at FF of
50.6 to 74.0 ps on extracted wires, so the ECO's SRAM repair had nothing to
do. That layout was then rebuilt from the tree stage with the stronger
gates.

Not checked
-----------

* Every trial stops at the end of the tree stage. Routing, the ECO,
  extraction, final timing and sign-off were not run, so the routed skew
  and the SRAM advance after routing are not known for any change.
* The gate swap was not run through the equivalence check, the sign-off
  rtl check or the own checks. Its enable timing was seen only by the
  stage's repair.
* The trials on the release placement change only the partition's clock
  latency in the release views. The derivative's own trials are in the
  section above.
* Clock power is the timer's estimate at SS with its default activity.
* Sink clustering was tried at one size and one diameter only, and the
  spacing of tree buffers not at all. Both may matter more on the wider
  die.
