Cells added after synthesis
===========================

The derivative's final netlists hold 82,484 top and 31,383 partition
standard cells against 68,510 and 24,611 synthesized, 20.4% and 27.5% more.
We counted every cell that the layout added at both levels of both blocks,
by kind and by what it serves, with ``make added-cells``. The derivative's
figures come from its sign-off build at 1df5a8d (levels ucid8 and
ucid8_psf), release 1.0's from c280dd8 (levels ucid and ucid_psf). Both
builds were read in place through ``ADDED_CELLS_FROM``, with the tables and
dumps written elsewhere through ``ADDED_CELLS_OUT``, and no stage was run
again. Counts are standard logic cells. The SRAMs, the partition's
instance and the taps, end caps, fillers and decaps are counted aside.

Method
------

The target dumps every stage database of a level (floorplan, place, tree,
global route, route and, at the top, the ECO) and diffs the instance names
of each stage against the one before. A cell is new when synthesis did not
write it, and it belongs to the first stage whose database holds it from
then on. The floorplan database holds exactly the cells of the synthesized
netlist, and the last database exactly those of the final netlist, at all
four levels.

The kind comes from the stage, the instance name and the stage log:

* ``clkbuf_*`` are the tree builder's, ``sram_clkbuf_*`` and the
  ``*_sram`` gate copies the SRAM clock step's.
* ``hold*`` are hold repair's, ``reset_delay*`` the ECO's delay cells on
  the reset synchronizers' first stages.
* ``load_slew*`` are repair_design's, ``input*`` and ``output*`` the port
  buffers, tie cells are known by their master.
* ``rebuffer*`` comes from two commands at placement. Timing-driven global
  placement keeps the buffers of its own repair_design run, and setup
  repair uses the same prefix.

The place and route tool numbers the cells it makes from one counter,
which runs on from stage to stage, so the order of the numbers gives the
order of the commands. At the derivative's top the placement stage
reads::

    place name counter: rebuffer 1-8379 (6692), input 8380-8619 (240),
    output 8620-8738 (119), load_slew 8749-8940 (192)

The ``rebuffer`` block below the first port buffer is therefore global
placement's. In the partition and in release 1.0's top a second
``rebuffer`` block follows the repair_design block, with exactly the count
that setup repair logs (272 and 427). For the tree, global route and ECO
stages, the net change of each database equals the counts in the stage
log (port, repair_design, setup, hold and clock buffers, one SRAM clock
cell for each SRAM the log names, setup repair's removals) at all four
levels. Reset delay cells and repaired tie cells have no count in the log
and are taken from the database. The placement stage cannot be closed this
way, because global placement logs the area that it adds but no count.

Totals
------

=========================  ===============  ===============  ===============  ===============
Figure                     ucid8            ucid8_psf        ucid             ucid_psf
                           (1df5a8d)        (1df5a8d)        (c280dd8)        (c280dd8)
=========================  ===============  ===============  ===============  ===============
synthesized                68,510           24,611           49,469           8,753
final                      82,484           31,383           59,321           11,836
added                      13,974 (+20.4%)  6,772 (+27.5%)   9,852 (+19.9%)   3,083 (+35.2%)
new cells                  14,275           7,016            10,051           3,119
synthesized cells gone     301              244              199              36
area added (um2)           1,011.1          533.9            717.3            233.5
cell area, floorplan       10,625.6         3,761.7          7,801.0          1,478.8
to final (um2)             to 11,680.3      to 4,297.6       to 8,556.1       to 1,717.0
physical-only cells        165,376          27,440           105,146          6,840
=========================  ===============  ===============  ===============  ===============

The floorplan's cell area already holds the scan flops, and the step to
the final area includes resizing. The added cells' area is taken at their
final masters. The physical-only cells of the final layouts are:

===========  =======  =========  =======  ========
Cells        ucid8    ucid8_psf  ucid     ucid_psf
===========  =======  =========  =======  ========
taps         2,079    404        1,453    124
end caps     4,828    400        2,880    244
fillers      64,583   19,244     45,046   4,752
decaps       93,886   7,392      55,767   1,720
===========  =======  =========  =======  ========

By kind
-------

=======================================  =======  =========  =======  ========
Kind                                     ucid8    ucid8_psf  ucid     ucid_psf
=======================================  =======  =========  =======  ========
clock tree builder                       674      126        463      75
SRAM clock cells                         10                  6
hold repair                              6,647    1,648      5,331    841
reset pin delay cells (ECO)              2                   2
setup repair buffers                     729      464        754      54
design rules, global placement           5,700    1,471      3,033    355
design rules, repair_design              144      4          96
port buffers                             359      3,303      356      1,794
tie cells                                10                  10
synthesized buffers, inverters removed   -288     -240       -186     -32
synthesized tie cells removed            -13      -4         -13      -4
total, final less synthesized            13,974   6,772      9,852    3,083
=======================================  =======  =========  =======  ========

Each column adds up to the final count less the synthesized one exactly.
Hold repair runs at three stages of the top. At the derivative's top it
added 1,881 cells at the tree, 3,934 at global route and 832 in the ECO
(release 1.0: 2,086, 2,378 and 867). The tree stage's 1,881 include 15
that setup repair inserted for hold. All clock tree cells come from the
tree stage, and global placement's buffers from placement, of which 992
were removed again at the derivative's tree stage and are in no count
above. Setup repair at the tree stage removed 1,216 buffers there (992 of
global placement's, 72 of placement's repair_design, 58 synthesized and 94
made earlier in the same stage). The synthesized cells that went are
buffers and inverters that repair rebuilt, and the tie cells on the
scan_out ports that scan stitching replaced (13 chains at the top, 4 in
the partition).

No scan cell is added. Scan swap changes the master of every flop (13,126
at the derivative's top) and stitching only drops tie cells. The cells
that repair added on scan nets are counted by what they serve below.

Resizing adds no cell and is counted apart. Of the derivative's
synthesized top cells, 13,530 end on another master than synthesis gave
them (10,913 in Vt only, 2,616 in drive). Most changed at placement
(13,261 cells, of which setup repair logs 11,461). In the partition 9,485
synthesized cells changed (8,151 in Vt only). The ECO's hold repair turned
128 buffers of the derivative's top into delay cells. The SRAM clock
repair of the ECO moved no cell of the derivative's top to SLVT.

By what they serve
------------------

Each new cell is followed down through the other new cells to the cells
and ports that it drives, and up to the first synthesized driver and from
there through buffers and inverters to the root driver of its net. The
net kind comes from the root (a clock, scan_en, test_mode or reset port,
the reset synchronizers, an SRAM output, a partition pin, a top port) or
else from what most of the driven pins are. The table counts new cells,
before the synthesized cells that went, so that its totals are the new
cells of the totals table.

=======================================  =======  =========  =======  ========
Net                                      ucid8    ucid8_psf  ucid     ucid_psf
=======================================  =======  =========  =======  ========
clock trees                              674      126        463      75
SRAM clock pins                          10                  6
scan_en                                  829      259        713      107
test_mode                                14                  4
scan chains (SI, scan_in, scan_out)      2,588    66         2,025    17
reset                                    64       2          49       1
SRAM outputs                             3,703               2,766
SRAM inputs                              269                 209
partition ports (top side)               277                 128
top ports, block ports in the partition  418      4,805      431      2,524
tie-off                                  10                  10
other logic                              5,419    1,758      3,247    395
total                                    14,275   7,016      10,051   3,119
=======================================  =======  =========  =======  ========

Of the derivative's 6,649 hold and reset delay cells at the top, 3,701
sit between the SRAMs' ``rd_out`` pins and the registers that capture
them (on 2,015 of the 2,560 bits), 2,487 on scan shift paths at SI pins
and 458 on other logic. No hold cell sits at an SRAM input, as the SRAM
clock advance intends. In the partition 1,395 of
its 1,648 hold cells are behind its input ports (939 on ``unit_slice``,
282 on ``unit_result``, 156 on ``channel_slice``), and the port buffers
give each port bit one buffer.

The unit of a cell is the one that most of its driven cells belong to. Of
the derivative's top cells, 55,346 have no hierarchical name after
synthesis, and each takes the unit of the named cells that it drives, or
failing that of those that drive it, with the macros left out. The
partition is flat, so its cells go by register group instead (``slice_q``
2,607, ``channel_q`` 1,326, ``alpha4`` 1,288, ``beta5`` 629 in the
derivative).

=====================  ======  ======  ============  =====
Unit (ucid8)           Cells   Hold    Design rules  Clock
=====================  ======  ======  ============  =====
u_polar.g_path[0]      1,174   676     432           38
u_polar.g_path[4]      1,154   598     438           55
u_in                   1,120   628     205           62
u_polar.g_path[7]      1,097   620     403           41
u_polar.g_path[6]      1,067   618     372           54
u_polar.g_path[1]      995     499     413           56
u_polar.g_path[5]      916     487     354           33
u_polar.g_path[2]      905     437     389           36
u_polar.g_path[3]      882     464     335           37
u_polar.u_corr         865     444     336           29
u_polar.u_pctl         696     193     404           44
u_polar.u_prune        686     40      550           16
u_out                  354     108     150           12
u_polar.u_chan         331     167     148           12
u_apb, all four        334     54      131           65
others                 1,699   616     784           94
=====================  ======  ======  ============  =====

The eight path units take 8,190 of the 14,275 new cells at the derivative's
top. In release 1.0 the four take 4,912 of 10,051.

The largest nets by new cells at the derivative's top are:

===================================================  ===========  =====  =====
Root driver (ucid8)                                  Net          Pins   Cells
===================================================  ===========  =====  =====
port ``scan_en``                                     scan_en      13126  829
``u_polar.u_pctl.slice_line[32]`` QN                 logic        1708   158
port ``core_clk``, ungated trunk                     clock        601    124
``u_polar.u_pctl.process_line[80]`` QN               logic        1051   86
core reset, the gate behind ``u_core_rst``           reset        747    55
``u_polar.u_pctl.slice_line[35]`` QN                 logic        865    52
``u_polar.u_control_gate.u_icg`` GCLK                clock        981    44
===================================================  ===========  =====  =====

In the partition ``scan_en`` carries 259 new cells over 4,018 pins and
``core_clk`` 126 over 4,019. Release 1.0's top has the same two nets at
the head of its list (``scan_en`` 713 cells, ``slice_line[32]`` 72).

For a later area and power job
------------------------------

These are observations from the counts. Nothing was changed.

* At the derivative's top, hold repair (411 um2) and global placement's
  design rule buffers (416 um2) make up 82% of the 1,011 um2 that the
  layout added. In the partition the port buffers (239 um2) are the
  largest share of 534 um2.
* The 3,701 hold cells on the SRAM read data (1.8 for each ``rd_out`` bit
  that has any, 2.7 in release 1.0, where 2,766 sit on 1,024 of 1,536
  bits) switch with the read data, so a power estimate should count them
  with the SRAMs' read activity. They are what the SRAM clock advance is
  expected to cost. It clocks each SRAM 43 to 65 ps ahead of its registers
  at FF, which spares the SRAM inputs any hold cell and takes the same
  margin from the read paths. We did not try a layout without the
  advance.
* The 2,487 hold cells on SI pins hang on the registers' QN nets, so they
  switch with the functional data although scan shift is their only use.
* The 829 buffers of ``scan_en`` and 14 of ``test_mode`` are held still in
  function mode and cost area and leakage only.
* The 684 clock tree and SRAM clock cells switch on every clock edge
  unless a gate stops them, so each is likely to cost more power than any
  other new cell. Their power was not measured here.
* From release 1.0 to the derivative the top's synthesized cells grow by
  38.5% and its added cells by 41.8%. The partition's added cells more than
  double (3,083 to 6,772), led by the port buffers of its wider ports.

Not checked
-----------

* The placement stage's count is not closed against its log, because
  global placement logs no count. Its cells are told from setup repair's
  by the name counter alone.
* Cells that a stage made and removed again within the same stage are in
  no database and so in no count.
* The unit of an unnamed gate is inferred from its neighbours, so the unit
  table is an estimate at the unit borders. The kinds and the totals do
  not depend on it.
* The derivative's tables above are from 1df5a8d. Its release layout was
  counted again in totals only (below).

On the derivative's pin plan
----------------------------

``make added-cells VARIANT=ucid8`` on the layout of commit 498fd8f, with
the fixed pin plan, gave the partition's figures unchanged (its layout did
not change) and, at the top:

=======================================  ===============  ===============
Kind (ucid8)                             1df5a8d          498fd8f
=======================================  ===============  ===============
final                                    82,484           83,408
added                                    13,974 (+20.4%)  14,898 (+21.7%)
clock tree builder and SRAM clock cells  684              680
hold repair and reset delay cells        6,649            7,443
setup repair buffers                     729              1,420
design rules, global placement           5,700            5,244
design rules, repair_design              144              141
port buffers and tie cells               369              369
synthesized cells removed                -301             -399
cells on SRAM read data                  3,703            4,155
area added (um2)                         1,011.1          1,090.8
=======================================  ===============  ===============

The new layout's tree clocks buf0 101.4 ps ahead of its registers at FF
(54.8 ps or less on the other SRAMs), and the read data of the SRAMs carry
452 more cells, all of them hold cells. Setup repair at placement had more to do (runs record
"Derivative pin plan").
