Eight-path top, first pass
==========================

The eight-path top ``ucid8_top`` was synthesized on the routed partition's
views (68,521 cells, 13,126 registers; the synthesis estimate met the
clock by 10 ps) and placed by release 1.0's scripts with the derivative's
settings. The floorplan came out as derived in the specification: a die of
320.3 by 201.4 um with the ten SRAMs in their rows and corners and the
partition on the strap lattice. The floorplan check passed every rule, and
the placed top started at 52.6% of the core (standard cells 18.0%, SRAMs
24.5%, partition 10.1%):

::

    PASS  partition edges within 5.0 um of a strap of each net (VDD 4.69 and 1.09 um; VSS 1.09 and 4.69 um)
    PASS  17 scan chains from scan_in to scan_out
    PASS  13126 of 13126 scan flops on chains

Placement with scan flops, the RTL's clock gates, the derates and the
uncertainty in met setup by 40.2 ps at SS (3.2% of the period), and the
routed partition by 15.2 ps, so no long path needed a fix at its cause.

The first tree stage stopped:

::

    sram clock: u_buf.u_buf0.u_macro from clknet_1_1__f_core_clk by a cell at 37.3 153.6 um, 164.2 ps for registers at 210.5 ps
    Error: cts.tcl, 94 no clock net leads the registers of u_buf.u_buf0.u_macro by 50 ps

The pin placer had put ``core_clk`` at x = 260 um of the 320 um south edge.
buf0 sits at the north-west corner, about 380 um of wire from the pin, and
the best tree net gave its clock 46.3 ps ahead of its registers at FF,
against the 50 ps that the derivative aims at. Taking tree nets from
further away (a reach of 420 um instead of 300 um) found nothing better,
since a clock cell beside the trunk's driver then drives the whole long
wire (549 to 571 ps). The clock pin was moved to the middle 20 um of the
south edge. The tree stage then gave every SRAM 50.4 to 61.9 ps of advance.

=====================  =========  =========  ========  =========
Stage                  Setup      Hold       Overflow  DRC
=====================  =========  =========  ========  =========
placement              +40.2 ps   +32.1 ps   --        --
tree                   +38.1 ps   +5.7 ps    --        --
global route           +29.6 ps   +6.9 ps    44        --
ECO, extracted         +40.0 ps   +8.8 ps    --        --
final                  +39.4 ps   +8.8 ps    --        0
=====================  =========  =========  ========  =========

Detailed routing converged with no violation. The ECO's routed repair
needed one round, and its SRAM repair found all ten SRAMs at 50.6 to
74.0 ps of advance on extracted wires, so it changed nothing. The tree of
this pass was then replaced by one with stronger clock gates (runs record
"Clock tree padding", section "On the eight-path die"), and the layout
rebuilt from the tree stage.

These runs were made on files that were not yet committed. The clock pin
and the SRAM repair landed in commit af99ac8.
