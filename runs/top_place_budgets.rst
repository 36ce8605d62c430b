Partition budgets
=================

On the pipelined RTL the top missed by 22.7 ps on a path that leaves the
partition, runs through a path unit's processors and enters the partition
again in the same cycle:

::

    u_polar.u_psf/unit_window[281] (ucid_psf)        688.0
    ... FAx1 carry chain of the processor ...
    u_polar.u_psf/unit_result[159] (ucid_psf)       1142.2
    library setup time                              -100.5
    slack (VIOLATED)                                 -22.7

The partition's budgets (650 ps outside on outputs, 500 ps on inputs) each
left the processor to the other side, so together they promised the
partition more than the cycle holds. We gave the window outputs 700 ps
outside and the result inputs 1,000 ps, which asks the partition to
register its results close to the pins.

At 1,000 ps on every input the partition then missed by 96 ps on its control
inputs, which pass a few gates before their registers:

::

    core_clk -96.2 self_stage[2] select_q[13]$_DFF_P_

The control inputs keep 500 ps, and only unit_result takes 1,000 ps. The
same run showed that repair had swapped scan flops to SLVT
(SDFHx2_ASAP7_75t_SL). Repair now leaves every SLVT flop out, because none
may drive an SRAM pin.

=====================  ==========  ============  ===========
Figure                 650 / 500   700 / 1,000   700 / split
=====================  ==========  ============  ===========
partition WNS at SS    +61.5 ps    -96.2 ps      +64.3 ps
partition TNS          0           -62.0 ns      0
top WNS at SS          -22.7 ps    +35.8 ps      +38.1 ps
top TNS                -38.8 ps    0             0
top hold (ideal)       +11.0 ps    +11.2 ps      +12.1 ps
=====================  ==========  ============  ===========

Slack is from placement parasitics with ideal clocks at SS. The clock tree,
routing, the FF corner and hold were not run. The top's figures rest on the
partition's placed views and on the SRAM's typical-only view, so they are
estimates.

These runs were made on files that were not yet committed. Their sources
landed in commit 688bb49, which the runs table gives as ``uncommitted:688bb49``.
