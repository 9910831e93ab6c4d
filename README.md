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

The picture is the signed-off design of run `rev12` (8_eco.odb, RTL of
commit fb1d7bd).

## Status

Every figure below comes from the run and commit named in its row. The
path to them, attempt by attempt, is told in the
[run history](runs/history.rst), and every run is listed in the
[runs table](runs/runs.rst).

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | stage budget 520 ps: worst stage 668.8 ps in unit synthesis (the point unit `hz_merge_point`, eleven module rows over 520 ps); 817.5 ps on attempt 3, 1,260.3 ps on attempt 2, 1,600.0 ps on attempt 1 | `make -f flow/Makefile unit_stages`, commits fb1d7bd, fa3ea12, 7af1043 and 1e5272a (`runs/merge_timing4/`, `runs/merge_timing3/`, `runs/merge_timing2/`, `runs/merge_pipeline/`) |
| core clock, layout (-45 ps after placement) | met: setup slack -2.8 ps at SS after placement repair (ideal clocks), TNS -7.2 ps over 8 endpoints; -10.4 ps after the tree (propagated clocks), -6.8 ps after the global route stage's repair; attempt 3 -65.6 ps (run `rev6`) | run `rev9`, RTL and flow of commit fb1d7bd (`runs/merge_timing4.rst`, `runs/clock_tree.rst`, `runs/rev9_route/`) |
| core clock, sign-off of the revised RTL | setup -191 ps at SS on 563 register endpoints and -235.7 ps on 13 output ports, hold -2.0 ps at FF, before the ECO round | run `rev9` 6_final, RTL of commit fb1d7bd (`runs/signoff_rev9.rst`) |
| core clock, sign-off after the ECO round and the skew stage | met: setup +0.6 ps at SS (worst `u_l2/rd_tag_in[4]` to `u_merge/open_slot[396]`), output ports +43.1 ps, hold +3.4 ps at FF; SIGNOFF PASS. The round's database alone: -3.5 ps on 1 of 27,884 endpoints | run `rev12` 8_eco, RTL of commit fb1d7bd, global route of commit afcb933, ECO round of commit 8a3b7b1, skew stage of commit 1668bf8 (`runs/eco_rev11.rst`, `runs/rev12_8/signoff.txt`); 7_eco: `runs/rev12/signoff.txt`; run `rev10` 7_eco, round of commit 8158dde: -68.6 ps on 226 endpoints (`runs/signoff_rev10.rst`) |
| clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps at SS (sign-off `clocks`) | 54.4 ps; 32.8 ps over 944 port registers (passes) | run `rev12` 8_eco (`runs/rev12_8/signoff.txt`) |
| core clock, layout of the frozen RTL | sign-off setup slack -843.3 ps at SS | `second_full_pass`, RTL ced57f4 |
| clock skew within 10% of the period at SS | 66.0 ps spread of register arrivals at SS on the routed database (own clock check with the round's extraction), port flops -32.8 to +14.4 ps from the mean; 55.6 ps on rev9's tree at placement, setup 7.6 ps below placement, within the 5% allowance; 311 ps setup skew on the frozen RTL's tree | run `rev12` 8_eco (`runs/rev12_8/own_checks.txt`), run `rev9` tree (`runs/clock_tree.rst`) |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, tree of commit fb1d7bd |
| same-tile stress, refit cycles apart | 1,000 cycles per 1,000 quads, 148 refit cycles counted apart | sign-off bench, tree of commit fb1d7bd |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, tree of commit fb1d7bd |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, tree of commit fb1d7bd |
| pass-mask latency (specification) | 9 cycles within a tile, 12 at tile changes | sign-off bench, tree of commit fb1d7bd |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, tree of commit fb1d7bd |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, tree of commit fb1d7bd |
| utilization 53% at floorplan, aspect 1.6:1 | 53.09% at RTL freeze (commit c47b82a), which fixed the outline (core 245.376 x 153.360 um, die 249.696 x 157.680 um); the RTL of attempt 4 fills it to 57.55% (own utilization check on rev9's floorplan) | runs `first_full_pass` and `rev6`, own checks |
| size (corrected plan: the revised RTL at N = 4) | 93,662 cells after synthesis (sign-off), 93,753 after placement repair, 97,686 after the tree and 98,064 after the ECO round, 13,097 scan flops in 16 chains of at most 861 | runs `rev9` and `rev12` |
| SLVT at most 32% of cells | 22.2% after the ECO round's flavour swaps; 21.0% after placement repair, 20.4% after the tree (run `rev9`) | run `rev12` 8_eco (`runs/rev12_8/own_checks.txt`) |
| static IR drop within 3% | VDD 1.54%, VSS 1.56% (sign-off passes) | run `rev12` 8_eco (`runs/rev12_8/signoff.txt`) |
| release 1.1 (hierarchical-Z disable as an ECO on 8_eco): sign-off of the ECO configuration | ECO attempt 1: 28 checks pass, setup +0.6 ps at SS, hold +3.4 ps at FF, summary loop +44.7 ps, 130 cells added, 28 removed, none moved or resized; goal missed: 318 nets rerouted against 300. ECO attempt 2 (untouched wires held): 276 nets rerouted, LVS (10 shorts) and routing (13 shorts, 28 spacing markers, one net on M8) fail. ECO attempt 4 (last detailed route on ordinary nets): frozen, LVS and routing pass, 312 nets rerouted against 300 (sign-off with --only) | run `rev12` 9_hz_disable, ECO of commits 1cbbefd, 6bf7459 and 27017ba (`runs/eco_hz_disable/signoff.txt`, `runs/eco_hz_disable/signoff_attempt2.txt`, `runs/eco_hz_disable.rst`) |

The SRAM timing in every figure rests on the SRAMs' typical-only view with a
10% derate, so SRAM paths are estimates.

### Release 1.0

Release 1.0 is the database `8_eco` of run `rev12`, signed off from the
tree of commit d777584. Its release run gives SIGNOFF PASS with 29 checks
passed (`runs/rev12_8/release.txt`). The database was made stage by stage,
not by one `make signoff` from a clean checkout.

### Release 1.1

Release 1.1 adds the hierarchical-Z disable (`CTRL` bit 4; `ID` reads
0x5EB0_0002) as a functional ECO on release 1.0's database. The RTL, model
and bench changes are patches in `eco/`, applied to a copy in
`build/eco/src`; `eco/hz_disable.tcl` edits `8_eco` into `9_hz_disable`,
and `signoff/seabed_hz_eco.toml` signs it off with the same locked limits,
a `[frozen]` table and the ECO's own goals. Release 1.1 is not signed off.
ECO attempt 1 (commit 1cbbefd) passes 28 checks of sign-off's whole run with
`--record` and misses the goal on rerouted nets, 318 against 300
(`runs/eco_hz_disable/signoff.txt`). ECO attempt 2 (commit 6bf7459) holds every
untouched wire while the changed nets route in sessions of their own and
reroutes 276 nets, but held wires short the new registers and break
spacing to new wires (LVS and routing fail,
`runs/eco_hz_disable/signoff_attempt2.txt`, pending in `signoff/pending`).
ECO attempt 4 (commit 27017ba) routes the nets on new cells again and ends
with a detailed route on ordinary nets: frozen, LVS and routing pass, but
that last route rips up 25 more nets, 312 against 300 (`signoff/pending`). The record is in `runs/eco_hz_disable.rst`.

### Closed

- Sign-off's whole run with `--record` and the release run pass on run
  `rev12`'s `8_eco` (`runs/rev12_8/signoff.txt`, `runs/signoff.csv`).
- Specification, interface, unit interfaces with the merge stage table,
  integration notes and the review table (RV-1 to RV-5, SR-1 to SR-14,
  MU-1 to MU-12).
- Bench on the RTL of attempt 4 (commit fb1d7bd): every run passes with
  every figure, and sign-off's mutant check catches 30 of 30 and 20 of 20.
- Placement, tree and global route of the revised RTL meet the layout
  target (run `rev9`), and detailed routing ends with no violations (runs
  `rev9` and `rev10`).
- The four-state X-check (commit cfb4f4d) and the scan flush test (run
  `rev9`) pass with their self-tests, and the own checks pass on `8_eco`
  (`runs/rev12_8/own_checks.txt`).
- Hand-off views of `8_eco` (`make handoff`) and the summary-loop report
  (`runs/summary_loop.txt`).
- `make lint` passes with the waivers of `flow/lint.vlt` and runs in CI.
- Release 1.1 (the hierarchical-Z disable): specification and interface,
  bench cases written from them (they fail on the 1.0 RTL), the patched
  copy's bench, coverage and mutants, and ECO attempt 1 on `8_eco`
  with equivalence, rtl, gate-level simulation, `frozen`, timing, DRC and
  LVS passing (`runs/eco_hz_disable.rst`).
- Scan flush, X-check, summary-loop report, own checks and every self-test
  pass on release 1.0 and on ECO attempt 1 of release 1.1
  (`runs/eco_hz_disable/release_scripts.txt`).

### Open

- Stage budget: worst stage 668.8 ps in unit synthesis against 520 ps
  (commit fb1d7bd), though the placed design meets -45 ps.
- `make signoff` has not been run from a clean checkout to its end: a
  clean rebuild of release 1.0 was stopped by an out-of-memory kill in its
  detailed route, beside an ECO routing session (`runs/runs.rst`).
- Release 1.1 is not signed off and its release run was not made: ECO
  attempt 1 misses the goal on rerouted nets (318 against 300), ECO attempt
  2 meets it (276) and fails LVS and routing, ECO attempt 4 passes frozen,
  LVS and routing and reroutes 312 nets. The hand-off views of release 1.1 and its release scripts are of
  ECO attempt 1.
- Setup +0.6 ps at SS and hold +3.4 ps at FF are thin, and hold is below
  the 4 to 6 ps taken at the level above. SRAM paths rest on the
  typical-only view.
- The ECO round's detailed route retries once on DRT-1231 (about 15 min)
  and peaks at 40.4 GB of the machine's 47 GB.
- `flow/eco.tcl` has not run since commit c111d91.
- `hz_icg` holds only the merge queue's ring gates.
- Equivalence of the whole split `hz_merge` is not decided, and the
  proofs of its parts and of `hz_refit` cover 4 lanes only.
- Known weaknesses of the X-check, the scan flush, the stress run, the
  refill-evaluation case, the speculative bank reads, the directed refit
  cases and the chained-gate check.

The run history gives each item in full. Open items stand in
`signoff/pending` with their figures.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout. The pictures of the documents are
reduced with ImageMagick 7.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the lock check, the lint with its waivers, the design, bench,
coverage and mutant checks of sign-off, the four-state X-check and its
self-test, the flow through global placement with its own checks, the early
sign-off check on that database, the floorplan and scan check, and the scan
chain-flush test with its self-test on the stitched placement. It prints one
line per step and closes with 'N passed, N failed'.

Other targets:

| target | does |
|---|---|
| `make lint` | Verilator lint of the RTL and the cell models, with the waivers of `flow/lint.vlt` |
| `make bench` | sign-off design and bench checks |
| `make function` | bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `route`, `finish` | flow stages; each saves its database under `build/flow` (`make -f flow/Makefile global_place`, `floorplan_check`, `picture` and `report` also exist) |
| `make early` | sign-off early check on the placed database |
| `make xcheck`, `make xcheck_selftest` | four-state simulation of the RTL after reset (Icarus), and its self-test |
| `make scan_flush`, `make scan_flush_selftest` | scan chain-flush test on the final netlist (`NETLIST=` for another), and its self-test |
| `make signoff` | release 1.0: the flow to the final database, the ECO round on it (`flow/eco.tcl`, into 7_eco), the skew stage (`flow/eco_skew.tcl`, into 8_eco) and the whole sign-off on 8_eco; release 1.1: the ECO (`eco/Makefile`, into 9_hz_disable) and its sign-off (`signoff/seabed_hz_eco.toml`); each release then gets `make release_scripts` |
| `make eco`, `make eco_signoff` | release 1.1 alone on release 1.0's database: patched copy, its synthesis, the ECO, and its sign-off |
| `make release_scripts` | scan flush, X-check, summary-loop report and own checks of one release, each with its self-test (`RELEASE=`, `RELEASE_DB=`, `RELEASE_SIGNOFF=`, `RELEASE_RTL=`) |
| `make handoff`, `make handoff_1.0` | the hand-off views of the latest release into `build/handoff`, or of release 1.0 into `build/handoff_1.0` |
| `make summary_loop`, `make summary_loop_selftest` | the summary-loop endpoint report of the final database, and its self-test |
| `make pin_order`, `make pin_order_check` | the pin order page from the floorplan script's lists, and the check that the committed page is current |

`build/` is a link to a folder outside the checkout and is not committed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | release 1.1: the RTL and bench patches, the ECO scripts and the ECO's design file |
| `tb/` | the testbench, the reference model and the SRAM models with plain writes |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | the flow: make, settings, the Tcl library and the lint waivers |
| `signoff/` | the sign-off configurations of release 1.0 and of the release 1.1 ECO, the locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the runs table, run records and the run history |
