Run history
===========

Release 1.0 of ``seabed_hz`` is the database ``8_eco`` of run ``rev12``
(the skew stage after the ECO round), RTL of commit fb1d7bd, flow of commit
1668bf8. Sign-off's whole run on it gives SIGNOFF PASS, and so does the
release run (``runs/eco_rev11.rst``, ``runs/rev12_8/signoff.txt``,
``runs/rev12_8/release.txt``, ``runs/signoff.csv``). The figures of every
run are listed in `Runs <runs.rst>`_.

Release 1.1
-----------

Release 1.1 was first made as a functional ECO on release 1.0's database
(``runs/eco_hz_disable.rst``), whose goal on rerouted nets three attempts
missed. Two faults of the RTL and one of the ECO round then called for a
new layout, and release 1.1 is now built whole from ``rtl/`` (run
``rev13``, ``runs/release_1_1.rst``). Sign-off's whole run with
``--record`` on its ``8_eco`` gives SIGNOFF PASS (``runs/rev13/signoff.txt``).

Release 1.0
-----------

The release run (``signoff run signoff/seabed_hz.toml -D variant=rev12 -D
final=8_eco --release``) on run ``rev12``'s ``8_eco``, from the tree of
commit d777584, gives SIGNOFF PASS with 29 checks passed, its figures
within the record of ``runs/signoff.csv`` (``runs/rev12_8/release.txt``).
No later commit changes its sign-off inputs.

The database was made stage by stage from the databases of runs ``rev9``
(tree), ``rev10`` (routes) and ``rev12`` (ECO round and skew stage), each
built by the flow of its commit. One ``make signoff`` from a clean
checkout has not been run. The hand-off views of ``8_eco`` are built by
``make handoff`` into ``build/handoff`` and are not committed.

Pictures
--------

``doc/images/routed.png`` is the signed-off design of run ``rev12``
(``8_eco.odb``, RTL of commit fb1d7bd, ``runs/eco_rev11.rst``).
``doc/images/congestion_routed.png`` shows the estimated routing demand
(RUDY) on the ECO round's database of the same run, whose wires ``8_eco``
keeps. ``doc/images/placement_rev9.png`` and
``doc/images/congestion_rev9.png`` show the repaired placement of timing
attempt 4 (run ``rev9``, RTL of commit fb1d7bd) and its RUDY estimate.

Merge pipeline and timing attempts
----------------------------------

The merge pipeline was rebuilt to the plan's Revision 2 (commits 1e5272a,
731683f and 7fac090), and its timing was worked three more times:

- Attempt 2 added a speculative refit (commit 7af1043,
  ``runs/merge_timing2.rst``).
- Attempt 3 made decisions a cycle earlier in one-hot register copies with
  carry-save cuts (``runs/merge_timing3.rst``).
- Attempt 4 moved the deep cones of ``hz_merge`` and ``hz_refit`` into
  modules of their own with parallel-prefix sums, so that synthesis maps
  each for its own worst path (commits 09d4b7b and 069f2a7, merged at
  fb1d7bd, ``runs/merge_timing4.rst``).

The ``hz_icg`` clock gate wrapper holds the merge queue's ring gates
(commit d67a188). The bench passes every run with every figure. Unit
synthesis still reads 668.8 ps against the 520 ps stage budget, but the
placed design meets its target. Setup reads -2.8 ps after placement repair
(run ``rev9``), -10.4 ps after the clock tree and -6.8 ps after the global
route stage, with no overflow. Detailed routing ends by itself with no
violations (run ``rev9`` in 1 h 47 min, run ``rev10`` in 1 h 35 min, at 10
threads).

Closure after routing
---------------------

Closure after routing went in four steps, each read in the paths.

1. Rev9's global route stage had timed an earlier state than the database
   it wrote, in which the overflow iterations had detoured 54 nets. Commit
   afcb933 keeps the worst tenth of the nets by slack out of those detours
   and times the routes as written (``runs/route_timing_rev9.rst``). Run
   ``rev10`` is that stage on rev9's tree. Its final database reads
   -70.7 ps with sign-off's extraction, against rev9's -191 ps.
2. Rev10's ECO round sized cells, and its reroute laid every net of a
   resized cell anew across the congested band above the L2 pins. Sign-off
   read -68.6 ps after it (``runs/signoff_rev10.rst``).
3. The ECO round of commit 8a3b7b1 mends setup by threshold-voltage swaps,
   which keep every wire (ASAP7 draws R, L and SL cells alike but for the
   implant layers). It sizes no cell on a net of more than eight sinks,
   splits clock leaves instead of sizing them, sizes the drivers of pins
   that repair_design leaves over the slew limit, and keeps 5 ps of hold
   margin. On rev10's ``6_final`` it swapped 2,846 cells (SLVT 22.2% of
   cells), split 31 leaves and placed 191 hold buffers. 691 nets were
   routed again, with no violations. Run ``rev11``, the round before the
   last change, had lost 110 ps on one 42-pin net whose sink it had sized.
4. On the round's database one endpoint was left at -3.5 ps,
   ``u_merge/w_pass[0]``, whose capturing clock arrived 50.5 ps before the
   launching one, while the registers of that leaf had 16.3 ps of hold and
   629.6 ps of setup on what they launch. The skew stage (commit 1668bf8)
   clocks such a leaf later by a slower flavour of its driver, again with
   no wire changed. The clock gate ``u_merge/_34021_`` went from LVT to
   RVT, ``w_pass[0]`` to +8.1 ps, and the worst setup of the database to
   +0.6 ps at SS, with hold +3.4 ps at FF.

RTL freeze
----------

The RTL was frozen at commit c47b82a, which fixed the outline: die 249.696
x 157.680 um, core 245.376 x 153.360 um (aspect 1.60). The later RTL
changes are listed below with the report that called for each. The freeze
holds with these changes and the outline is unchanged.

===================================  ===============================================
commit                               called for by
===================================  ===============================================
1e5272a (merge pipeline revision),   setup reports of runs ``second_full_pass``,
7af1043 (attempt 2), af25a50,        ``rev2`` and ``rev5``, and unit synthesis
8fbbe92, cf0e6be and dc6ad2a
(attempt 3)
fa3ea12                              sign-off's mutant bench, which did not build
09d4b7b and 069f2a7 (attempt 4)      unit synthesis record of attempt 3 and run
                                     ``rev6``'s setup report
d67a188 (``hz_icg`` wrapper)         the plan's clock gate rule and the gate
                                     enables of run ``rev6``'s tree
731683f                              sign-off's mutant check
7fac090                              the four-state X-check
===================================  ===============================================

The revised RTL fills the outline to 56.5% at the floorplan, against the
53% that sized it. The own checks therefore hold the floorplan to the
freeze outline and its utilization to 65% (the routed ceiling of 75% less
10 points), and the cell count to the specification's synthesis ceiling of
150,000 (commit cd9b7da, reasons in ``runs/merge_timing2.rst``). The scan
chains hold 13,097 flops (12,907 on clk, chains of at most 861), within the
13,500 that 15 chains of 900 on clk allow. Attempt 4 changes no register.

Closed items
------------

- Specification with its floorplan and clocking section, interface, unit
  interfaces with the merge pipeline's stage table, the integration notes
  (``doc/integration.rst``), and the review table with the revision's
  findings (RV-1 to RV-5), the stage-table review (SR-1 to SR-14) and the
  mutant survivors (MU-1 to MU-5), each with its test, run or argument.
- Bench on the RTL of timing attempt 3. Sign-off's design, bench and
  coverage checks pass on the tree of commit dc6ad2a, and design, bench
  and mutants on that of commit fa3ea12 (both draws pass their bars). Its
  survivors 20 (the refit's record of a corner 56 write in W) and 110 (a
  lane's fit check for a plane clamped high) are caught by the refit
  corner and clamp-high cases (commit 19b1cdb, review rows MU-6 and MU-7),
  and sign-off's mutant check on that tree leaves no survivor (30 of 30
  and 20 of 20). The 12 runs take 44 s in all, above the 40 s that
  sign-off asks of a bench (a note, not a failure).
- New bench cases for RV-1, RV-2, RV-3 and RV-5, the pass-mask latency,
  the same-tile stress run (``FIGURE stress_cycles_per_kquad``) and the
  refill evaluation that catches the difference-version mutant (MU-1), and
  the refit first-step carry case for survivor 19 (MU-5). Sign-off's
  mutant check on commit 0a1bbfc catches it (run
  ``build/signoff/final_function``, where lock, design, bench, coverage and
  mutants pass, with survivors 29 and 111 both argued equivalent).
- The four-state X-check and its self-test pass on the RTL of commit
  fa3ea12. The floorplan and scan check (16 chains, longest 861 flops), the
  utilization check, the SLVT and cell checks and the scan flush test pass
  on run ``rev6``'s floorplan and global placement.
- Global route timed as written, with timing-critical nets kept out of the
  overflow iterations' detours (commit afcb933). Run ``rev10``'s written
  global route reads +0.1 ps against rev9's -248.7 ps, and detailed
  routing ends with no violations in 1 h 35 min. Sign-off of its ECO
  database passes hold, routing, DRC, LVS, IR drop, port skew, structure,
  equivalence, rtl and gate-level simulation, the stress run included
  (``runs/route_timing_rev9.rst``, ``runs/signoff_rev10.rst``).
- Detailed routing of the revised RTL. Run ``rev9`` routed with no
  global-route overflow and no detailed-route violations, in 1 h 47 min at
  10 threads and 37.4 GB (``runs/routing_rev9.rst``).
- Placement target of the revised RTL. Setup reads -2.8 ps after placement
  repair, -10.4 ps after the tree (7.6 ps lost, within the 5% allowance)
  and -6.8 ps after the global route stage. Global routing ends without
  overflow (M2 53.8%, M3 51.6%, M7 10.4%), with hold +10.0 ps (run
  ``rev9``, RTL of commit fb1d7bd, ``runs/merge_timing4.rst``,
  ``runs/clock_tree.rst``, ``runs/rev9_route/grt.txt``). The own checks on
  rev9 read utilization 57.55% at the floorplan, SLVT 21.0%, 93,753 cells,
  a clock spread of 55.6 ps and port flops within -33.1 and +12.9 ps of the
  mean. Sign-off's structure, equivalence, rtl and gate-level simulation
  checks pass on rev9's synthesized netlist and global route database
  (``runs/rev9_route/signoff_netlist.txt``). The rtl check rests one of
  40,874 compare points on random cycles. The floorplan and scan check,
  the scan flush test and its self-test pass on rev9's global placement,
  and the X-check and its self-test on commit cfb4f4d.
- Bench on the RTL of attempt 4. Every run passes with every figure on the
  merged tree (commit fb1d7bd). Sign-off's mutant check on that tree caught
  25 of 30. The five survivors are caught by new directed cases (commit
  dcdefd0, review rows MU-8 to MU-12), after which it catches 30 of 30 and
  20 of 20. The 12 runs took 29 s in sign-off's bench on that run.
- ``hz_icg`` clock gate wrapper, with a generated cell model for the bench,
  lint and X-check. The merge queue's seven ring entries take it, and
  synthesis stops on a gate clocked by another gate (commit d67a188).
- Unit synthesis at SS with a per-stage report and its self-test
  (``flow/unit_*``, ``runs/merge_pipeline/``, ``runs/merge_timing2/``,
  ``runs/merge_timing3/``).
- Registered unit boundaries of ``hz_l2``, ``hz_mq`` and ``hz_rebuild``
  (commit af25a50), within the flop budget. The L2 write port is a select
  of the requesters' held registers, the plan's one stated deviation from
  its register rule.
- ``make signoff`` runs the ECO round (``flow/eco.tcl``) and judges its
  database (commit e898a34).
- Clock tree by structure (``flow/clock.tcl``, ``flow/clock_repair.tcl``).
  On rev2's placement the spread of register arrivals is 54.5 ps at SS,
  the worst clock-pin slew 51.1 ps at TT, the port flops lie within -20.6
  and +10.7 ps of the mean, and setup falls 29.8 ps from placement, within
  5% of the period (placement estimates, ``runs/clock_tree.rst``).
- Hand-off views (``make handoff``) built from run ``rev12``'s final
  database with sign-off's parasitics of it: GDS, abstract LEF, netlists
  with and without supplies, SPEF, Liberty at SS and FF and the SDC of
  both modes (``build/handoff/MANIFEST.txt``, not committed). The written
  pin order is held by the floorplan check. The summary-loop endpoint
  report on that database (``runs/summary_loop.txt``, 199 endpoints, none
  negative, worst +47.4 ps at ``u_sum/open_rec[41]``) and its self-test on
  a damaged input pass.
- Sign-off's whole run with ``--record`` on run ``rev12``'s final database
  (``8_eco``) gives SIGNOFF PASS (``runs/signoff.csv``,
  ``runs/rev12_8/signoff.txt``). It reads setup +0.6 ps at SS and hold
  +3.4 ps at FF, and passes clocks (clock-pin slew 54.4 ps at TT, port
  skew 32.8 ps over 944 port registers), electrical (no pin over the slew
  or capacitance limit), IR drop (VDD 1.54%, VSS 1.56%), routing, DRC,
  LVS, power (59.73 mW), gate-level simulation (24 runs, the same-tile
  stress run among them), rtl, equivalence, bench, coverage, mutants and
  goals. The same run on the round's database (``7_eco``) failed only
  slack, -3.5 ps on one endpoint (``runs/rev12/signoff.txt``). The ECO
  round of commit 8a3b7b1 (flavour swaps, split clock leaves, large nets
  kept, 5 ps hold margin) made ``7_eco`` from rev10's ``6_final``, and the
  skew stage of commit 1668bf8 made ``8_eco`` (``runs/eco_rev11.rst``).
- Lint. ``make lint`` exited non-zero on 52 warnings (32 TIMESCALEMOD,
  unused signals and function bits, two unused parameters of the SRAM
  models) and was not part of CI. Each of them is now waived by file and
  line in ``flow/lint.vlt`` with its reason, the RTL unchanged, and CI
  runs ``make lint``.
- Earlier closed items of the frozen RTL stand as recorded in
  ``runs/second_full_pass.rst``.

Open items
----------

- Stage budget, after four attempts of the revised structure. The worst
  stage reads 668.8 ps in unit synthesis against 520 ps (commit fb1d7bd,
  817.5 ps on attempt 3). The point unit reads ``open_slot`` through an
  inverter that ABC sizes for a small load, the open slot's merge write
  runs through the refit's residual image, and the fits hold five
  carry-save levels behind a corner select. The placed design meets -45 ps
  all the same.
- ``make signoff`` has not been run from a clean checkout. The signed-off
  database was made stage by stage (section "Release 1.0").
- Setup at SS passes by 0.6 ps and hold at FF by 3.4 ps. Both margins are
  thin, and hold is below the 4 to 6 ps that timing at the level above
  takes from a block (the round's margin was 5 ps). SRAM paths rest on the
  typical-only SRAM view.
- The ECO round's detailed route stops once each time on DRT-1231 at the
  scan enable pin of ``u_merge/u_xbuf/g_sample[0].value[10]`` and passes
  on its second try, which costs about 15 minutes. The round takes 1 h 45
  min at 10 threads with a 40.4 GB peak, near the machine's 47 GB.
- ``flow/eco.tcl`` has not run since its shared parts moved into
  ``flow/eco_load.tcl`` (commit c111d91). The skew stage ran on the moved
  parts and wrote the same netlist and DEF as before.
- ``hz_icg`` holds only the merge queue's ring gates. The open and next
  slot, the quad stage payloads, ``hz_xbuf`` and the refit image still
  take inferred gates.
- The equivalence of the split ``hz_merge`` as a whole was not decided
  (Yosys's induction did not end in 36 minutes). Its point, difference and
  corner logic were proved alone, and ``hz_refit`` was proved by a miter
  at 4 lanes. Neither covers 8 or 16 lanes.
- Known weaknesses of the checks:

  - the X-check drives no traffic
  - the scan flush has no delays
  - the stress run checks 70 of about 3,600 verdicts exactly
  - the refill-evaluation case checks a latency equality from the unit
    interfaces, not a bound of the specification
  - the speculative bank reads add bank accesses away from a tile's own
    stream (none in the hit, workload and directed runs, 70 to 85% more in
    the random runs)
  - the new directed refit cases rest on exact depths and slopes, which a
    change of the fit arithmetic must check again
  - the chained-gate check of synthesis works one module at a time

Open items stand in ``signoff/pending`` with their figures.
