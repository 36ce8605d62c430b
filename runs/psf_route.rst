Partition to GDS
================

The partition went from its placement through the clock tree, repair,
global and detailed routing, fill and the GDS merge, and its views were then
written from the routed layout. Each stage times SS for setup and FF for
hold in one session.

Clock tree and hold
-------------------

The tree is built from core_clk with LVT buffers (BUFx12 at the root) and a
skew bound of 25 ps. It came out three levels deep with 54 buffers, 131 to
163 ps of insertion at SS (75 to 93 ps at FF) and 32 ps of skew at SS after
routing.

The first hold repair after the tree stopped at the buffer limit with 1,911
buffers and 21.7 ps still missing:

::

    [INFO RSZ-0046] Found 1629 endpoints with hold violations.
        0 |  -43.220 | -27204.219 | slice_q\[242\]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

Every input may change at the clock edge (minimum input delay 0 from the
mean arrival), so each of the 1,600 input registers needs about 30 ps of
delay at FF: 10 ps of uncertainty, 7 ps of hold time and the 5% derates on
some 80 ps of tree. The platform bars the HB delay cells along with its
other thin cells. Hold repair alone now gets them back, and 950 cells did
the work (734 once the ports had buffers of their own).

Abstract and first top route
----------------------------

The first abstract from the routed partition kept its wires as obstruction
shapes. Where a wire touched a pin at the edge, the shape lay beside the pin,
and the top's router left three spacing markers there that it could not
clear:

::

    violation type: Metal Spacing
        srcs: net:_045517_ inst:u_polar.u_psf
        bbox = (148.8720, 60.4800) - (148.8960, 60.5640) on Layer M5

The abstract now blocks each layer that the partition uses over its whole
die, and the top then routed without a marker.

First sign-off run
------------------

The first whole run (before the changes below) failed on five checks of our
own making, beside the mutants of the bench:

::

    FAIL  electrical   fail port_buffers: 616 ports meet logic with no buffer or pad between
    FAIL  ir           fail drop/VDD: 0.63357 % (at most 0.5), 4.43 mV at channel_q[66]$_DFF_P_ (1.863, 16.47)
    FAIL  drc          fail rule/M5.W.3: 1452 of 'M5 horizontal width may not be an even
                       integer multiple of its minimum width' at (24.68, 12.93) ...
    FAIL  structure    fail unread_input: map_parent[11], map_parent[2], ... test_mode and 1 more

* Placement now puts a buffer on every input and output port.
* The drop was worst along the west edge (2.5 to 4.4 mV), where the channel
  slice registers sit and the first VDD feed point is 5.2 um in. The M7
  columns now stand at 5.4 um for each net instead of 10.8 um.
* The M2 to M7 via stacks at a cut pitch of 78 nm gave five-cut M5 pads of
  336 nm, an even multiple of the 24 nm M5 width. At 80 nm the pads are
  344 nm wide, and V6 keeps its spacing.
* The port buffers took the placed partition to 80.0% of its core, which
  the floorplan check allows at most, so the partition is now sized at 63%
  instead of 65% (67.2 by 35.1 um). Both sign-off runs were made on the
  layout at 65%.
* With four paths, a parent index and the view select need two of their
  three bits, and the partition has nothing for test_mode to drive. These
  inputs are listed as unread on purpose.

Figures
-------

==========================  ============  ============  ============
Figure                      Tree          Global route  Routed
==========================  ============  ============  ============
setup WNS at SS             +8.6 ps       +27.7 ps      +22.8 ps
hold WNS at FF              +5.1 ps       +5.1 ps       +2.8 ps
cell area                   1,732 um2     1,732 um2     1,732 um2
utilization                 84%           84%           84%
hold buffers added          757           105           0
==========================  ============  ============  ============

At 63% the routed partition gives +22.2 ps of setup at SS and +5.5 ps of
hold at FF, 81% utilization after repair, 841 hold buffers and 32 gcell
edges over the adjusted capacity. Routed figures are from the flow's own
extraction. Global routing ends with
37 gcell edges over the capacity left after the 20% adjustment, all of them
with free tracks, and detailed routing ends with no marker. The views are
estimates for the top, since OpenROAD's timing model leaves out derates.

These runs were made on files that were not yet committed. Their sources
landed in commit 4c1e213, which the runs table gives as ``uncommitted:4c1e213``.
