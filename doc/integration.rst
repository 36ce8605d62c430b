Integration notes
=================

Findhorn-UCID is delivered as a hard macro for the baseband SoC, which
places four of them, one per uplink cluster. These notes list what the SoC
needs beyond the interface note.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into
``build/handoff/`` and fails, naming the file, when any of them is missing
or empty. None of them is committed, except the partition's own abstract
and timing views under ``views/``, which the top level needs.

==================  ===================================  ============  ==========================
File                Contents                             Corner, mode  Made by
==================  ===================================  ============  ==========================
ucid_top.gds        layout, with the partition and the   --            GDS merge of the top's
                    SRAM macros                                        final DEF
ucid_top.lef        abstract, signal pins on M4 to M6,   --            the router, from the
                    power on M9                                        top's database after ECO
ucid_top_ss.lib     timing model                         SS (0.63 V,   OpenROAD, final DEF and
                                                         100 C), func  SPEF of the top
ucid_top_ff.lib     timing model, for hold               FF (0.77 V,   OpenROAD, final DEF and
                                                         0 C), func    SPEF of the top
ucid_top.v          final netlist of ``ucid_top``, the   --            the top's final stage
                    partition as an instance of
                    ``ucid_psf``
ucid_psf.v          final netlist of ``ucid_psf``        --            the partition's final
                                                                       stage
ucid_top.spef       parasitics of the top's final        all corners   the top's final stage
                    layout, the partition's inside left
                    out
ucid_psf.spef       parasitics of the partition's final  all corners   the partition's final
                    layout                                             stage
ucid_top_func.sdc   functional constraints, plain SDC    func          OpenROAD, from the
                                                                       project's SDC
ucid_top_shift.sdc  scan shift constraints, plain SDC    shift         OpenROAD, from the
                                                                       project's SDC
==================  ===================================  ============  ==========================

The Liberty views are written each in a session of its own from a
constraint file without driving cells, so that the clock-to-output of a
port is not counted twice at the SoC. ASAP7 has one set of extraction
rules, so each SPEF file serves every corner.

The partition's netlist and parasitics are separate files rather than a
second module in the top's netlist, because a SPEF file describes one
design and each netlist should stay paired with its own. A flat analysis
reads both netlists, links ``ucid_top``, reads ``ucid_top.spef`` and then
``ucid_psf.spef`` with ``-path u_polar.u_psf``, the partition's instance.
Both netlists include the taps, fillers and decaps. A SoC that times the
block through its Liberty views needs none of the four.

Clocks and resets
-----------------

* ``core_clk`` is 800 MHz and ``apb_clk`` 100 MHz. They may come from
  unrelated sources. No clock is generated inside the block.
* Each reset must be held low for at least 16 cycles of its clock with that
  clock running. Either may be asserted at any time, alone or with the
  other. The block synchronizes both edges of each reset, so a reset pin
  needs no synchronizer at the SoC.
* After a core reset the first result packet is a single ABORT beat. A
  result receiver that was not reset uses it to close any packet that the
  reset cut short.

Clock insertion
---------------

The figures below come from ``make clock-figures`` on the final database
(the top's final DEF and SPEF, the func constraints, propagated clocks),
one corner a session. They are nominal, like the hand-off Liberty views:
the derates of the constraints are off and the ports have no driving cell.
Each pin's insertion delay is taken midway between its early and its late
arrival, which differ by a few percent even without derates, because the
cell libraries give every input pin a range of capacitance.

A port register takes its D from a data input, or drives a data output,
through at most one logic cell. The port's buffer and the buffers, hold
cells and inverters added by repair are not counted. The APB address,
enable and write inputs, ``apb_pwdata[14]``, ``s_desc_tvalid`` and
``s_llr_tvalid`` reach their registers only through decoding or handshake
logic, so they have none. Every other data port that is read or driven has one.

=========  =======================  =====  ===============  ===============
Clock      Pins                     Count  SS (ps)          FF (ps)
=========  =======================  =====  ===============  ===============
core_clk   registers                9,468  311.0 to 359.0   176.0 to 224.0
core_clk   port registers             257  313.3 to 359.0   178.4 to 224.0
core_clk   SRAM clock pins              6  166.2 to 181.7   100.0 to 123.7
core_clk   partition's clock pin        1  207.4            116.4
core_clk   mean of the registers           331.4            194.5
apb_clk    registers                  466  73.8 to 76.3     44.4 to 46.9
apb_clk    port registers             107  74.3 to 76.1     44.5 to 46.3
apb_clk    mean of the registers           75.5             45.6
=========  =======================  =====  ===============  ===============

The figures are those of the release run (runs record "Release 1.0"). The
timer gives arrivals to about 1 ps, which is the figures' resolution.

* The skew across the port registers is 45.7 ps at both corners on
  ``core_clk``, and 1.8 ps on ``apb_clk``. The port budgets are counted
  from the mean arrival, so a port register can be up to 18 ps early or
  28 ps late against it at SS.
* The SRAMs are clocked early on purpose. Each leads the registers that
  drive its inputs by at least 40 ps at FF (design review R9), except buf0
  of release 1.0, by 39.1 ps.
* A register inside the partition adds the partition's own tree, which its
  Liberty view gives as 119 to 134 ps at SS.

The hand-off Liberty views already contain the insertion delay, so the SoC
must not add it again:

* Each clock pin carries ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs equal to the earliest and the latest arrival
  (``core_clk`` 164.2 and 365.6 ps at SS, 98.6 and 227.5 ps at FF,
  ``apb_clk`` 71.0 and 79.4 ps at SS, 43.1 and 48.4 ps at FF).
* A clock-to-output arc runs from the clock port. In the SS session
  ``m_res_tdata[0]`` rises 522.0 ps after the edge, of which 321.6 ps is
  the insertion to its register and 92.4 ps the register's clock-to-output,
  and the SS view gives 507.9 to 523.1 ps over 1.4 to 5.8 fF.
* A setup or hold arc of an input is taken against the capturing
  register's insertion in the same way.

Ports and timing
----------------

Soft bits and descriptors enter on the west edge, results and APB on the
east, clock, reset and test pins on the south. Input budgets are 560 ps on
the streams and 5 ns on APB, output budgets 500 ps and 5 ns, counted from
the mean clock arrival at the block's port registers. Every port has a
buffer at the boundary. Timing through the SRAM macros rests on their
typical-only Liberty view and is an estimate.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional mode. Scan shift runs at
100 MHz on both clocks with ``test_mode`` = 1 and ``scan_en`` = 1. There are
17 chains: ``scan_in[15:0]`` and ``scan_out[15:0]`` in ``core_clk`` (chains
12 to 15 pass through the partition) and ``scan_in[16]``, ``scan_out[16]``
in ``apb_clk``.

Eight-path derivative
---------------------

The derivative ``ucid8_top`` has release 1.0's ports, clocks, budgets and
pin edges, and its own cell names, so that a SoC library can hold both.
``make handoff-ucid8`` builds the same set of views from a clean checkout
into ``build/ucid8_handoff/``: ``ucid8_top.gds``, ``ucid8_top.lef``,
``ucid8_top_ss.lib``, ``ucid8_top_ff.lib``, ``ucid8_top.v``,
``ucid8_psf.v``, ``ucid8_top.spef``, ``ucid8_psf.spef``,
``ucid8_top_func.sdc`` and ``ucid8_top_shift.sdc``, made as in the table
above. The die is 320.3 by 201.4 um. A flat analysis reads ``ucid8_psf.spef``
with ``-path u_polar.u_psf``, as for release 1.0.

Unlike release 1.0's, the derivative's pins are fixed by a plan
(specification, section "Pin plan") and do not move between netlists. Each
interface takes one range of its edge at a pitch of 0.192 um, its bits in
ascending index order from the range's first pin, in the order listed.
Positions are pin centres in um from the die's south-west corner, along the
edge (y on the west and east edges, x on the south edge).

==========  =====  =====  =============================================  ==============
Interface   Edge   Layer  Ports in order                                 Pins (um)
==========  =====  =====  =============================================  ==============
s_desc      west   M4     s_desc_tdata[0..63], tvalid, tready             66.492-78.972
s_llr       west   M4     s_llr_tdata[0..127], tuser[0..7], tvalid,       80.988-107.484
                          tlast, tready
apb         east   M4     apb_clk, apb_rst_n, psel, penable, pwrite,      50.988-66.732
                          paddr[0..11], pwdata[0..31], prdata[0..31],
                          pready, pslverr
m_res       east   M4     m_res_tdata[0..63], tvalid, tlast, tready       68.988-81.660
scan        south  M5     scan_in[0..16], scan_out[0..16], scan_en        152.460-158.988
clock       south  M5     core_clk                                        160.140
reset       south  M5     core_rst_n                                      161.292
test        south  M5     test_mode                                       161.676
==========  =====  =====  =============================================  ==============

The west pins sit between the halos of the corner SRAMs buf0 and buf1, and
the south pins in the gap between path5 and path6, so no pin faces a
macro. ``core_clk`` is at the middle of the south edge.

Clock insertion of the derivative, from ``make clock-figures-ucid8`` on its
final database in the release run of release 1.1, measured as above:

=========  =======================  ======  ===============  ===============
Clock      Pins                     Count   SS (ps)          FF (ps)
=========  =======================  ======  ===============  ===============
core_clk   registers                12,660  373.4 to 431.5   229.5 to 268.1
core_clk   port registers              259  373.5 to 430.6   229.5 to 268.1
core_clk   SRAM clock pins              10  158.4 to 274.5   118.2 to 171.8
core_clk   partition's clock pin         1  194.9            126.7
core_clk   mean of the registers            400.1            247.4
apb_clk    registers                   466  90.6 to 93.5     54.5 to 56.9
apb_clk    port registers              156  90.6 to 93.3     54.5 to 56.7
apb_clk    mean of the registers            92.1             55.6
=========  =======================  ======  ===============  ===============

* The skew across the port registers is 57.1 ps at SS and 38.6 ps at FF
  on ``core_clk``, against 45.7 and 45.6 ps in release 1.0.
* The mean register is 68.7 ps later than in release 1.0 at SS. The tree
  hangs buf0's SRAM clock cell on its root net, whose branch to the
  north-west corner slows the first level, and the partition's own tree is
  deeper at eight paths (its Liberty view gives up to 195 ps at SS). The
  top's registers are balanced against the partition's.
* Each SRAM leads the registers that drive it by at least 40 ps at FF
  (design review D1). The final stage's report gives 49.2 to 101.4 ps,
  the most at buf0.

Release 1.2
-----------

Release 1.2 is the derivative ``ucid8_top`` with a per-format DTX disable.
Bit 16 of each THRESHn register becomes DTX_OFF (RW, reset 0). While it is
1, no job of that format is declared DTX, and its status is CRC_FAIL or OK
as the CRC gives (interface note, section "Registers"). Software that
writes 0 to bit 16, the value it reads back in release 1.1, sees no change.
Release 1.0 is unchanged, and so is release 1.1's partition ``ucid8_psf``,
which release 1.2 uses as it is. Releases 1.0 and 1.1 read the bit as 0.

=======  ==========  ==============================  ================================  ========================
Release  Top         Views made by                   Into                              THRESHn fields
=======  ==========  ==============================  ================================  ========================
1.0      ucid_top    ``make handoff``                ``build/handoff/``                [15:0] threshold
1.1      ucid8_top   ``make handoff-ucid8``          ``build/ucid8_handoff/``          [15:0] threshold
1.2      ucid8_top   ``make handoff-ucid8_dtx_off``  ``build/ucid8_dtx_off_handoff/``  [15:0] threshold,
                                                                                       [16] DTX_OFF
=======  ==========  ==============================  ================================  ========================

The views of release 1.2 carry release 1.1's file names: ``ucid8_top.gds``,
``ucid8_top.lef``, ``ucid8_top_ss.lib``, ``ucid8_top_ff.lib``,
``ucid8_top.v``, ``ucid8_psf.v``, ``ucid8_top.spef``, ``ucid8_psf.spef``,
``ucid8_top_func.sdc`` and ``ucid8_top_shift.sdc``, made as in the table
under "Hand-off views". The LEF is the same as release 1.1's. The Liberty
arcs that differ from release 1.1's are listed in the runs record "ECO
dtx_off".

Ports, pins, die, clocks and budgets are release 1.1's. ``apb_pwdata[16]``
is read for the first time, behind a port buffer like every other input.
The new flops join existing scan chains of their own clocks, so the chains
and scan ports are those listed under "Test".

Release 1.3 (revision B)
------------------------

Release 1.3 is release 1.2's function and ports in a new layout of the top,
``ucid8_top`` again, on release 1.1's partition ``ucid8_psf``. It recovers
hold cells and design-rule buffers, and takes logic cells with setup
slack to spare to slower thresholds (runs record "Revision B of the
derivative's top (release 1.3)"). For the SoC it is a swap of views:

=======  ==========  ==============================  ================================
Release  Top         Views made by                   Into
=======  ==========  ==============================  ================================
1.3      ucid8_top   ``make handoff-ucid8b``          ``build/ucid8b_handoff/``
=======  ==========  ==============================  ================================

The set of files and their names are release 1.2's (see above), and the
abstract, both Liberty views and both modes' constraints are also kept in
``views/ucid8b/``, written by ``make views-ucid8b``. What changes:

* GDS, netlists and parasitics: all new. Ports, pins (each at release
  1.2's place and layer), die, macro places and the power grid are release
  1.2's, and ``make handoff-compare-ucid8b`` finds the abstract LEF equal to
  release 1.2's, byte for byte once the generator lines are left out.
* Liberty: every table is written again from the new layout. The
  comparison with release 1.2's views is in ``views/ucid8b/lib_compare_ss.txt``
  and ``lib_compare_ff.txt`` (layout of commit f17d807, with the threshold
  recovery): at SS 1,389 arc tables and 350 pin loads differ, at FF 1,364
  and 349. The core_clk clock-to-output arcs moved by a median of -0.5 ps
  at SS and -0.2 ps at FF (-145.3 to +191.0 ps at SS over all entries, the
  extremes at the largest load of the tables, the largest on
  ``scan_out[4]``), the core_clk setup arcs by a median of -40.5 ps at SS
  (shorter requirements), and the core_clk hold arcs by a median of +45.6
  ps at SS and +16.6 ps at FF, up to +170.3 ps at SS and +104.5 at FF
  (``s_desc_tdata[51]`` and ``[52]``): revision B has 9 hold cells on top
  ports where release 1.2 had 266, and meets hold at its ports against the
  constraints' input delays, not beyond them. A SoC that gave release
  1.2's inputs more hold margin than the constraints ask must check it
  against these arcs. The threshold recovery took logic cells to slower
  thresholds only where the paths keep at least 40 ps of setup slack
  against the constraints at SS, so the data arcs stay within the
  constraints' budgets; port buffers keep theirs.
* Clock: the port registers' mean core_clk arrival stays within 5 ps of
  release 1.2's at SS and FF (the clock figures below), so the SoC's tree,
  balanced to release 1.2, still fits. The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs change as listed.
* Pin loads: within a few fF on data inputs; ``test_mode`` reads 18.6 fF at
  SS against 9.9.

Scan: the same 17 chains, scan ports and clock of each chain; the chains
are ordered anew after the clock tree, and the longest holds 1,059 flops.
