Top power grid
==============

The first whole sign-off of the top missed the static drop limit of 2.5%
at the SRAMs, and its DRC found the SRAM grids' via stacks too wide. Both
came from one grid: M9 straps reached the rails by M2 to M9 stacks, and
the SRAMs' M6 straps by M6 to M9 stacks. The stacks' M7 pads took the
0.8 um width of the M9 strap (rule M7.W.2, at most 0.64 um), and the M9
straps that no bump covers, such as those over the west SRAMs, were fed
only over the M1 and M2 rails.

The grid now follows the partition's: M7 columns of 0.416 um stacked to
the rails, an M8 mesh of 1.6 um across them, and M9 straps widened to
1.6 um about the same centres, so that the bump points that sign-off takes
still lie on them. The SRAM grids end on M6 and meet the M7 columns. An M8
mesh had failed before because its V8 arrays fell on those of the M2 to M9
stacks, which no longer exist. M8 is no signal layer at the top, and the
columns take about 8% of M7.

::

    signoff run signoff/ucid.toml --only ir
        drop/VDD: 0.73771 % (at most 2.5), 5.16 mV at u_polar.g_path[3].u_path.u_sram.u_macro
        drop/VSS: 0.92943 % (at most 2.5), 6.51 mV at u_buf.u_buf0.u_macro
    signoff run signoff/ucid.toml --only drc
        pass deck: ran 258 rules
        note: the deck ran on 80 of the die's 400 windows; --seed draws others

======================  ======================  ===================
Figure                  M9 straps, stacks       M7, M8 and M9 mesh
======================  ======================  ===================
drop VDD                18.0 mV (2.57%)         5.2 mV (0.74%)
drop VSS                20.8 mV (2.98%)         6.5 mV (0.93%)
DRC rules with markers  M7.W.2, V6.S, M5.W.3    none
routed SS setup slack   +43.5 ps                +35.8 ps (flow)
routed FF hold slack    +8.4 ps                 +8.9 ps (flow)
======================  ======================  ===================

The old column is the first whole sign-off on commit 4c1e213; the new one
is `--only ir` and `--only drc` on the layout of commit a41699d's RTL with
this grid, and the flow's own final timing. The DRC ran on a sample of the
die's windows, as every sign-off DRC run does. The drop counts the SRAM
power twice (Design review, R10), so it is an upper bound.
