Partition sign-off on the current layout
========================================

After the first runs (runs record "First sign-off of both levels") the
partition was rebuilt at a starting utilization of 63% instead of 65%,
because its port buffers had taken the placed partition to the floorplan
check's 80% limit. Its mutants had failed (7 of 30 and 4 of 20) because the
partition was tested only through the top's workload run. The partition's
design description now lists every run of the top's bench, and the mutant
check alone then caught 30 of 30 and 20 of 20.

The whole run of ``signoff run signoff/ucid_psf.toml --record`` on the
rebuilt layout, from commit 2085d93's sources, passed every check (excerpt
in ``runs/signoff/ucid_psf_pass.txt``)::

    PASS  slack        30 of 30 items passed, 104 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ucid_psf: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

==========================  ===============  ===============
Figure                      first run (65%)  this run (63%)
==========================  ===============  ===============
setup slack at SS           +28.7 ps         +32.2 ps
hold slack at FF            +2.8 ps          +3.5 ps
die area                    2,286 um2        2,358 um2
cell area                   1,722 um2        1,717 um2
power at TT                 2.69 mW          2.68 mW
mutants (all, control)      7/30, 4/20       30/30, 20/20
verdict                     FAIL             PASS
==========================  ===============  ===============

The run recorded its figures in ``runs/signoff.csv``. The top's whole run
predates this layout, so the top's levels check still needs a new top run
on it.
