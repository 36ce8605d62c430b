Top clock tree and routing
==========================

The top was built on the routed partition's views through its own clock
tree, repair, routing, a routed repair round and the GDS merge, in which the
partition's own layout stands in for its abstract.

Clock tree
----------

The core_clk tree is built with LVT buffers and a skew bound of 30 ps. The
tree builder keeps every clock gate (ICG) where placement put it and makes
no copies, so each gate drives a subtree of its own: core_clk reaches the
gates 195 ps before its last register, and an idle unit stops its whole
branch. The tree has nine levels, with 73 to 91 ps of insertion for apb_clk
and 131 to 432 ps for core_clk at SS, where the SRAMs are the early end
(below) and the path units' hold registers, behind two gates, the late end.

SRAM clocks
-----------

With the SRAMs on the tree as sinks, the builder would give them a macro
tree of their own. Their clock pins now leave the nets for the build. Each
SRAM then gets a clock cell beside its clock pin, fed from the ungated tree
net that leads every register driving the SRAM's inputs by 45 ps at FF (the
SRAM's late arrival against the registers' early one):

* buf0 and buf1, on the ungated clock, get a BUFx16f.
* A path SRAM is clocked behind its unit's gate. It gets a copy of that gate
  (ICGx5, same enable and test enable) fed from the ungated tree, because
  the unit's own gate, even moved beside the SRAM, left only 16 ps of
  advance below it. The tree builder moved the gate back to its loads.

Two tries failed on the way. Hanging the SRAMs straight on a tree net with
the latest fitting arrival ignored the wire to the pin (192 ps from
``clkbuf_leaf_12_core_clk`` to buf1's clock pin), and hold repair then added
2,641 buffers. A clock cell beside the pin, fed from a net up to 150 um
away, gave buf0 only 39 ps, so the reach is now 300 um.

==========================================  ==========  ======  ========
SRAM                                        Registers   SRAM    Advance
==========================================  ==========  ======  ========
u_buf.u_buf0.u_macro                        205.2 ps    156.9   48.3 ps
u_buf.u_buf1.u_macro                        205.2 ps    147.8   57.4 ps
u_polar.g_path[0].u_path.u_sram.u_macro     215.1 ps    158.3   56.8 ps
u_polar.g_path[1].u_path.u_sram.u_macro     210.5 ps    156.7   53.8 ps
u_polar.g_path[2].u_path.u_sram.u_macro     208.2 ps    145.2   63.0 ps
u_polar.g_path[3].u_path.u_sram.u_macro     210.7 ps    162.1   48.5 ps
==========================================  ==========  ======  ========

Arrivals are at FF on the routed top's own extraction, with the partition
at 63%.

Routing
-------

The partition's abstract blocks M2 to M8 over its die, so the 12.5 um bands
above and below it carry every east-west route of the middle. Global routing
with an adjustment of 20% on M2 to M5 and 5% on M6 and M7 ends with 195
gcell edges over the adjusted capacity, by one track each and all with free
tracks, most of them over the south-east SRAM and below the partition.
Detailed routing ends with no marker.

An M8 mesh across the M9 straps was tried, to spread the bump current. In
the core grid pdngen stopped on channels it could not repair (PDN-0179). As
a grid of its own joined to M9, its V8 arrays fell on those of the M2 to M9
stacks and detailed routing ended with 7,219 cut shorts on V8. The grid is
M9 straps alone for now. It has since gained M7 columns and the M8 mesh
(runs record "Top power grid").

Repair
------

The ECO stage on the routed top repairs the test control nets with their
case analysis lifted (12 buffers on 11 nets), puts a delay cell ahead of
each reset synchronizer's first stage (runs record "First sign-off of both
levels"), and runs one routed repair round. That round found hold at
-0.1 ps on the extracted wires and added 514 buffers to reach its 3 ps
margin. Hold
buffers come to 2,319 after the tree, 2,384 at global routing and 514 in the
ECO, about 5,200 in all, mostly because a 5 ps margin pads every endpoint
below it.

==========================  ============  ============  ============
Figure                      Tree          Global route  Routed, ECO
==========================  ============  ============  ============
setup WNS at SS             +36.7 ps      +30.2 ps      +31.5 ps
hold WNS at FF              +7.7 ps       +5.1 ps       +8.5 ps
cell area                   20,157 um2    20,312 um2    20,341 um2
utilization                 54%           54%           54%
==========================  ============  ============  ============

The table holds the top built on the partition at 65%. On the partition
at 63% (runs record "Partition to GDS") the rebuilt top gives +22.0 ps of
setup at SS, +6.2 ps of hold at FF, 3,698 hold buffers in all, 266 gcell
edges over the adjusted capacity and no routing marker, and the SRAM
advances above. The sign-off runs were made on the top at 65%.

The figures rest on the partition's views and on the SRAM's typical-only
view, so they are estimates.

These runs were made on files that were not yet committed. Their sources
landed in commit 4c1e213, which the runs table gives as ``uncommitted:4c1e213``.
