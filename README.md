Findhorn-UCID
=============

Findhorn-UCID is a 5G NR uplink control information (UCI) decoder with DTX
detection, built as an ASAP7 hard macro for 800 MHz. Jobs arrive as a
descriptor and a packet of 8-bit soft bits on two AXI4-Stream inputs.
Payloads of 3 to 11 bits are decoded as the (32, A) Reed-Muller code, and
payloads of 12 to 1706 bits as the CRC-aided polar code with a list decoder
of four paths. Each result carries the decoded payload, its CRC status and a
DTX decision. Thresholds and counters sit behind an APB slave. The block has
two levels: the top `ucid_top` (sign-off level `ucid`) and the hardened
path-state file `ucid_psf` (level `ucid_psf`).

**Status: signed off at both levels.** `make signoff`, run from a clean
checkout of commit cc8265d, rebuilt both levels to GDS, wrote the hand-off
views and gave SIGNOFF PASS for the partition `ucid_psf`. The top passed
every check but one, a stale row in `signoff/pending`; with that row removed
(commit 0db29f1, same layout) the whole top run gives SIGNOFF PASS (runs
record "Whole sign-off from a clean checkout", excerpts in
`runs/signoff/`). The project's own checks all passed in the same run. The
RTL is frozen at commit a41699d (see the specification, "RTL freeze").

![layout](doc/layout.png)

Targets and results
-------------------

"Sign-off" is the whole `signoff run` of each level in `make signoff` on
commit cc8265d, whose top figures the passing top run on commit 0db29f1
repeated on the same build. "own-*" are the project's own checks
(`scripts/own.mk`) in the same `make signoff`, and "bench" is the
testbench's workload run inside sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, setup (func and shift) | 800 MHz, slack >= 0 | +50.5 ps top, +32.2 ps partition | sign-off |
| hold at FF (func and shift) | slack >= 0 | +8.5 ps top, +3.5 ps partition | sign-off |
| flat timing across both levels | slack >= 0 | +40.9 ps SS setup, +8.5 ps FF hold | own-flat |
| 1,024-bit polar code block | <= 8,000 cycles | 7,416 | bench, workload run |
| cells, all levels | about 50,000 planned | 58,529 synthesized (top 49,776, partition 8,753); 70,628 in the final netlists with the clock trees and repair buffers, physical-only cells aside | sign-off, own-slvt |
| SRAM macros | ten planned at eight paths | six at four paths | runs/list_size.rst |
| SLVT share | <= 32% of cells | 5.7% | own-slvt |
| idle standard-cell power at TT | <= 15% of full load | 11.1% | own-idle |
| static IR drop, top | <= 2.5% | VDD 0.74%, VSS 0.93% | sign-off |
| static IR drop, partition | <= 0.5% | 0.35% | sign-off |
| rectangle and utilization | 1.6:1 at 50% | 247.3 by 155.5 um (38,480 um2 die) | floorplan, sign-off |
| partition share of the block | reported | 6.3% of the core area, 16.8% of the cells | own-psf-share |
| partition port exceptions | none | none | own-psf-exceptions |
| scan | every flop on a chain | 17 chains, 11,968 flops, longest 792 | own-scan |
| reset | no control output unknown after reset | 0 of 1,035 samples | own-reset |
| SRAM clock advance at FF | >= 40 ps | 48.3 to 63.0 ps | runs/top_route.rst |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches, no exclusion | sign-off |
| mutants | 85% all, 70% control | 90% and 90% (27 of 30, 18 of 20), survivors in runs/mutants.rst | sign-off |
| DRC | no marker beyond a stock block's classes | none in the sampled windows (two seeds, 160 of 400 windows) | sign-off, `--only drc --seed 2` |

Repository
----------

- `rtl/` RTL, one module per file; `macros/` our model of the SRAM macro
- `tb/` the top-level testbench; `tests/cases/` its generated cases
- `model/` the bit-exact reference model and the case generator
- `constraints/` SDC by level and mode; `flow/` floorplan, power grid,
  placement and later stages by level; `tools/` everything that names a
  particular tool, with its versions (see `tools/README.rst`)
- `signoff/` sign-off configurations, the locked limits and the pending list
- `doc/` specification, interface note, design review, integration notes
- `runs/` the runs table and a record of each run that decided something

Building and testing
--------------------

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3
and the sign-off command `signoff`. The test command, which CI runs, is

    make test

It runs the model's tests, checks that the committed cases regenerate
unchanged, runs the testbench and the mutant check through `signoff`, and
takes both levels through synthesis and global placement with the
equivalence check, early sign-off and the floorplan check. `make signoff`
rebuilds every level from a clean checkout to GDS, writes the top's hand-off
views (`make handoff`, listed in `doc/integration.rst`), runs the whole
sign-off of each level and then the project's own checks. With
`SIGNOFF_FLAGS=--record` it also renews `runs/signoff.csv`. It takes about
an hour and a half on seven threads. Build results go to `build/`, which
may be a link to a scratch disk.

Open items
----------

`signoff/pending` is empty. What stays open or was not checked in full:

- Sign-off's DRC runs on a sample of the die's windows. Two samples (the
  default seed and seed 2) were clean; the other 240 windows were not run.
- Five mutants survive at the top (runs/mutants.rst). Each is argued not to
  reach a port, but no test kills them.
- SRAM timing and power rest on the macro's typical-only view, and the drop
  counts the SRAM power twice (design review R10), so both are estimates.
- The sign-off rtl check rests 13 of 32,495 compare points (the correlator's
  magnitude steps) on random cycles, not on a proof.
- RM_BASIS was typed from the standard's table and checked by its distance
  properties, not against a copy of the table.
