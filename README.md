# Seabed-HZ

`seabed_hz` is the depth compression and hierarchical-Z unit of one render
backend of a desktop GPU, built as a hard macro on ASAP7. It takes depth
quads from the depth ROP, returns a hierarchical-Z verdict (cull, accept or
full test) and a pass mask for each quad, and keeps 8x8-sample depth tiles
compressed as a plane with 5-bit residuals in eight SRAM banks, with fill
and evict over credit-based L2 channels. Configuration and the clear, flush
and rebuild commands sit on APB. The block is one flat level: `seabed_hz`
has no hardened partition.

![routed layout](doc/images/routed.png)

The picture is the routed design of run `second_full_pass`
(`runs/second_full_pass.rst`, 6_final.odb), which predates the merge
pipeline revision: it holds the RTL of commit ced57f4.
`doc/images/congestion_routed.png` shows the estimated routing demand
(RUDY) on the same database. `doc/images/placement_rev6.png` and
`doc/images/congestion_rev6.png` show the repaired placement of timing
attempt 3 (run `rev6`, RTL of commit dc6ad2a) and its RUDY estimate.

## Status

The design is not signed off. The merge pipeline was rebuilt to the
plan's Revision 2 (commits 1e5272a, 731683f and 7fac090), and its timing
was worked twice more: with a speculative refit (commit 7af1043, run record
`runs/merge_timing2.rst`) and, in attempt 3, with every decision that
steers a wide datapath made a cycle earlier and held in one-hot register
copies, wide arithmetic cut at carry-save boundaries and the unit
boundaries registered (commits af25a50, 8fbbe92, cf0e6be, dc6ad2a and
fa3ea12, run record `runs/merge_timing3.rst`). The bench passes every run
with every figure. The worst stage fell from 1,600 ps to 1,260 ps and then
817.5 ps in unit synthesis, still over the 520 ps budget, so the core clock
stays missed after three attempts of the revised structure. No layout of
the revised RTL has been routed; every routed figure below names run
`second_full_pass`, of the frozen RTL of commit ced57f4.

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | stage budget 520 ps: worst stage 817.5 ps in unit synthesis (`hz_merge`, refit lanes and fits and the open slot's merge write); 1,260.3 ps on attempt 2, 1,600.0 ps on attempt 1 | `make -f flow/Makefile unit_stages`, commits fa3ea12, 7af1043 and 1e5272a (`runs/merge_timing3/`, `runs/merge_timing2/`, `runs/merge_pipeline/`) |
| core clock, layout (-45 ps after placement) | setup slack -65.6 ps at SS after placement repair (ideal clocks), TNS -11.1 ns over 624 endpoints; attempt 2 -551.9 ps, attempt 1 -579.5 ps (runs `rev5`, `rev2`) | run `rev6` placement, RTL of commit dc6ad2a (`runs/merge_timing3.rst`) |
| core clock, layout of the frozen RTL | sign-off setup slack -843.3 ps at SS | `second_full_pass`, RTL ced57f4 |
| clock skew within 10% of the period at SS | 54.6 ps spread of register arrivals (own clock check, placement estimate), port flops -22.0 to +18.8 ps from the mean; setup 53.6 ps below placement, over the 5% allowance; 311 ps setup skew on the frozen RTL's tree | run `rev5_cts` on rev5's placement (`runs/clock_tree.rst`), flow of commit 1d251ee |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, tree of commit fa3ea12 |
| same-tile stress, refit cycles apart | 1,000 cycles per 1,000 quads, 148 refit cycles counted apart | sign-off bench, tree of commit fa3ea12 |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, tree of commit fa3ea12 |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, tree of commit fa3ea12 |
| pass-mask latency (specification) | 9 cycles within a tile, 12 at tile changes | sign-off bench, tree of commit fa3ea12 |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, tree of commit fa3ea12 |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, tree of commit fa3ea12 |
| utilization 53% at floorplan, aspect 1.6:1 | 53.09% at RTL freeze (commit c47b82a), which fixed the outline (core 245.376 x 153.360 um, die 249.696 x 157.680 um); the RTL of attempt 3 fills it to 55.1% | runs `first_full_pass` and `rev6`, own checks |
| size (corrected plan: the revised RTL at N = 4) | 94,906 cells after placement repair, 13,097 scan flops in 16 chains of at most 861 | run `rev6` |
| SLVT at most 32% of cells | 14.9% after placement repair | run `rev6` |
| static IR drop within 3% | VDD 3.24% on the frozen RTL; with the M5 pitch halved (2.7 um), sign-off reads 1.87% over the same routed database | `second_full_pass`, RTL ced57f4; `runs/eco_and_grid.rst` |

The SRAM timing in every figure rests on the SRAMs' typical-only view with a
10% derate, so SRAM paths are estimates.

### RTL freeze

The RTL was frozen at commit c47b82a, which fixed the outline: die 249.696
x 157.680 um, core 245.376 x 153.360 um (aspect 1.60). The merge pipeline
revision (commit 1e5272a) and timing attempts 2 and 3 (commit 7af1043;
commits af25a50, 8fbbe92, cf0e6be and dc6ad2a) are RTL changes called for
by the setup reports of runs `second_full_pass`, `rev2` and `rev5` and by
unit synthesis; commit fa3ea12 is called for by sign-off's mutant bench,
which did not build; commit 731683f is called for by sign-off's
mutant check, and commit 7fac090 by the four-state X-check. The freeze
holds with these changes and the outline is unchanged. The revised RTL
fills it to 56.5% at the floorplan, against the 53% that sized it, so the
own checks now hold the floorplan to the freeze outline and its
utilization to 65% (the routed ceiling of 75% less 10 points), and the
cell count to the specification's synthesis ceiling of 150,000 (commit
cd9b7da, reasons in `runs/merge_timing2.rst`). The scan chains hold
13,097 flops (12,907 on clk, chains of at most 861), within the 13,500
that 15 chains of 900 on clk allow.

### Closed

- Specification with its floorplan and clocking section, interface, unit
  interfaces with the merge pipeline's stage table, the integration notes
  (`doc/integration.rst`), and the review table with the revision's
  findings (RV-1 to RV-5), the stage-table review (SR-1 to SR-14) and the
  mutant survivors (MU-1 to MU-5), each with its test, run or argument.
- Bench on the RTL of timing attempt 3: sign-off's design, bench and
  coverage checks pass on the tree of commit dc6ad2a, and design, bench
  and mutants on that of commit fa3ea12 (both draws pass their bars).
  Its survivors 20 (the refit's record of a corner 56 write in W) and 110
  (a lane's fit check for a plane clamped high) are caught by the refit
  corner and clamp-high cases (commit 19b1cdb, review rows MU-6 and MU-7),
  and sign-off's mutant check on that tree leaves no survivor (30 of 30
  and 20 of 20). The 12 runs take 44 s in all, above the 40 s that
  sign-off asks of a bench (a note, not a failure).
- New bench cases: RV-1, RV-2, RV-3 and RV-5, the pass-mask latency, the
  same-tile stress run (`FIGURE stress_cycles_per_kquad`) and the refill
  evaluation that catches the difference-version mutant (MU-1), and the
  refit first-step carry case for survivor 19 (MU-5), which sign-off's
  mutant check on commit 0a1bbfc catches (run `build/signoff/final_function`:
  lock, design, bench, coverage and mutants pass; survivors 29 and 111,
  both argued equivalent).
- Four-state X-check and its self-test pass on the RTL of commit fa3ea12;
  the floorplan and scan check (16 chains, longest 861 flops), the
  utilization check, the SLVT and cell checks and the scan flush test pass
  on run `rev6`'s floorplan and global placement.
- Unit synthesis at SS with a per-stage report and its self-test
  (`flow/unit_*`, `runs/merge_pipeline/`, `runs/merge_timing2/`,
  `runs/merge_timing3/`).
- Registered unit boundaries of `hz_l2`, `hz_mq` and `hz_rebuild` (commit
  af25a50), within the flop budget; the L2 write port is a select of the
  requesters' held registers, the plan's one stated deviation from its
  register rule.
- `make signoff` runs the ECO round (`flow/eco.tcl`) and judges its
  database (commit e898a34).
- Clock tree by structure (`flow/clock.tcl`, `flow/clock_repair.tcl`): on
  rev2's placement the spread of register arrivals is 54.5 ps at SS, the
  worst clock-pin slew 51.1 ps at TT, the port flops lie within -20.6 and
  +10.7 ps of the mean, and setup falls 29.8 ps from placement, within 5%
  of the period (placement estimates; `runs/clock_tree.rst`).
- Hand-off views (`make handoff`), the written pin order held by the
  floorplan check, and the summary-loop endpoint report, each with a
  self-test on a damaged input, tested on the database of run
  `second_full_pass`.
- Earlier closed items of the frozen RTL stand as recorded in
  `runs/second_full_pass.rst`.

### Open

- Timing, after three attempts of the revised structure: worst stage
  817.5 ps in unit synthesis against 520 ps, and -65.6 ps after placement
  repair against -45 ps (run `rev6`, TNS -11.1 ns over 624 endpoints).
  The ABC speed script maps every path of `hz_merge` and `hz_refit` near
  the module's worst (cones alone: 440 to 560 ps), and the worst placed
  path is a ripple carry chain that it chose for a refit lane's slot-plane
  point; modules of their own for the refit's fits, lanes and points are
  the next step. 35 ports fail by up to 38.5 ps.
- The tree loses more setup than the 5% allowed before routing: 53.6 ps
  on rev5's placement, and 58 ps on register inputs of rev6's (to -123.7
  ps), where the copied gates' enables fail by up to 170.2 ps
  (`runs/clock_tree.rst`, spread 59.1 ps, port flops -23.9 to +16.6 ps).
- The `hz_icg` wrapper is not written; clock gates are inferred by
  synthesis.
- Layout of the revised RTL: placement and a clock-tree trial with global
  routing (run `rev5_cts`, no overflow). Detailed routing, the ECO and the
  whole sign-off have not run on it, and sign-off's clocks check needs a
  routed database. The open layout items of run `second_full_pass` (hold
  -174.5 ps, 574 slew violations, clock-pin slew 262.5 ps, port skew 52.6
  ps, VDD IR 3.24%, 11 router markers, 3 DRC markers, 3 LVS shorts) stay
  open for it.
- The bench's 12 runs take 44 s against sign-off's 40 s.
- The gate-level stress run and release 1.0 are not done; the
  hand-off views and the summary-loop report are of the frozen RTL.
- Known weaknesses: the X-check drives no traffic; the scan flush has no
  delays; the stress run checks 70 of about 3,600 verdicts exactly; the
  refill-evaluation case checks a latency equality from the unit
  interfaces, not a bound of the specification; the speculative bank
  reads add bank accesses away from a tile's own stream (none in the hit,
  workload and directed runs, 70 to 85% more in the random runs).

Open items stand in `signoff/pending` with their figures.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the lock check, the design, bench, coverage and mutant checks of
sign-off, the four-state X-check and its self-test, the flow through global
placement with its own checks, the early sign-off check on that database,
the floorplan and scan check, and the scan chain-flush test with its
self-test on the stitched placement. It prints one line per step and closes
with 'N passed, N failed'.

Other targets:

| target | does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | sign-off design and bench checks |
| `make function` | bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `route`, `finish` | flow stages; each saves its database under `build/flow` (`make -f flow/Makefile global_place`, `floorplan_check`, `picture` and `report` also exist) |
| `make early` | sign-off early check on the placed database |
| `make xcheck`, `make xcheck_selftest` | four-state simulation of the RTL after reset (Icarus), and its self-test |
| `make scan_flush`, `make scan_flush_selftest` | scan chain-flush test on the final netlist (`NETLIST=` for another), and its self-test |
| `make signoff` | the flow to the final database, the ECO round on it (`flow/eco.tcl`, into 7_eco), then the whole sign-off on the round's database and the own checks |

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
