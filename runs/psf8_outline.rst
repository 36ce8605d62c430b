Eight-path partition, outline
=============================

The eight-path partition ``ucid8_psf`` synthesized to 24,611 cells
(3,469 um2, 4,019 registers) and 3,306 port bits, against the plan's
21,400 cells and 3,300 pins. Placed at release 1.0's rule (63% of the core,
2:1, signal routing on M2 to M5), it met setup with 59.6 ps to spare, but
global routing overflowed over most of the die and did not converge:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              139809        109897           78.61%             3 /  0 / 1771
    M3              184892        146324           79.14%             0 /  2 / 924
    M4              152952        140775           92.04%             3 /  0 / 4155
    M5              129931        101837           78.38%             0 /  2 / 585
    Total           607584        498833           82.10%             6 /  4 / 7435
    Tightest area ... 125% of what detailed routing can fill; 71.2% of the die is above 100%.

The run was stopped there. Each unit's window mux reads all eight units'
slices, so the crossbar's wires cross the die's middle in both directions.
The overflow sat in a column at the middle of the die, on the horizontal
layers, where the units of the west half meet those of the east half.
Four units' muxes reading the other four units' 128-bit slices put about
4,000 wires across that line, against roughly 2,100 to 2,600 horizontal
tracks on M2 and M4 across the die's height after the router's 20% reserve
(an estimate from the track pitches, 36 and 48 nm).

We then tried the outline and the layers, each trial to global routing:

=====================================  =========  =========  ==========  =======
Partition (die width x height, um)     Overflow   Over 100%  Setup (ps)  Hold
=====================================  =========  =========  ==========  =======
63%, 2:1, M2-M5 (107.1 x 55.1)          7,435      71.2%      stopped    --
52%, 2:1, M2-M5 (113.8 x 62.1)            505      29.7%      +11.6      +6.9
52%, 1.5:1, M2-M5 (103.0 x 68.6)          281      17.5%      +10.4      +6.8
same, placement density 0.56              215      18.4%      +10.1      +5.6
58%, 2:1, M2-M7 (113.8 x 56.2)            200       1.8%      +17.1      +7.6
=====================================  =========  =========  ==========  =======

The top never routes over the partition (its abstract blocks M1 to M8
whole), so the partition can take M6 and M7 as well. With them the
overflow left only small spots at the slot boundaries of the north and
south pin rows, and detailed routing ended with no violation after six
passes. The last row is the derivative's setting. Its width is the lattice
width nearest the 2:1 shape (see the specification, "Eight-path
derivative"), which puts a VDD and a VSS strap of the top within 5 um of
both side edges.

The routed partition met setup by 15.2 ps and hold by 5.5 ps in the
flow's final report, with no DRC violation in the router's check. The
trials ran on files that were not yet committed, and the setting landed in
commit aeb07d4.
