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

The same sources build a second hard macro, the eight-path derivative
`ucid8_top` (levels `ucid8` and `ucid8_psf`), with a list decoder of eight
paths and ten SRAM macros, for a SoC that wants the better block error
rate of a list of eight. It has release 1.0's ports, clocks and budgets,
its own cell names and a fixed pin plan, and is released as release 1.1.
Every make target runs for the derivative with `VARIANT=ucid8`, or with
`-ucid8` appended to its name. Release 1.2 is the derivative with a
functional ECO on its signed-off top, a per-format DTX disable in bit 16
of THRESHn (level `ucid8_dtx_off`, targets with `-ucid8_dtx_off`). Its
RTL, model and bench change is the patch in `eco/dtx_off/`, which make
applies to a copy in the build folder, so that release 1.1 still builds
from the committed sources. Release 1.3 is revision B of release 1.2's top
(level `ucid8b`, targets with `-ucid8b`): the same function and views for
the SoC, laid out again from synthesis to recover hold cells and
design-rule buffers (section "Release 1.3" below).

**Release 1.0, signed off at both levels.** `make signoff
SIGNOFF_FLAGS=--record`, run in a fresh clone of commit 8dd11c1 with an
empty build folder, rebuilt both levels to GDS, wrote the hand-off views and
gave SIGNOFF PASS for the partition `ucid_psf` and for the top `ucid`, with
the outline's die-area goal in the locked limits. Every one of the
project's own checks passed in the same run. `signoff run --release` then
gave SIGNOFF PASS at both levels on the same build, with 28 and 30 checks
passed (runs record "Release 1.0", excerpts in `runs/signoff/`). Release 1.0
is commit 8dd11c1, and `doc/release.rst` holds its notes. The RTL was
frozen at commit a41699d, and one change with a sign-off reason followed
(see the specification, "RTL freeze"). After commit 8fe950b gave the same
RTL files the derivative's form, `make signoff` in a fresh clone of commit
c280dd8 gave SIGNOFF PASS at both levels again, with the lock compared at
both, every own check passed, and every figure equal to the release run's
(runs record "Release 1.0 after the derivative"). After the derivative's
pin plan, release 1.0's flows gave byte-identical final DEFs and netlists,
and `make signoff` at commit 8aa7330 passed again with the same figures
(runs record "Release 1.1").

![layout](doc/layout.png)

Targets and results
-------------------

"Sign-off" is the whole `signoff run` of each level in `make signoff` on
commit 8dd11c1 (the release run). "own-*" are the project's own checks
(`scripts/own.mk`) in the same `make signoff`, and "bench" is the
testbench's workload run inside sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, setup (func and shift) | 800 MHz, slack >= 0 | +50.7 ps top, +32.2 ps partition | sign-off |
| hold at FF (func and shift) | slack >= 0 | +9.3 ps top, +3.5 ps partition | sign-off |
| flat timing across both levels | slack >= 0 | +30.1 ps SS setup, +8.5 ps FF hold | own-flat |
| 1,024-bit polar code block | <= 8,000 cycles | 7,416 | bench, workload run |
| cells, all levels | about 50,000 planned | 58,222 synthesized (top 49,469, partition 8,753); 71,157 in the final netlists with the clock trees and repair buffers, physical-only cells aside | sign-off, own-slvt |
| SRAM macros | ten planned at eight paths | six at four paths | runs/list_size.rst |
| SLVT share | <= 32% of cells | 3.1% | own-slvt |
| idle standard-cell power at TT | <= 15% of full load | 10.4% | own-idle |
| SRAM enables | only for work that needs them, none while idle | kept in all 12 bench runs on the RTL | own-sram |
| static IR drop, top | <= 2.5% | VDD 0.74%, VSS 0.93% | sign-off |
| static IR drop, partition | <= 0.5% | VDD 0.22%, VSS 0.24% | sign-off |
| die area | <= 38,700 um2 (1.6:1 at 50%) | 247.3 by 155.5 um, 38,455 um2 | sign-off goal |
| starting utilization | 50% planned | 53.1% (cells 21.9%, SRAMs 24.8%, partition 6.3%) | `make check-floorplan` |
| partition share of the block | reported | 6.3% of the core area, 16.6% of the cells | own-psf-share |
| partition port exceptions | none | none | own-psf-exceptions |
| scan | every flop on a chain | 17 chains, 11,968 flops, longest 792 | own-scan |
| reset | no control output unknown after reset | 0 of 1,035 samples | own-reset |
| SRAM clock advance at FF | >= 40 ps (design review R9) | 39.1 to 66.5 ps, **buf0 0.9 ps short** | flow's final report |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches, no exclusion | sign-off |
| mutants | 85% all, 70% control | 90% and 90% (27 of 30, 18 of 20), survivors in runs/mutants.rst | sign-off |
| equivalence to the RTL | proved | all but 5 of 32,495 compare points proved, those 5 on random cycles | sign-off rtl check |
| DRC | no marker beyond a stock block's classes | none in five draws of 80 windows (at least 192 distinct of 400) | sign-off, `--only drc --seed 2` to `5` |

Release 1.1, the eight-path derivative
--------------------------------------

**Release 1.1, signed off at both levels.** `make signoff-ucid8
SIGNOFF_FLAGS=--record`, run in a fresh clone of commit 8aa7330 with an
empty build folder, rebuilt both levels to GDS, wrote the hand-off views
and gave SIGNOFF PASS for the partition `ucid8_psf` (27 checks) and for the
top `ucid8` (29 checks), with the lock compared at both and the outline's
die-area goal judged. Every one of the project's own checks passed in the
same run. `signoff run --release` then
gave SIGNOFF PASS at both levels on the same build, with 28 and 30 checks
passed and the record compared. Release 1.1 is
commit 8aa7330, and `doc/release.rst` holds its notes (runs record
"Release 1.1", excerpts in `runs/signoff/`). Its outline is derived in the
specification, "Eight-path derivative", and its pins follow the plan of
the section "Pin plan", with each interface's range in
`doc/integration.rst`.

![layout of the derivative](doc/layout_ucid8.png)

The figures come from the release run, `make signoff-ucid8` on commit
8aa7330, and the DRC row adds four seeded draws on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, setup (func and shift) | 800 MHz, slack >= 0 | +34.6 ps top, +17.9 ps partition | sign-off |
| hold at FF (func and shift) | slack >= 0 | +9.4 ps top, +6.1 ps partition | sign-off |
| flat timing across both levels | slack >= 0 | +1.0 ps SS setup, +9.6 ps FF hold | own-flat |
| 1,024-bit polar code block | <= 8,000 cycles | 7,420 | sign-off goal, bench |
| die area | <= 64,600 um2 (320.3 by 201.4 um, 1.6:1 at 50%) | 320.3 by 201.4 um, 64,510 um2; starting utilization 52.5% | sign-off goal, floorplan check |
| pins | each interface in one fixed range, in index order, none beside a macro, clock at the middle of the south edge | 393 ports in 8 ranges at 0.192 um, 0 misplaced, clock 0.003 um from the middle | `make check-floorplan-ucid8` |
| cells | about 71,000 top and 21,400 partition planned, limits 140,000 and 43,000 | 68,510 and 24,611 synthesized; 83,408 and 31,383 in the final netlists (runs/added_cells.rst) | sign-off, `make added-cells-ucid8` |
| SRAM macros | ten | ten | floorplan check |
| SLVT share | <= 32% of cells | 6.5% | own-slvt |
| idle standard-cell power at TT | <= 15% of full load | 7.4% | own-idle |
| SRAM enables | only for work that needs them, none while idle | kept in all 12 bench runs on the RTL | own-sram |
| static IR drop, top | <= 2.2% | VDD 1.58%, VSS 0.74% | sign-off |
| static IR drop, partition | <= 0.8% | VDD 0.18%, VSS 0.23% | sign-off |
| partition's edges on the straps | a strap of each net within 5 um of the west and east edges (design review D3) | 1.09 and 4.69 um | `make check-floorplan-ucid8` |
| SRAM clock advance at FF | >= 40 ps on all ten (design review D1) | 49.2 to 101.4 ps | flow's final report |
| partition share of the block | reported | 10.1% of the core area, 27.3% of the cells | own-psf-share |
| partition port exceptions | none | none (3,308 ports) | own-psf-exceptions |
| scan | every flop on a chain | 17 chains, 17,145 flops, longest 1,058 | own-scan |
| reset | no control output unknown after reset | 0 of 1,035 samples | own-reset |
| coverage | 90% lines and branches | 99.7% lines, 99.1% branches (partition 100%, 100%) | sign-off |
| mutants, top | 85% all, 70% control | 97% and 90% (29 of 30, 18 of 20) | sign-off |
| mutants, partition | 85% all, 70% control | 93% and 90% (28 of 30, 18 of 20), survivors argued in runs/mutants.rst | sign-off |
| equivalence to the RTL | proved | placed top proved by the flow's equivalence check; sign-off's rtl check proved all but 197 of 43,939 compare points, those on random cycles | `make equivalence-ucid8`, sign-off |
| DRC | no marker beyond a stock block's classes | none in five draws of 139 windows (310 distinct of 693) | sign-off, `--only drc --seed 2` to `5` |
| power at TT, workload | reported | 62.97 mW (SRAMs 54.5 mW, partition 6.1 mW) | sign-off |

Release 1.2, the functional ECO dtx_off
---------------------------------------

**Release 1.2, signed off.** `make signoff-ucid8 SIGNOFF_FLAGS=--record`,
run in a fresh clone of commit d9f3294 with an empty build folder, rebuilt
release 1.1 and signed it off as before (`ucid8_psf` 27 checks, `ucid8` 29
checks, every own check passed), then applied the ECO to release 1.1's
routed top and gave SIGNOFF PASS for level `ucid8_dtx_off` with 30 checks,
the lock compared, the `[frozen]` table against release 1.1's final top
and the three ECO goals met. Every own check passed on the ECO'd layout
too, the floorplan and pin-plan check and the SRAM clock advance of all
ten macros among them. `signoff run --release` then gave SIGNOFF PASS
on `ucid8_dtx_off` in the same clone, with 31 checks passed and the
record compared. The run took 147 minutes on seven
threads (runs record "ECO dtx_off", excerpts in `runs/signoff/`). The
abstract LEF of release 1.2 is the same file as release 1.1's, and the
Liberty arcs that differ are listed in the runs record. `doc/release.rst`
holds the notes.

![layout of release 1.2, the ECO's cells in red](doc/layout_ucid8_dtx_off.png)

The figures come from the release run on commit d9f3294. Rows not
listed are release 1.1's, which the ECO does not change.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, setup (func and shift) | 800 MHz, slack >= 0 | +34.6 ps top (release 1.1 +34.6) | sign-off |
| hold at FF (func and shift) | slack >= 0 | +9.4 ps top (release 1.1 +9.4) | sign-off |
| flat timing across both levels | slack >= 0 | +1.0 ps SS setup, +9.6 ps FF hold | own-flat |
| frozen against release 1.1 | ports, pins, pin order, outline, placement, clock tree, M8 and M9 | 10 of 10 items kept; 10 removed gates and 24 new registers excepted | sign-off |
| cells added | <= 197 (synthesized difference 157 with the margin of design review E4) | 161 | sign-off goal |
| cells removed | <= 11 | 10 | sign-off goal |
| nets rerouted | <= 357 | 301 (52 held nets released by the router's tries, named in the runs record) | sign-off goal |
| SRAM clock advance at FF | >= 40 ps on all ten | 49.2 to 101.4 ps, no macro more than 0.2 ps from release 1.1 | own-sram-clock |
| floorplan and pin plan | as release 1.1 | every rule passed on the final DEF | own-floorplan |
| scan | every flop on a chain, chain count and ports unchanged | 17 chains, 17,169 flops, longest 1,066 | own-scan |
| reset | no control output unknown after reset | 0 of 1,035 samples | own-reset |
| SLVT share | <= 32% of cells | 6.5% | own-slvt |
| idle standard-cell power at TT | <= 15% of full load | 7.5% | own-idle |
| SRAM enables | only for work that needs them | kept in all 12 runs of the patched bench | own-sram |
| coverage | 90% lines and branches | 99.7% lines, 99.1% branches | sign-off |
| mutants | 85% all, 70% control | 97% and 90% (29 of 30, 18 of 20) | sign-off |
| equivalence | proved | ECO'd netlist against the patched synthesis proved; rtl check all but 187 of 44,011 points, those on random cycles | sign-off |
| abstract LEF | equal to release 1.1's | equal | `make handoff-compare-ucid8_dtx_off` |
| power at TT, workload | reported | 62.99 mW (release 1.1 62.97) | sign-off |

Release 1.3, revision B of the derivative's top
-----------------------------------------------

**Release 1.3, revision B of release 1.2's top.** Level `ucid8b` lays
release 1.2's top (`ucid8_top`, the same function, ports, pins, outline,
macros and power grid) out again from the synthesis of the patched
sources, on release 1.1's partition, to recover hold cells and
design-rule buffers. `make <target>-ucid8b` runs its stages into
`build/ucid8b`; `make signoff-ucid8b` rebuilds the partition and the top
to GDS, signs both off and runs the own checks, with the hand-off
comparison against release 1.2's views. Its views are in `views/ucid8b`,
its layout picture is `doc/layout_ucid8b.png`, and the runs record
"Revision B of the derivative's top (release 1.3)" gives each class's
cause, fix and figures. Release 1.3 is commit f17d807: in a fresh clone
with an empty build folder, `make signoff-ucid8b SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS for `ucid8_psf` and `ucid8b` and passed every own check
but the full-load power target, and `signoff run signoff/ucid8b.toml
--release` then gave SIGNOFF PASS with 30 checks (release notes,
`doc/release.rst`, "Release 1.3"; excerpts in `runs/signoff/`). Against
the first release run, at e26f6cd, it adds a threshold voltage recovery
on the extracted layout, which took 7,788 logic cells to slower
thresholds where setup slack allowed.

| Target | Release 1.2 (rebuilt) | Release 1.3 target | Release 1.3 | Judged by |
|---|---|---|---|---|
| hold and delay cells at the top | 7,443 | at most 3,000 | 1,009 | own-added-cells |
| of these on SRAM read data | 4,155 | at most 400 | 0 | own-added-cells |
| of these on scan-in paths | 2,203 | at most 800 | 432 | own-added-cells |
| SRAM clock cells on the core_clk root net | 1 | none | none (0 of 22) | own-added-cells |
| top cell area, sign-off `cell_area_um2` | 11,783 um2 | at most 11,400 um2 | 11,234 um2 | sign-off goal |
| standard-cell power at full load, TT, workload | 19.38 mW | at most 18.9 mW | 19.46 mW, **missed** (signoff/pending) | own-idle |
| idle standard-cell power, TT | 1.454 mW | no more than release 1.2's | 1.390 mW | own-idle |
| port registers' mean core_clk arrival | 409.2 ps SS, 253.8 ps FF | within 5 ps | 412.2 ps (+3.0), 251.5 ps (-2.3) | own-port-arrival |
| flat setup slack at SS with the partition | +1.0 ps | no less | +32.4 ps | own-flat |
| abstract LEF | release 1.2's | equal | equal | handoff-compare |
| SRAM clock advance at FF | at least 40 ps | at least 40 ps | 40.8 to 53.5 ps | own-sram-clock |
| longest scan chain | -- | at most 1,100 | 1,059 | own-scan |

The release 1.2 column comes from release 1.2 rebuilt from its commit in
this checkout's flow (the count in `tests/own/added_cells/ucid8_dtx_off.txt`,
its clock figures and its own-idle run); the release 1.3 column from the
release run named in the release notes. Full-load power is the one target
missed after three attempts: the partition, the top's flops and its clock
network take 87% of it, and every other cell of the top at its smallest
drive in RVT, timing ignored, would save 0.37 mW of the 0.56 still over
(`make power-bound-ucid8b`; runs record, section "Power").

![layout of revision B](doc/layout_ucid8b.png)

Repository
----------

- `rtl/` RTL, one module per file; `macros/` our model of the SRAM macro
- `tb/` the top-level testbench; `tests/cases/` its generated cases, and
  `tests/cases/ucid8/` those of the derivative
- `model/` the bit-exact reference model and the case generator
- `constraints/` SDC by level and mode; `flow/` floorplan, power grid,
  placement and later stages by level; `tools/` everything that names a
  particular tool, with its versions (see `tools/README.rst`)
- `signoff/` sign-off configurations, the locked limits and the pending list
- `doc/` specification, interface note, design review, integration notes,
  release notes
- `runs/` the runs table and a record of each run that decided something

Building and testing
--------------------

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3
and the sign-off command `signoff`. The test command, which CI runs, is

    make test

It runs three lanes side by side: 11.6 minutes in all in a clean clone of
commit f17d807 with an empty home folder (18 checks passed), beside a
sign-off run; 17.3 in one of commit e26f6cd beside a sign-off run; 9.1 minutes in a clean clone of commit 975b4c4 (17 checks
passed, two lanes), 11.5 in one of commit edd51d4 beside a
sign-off run, 8.5 in one of commit 97d40a4, 13 in one of commit 8aa7330 beside a sign-off run, and
about 20 in the earlier clean-clone runs on slower cores. For release 1.0 it runs the model's tests, checks that the
committed cases of both list sizes regenerate unchanged, runs the
testbench, coverage and the mutant check through `signoff`, the reset
simulation, the partition's exception check, the SRAM enable rule on every
bench run and the own checks' bad cases, and takes both levels through
synthesis and global placement with the equivalence check, early sign-off
and the floorplan check with its own test. For the derivative it runs the
testbench through `signoff`, the reset simulation, the exception check and
the SRAM enable rule, and takes both of its levels through global
placement with the equivalence check, early sign-off and the floorplan
check with its own test, which for the derivative also moves a pin out of
its range. For release 1.2 it applies the ECO's patch, runs the patched
bench through `signoff` and proves the patched synthesis equal to the
patched RTL. For release 1.3 it takes revision B's top through global
placement with the equivalence check, early sign-off and the floorplan
check with its own test. `make
signoff` rebuilds every level from a clean checkout to GDS, writes the
hand-off views (`make handoff`, listed in `doc/integration.rst`) and the
clock figures (`make clock-figures`), runs the whole sign-off of each level
and then the project's own checks. With `SIGNOFF_FLAGS=--record` it also
renews `runs/signoff.csv`. It took 98 minutes on seven threads in the
release run of release 1.0, and 61 in the run after the derivative (runs
record "Release 1.0 after the derivative"). `make signoff-ucid8` does the
same for the derivative, into its own build folders: 90 minutes in all,
10 of them flows, in the release run of release 1.1 (runs record
"Release 1.1"). It then applies the ECO of release 1.2 and signs off level
`ucid8_dtx_off` with the own checks on the ECO'd layout, 147 minutes in
all in the release run of release 1.2 (runs record "ECO dtx_off"). `make picture` redraws `doc/layout.png` from the final GDS. Two
analyses stand beside the own checks and judge nothing: `make
power-bound-ucid8b` (after `own-idle`) splits the full-load power by part
and bounds what the top's cell choice could save, and `make
partition-pin-error-ucid8b` times the partition's input pins from its view
and flat. Build
results go to `build/`, which may be a link to a scratch disk.

Open items
----------

`signoff/pending` holds one row, the project's own: release 1.3's
full-load standard-cell power (below). No check of sign-off failed at any
level. What stays open or was not checked in full, for release 1.0:

- Sign-off's DRC runs on a sample of 80 of the die's 400 windows. Five
  draws on the release layout (the default and seeds 2 to 5) were clean.
  The draws overlap, and comparing the windows' contents shows at least 192
  distinct windows among them. The others were not run.
- Five mutants survive sign-off's port-only bench (runs/mutants.rst). The
  one at `ucid_polar.sv` line 259 breaks the SRAM enable rule and is caught
  by `own-sram`, which sign-off's bench cannot run. The other four are
  argued not to reach a port or break a rule of the interface note, but no
  test kills them.
- `own-sram` judges the SRAM enable rule on the RTL only, not on the
  netlists. It does not check which buffer belongs to which job, and it
  checks that a dropped packet enables no macro only while no other job is
  in flight.
- The sign-off rtl check rests 5 of 32,495 compare points on random cycles:
  `u_out.pack[127]` and `u_polar.u_prune.map_parent[2]`, `[5]`, `[8]` and
  `[11]`. Each parent index comes from rank counts over 16 inputs, which
  synthesis and the check's reading of the RTL build as different adder
  trees, so the solver stops at its conflict limit. The variable shift into
  `pack[127]` proves at module level, but not inside the check's run. No
  plainer RTL form was found for either. The correlator's magnitude steps,
  open before, now prove (see the specification, "RTL freeze").
- The buffer SRAM buf0 is clocked 39.1 ps ahead of the registers that drive
  it at FF, 0.9 ps short of the 40 ps of design review R9. Hold at FF passes
  in sign-off on every SRAM pin (worst hold +9.3 ps over the block), and a
  fix would change the released layout, so it is left.
- SRAM timing and power rest on the macro's typical-only view, and the drop
  counts the SRAM power twice (design review R10), so both are estimates.
- RM_BASIS was typed from the standard's table and checked by its distance
  properties, not against a copy of the table.
- Release 1.0's pins are held only to their edges, so the pin placer put
  each one by wirelength, and a new netlist would move them. Its layout is
  kept as released: after the derivative's pin plan, its flows at commit
  498fd8f gave final DEFs and netlists byte-identical to the release's
  (runs record "Derivative pin plan").

For release 1.1, the derivative (closed in it: the locked outline with
its die-area goal, the fixed pin plan and its check, the count of cells
added after synthesis, and the partition's four surviving mutants, each
argued with its run):

- Sign-off's DRC ran on 139 of the top die's 693 windows (36 of the
  partition's 72) in every whole run. Five clean draws of the top (the
  default and seeds 2 to 5) hold 310 distinct windows, and the other 383
  were not run.
- Sign-off's rtl check rests 197 of 43,939 compare points of the top on
  random cycles, most in the sixteen-candidate ranking of `u_prune`, in
  `u_rm.u_fht.layer16_q` and in `u_pctl.u_map`, where its solver stops at
  its conflict limit. The flow's own equivalence check proved the placed
  top equal to the RTL.
- The partition's four survivors (`ucid_psf.sv` lines 133, 261, 263 and
  283) and the top's three reach no port of the top (runs/mutants.rst),
  but no test kills them. Two of them change the partition's `unit_beta5`
  output between the loads that read it, which only a bench at the
  partition's own ports could see, and there is none. The margin behind
  line 261 is zero cycles.
- The clock tree hangs buf0's SRAM clock cell on its root net. That makes
  the insertion about 49 ps later than before the pin plan, leaves the flat
  timing 1.0 ps of setup slack and puts the top's worst static drop
  (1.58%) at the root buffer. All three meet their limits, and a tap rule
  that keeps the root net free was not tried (runs record "Release 1.1").
- SRAM timing and power rest on the typical-only view, as for release 1.0.

For release 1.2, the ECO dtx_off (release 1.1's items stand for it too):

- The router's tries released 52 held nets, two apb_clk leaves among them,
  where new cells shut in pins or met held wiring in violations; each is
  named in the last try's log (runs record "ECO dtx_off"). No net of an
  SRAM's clock was routed.
- The sign-off draw of mutants leaves release 1.1's three survivors. Two
  more seeds left a mutant of the core copy's load (taken in every cycle),
  argued not to reach a port within the specification, and one of the
  ERRORS counter's bit 6, which every run reads only after an even number
  of errors. That is a gap of release 1.1's bench as well, and no test for
  it was added.
- The rtl check rests 187 of 44,011 compare points on random cycles. The
  DRC of the ECO'd layout ran on the default draw of 139 windows only.
- The patched model's own tests in `tests/model` do not yet know the
  no-DTX result sets, because the patch carries only RTL, model, bench and
  cases.

For release 1.3, revision B (release 1.2's function items stand for it):

- Full-load standard-cell power is 19.46 mW at TT on the workload, against
  a target of at most 18.9 mW (release 1.2: 19.38 mW), so `own-idle` fails
  and `make signoff-ucid8b` exits 2; the row in `signoff/pending` gives the
  figure and what limits it. Three attempts were made: the cell recovery
  itself, power recovery at global route (which saved nothing) and the
  threshold recovery on extracted wires (-0.08 mW; runs record, section
  "Power").
- The threshold recovery's margin of 85 ps at the partition's pins rests on
  the partition view's measured optimism (up to 83.2 ps after the recovery,
  `make partition-pin-error-ucid8b`); `own-flat` judges the result.
- `duplicates` lists the opening lines (libraries, netlists, parasitics) of `scripts/power_bound.tcl` and
  `scripts/partition_pin_slack.tcl`, and the report parsing of
  `scripts/power_bound.tcl` beside `scripts/own_power.tcl`; they were left
  apart.
- The chains' aim carries the clock port driving cell's offset measured on
  one routed layout (24.9 ps at SS, 9.8 at FF); a placement that moves the
  root buffer would need it measured again.
- Some input hold arcs of the Liberty views grew by up to 104.5 ps at FF
  (integration notes), within the constraints' input delays.
- The trim's budgets use the hold cells' arc delays on the extracted
  layout; the joined wires' effect is left to a 2 ps guard and to the
  check that follows it, which found no end under the margin in the
  release build.
- `flow/ucid8b/eco.tcl` repeats the 60 lines of `flow/ucid/eco.tcl` around
  its SRAM clock step, so that the older levels' routed stage stayed
  untouched in this release; a hook in the shared script, shown not to
  change the older levels' DEFs, would let one script serve both.

