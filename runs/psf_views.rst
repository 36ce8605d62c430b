Partition views
===============

With LIST_SIZE at 4 the top missed by 20.3 ps on the loop from the
partition's window outputs through a path unit's processors back into its
result inputs. The partition's view gave 760 ps from the clock to
``unit_window[242]``, while the partition's own timing of the same layout
gave 434 ps to that port.

The timing view written by the place and route tool has two arcs a pin. Its
late clock-to-output arc at the pin's own load was 639.5 ps, against 411 ps
that the same session's timer reported for the worst rising path. The
difference stayed near 200 ps with a clock tree built in the session and
with a constraint file of only the clock and the loads, so it is no
latency, derate or driver. OpenROAD's timing model of the same placed DEF
gave 417 ps there.

::

    place and route tool:  cell_rise  values("639.5,763.98,917.89")       at 4.56, 23.04, 46.08 fF
    OpenROAD:              cell_rise  values("417.33496,423.67111,434.31577,453.63824,...")
                                                                           at 0.72, 1.44, 2.88, 5.76 fF

The partition's timing views are now written by OpenROAD from the placed
DEF, one corner a session. The abstract LEF is still written by the place
and route tool.

=====================  ==============  ===============
Figure                 Tool's views    OpenROAD views
=====================  ==============  ===============
window clock to out    760 ps          about 450 ps
top WNS at SS          -20.3 ps        +17.6 ps
top TNS                -47.9 ps        0
top hold (ideal)       +12.1 ps        +8.7 ps
partition WNS at SS    +55.3 ps        +55.3 ps
=====================  ==============  ===============

On the RTL of the next hour, with the same views, the top placed at
+62.4 ps, its worst paths in the correlator (``soft_row_q[7]`` to
``corr_step_q[9]``) and from ``u_buf.dec_ptr`` into the polar map
(+63.5 ps). That layout holds 54,231 cells beside 4,332 taps and 7 macros,
and the partition 9,112 beside 362 taps.

Before that RTL change the top's worst path was inside the correlator
(``u_polar.u_corr.x_bits_q[0]`` to ``corr_step_q[8]``, +17.6 ps), and the
partition's is its crossbar (``source_q[2]`` to ``unit_window[68]``,
+55.3 ps). Both are placement estimates with ideal clocks at SS, and rest on
the SRAM's typical-only view and on views of a partition without a clock
tree. OpenROAD's views leave out derates, so the top applies its own 5% to
the partition's arcs once.

These runs were made on files that were not yet committed. Their sources
landed in commit 688bb49, which the runs table gives as ``uncommitted:688bb49``.
