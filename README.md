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

The picture is the placed design of run `placement_first_rtl`
(`runs/placement_first_rtl.rst`).

## Status

The design is not signed off. It has no routed layout yet. The RTL is not
frozen.

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | worst setup slack -1,134.7 ps after placement and repair | `placement_first_rtl`, RTL of commit 02f25ae |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | signoff bench, commit 675e175 |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | signoff bench, commit 675e175 |
| verdict at most 5 cycles after acceptance | 3 cycles | signoff bench, commit 675e175 |
| refit 64/N cycles | 8 cycles at N = 8 (product 64) | signoff bench, commit 675e175 |
| rebuild 6 cycles per tile | 6 cycles | signoff bench, commit 675e175 |
| about 50,000 placed cells | 117,693 | `placement_first_rtl` |
| utilization 53% at floorplan, aspect 1.6:1 | 52.5%, 248.832 x 155.520 um core | `placement_first_rtl` |
| SLVT at most 32% of cells | 19.4% after placement repair | `placement_first_rtl` |
| static IR drop within 3% | not run | |
| signal routing M2 to M7, power on M8 and M9 | set in the flow; not routed | |

### Closed

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), unit
  interfaces (`doc/units.rst`) and the review table
  (`doc/design_review.rst`).
- RTL of every unit; the testbench and reference model; all ten bench runs
  pass in sign-off (`signoff run ... --only lock,design,bench`).
- Coverage: 90% of lines and branches reached (sign-off coverage check).
- Constraints for modes `func` and `shift`; `signoff run --early` on the
  placed database passes lock, placement taps, sdc, constrained and
  exceptions.

### Open

- Timing: the merge path (`hz_merge`, `hz_refit`, `hz_xbuf`) misses 889 ps
  by about 1.1 ns after placement.
- Size: 117,693 placed cells against about 50,000 planned.
- Mutants: the bench fails on the RTL as Yosys reads it (hit run, pass mask
  mismatch), so the mutant check cannot start. The same difference will
  show in gate-level simulation.
- Clock tree, routing, GDS, power, IR drop, DRC, LVS and the whole sign-off
  run.

Open items stand in `signoff/pending` with their figures.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the lock check, the design and bench checks of sign-off, the flow
through global placement with its own checks, the early sign-off check on
that database, and the floorplan and scan check.

Other targets:

| target | does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | sign-off design and bench checks |
| `make function` | bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `route`, `finish` | flow stages; each saves its database under `build/flow` |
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
