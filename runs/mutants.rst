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
