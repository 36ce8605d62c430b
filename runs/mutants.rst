Mutants
=======

The first mutant run after the bench passed could not start: with no mutant
on, the workload run failed on the RTL as Yosys reads it (CORR and MAG a
quarter of the model's). Yosys writes a variable-base indexed part-select
write as a shift whose data term starts at a negative offset, which
Verilator evaluates to zero, so the upper slices of the gather and codeword
registers were never written. Five such writes now select constant slices.

The next run (``signoff run signoff/ucid.toml --only mutants``, 9.5 minutes
on 4 cores) caught 25 of 30 mutants over all modules and 15 of 20 in
control logic, against bars of 85% and 70%. Better tests followed for five
survivors: CORR next to shortened positions, winner choice among several
passing slots, PC registers of slots 1 to 3, resets in test mode, and a
bound on the ABORT beat after a core reset.

=====================  ===========  ===========
Draw                   before       after
=====================  ===========  ===========
all modules            25 of 30     27 of 30
control logic          15 of 20     18 of 20
=====================  ===========  ===========

Survivors left, none of which reaches a port:

* ``ucid_rm.sv`` line 107, mask bit 3 stuck at 0 while the decoder is idle.
  It reaches only pipeline entries marked invalid, and the next job clears
  the mask.
* ``ucid_psf.sv`` line 128, a source-select bit stuck at 0. It matters only
  for source code 7, which the controller never sends. A bench of the
  partition alone could reach it, and we have none.
* ``ucid_polar.sv`` line 259, path 3's read enable stuck at 1 on decoded-bit
  reads while idle. The extra read goes nowhere (a read that no output
  uses), but the check's analysis did not finish.
* ``ucid_pctl.sv`` line 716, the reset of the block-0 correlation register.
  Every job writes it before it is read.
* ``ucid_apb_regs.sv`` line 104, the APB side copying BUSY every cycle
  instead of after the handshake. The value is the same, up to two
  ``apb_clk`` cycles sooner, within the lag that the interface note allows.

SRAM enable rule
----------------

The survivor at ``ucid_polar.sv`` line 259 is not harmless. It enables
path 3's SRAM together with the path that holds each decoded-bit word
while a polar result is sent, so 3 of every 4 payload words cost a second
SRAM read. No output uses it, but the idle and power figures assume that a
macro is enabled only for work that needs it, and no rule said so.

The specification now states that rule, section "SRAM enables": the
buffers only while a job whose packet has started is in flight, the path
SRAMs only while a decoded polar job with a complete packet is in flight,
in lockstep, and alone only to write or read the decoded-bit word that
they hold, each word read once while its result is sent; no macro during a
core reset, and so none while the block is idle.

The testbench judges the rule at every ``core_clk`` cycle of every run,
the idle window of the workload run included, and fails the run through
the same ``fail()`` as its other checks. The enables are not visible at the
ports. A checker bound to ``fakeram7_64x256`` inside the bench is refused
by sign-off's design check (``bench/inside``), because sign-off's bench may
not reach inside the design. The rule is therefore compiled only with
``UCID_SRAM_RULE`` and ``tb/ucid_sram_probe.sv``, whose probe is bound to
every macro instance, and the project's own check ``own-sram`` runs all 12
bench runs on the RTL that way (38 s). Sign-off's bench runs stay port-only
and leave the rule out, so sign-off's mutant check cannot see this mutant
and still counts it as a survivor. A run that does not find buf0, buf1 and
path0 to path3 once each fails at once.

``own-sram-fails`` applies the mutation to a copy of the RTL
(``tests/own/sram/ucid_polar.patch``) and passes only when the check fails
on it. It does: 10 of the 12 runs fail (``rm`` and ``backpressure
+seed=3`` hold no polar job), the first with::

   SRAM rule: 2 path macros enabled together (path0, path3), read at address 48: all four or one alone

A second bad copy that read both buffers in every idle cycle failed every
run with ``SRAM rule: buf0 enabled (read, address 0) while the core reset
is applied``.

Sign-off's mutant check runs the port-only bench, which this round leaves
unchanged with the rule compiled out, so its figure cannot move. Before
this round it gave 27 of 30 over all modules and 18 of 20 in control logic
on the same RTL (the record above was taken before the reset synchronizer's
change of ``a41699d``, which replaced one drawn mutant, ``ucid_reset_sync.sv``
line 20 by line 14, both caught, and the figures did not move). A trial
that kept the access record in the macro's model, so that sign-off's bench
could read it, gave 28 of 30. It was not kept, because it reaches inside
the design by another route. The project counts the mutant as caught by
``own-sram``. The release run (runs record "Release 1.0", commit 8dd11c1,
with the correlator change of 60339bd) drew the same mutants, one of them
now at ``ucid_corr.sv`` line 78 instead of 73 because the change moved it,
and gave 27 of 30 and 18 of 20 again, with the same five survivors.

Runs: ``signoff run signoff/ucid.toml -j 4 --only mutants`` on the bench
before this round, ``make own-sram`` and ``make own-sram-fails`` on the
bench after it.

Each remaining survivor had one more try at the ports. None of them
changes a port or breaks a rule of the interface note, so each keeps its
argument. The bench already has the 12 runs that the design check allows,
so a new test would have had to join an existing run.

* ``ucid_rm.sv`` line 107, mask bit 3 stuck at 0 while the decoder is not
  issuing. The first pass of a job follows the capture, which loads mask 0,
  so the altered mask and its sign flips reach only pipeline entries marked
  invalid. Try: a core reset at each of the first 400 cycles after the
  packet of Reed-Muller jobs with A of 10 and 11, each followed by another
  such job; it survives.
* ``ucid_psf.sv`` line 128, a source-select bit stuck at 0. It changes only
  source code 7, which the controller never sends (it sends 0 to 5), so no
  input of the top reaches it. A bench of the partition alone could.
* ``ucid_apb_regs.sv`` line 104, the APB side copying BUSY in every cycle
  instead of after the handshake. It shows the core's BUSY up to two
  ``apb_clk`` cycles sooner. The interface note bounds only the lag, so no
  read can tell the two apart.
* ``ucid_pctl.sv`` line 716, the block-0 correlation register written by
  the state machine while the reset is applied, instead of held. Every
  polar code block 0 writes it before the decision reads it. Try: a core
  reset at every third cycle of the first 1,500 after the packet of polar
  jobs with N of 32 and 64, and at every 23rd along two-block jobs for
  900,000 cycles, each followed by a fresh job; it survives.

Eight-path partition
--------------------

The partition ``ucid8_psf`` is judged by the top-level testbench and its
12 runs, with its mutants drawn inside ``dut.u_polar.u_psf``. Its draw
catches 28 of 30 over all modules and 18 of 20 in control logic, against
bars of 26 and 14. A repeat on the current tree (``signoff run
signoff/ucid8_psf.toml -j 4 --only mutants``, 128 s) drew the same 50
mutants and gave every one the same verdict. Four survive, and none of
them changes a port of the top for any input that the top can give.

======  ====  ===  =============================================  ================================  ==========
Mutant  Line  Row  Change                                         Partition ports                   Top ports
======  ====  ===  =============================================  ================================  ==========
22      133   1    stage-4 select also matches source code 6      none for any command sent         none
6       263   1    ``beta5`` also loaded by level-1 updates       ``unit_beta5`` between loads      none
102     261   3    ``beta5`` loaded at level 5 or more with no    ``unit_beta5`` for 3 cycles       none
                   update
101     283   3    ``alpha1`` also loaded by stage-2 writes       none for any command sent         none
======  ====  ===  =============================================  ================================  ==========

The arguments rest on the controller's schedule. A leaf started in
cycle t reaches the partition as ``update_q`` in t+5 when it is frozen or PC,
and in t+8 when it is an information leaf. ``beta5`` is read only by the
path unit of its row, which loads ``unit_beta5`` into its gather on
ACT_BETA5, and no register of the partition depends on it. ACT_BETA5 is
sent only in the first cycle of a combine and acts four cycles later.
A combine starts only after a leaf of level 5 or more (five or more
trailing ones in its index, or the last leaf, whose level is log2 N
and at least 5), in t+3 after a frozen or PC leaf and in t+5 after an
information leaf. The load therefore comes in t+7 or t+9, after that
leaf's own update and before the next leaf can update the rows.

* 22: The compare with code 4 sees ``source_q`` with bit 1 held at 0,
  so row 1 also gives ``alpha4`` for code 6. The controller sends only
  codes 0 to 5 (window, channel, stages 2 to 4 by number, stage 1 as 5),
  through a delay line that the reset clears, so code 6 never reaches
  the partition. Release 1.0's survivor at line 128 rests on the same
  fact for code 7.
* 6: Row 1's ``beta5`` is also loaded when a leaf of level 1 updates the
  rows. Every such value is replaced by the next update of level 5 or
  more, which writes ``beta5`` from ``sum5`` alone, and every ACT_BETA5
  follows such an update with no leaf in between. ``unit_beta5`` of row 1
  is wrong from each level-1 leaf to the next leaf of level 5 or more,
  and right at every load.
* 102: Row 3's ``beta5`` is also loaded in any cycle in which
  ``level_q`` is 5 or more and ``update_q`` is low. With no update, the
  controller sends the level of the leaf at its frozen and PC position,
  which is nonzero only for a valid information leaf waiting for the
  prune. The wrong value (from stale parents and bits) stands in
  ``unit_beta5`` in t+6 to t+8, the leaf's own update replaces it at the
  end of t+8, and the unit loads it in t+9. There is no slack. An
  information update one cycle later, or a combine one cycle sooner,
  would expose it.
* 101: Row 3's ``alpha1`` is also loaded by every stage-2 write. Such
  writes come only from the stage-3 node operation, which the controller
  always follows in the next cycle with the stage-2 one, and that writes
  ``alpha1`` a cycle later. The wrong value stands for that one cycle,
  while ``source_q`` holds 2 for the stage-2 read, so neither
  ``unit_window`` nor ``view_window`` shows it. The check's proof leaves
  the partition's inputs free, and a stage-1 read right after a stage-2
  write would show it, so it stays a survivor.

A core reset clears the controller's delay lines, so a load cut short by
the reset is never read, and the next job writes ``beta5`` and
``alpha1`` before it reads them.

Try: a copy of the partition with each mutation applied by hand was run
beside the real one on the same inputs in all 12 bench runs (Verilator,
from a start of zeros), and every output was compared in every
``core_clk`` cycle after the reset, 720,132 cycles in all with 2,860
ACT_BETA5 loads. Each copy changed only the drawn row. Copies with the
mutation on every row gave no changed window or load either, in the same
12 runs and in 8 more seeds of the polar backpressure run. The copies
and the comparison are not kept in the project.

======  ===================================  ===================  ==================
Mutant  Cycles with an output changed        Loads changed        Inside only
======  ===================================  ===================  ==================
22      0 (code 6 or 7 in no cycle)          0 of 2,860           none
6       296,818 (``unit_beta5``)             0 of 2,860           none
102     5,607 (``unit_beta5``)               0 of 2,860           none
101     0                                    0 of 2,860           16,116 cycles
======  ===================================  ===================  ==================

In every one of the 16,116 cycles of mutant 101, ``source_q`` was 2 and
the stage-1 write was at the partition's pins. Two control mutations
showed that the comparison sees a change: ``beta5`` inverted at every
update of level 5 or more changed all 2,860 loads, and code 0 giving
``alpha4`` changed ``unit_window`` in 533,995 cycles. Each survivor
passed all 12 runs in the check itself.

The top's draw (``signoff run signoff/ucid8.toml -j 4 --only mutants``,
497 s) gave 29 of 30 and 18 of 20 again, with release 1.0's three
argued survivors.
