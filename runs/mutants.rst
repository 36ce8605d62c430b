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
