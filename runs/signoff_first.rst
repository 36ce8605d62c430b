First sign-off of both levels
=============================

Both levels were signed off whole for the first time on their routed
layouts, the partition twice (before and after the fixes in runs record
"Partition to GDS") and then the top once. Short excerpts of the reports are
in ``runs/signoff/``.

Partition
---------

The second partition run failed only on its mutants and on one more unread
input:

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]]
                       what = "unread_input": view_select[2]
    FAIL  mutants      fail all: 23.333 % (at least 85), 7 of 30 caught
                       fail control: 20 % (at least 70), 4 of 20 caught
    SIGNOFF FAIL ucid_psf (not signed off): 25 passed; failed: mutants, structure

view_select[2] is now listed with the other unread bits. The mutants are
run through the top's workload alone, which leaves most of the partition's
update and CRC control unobserved. That is a matter for the bench.

Top
---

::

    FAIL  structure    fail unread_input: 30 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 2157 crossings with no [[crossing]] entry:
                       apb_rst_n (asynchronous) to u_apb.u_regs.thresh[9] (apb_clk), ...
    FAIL  lvs          fail gds/cells: 1 cells differ between the GDS and the database:
                       ucid_psf is not drawn as in its library
    FAIL  electrical   fail slew/func/SS: 10 pins over; worst
                       u_polar.g_path[0].u_path.u_hold_a_gate.u_icg/SE 0.3362 ns (at most 0.32)
    FAIL  slack        fail setup/shift/SS: -2.0412 ns, apb_rst_n to u_apb.u_sync_apb_rst.stage1$_DFF_P_/D
                       fail hold/shift/SS: -0.008562 ns, apb_rst_n to u_apb.u_apb_rst.stage1$_DFF_P_/D
    FAIL  ir           fail drop/VDD: 2.5739 % (at most 2.5), 18 mV at u_polar.g_path[3].u_path.u_sram.u_macro
                       fail drop/VSS: 2.9773 % (at most 2.5), 20.8 mV at u_buf.u_buf1.u_macro
    FAIL  drc          gds/cells, M2.A.1 (303), M2.S.2 (1), M2.S.6 (498), M3.A.1 (96),
                       M3.S.6 (136), M5.W.3 (80), M7.W.2 (2233), V6.S.1-2-3 (50)
    FAIL  levels       fail ucid_psf: build/signoff/ucid_psf/report.json says FAIL
    SIGNOFF FAIL ucid (not signed off): 21 passed

Functional timing passed at every corner. Causes and what followed:

* The unread inputs are the APB address bits 1:0, write data bits 31:16 and
  the descriptor bits that the interface note marks as ignored. They are now
  listed.
* Synthesis builds each reset synchronizer's test bypass as an OA222 whose
  consensus term passes the raw reset pin even with test_mode at 0, so the
  pins reach every register with a synchronous reset. The listed
  synchronizers, qualified words and reset entries all matched. An entry of
  scheme other for the shift mode was dropped, because sign-off does not
  search shift and the entry matched nothing.
* The GDS merge had pointed the partition's copies of the library cells and
  vias, which the reader renames NAME$1, at the top's cells of the same
  name. That broke the partition's cell and gave the M2 and M3 markers
  inside it (around 110 to 156 um by 60 to 95 um). Sharing only the
  standard cells still left the partition unlike its own GDS on the cell
  layers. The merge now keeps the copies, and an XOR of the partition's
  cell against its own GDS is empty on every layer.
* Case analysis hid the test_mode and scan_en nets from repair. The ECO
  stage repairs them with it lifted (12 buffers on 11 nets).
* In shift, the test bypass takes the APB reset pin, timed there as a plain
  APB input with 3 ns outside, straight to the core's synchronizer of it,
  against the 1.25 ns crossing bound. Shift holds the pin, so that path is
  now cut in the shift constraints. Hold from the reset pins is cut in the
  functional constraints that the flow repairs with, so the ECO puts a delay
  cell ahead of each reset synchronizer's first stage.
* The drop is worst at the SRAMs' own pins (13 to 18 mV on VDD at the path
  SRAMs, 16.5 and 20.8 mV on VSS at the buffers). Cells stay under 16.5 mV.
  The SRAM grids (M5 of 0.12 um, M6 of 0.288 um) are thin for 5.4 mW a
  macro, and without an M8 mesh the west VSS straps that no bump covers are
  fed over the rails.
* The SRAM grids' M6 to M9 stacks give M7 pads as wide as the 0.8 um M9
  straps (M7.W.2, at most 0.64 um), and where they meet the core grid's
  stacks V6 cuts come too close (V6.S.1-2-3) and M5 pads merge into widths
  that the deck forbids (M5.W.3).

==========================  ==============  ==============
Figure                      Partition       Top
==========================  ==============  ==============
setup WNS at SS (func)      +28.7 ps        +43.5 ps
hold WNS at FF (func)       +2.8 ps         +8.4 ps
power at TT                 2.69 mW         38.1 mW
IR drop                     0.35%           2.98% (VSS)
DRC markers (not stock)     0               3,397
clock skew                  9 ps            39 ps
clock latency at SS         145 ps          395 ps
==========================  ==============  ==============

A run with ``--only structure,crossings,lvs,electrical,slack`` on the
rebuilt top then judged the fixes above (runs/signoff/ucid_fix.txt).
Structure, electrical and slack passed in both modes at every corner, with
+43.5 ps of setup at SS and +8.4 ps of hold at FF in the functional mode.
Crossings failed as before, on the reset pins alone. DRC, drop, the
mutants and the other checks were not run again.

These runs were made on files that were not yet committed. Their sources
landed in commit 4c1e213, which the runs table gives as ``uncommitted:4c1e213``.
