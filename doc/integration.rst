Integration notes
=================

Findhorn-UCID is delivered as a hard macro for the baseband SoC, which
places four of them, one per uplink cluster. These notes list what the SoC
needs beyond the interface note.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into
``build/handoff/``. None of them is committed, except the partition's own
abstract and timing views under ``views/``, which the top level needs.

=====================  ==================================================
View                   Contents
=====================  ==================================================
ucid_top.gds           layout, with the partition and the SRAM macros
ucid_top.lef           abstract, signal pins on M4 to M6, power on M9
ucid_top_ss.lib        timing at SS, 0.63 V, 100 C
ucid_top_ff.lib        timing at FF, for hold
ucid_top.v             final netlist
ucid_top.spef          parasitics of the final layout
ucid_top_func.sdc      functional constraints (mission mode), plain SDC
ucid_top_shift.sdc     scan shift constraints, plain SDC
=====================  ==================================================

The Liberty views are written each in a session of its own from a
constraint file without driving cells, so that the clock-to-output of a
port is not counted twice at the SoC.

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
