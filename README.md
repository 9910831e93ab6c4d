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
takes the RTL of commit c47b82a from synthesis through the clock tree to
routing and GDS in flow variant `base`.

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | worst setup slack -567.2 ps after placement and repair (ideal clocks) | `first_full_pass` placement, RTL c47b82a |
| hold at SS and FF | +11.1 ps SS, -0.2 ps FF after placement (ideal clocks) | `first_full_pass` placement, RTL c47b82a |
| port flops near the mean clock arrival | 857 of 857 clk port flops within 20 ps of the mean at SS and FF after the tree | `first_full_pass` clock tree, flow commit eb349ab |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, commit f915add |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, commit f915add |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, commit f915add |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, commit f915add |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, commit f915add |
| about 50,000 placed cells | 98,062 at N = 4 (the smallest legal N) | `first_full_pass` placement, RTL c47b82a |
| utilization 53% at floorplan, aspect 1.6:1 | 53.09% (cells, taps and macros over the core), core 245.376 x 153.360 um | `first_full_pass` floorplan, own check |
| SLVT at most 32% of cells | 18.0% after placement repair | `first_full_pass` placement, own check |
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
  runs pass in sign-off, with throughput limits checked per run.
- Coverage 99.4% of lines and 99.0% of branches; mutants 29 of 30 over all
  modules (bar 26) and 20 of 20 in control logic (bar 14)
  (`runs/function_checks.rst`, commit f915add).
- Gate-level simulation and size pass on the synthesized netlist; the
  clock-domain crossings are listed and pass on the floorplan netlist.
- Constraints for modes `func` and `shift`; `signoff run --early` on the
  global-placement database.
- Scan: 16 chains by placement (15 on `clk` of 747 or 748 flops, one on
  `pclk` of 190); the chain-flush test passes on the stitched netlist and
  fails on a cut chain (`tb/scan/`).
- Four-state simulation (Icarus): no control output is unknown after reset;
  the check fails on RTL with a reset removed (`tb/xcheck/`).
- Port flops within 20 ps of the mean clock arrival after the tree
  (`flow/port_flops.tcl`, review finding DR-11).
- The flow's own checks after global placement, the floorplan and scan
  check, and the own checks of utilization, SLVT share and cells by unit
  (`flow/checks/`), each seen to fail on a bad input.

### Open

- Timing: the merge path (`hz_merge`, `hz_refit`, `hz_xbuf`) misses 889 ps
  by 567 ps after placement. Three RTL attempts are recorded in
  `runs/placement_n4.rst`; the target stays pending.
- Size: 98,062 placed cells against about 50,000 planned; `REFIT_LANES` is
  at its smallest legal value, 4.
- Hold after the tree: about 7,500 endpoints failed hold before repair,
  most of them scan links between registers of different clock branches
  (`runs/first_full_pass.rst`).
- RTL defect found by the bench: a refit folded while the merge stage holds
  no quad of the open tile writes stale residuals (`runs/function_checks.rst`).
  The fix and its test are not in `rtl/` yet; the layout of this run has the
  defect.
- Mutants: one survivor (`hz_merge` look-ahead valid stuck at 1): it only
  changes pass-mask latency, which the specification does not bound.
- Routing, GDS, power, IR drop, DRC, LVS and the whole sign-off run.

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
