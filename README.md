# Seabed-HZ

`seabed_hz` is the depth compression and hierarchical-Z unit of one render
backend of a desktop GPU, built as a hard macro on ASAP7. It takes depth
quads from the depth ROP, returns a hierarchical-Z verdict (cull, accept or
full test) and a pass mask for each quad, and keeps 8x8-sample depth tiles
compressed as a plane with 5-bit residuals in eight SRAM banks, with fill
and evict over credit-based L2 channels. Configuration and the clear, flush
and rebuild commands sit on APB. The block is one flat level: `seabed_hz`
has no hardened partition.

![placement](doc/images/placement.png)

The picture is the placed design of run `placement_n4`
(`runs/placement_n4.rst`, RTL of commit 22c3ebc).

## Status

The design is not signed off. It has no clock tree in the main flow, no
routed layout and no GDS. The RTL is not frozen. The merge path misses the
core clock after three RTL attempts.

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | worst setup slack -615.3 ps after placement and repair (ideal clocks) | `placement_n4`, commit 22c3ebc |
| hold at SS and FF | +11.1 ps SS, -0.1 ps FF after placement (ideal clocks) | `placement_n4`, commit 22c3ebc |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, commit c47b82a |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, commit c47b82a |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, commit c47b82a |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, commit c47b82a |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, commit c47b82a |
| about 50,000 placed cells | 98,361 at N = 4 (the smallest legal N) | `placement_n4`, commit 22c3ebc |
| utilization 53% at floorplan, aspect 1.6:1 | 52.6%, core 245.376 x 153.360 um | `placement_n4`, commit 22c3ebc |
| SLVT at most 32% of cells | 18.2% after placement repair | `placement_n4`, commit 22c3ebc |
| static IR drop within 3% | not run | |
| signal routing M2 to M7, power on M8 and M9 | set in the flow; not routed | |

The SRAM timing in every figure rests on the SRAMs' typical-only view with a
10% derate, so SRAM paths are estimates.

### Closed

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), unit
  interfaces (`doc/units.rst`) and the review table
  (`doc/design_review.rst`).
- RTL of every unit; the testbench and reference model; all twelve bench
  runs pass in sign-off (`signoff run ... --only lock,design,bench`,
  commit 0af596a).
- Coverage: 90% of lines and branches reached (sign-off coverage check,
  commit 0af596a).
- Constraints for modes `func` and `shift`; `signoff run --early` on the
  global-placement database passes lock, placement taps, sdc, constrained
  and exceptions (`runs/global_place_checks.rst`).
- The flow's own checks after global placement (unconstrained endpoints,
  SDC objects that match nothing, macros, supply connections) and the
  floorplan and scan check, each seen to fail on a damaged input.

### Open

- Timing: the merge path (`hz_merge`, `hz_refit`, `hz_xbuf`) misses 889 ps
  by 615 ps after placement. Three RTL attempts are recorded in
  `runs/placement_n4.rst`; the target stays pending.
- Size: 98,361 placed cells against about 50,000 planned; `REFIT_LANES` is
  at its smallest legal value, 4.
- Mutants: 25 of 30 caught over all modules (83.3% against 85%); the
  control-logic bar is met. Survivors need better tests.
- Clock tree in the main flow, routing, GDS, power, IR drop, DRC, LVS,
  gate-level simulation, equivalence, crossings and the whole sign-off run.
- The review finding DR-11 (port flops near the mean clock arrival) has no
  run yet.

Open items stand in `signoff/pending` with their figures.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the lock check, the design, bench, coverage and mutant checks of
sign-off, the flow through global placement with its own checks, the early
sign-off check on that database, and the floorplan and scan check. It prints
one line per step and closes with 'N passed, N failed'.

Other targets:

| target | does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | sign-off design and bench checks |
| `make function` | bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `route`, `finish` | flow stages; each saves its database under `build/flow` (`make -f flow/Makefile global_place`, `floorplan_check`, `picture` and `report` also exist) |
| `make early` | sign-off early check on the placed database |
| `make signoff` | the flow to the final database, then the whole sign-off |

`build/` is a link to a folder outside the checkout and is not committed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the SRAM models with plain writes |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | the flow: make, settings and the Tcl library |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the runs table and run records |
