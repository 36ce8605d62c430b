Partition, first placement
==========================

The path-state file was synthesized alone at SS (23,250 cells, 3,340 um2,
the clock missed by 4 ps by synthesis's estimate) and placed at 65% starting
utilization in a core of half its width in height, 103.6 by 52.9 um with its
margin.

Each path unit has 360 pins (slice and result in, window, beta and beta5
out), so one edge carries 1,440. We put these pins on M3 and M5, which gives
about 24 places a micron, and cut the north and south edges into four slots,
units 0 to 3 north and 4 to 7 south, west to east. The channel slice is on
the west edge, and controller, prune, clock, reset and test on the east.

The first grid used M9 straps stacked to the rails, with the pins on M9.
The top could then not reach them without running its own M9 over the
partition, which the abstract's obstructions blocked. We moved the
partition's grid to M7 columns stacked to the rails and M8 straps, which are
its supply pins, so that the top's M9 straps cross them.

====================  ==========
Figure                Placed
====================  ==========
setup WNS at SS       +69 ps
setup TNS             0
hold (ideal clock)    -11.5 ps
cell area             3,757 um2
utilization           73%
scan chains           4, of 998 to 999 flops
====================  ==========

Slack is from placement parasitics with ideal clocks. Nothing was routed,
and the views written from this layout carry no clock tree.

These runs were made on files that were not yet committed. Their sources
landed in commit 688bb49, which the runs table gives as ``uncommitted:688bb49``.
