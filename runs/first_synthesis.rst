First synthesis
===============

The whole design, the path-state file included, was synthesized at SS with
the mission clock and every unit kept as a module, so that cells could be
counted by unit. LIST_SIZE was 8.

=========================================  =======  ===========
Unit                                       Cells    Area (um2)
=========================================  =======  ===========
u_in                                       2,130    343
u_comb                                     3,656    502
u_buf (buf0 and buf1 aside)                1,120    155
u_rm (with its transform and maximum)      5,184    762
u_polar, own logic                         18,454   1,906
u_polar.u_pctl (with the map)              8,224    988
u_polar.g_path[0..7] (with SRAM wrappers)  31,705   4,795
u_polar.u_prune                            5,369    722
u_polar.u_corr                             10,816   1,359
u_polar.u_polar_chan                       912      185
u_polar.u_psf                              18,764   2,782
u_dec                                      891      134
u_out                                      2,196    290
u_apb                                      3,270    471
top level                                  1,401    103
total                                      114,137  15,508
=========================================  =======  ===========

The top level without the partition came to about 95,000 cells against the
plan's 35,000 and the limit of 70,000, and the partition to 18,764 against
its 18,000. The ten SRAMs add 15,177 um2 by their Liberty area.

The clock was missed by 2.2 ns by the synthesis estimate, on a path from
``u_buf/dec_ptr`` through the correlator's sum into
``u_polar/u_corr/corr[19]``, 116 cells deep. It arrived at 3,675 ps
against 1,211 ps required (slack -2,463 ps). The estimate's own lines are in
the tools folder.

Because one path missed by far, synthesis relaxed the whole clock, so the
count above is larger than a netlist built for 800 MHz would be. The
correlator was pipelined in the RTL after this run. The same RTL synthesized
with the partition as a black box gave 93,789 top cells.

LIST_SIZE was then set to 4, which leaves four path SRAMs, and the
correlator was pipelined. The same count on that RTL:

=========================================  =======  ===========
Unit                                       Cells    Area (um2)
=========================================  =======  ===========
u_in                                       2,373    382
u_comb                                     4,861    660
u_buf (buf0 and buf1 aside)                1,124    153
u_rm (with its transform and maximum)      5,169    763
u_polar, own logic                         6,033    684
u_polar.u_pctl (with the map)              7,514    939
u_polar.g_path[0..3] (with SRAM wrappers)  9,412    1,560
u_polar.u_prune                            2,169    286
u_polar.u_corr                             4,990    723
u_polar.u_polar_chan                       452      131
u_polar.u_psf                              8,814    1,321
u_dec                                      950      143
u_out                                      1,971    293
u_apb                                      3,267    472
top level                                  1,130    79
total                                      60,293   8,602
=========================================  =======  ===========

This build met the clock by 6 ps by the synthesis estimate. Module counts
are those of one build of each module, so the few cells of repeated
synchronizers and clock gates are missing from the rows and the rows add up
to 64 cells less than the total.

These runs were made on files that were not yet committed. Their sources
landed in commit 688bb49, which the runs table gives as ``uncommitted:688bb49``.
