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

The picture is the placed design with its clock tree, run
`first_full_pass` (`runs/first_full_pass.rst`, RTL of commit c47b82a);
`doc/images/congestion_estimate.png` shows the estimated routing demand.

## Status

The design is not signed off. The merge path misses the core clock after
three RTL attempts, and the size is about twice the plan at the smallest
legal `REFIT_LANES`. Run `first_full_pass` (`runs/first_full_pass.rst`)
takes the RTL of commit c47b82a from synthesis through the clock tree and
global routing in flow variant `base`; detailed routing had not ended when
the session closed. The RTL changed once after freeze (commit ced57f4, a
refit defect found by a failing bench test), so the layout predates it.

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | worst setup slack -567.2 ps after placement and repair (ideal clocks) | `first_full_pass` placement, RTL c47b82a |
| clock tree | clk insertion 400.2 / 525.1 / 584.6 ps (min / mean / max) at SS, 242.4 / 304.6 / 337.9 ps at FF; setup skew 328.9 ps at SS | `first_full_pass` tree, own clock check |
| hold at SS and FF | +11.1 ps SS, -0.2 ps FF after placement (ideal clocks); after the tree about 7,500 endpoints fail (hold TNS -93.0 ns, worst -133.3 ps), not repaired | `first_full_pass`, RTL c47b82a |
| port flops near the mean clock arrival | 857 of 857 clk port flops within 20 ps of the mean at SS and FF after the tree | `first_full_pass` clock tree, flow commit 1bc5e6c |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, commit ced57f4 |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, commit ced57f4 |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, commit ced57f4 |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, commit ced57f4 |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, commit ced57f4 |
| about 50,000 placed cells | 98,062 at N = 4 (the smallest legal N) | `first_full_pass` placement, RTL c47b82a |
| utilization 53% at floorplan, aspect 1.6:1 | 53.09% (cells, taps and macros over the core), core 245.376 x 153.360 um | `first_full_pass` floorplan, own check |
| SLVT at most 32% of cells | 18.0% after placement repair, 17.8% after the tree | `first_full_pass`, own check |
| static IR drop within 3% | not run yet | |
| signal routing M2 to M7, power on M8 and M9 | set in the flow | |

The SRAM timing in every figure rests on the SRAMs' typical-only view with a
10% derate, so SRAM paths are estimates.

### RTL freeze

The RTL is frozen at commit c47b82a (the content of `rtl/` there). It fixes
the outline: die 249.696 x 157.680 um, core 245.376 x 153.360 um (aspect
1.60), utilization at floorplan 53.09% (cells, taps and macros over the
core; `flow/core_size.tcl` sizes the core from the synthesized area at 53%).
A later RTL change names the report, review or failing test that calls
for it.

### Closed

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), unit
  interfaces (`doc/units.rst`) and the review table
  (`doc/design_review.rst`).
- RTL of every unit; the testbench and reference model; all twelve bench
  runs pass in sign-off, with throughput limits checked per run
  (commit ced57f4).
- Coverage 99.4% of lines and 99.0% of branches; mutants 29 of 30 over all
  modules (bar 26) and 20 of 20 in control logic (bar 14)
  (`runs/function_checks.rst`, commit ced57f4).
- Size: the synthesized netlist passes sign-off's size check (83,466 cells
  against 150,000).
- On the clock tree's netlist of run `first_full_pass`: structure,
  clock-domain crossings and equivalence with the synthesized netlist pass
  in sign-off (`--only ... -D final=4_cts`).
- Constraints for modes `func` and `shift`; `signoff run --early` on the
  global-placement database.
- Scan: 16 chains by placement (15 on `clk` of 747 or 748 flops, one on
  `pclk` of 190); the chain-flush test passes on the stitched netlist and
  fails on a cut chain (`tb/scan/`).
- Four-state simulation (Icarus): no control output is unknown after reset;
  the check fails on RTL with a reset removed (`tb/xcheck/`).
- Port flops within 20 ps of the mean clock arrival after the tree
  (`flow/port_flops.tcl`, review finding DR-11); the own clock check reads
  -30.0 to +17.4 ps at SS.
- Global route without overflow (M2 45%, M3 41% of resources).
- The flow's own checks after global placement, the floorplan and scan
  check, and the own checks of utilization, clock, SLVT share and cells by
  unit (`flow/checks/`, results in `runs/first_full_pass/own_checks.txt`),
  each seen to fail on a bad input.

### Open

- Timing: the merge path (`hz_merge`, `hz_refit`, `hz_xbuf`) misses 889 ps
  by 567 ps after placement. Three RTL attempts are recorded in
  `runs/placement_n4.rst`; the target stays pending.
- Size: 98,062 placed cells after placement and 100,796 after the tree
  against about 50,000 planned; `REFIT_LANES` is at its smallest legal
  value, 4. The own cell check fails its 100,000 ceiling after the tree.
- Clock skew: clk setup skew is 328.9 ps at SS after the tree (own bar
  150 ps); the worst pair is a register against a clock gate.
- Hold after the tree: about 7,500 endpoints fail hold before repair, most
  of them scan links between registers of different clock branches. Repair
  after the tree was too slow for this session; hold is left to an ECO
  round on the routed database (`flow/eco.tcl`, not run yet).
- Routing: detailed routing of run `first_full_pass` had not ended when
  the session closed. No GDS, power, IR drop, DRC, LVS or whole sign-off
  run exists; `runs/signoff.csv` is not written.
- The RTL check on the clock tree's netlist: 4,967 of 11,227 registers and
  552 of 856 SRAM inputs differ, and 255 netlist registers have no RTL
  partner. Part of it is the refit-fold fix (commit ced57f4), which the
  layout predates; the register matching (`u_mq.ring`,
  `u_merge.next_state`) is not yet diagnosed.
- Gate-level simulation: the netlists of run `first_full_pass` fail run
  `refit` at the new refit-fold test, since they predate the fix.
- Mutants: one survivor (`hz_merge` look-ahead valid stuck at 1): it only
  changes pass-mask latency, which the specification does not bound.
- Known weaknesses: the X-check drives no traffic; the scan flush has no
  delays; the own port-flop window (60 ps) is looser than sign-off's
  clocks check.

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
