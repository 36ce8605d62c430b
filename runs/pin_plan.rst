Derivative pin plan
===================

Before this run every port of the derivative was held only to its edge, so
the pin placer spread the descriptor pins over four groups of the west edge,
two of them beside buf0 and buf1, and the APB pins over three groups of the
east edge. The plan of the specification, section "Pin plan", now fixes
each interface in one range at a pitch of 0.192 um (commit 498fd8f). The
ranges were taken from ``scripts/port_registers.py`` on the final layout of
commit 1df5a8d:

.. code-block:: text

   interface  edge   ports flops along p10    p50    p90 depth p50
   s_desc     west      66    35      73.2   77.2   79.9      72.4
   s_llr      west     139   107      79.7   94.0  105.8       2.7
   m_res      east      67    66      69.7   72.6   79.4      18.8
   apb        east      81   155      54.5   63.5   67.2      28.6

The derivative was laid out again from the floorplan with ``make
VARIANT=ucid8 psf-views psf-gds gds`` (7 threads). The partition's floorplan
came out byte-identical, so its later stages, views and GDS were kept. At
the top the same registers now sit behind the fixed pins:

.. code-block:: text

   s_desc     west      66    35      68.8   72.4   75.6      74.6
   s_llr      west     139   139      81.0   94.2  105.8       2.9
   m_res      east      67    67      71.5   75.6   79.7      21.8
   apb        east      81   163      49.7   58.0   64.5      28.9

``make check-floorplan-ucid8`` passed every rule on the placed top,
among them::

   PASS  pins in the plan's 8 ranges and order, 393 ports at 0.192 um (0 misplaced)
   PASS  no pin beside a macro at its edge (0)
   PASS  core_clk 0.003 um from the middle of the south edge

and ``make check-floorplan-test-ucid8`` saw it fail on the pin moved out of
its range::

   FAIL  pins in the plan's 8 ranges and order, 393 ports at 0.192 um (1 misplaced: {s_llr_tdata[5] at 111.948 um, planned 81.960})

The same check on the placed top of 1df5a8d fails with 390 pins misplaced,
29 beside buf0 or buf1 and the clock 3.07 um west of the middle.

Timing before and after
-----------------------

The flow's own figures (its stage summaries, setup at SS with the flow's
margins, hold at FF) and sign-off's ``--only slack,electrical`` on the
final top (``build/signoff/ucid8_pins_slack``, 5 minutes):

=============================================  ====================  ====================
Figure                                         1df5a8d, free pins    498fd8f, pin plan
=============================================  ====================  ====================
placement, worst setup before repair           -124.1 ps, 37 ends    -210.9 ps, 1,631 ends
placement, setup after repair                  +24.2 ps              +22.9 ps
placement, hold (ideal clock)                  +32.6 ps              +31.9 ps
clock tree, setup and hold                     +32.4, +5.8 ps        +19.8, +5.3 ps
global route, setup and hold                   +23.1, +5.3 ps        +26.4, +7.6 ps
global route overflow before repair            36 tracks             46 tracks
detailed route violations                      0                     0
final, setup and hold                          +22.3, +9.2 ps        +17.5, +9.6 ps
sign-off setup at SS, hold at FF               +32.4, +9.0 ps        +34.6, +9.4 ps
logic cells in the final top                   82,484                83,408
timing repair buffers and inverters            13,581                14,607
SRAM clock advance at FF (ECO report)          43.1 to 64.8 ps       49.2 to 101.4 ps
=============================================  ====================  ====================

The worst path before repair at placement moved from the correlator to
``u_polar.u_prune.leaf_q``, and repair closed it with 1,026 more buffers
and inverters. Global placement spreads the prune differently once the
ports no longer pull their registers, and the pins themselves add no path:
every port keeps its boundary buffer and the port registers lie within a
few microns of where they did. The tree gave buf0 101.4 ps of advance, against 54.8 ps or less on
the other SRAMs, and setup into it still meets at sign-off.

Release 1.0
-----------

Release 1.0 builds from ``flow/common/pins.tcl``, which gained the branch
for a plan, and from ``flow/flow.mk``. Its flows were run again at 498fd8f
in a fresh clone (``make psf-views psf-gds gds``, 7 threads). Its final
DEFs and netlists of both levels are byte-identical to those of the clone
of c280dd8 that release 1.0 was last signed off on, and KLayout's layout
comparison finds both GDS files equal (they differ only in the time stamp
of the library header).

The whole sign-off of this layout is the release run of release 1.1
(runs record "Release 1.1"), which also gives the clock tree's part in
these figures.
