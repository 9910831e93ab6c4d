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

The picture is release 1.1, the signed-off database of run `rev13`
(8_eco.odb, RTL of commit bd956a3).

## Status

Every figure below comes from the run and commit named in its row. The
path to them is told in the [run history](runs/history.rst), and every run
is listed in the [runs table](runs/runs.rst).

| target (requirements) | measured | run and commit |
|---|---|---|
| core clock 889 ps at SS 0.63 V 100 C | stage budget 520 ps: worst stage 668.8 ps in unit synthesis (the point unit `hz_merge_point`, eleven module rows over 520 ps); 817.5 ps on attempt 3, 1,260.3 ps on attempt 2, 1,600.0 ps on attempt 1 | `make -f flow/Makefile unit_stages`, commits fb1d7bd, fa3ea12, 7af1043 and 1e5272a (`runs/merge_timing4/`, `runs/merge_timing3/`, `runs/merge_timing2/`, `runs/merge_pipeline/`) |
| core clock, layout (-45 ps after placement) | met: setup slack -2.8 ps at SS after placement repair (ideal clocks), TNS -7.2 ps over 8 endpoints; -10.4 ps after the tree (propagated clocks), -6.8 ps after the global route stage's repair; attempt 3 -65.6 ps (run `rev6`) | run `rev9`, RTL and flow of commit fb1d7bd (`runs/merge_timing4.rst`, `runs/clock_tree.rst`, `runs/rev9_route/`) |
| core clock, sign-off of the revised RTL | setup -191 ps at SS on 563 register endpoints and -235.7 ps on 13 output ports, hold -2.0 ps at FF, before the ECO round | run `rev9` 6_final, RTL of commit fb1d7bd (`runs/signoff_rev9.rst`) |
| core clock, sign-off after the ECO round and the skew stage | met, release 1.1: setup +0.955 ps at SS (worst `u_merge/w_same_place` to `u_merge/w_pass[2]`), output ports +34.3 ps, hold +1.85 ps at FF; SIGNOFF PASS. The round's database alone: -58.1 ps on 10 endpoints after its reroute of every net. Release 1.0: setup +0.6 ps, hold +3.4 ps (run `rev12`) | run `rev13` 8_eco, RTL of commit bd956a3, ECO round of commit ccc3305, skew stage of commit d60b658 (`runs/release_1_1.rst`, `runs/rev13/signoff.txt`); release 1.0: run `rev12` 8_eco (`runs/rev12_8/signoff.txt`) |
| clock-pin slew at most 60 ps at TT, port skew at most 44.45 ps at SS (sign-off `clocks`) | 55.7 ps; 35.6 ps over 943 port registers (passes) | run `rev13` 8_eco (`runs/rev13/signoff.txt`) |
| core clock, layout of the frozen RTL | sign-off setup slack -843.3 ps at SS | `second_full_pass`, RTL ced57f4 |
| clock skew within 10% of the period at SS | 74.5 ps spread of register arrivals at SS on the routed database (own clock check with the round's extraction), insertion 290.8 to 365.3 ps (mean 326.4 ps); 66.0 ps on release 1.0 | run `rev13` 8_eco (`runs/rev13/own_checks.txt`), run `rev12` 8_eco (`runs/rev12_8/own_checks.txt`) |
| one quad per cycle within a tile | 1,000 cycles per 1,000 quads | sign-off bench, tree of commit fb1d7bd |
| same-tile stress, refit cycles apart | 1,000 cycles per 1,000 quads, 148 refit cycles counted apart | sign-off bench, tree of commit fb1d7bd |
| two cycles per quad at a tile change | 2,000 cycles per 1,000 quads | sign-off bench, tree of commit fb1d7bd |
| verdict at most 5 cycles after acceptance | 3 cycles | sign-off bench, tree of commit fb1d7bd |
| pass-mask latency (specification) | 9 cycles within a tile, 12 at tile changes | sign-off bench, tree of commit fb1d7bd |
| refit 64/N cycles | 16 cycles at N = 4 (product 64) | sign-off bench, tree of commit fb1d7bd |
| rebuild 6 cycles per tile | 6 cycles | sign-off bench, tree of commit fb1d7bd |
| utilization 53% at floorplan, aspect 1.6:1 | 53.09% at RTL freeze (commit c47b82a), which fixed the outline (core 245.376 x 153.360 um, die 249.696 x 157.680 um); the RTL of attempt 4 fills it to 57.55% (own utilization check on rev9's floorplan) | runs `first_full_pass` and `rev6`, own checks |
| size (corrected plan: the revised RTL at N = 4) | 93,784 cells after synthesis (sign-off), 98,002 in the signed-off database, 13,109 scan flops in 16 chains of at most 862; release 1.0: 93,662 after synthesis | runs `rev13` and `rev12` |
| SLVT at most 32% of cells | 21.55% (21,119 of 98,002 cells) after the ECO round with registers at their 10 ps margin and the skew stage; 22.2% on release 1.0 | run `rev13` 8_eco (`runs/rev13/own_checks.txt`) |
| static IR drop within 3% | VDD 1.53%, VSS 1.55% (sign-off passes) | run `rev13` 8_eco (`runs/rev13/signoff.txt`) |
| release 1.1 (disable bit and the repairs of commit bd956a3): sign-off | SIGNOFF PASS with 28 checks of the whole run with `--record`, and with 29 in the release run; power 59.86 mW at TT with the workload | run `rev13` 8_eco, trees of commits d60b658 and 4372a5c (`runs/rev13/signoff.txt`, `runs/rev13/release.txt`, `runs/signoff.csv`) |
| release 1.1 bench (specification, Merge, Refit; interface, Quad port) | 16 of 16; `refit_settle` and `reset_ready` fail on the RTL of commit 06d5858 and pass on bd956a3; coverage and mutants pass | sign-off bench, coverage and mutants, commit da38868 |

The SRAM timing in every figure rests on the SRAMs' typical-only view with a
10% derate, so SRAM paths are estimates.

### Releases

Release 1.0 is the database `8_eco` of run `rev12`, signed off from the
tree of commit d777584. Its release run gives SIGNOFF PASS with 29 checks
passed (`runs/rev12_8/release.txt`).

Release 1.1 adds the hierarchical-Z disable (`CTRL` bit 4; `ID` reads
0x5EB0_0002) and repairs two faults of release 1.0: `q_ready` is now low
from the cycle after the first edge that samples `rst_n` low, and a quad
that overflows in the cycle after a refit's load is refitted from the
corners after its own writes. The ECO round's flavour step now keeps the
10 ps margin at registers. It is the database `8_eco` of run `rev13`, laid
out whole from the RTL of commit bd956a3 by `make signoff` (ECO round of
commit ccc3305, skew stage of commit d60b658), and sign-off's whole run
with `--record` on it gives SIGNOFF PASS with 28 checks
(`runs/release_1_1.rst`, `runs/rev13/signoff.txt`). Its release run, from
the tree of commit 4372a5c, gives SIGNOFF PASS with 29 checks, its figures
within the record (`runs/rev13/release.txt`), and `make handoff
FLOW_VARIANT=rev13` builds its views (`runs/rev13/handoff.txt`). The functional ECO of
release 1.1 on release 1.0's database (`eco/`,
`signoff/seabed_hz_eco.toml`) runs at commit a2be7e8 and is not part of
the build or CI (`runs/eco_hz_disable.rst`).

### Closed

- Release 1.1: sign-off's whole run with `--record` passes on run
  `rev13`'s `8_eco` (`runs/rev13/signoff.txt`, `runs/signoff.csv`), and the
  scan flush, X-check, own checks and every self-test pass on it
  (`runs/rev13/release_scripts.txt`).
- Release 1.0: sign-off's whole run with `--record` and the release run
  passed on run `rev12`'s `8_eco` (`runs/rev12_8/signoff.txt`,
  `runs/rev12_8/release.txt`).
- Specification, interface, unit interfaces with the merge stage table,
  integration notes and the review table (RV-1 to RV-5, SR-1 to SR-14,
  MU-1 to MU-12).
- Release 1.1 RTL and bench: the disable tests and the tests of both
  repairs, written from the specification, fail on the unrepaired RTL and
  pass; sign-off's bench, coverage and mutants pass, and CI runs them with
  the X-check on the RTL that ships.
- `make lint` passes with the waivers of `flow/lint.vlt` and runs in CI. CI
  took 22.0 min on this machine beside a routing run.

### Open

- `make signoff` of release 1.1 ran in this checkout into an empty build
  folder, but its whole run was replaced by the `--record` run, and the ECO
  round and skew stage were run again by hand after their scripts changed
  (`runs/release_1_1.rst`); no clean checkout has run it to its end.
- Stage budget: worst stage 668.8 ps in unit synthesis against 520 ps
  (commit fb1d7bd), though the placed design meets -45 ps.
- Setup +0.955 ps at SS and hold +1.85 ps at FF are thin, and hold is below
  the 4 to 6 ps taken at the level above. SRAM paths rest on the
  typical-only view.
- The ECO round's detailed route stops on DRT-1231 and then routes every
  net again (about 70 min, up to 40 GB of the machine's 47 GB), and the new
  wires cost the round's sizing its gain; the skew stage's flavour swaps
  recover it.
- `hz_icg` holds only the merge queue's ring gates; branch a4_icg2 is not
  merged.
- Equivalence of the whole split `hz_merge` is not decided, and the proofs
  of its parts and of `hz_refit` cover 4 lanes only.
- `refit_settle` holds the refitting quad at one point after a fill; the
  cycle at which it overflows after the fill is not swept.
- Known weaknesses of the X-check, the scan flush, the stress run, the
  refill-evaluation case, the speculative bank reads, the directed refit
  cases and the chained-gate check; repeated code in the bench, the RTL and
  the ECO scripts that `duplicates` lists.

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
coverage and mutant checks of sign-off, and the four-state X-check and its
self-test, beside the flow through global placement with its own checks.
On the placed database it then runs the early sign-off check, the floorplan
and scan check and the own checks, beside the scan chain-flush test and its
self-test. It prints one block per step and closes with 'N passed, N
failed'.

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
| `make signoff` | the flow to the final database, the ECO round on it (`flow/eco.tcl`, into 7_eco), the skew stage (`flow/eco_skew.tcl`, into 8_eco), the whole sign-off on 8_eco and `make release_scripts` (`FLOW_VARIANT=` names the run) |
| `make release_scripts` | scan flush, X-check, summary-loop report and own checks of the signed-off database, each with its self-test |
| `make handoff` | the hand-off views of the signed-off database into `build/handoff` |
| `make summary_loop`, `make summary_loop_selftest` | the summary-loop endpoint report of the final database, and its self-test |
| `make pin_order`, `make pin_order_check` | the pin order page from the floorplan script's lists, and the check that the committed page is current |

`build/` is a link to a folder outside the checkout and is not committed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the RTL of release 1.1, one module per file |
| `tb/` | the testbench, the reference model and the SRAM models with plain writes |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/` | the flow: make, settings, the Tcl library and the lint waivers |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `eco/` | release 1.1 as a functional ECO on release 1.0's database, with its configuration `signoff/seabed_hz_eco.toml`; it runs at commit a2be7e8 and is not part of the build or CI |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the runs table, run records and the run history |
