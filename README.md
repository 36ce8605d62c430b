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

**Status: not signed off.** Both levels reach GDS and have had a whole
sign-off run. The partition `ucid_psf` gives SIGNOFF PASS on its current
layout; the top does not yet (see "Open items").

![layout](doc/layout.png)

Targets and results
-------------------

Figures name the run that gave them. "Sign-off" is, for the top, the whole
`signoff run` on the routed layout of commit 4c1e213, made before the
partition's starting utilization moved from 65% to 63% (the top that `make`
now builds carries the flow's own figures only), and for the partition the
whole run on its current layout from commit 2085d93, which passed.
"Bench" is `signoff run signoff/ucid.toml --only bench` and "own-*" the
project's own checks (`scripts/own.mk`), on commit 4c1e213.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, setup (func) | 800 MHz, slack >= 0 | +43.5 ps top, +32.2 ps partition | sign-off |
| hold at FF (func) | slack >= 0 | +8.4 ps top, +3.5 ps partition | sign-off |
| shift mode, setup and hold | slack >= 0 | met after the ECO (+967 ps SS setup, +8.4 ps FF hold) | sign-off `--only slack` after ECO |
| flat timing across both levels | slack >= 0 | +14.2 ps SS setup, +8.5 ps FF hold | own-flat |
| 1,024-bit polar code block | <= 8,000 cycles | 7,416 | bench, workload run |
| cells, all levels | about 50,000 planned | 59,010 placed (top 50,319 and partition 8,749 synthesized) | sign-off |
| SRAM macros | ten planned at eight paths | six at four paths | runs/list_size.rst |
| SLVT share | <= 32% of cells | 3.6% | own-slvt |
| idle standard-cell power at TT | <= 15% of full load | 10.0% | own-idle |
| static IR drop, top | <= 2.5% | VDD 2.57%, VSS 2.98% (missed) | sign-off |
| static IR drop, partition | <= 0.5% | 0.35% | sign-off |
| rectangle and utilization | 1.6:1 at 50% | 247.3 by 155.5 um, 49.9% at floorplan, 54% routed | floorplan, sign-off |
| partition share of the block | reported | 6.1% of the core area, about 16% of the cell area | own-psf-share |
| partition port exceptions | none | none | own-psf-exceptions |
| SRAM clock advance at FF | >= 40 ps | 48.3 to 63.0 ps | runs/top_route.rst |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | `--only coverage` |
| mutants | 85% all, 70% control | 90% and 90% (27 of 30, 18 of 20) | `--only mutants` |
| DRC | no marker | 3,397 markers (missed) | sign-off |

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
rebuilds every level from a clean checkout and runs the whole sign-off.

Open items
----------

The design is not signed off. Every miss stands in `signoff/pending` with its
figure and cause:

- Reset crossings: synthesis builds each reset synchronizer's test-mode
  bypass with a consensus term that passes the raw reset pin even with
  test_mode at 0, so sign-off sees 2,157 unlisted crossings.
- Static IR drop at the top, 2.57% on VDD and 2.98% on VSS against 2.5%, at
  the SRAMs' own pins. The SRAM grids are thin and the top grid has no M8
  mesh yet. The figure counts the SRAM power twice (design review R10), so
  it is an upper bound.
- DRC at the top: markers from the SRAM grids' via stacks (M7.W.2, V6, M5.W.3)
  and from a GDS merge fault inside the partition. The merge is mended and
  LVS passes since, but DRC was not run again.
- The top's levels check needs a new top run on the partition's current
  layout, which passed its own run.

The top's sign-off figures come from a layout one rebuild older than what
`make` produces now.
