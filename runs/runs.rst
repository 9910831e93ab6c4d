Runs
====

The runs of the flow and of sign-off are listed below with their main
figures. Each has a record in this folder, and the path from the first RTL to
release 1.0 is told in `Run history <history.rst>`_.

Paths in the report excerpts and records are given relative to the
repository root. A run made in another checkout has its build folder
written as ``build/``, and the flow's install folder is written as
``$FLOW_HOME``.

====================  ==========  ===========  ==========  ===========  ========  =====  ============
run                   stage       WNS (SS)     TNS (SS)    hold         overflow  DRC    cell area
====================  ==========  ===========  ==========  ===========  ========  =====  ============
placement_first_rtl   3_6 place   -1,134.7 ps  -3,472 ns   -0.2 ps FF   n/a       n/a    14,514 um2
global_place_checks   3_3 place   n/a          n/a         n/a          n/a       n/a    14,150 um2
cts_sram_leaves       4_1 cts     n/a          n/a         n/a          n/a       n/a    n/a
placement_n4          3_6 place   -615.3 ps    -1,608 ns   -0.1 ps FF   n/a       n/a    12,878 um2
first_full_pass       5_1 grt     -567.2 ps    -1,309 ns   see below    0         n/a    12,876 um2
second_full_pass      3_6 place   -578.6 ps    -1,505 ns   -0.2 ps FF   0         n/a    12,928 um2
second_full_pass      sign-off    -843.3 ps    -2,334 ns   -174.5 ps    0         3      13,827 um2
rev2                  3_6 place   -579.5 ps    -1,193 ns   -0.2 ps FF   n/a       n/a    13,180 um2
rev2_pad              4 cts       -642.0 ps    -1,551 ns   +9.3 ps      n/a       n/a    n/a
rev2_cts              4 cts       -613.2 ps    -1,619 ns   -9.4 ps FF   n/a       n/a    13,661 um2
rev3                  3_6 place   -422.4 ps    -1,120 ns   -0.2 ps FF   n/a       n/a    16,632 um2
rev4                  3_6 place   -473.7 ps    -1,172 ns   -0.2 ps FF   n/a       n/a    15,203 um2
rev5                  3_6 place   -551.9 ps    -1,225 ns   -0.3 ps FF   n/a       n/a    14,298 um2
rev5_cts              4 cts       -605.5 ps    -1,752 ns   -14.2 ps FF  n/a       n/a    n/a
rev5_cts              5_1 grt     -596.3 ps    n/a         n/a          0         n/a    n/a
rev6                  3_5 place   -188.7 ps    -115 ns     -0.3 ps FF   n/a       n/a    13,214 um2
rev6                  3_6 place   -65.6 ps     -11.1 ns    -0.2 ps FF   n/a       n/a    13,260 um2
rev6                  4 cts       -123.7 ps    n/a         -19.9 ps FF  n/a       n/a    n/a
rev7                  4 cts       -99.8 ps     -20.1 ns    n/a          n/a       n/a    n/a
rev8                  3_6 place   -35.8 ps     -3.3 ns     -0.2 ps FF   n/a       n/a    13,351 um2
rev9                  3_6 place   -2.8 ps      -7.2 ps     -0.2 ps FF   n/a       n/a    13,273 um2
rev9                  4 cts       -10.4 ps     -0.16 ns    -21.0 ps FF  n/a       n/a    n/a
rev9                  5_1 grt     -6.8 ps      -35.4 ps    +10.0 ps     0         n/a    n/a
rev9                  5_1 as      -248.7 ps    -15.2 ns    n/a          0         n/a    n/a
                      written
rev9                  sign-off    -235.7 ps    -23.0 ns    -2.0 ps FF   0         0      n/a
rev9                  ECO,        -136.2 ps    -0.68 ns    +15.0 ps FF  n/a       n/a    n/a
                      stopped
rev10                 5_1 grt     +0.1 ps      0           +10.3 ps     0         n/a    n/a
rev10                 6_final     -70.7 ps     n/a         +2.1 ps FF   0         0      n/a
rev10                 ECO         -12.8 ps     -72.5 ps    +15.0 ps FF  n/a       n/a    n/a
                      repairs
rev10                 sign-off    -68.6 ps     -4.4 ns     +4.5 ps FF   0         0      13,725 um2
                      7_eco
rev11                 ECO         +0.3 ps      0           +5.1 ps FF   n/a       n/a    n/a
                      repairs
rev11                 7_eco       -53.1 ps     n/a         +5.7 ps FF   0         0      n/a
rev12                 ECO         +1.7 ps      0           +5.0 ps FF   n/a       n/a    n/a
                      repairs
rev12                 7_eco       -3.5 ps      n/a         +3.4 ps FF   0         0      13,685 um2
rev12                 sign-off    -3.5 ps      -3.5 ps     +3.4 ps FF   0         0      13,685 um2
                      7_eco
rev12                 sign-off    +0.6 ps      0           +3.4 ps FF   0         0      13,685 um2
                      8_eco
rev12                 ECO         +0.6 ps      0           +3.4 ps FF   n/a       0      n/a
                      1.1
rev12                 sign-off    +0.6 ps      0           +3.4 ps FF   0         0      13,697 um2
                      1.1
rev12                 ECO 1.1     +0.6 ps      0           +3.4 ps FF   n/a       0      n/a
                      held
rev12                 sign-off    pass         pass        pass         0         LVS    n/a
                      1.1 held
rev13                 3_6 place   +0.023 ps    0           +0.008 ps    n/a       n/a    n/a
rev13                 4 cts       +0.041 ps    0           +10.0 ps     n/a       n/a    n/a
rev13                 5_1 grt     -0.9 ps      -1.2 ps     +10.0 ps     0         n/a    n/a
                      as written
rev13                 6_final     -83.7 ps     n/a         -2.4 ps FF   0         0      n/a
rev13                 ECO         +3.5 ps      0           +5.3 ps FF   n/a       9,256  n/a
                      repairs
rev13                 7_eco       -58.1 ps     n/a         +1.8 ps FF   0         0      n/a
rev13                 8_eco       +1.0 ps      0           +1.8 ps FF   n/a       0      n/a
                      skew
rev13                 sign-off    +0.955 ps    0           +1.85 ps FF  0         0      13,664 um2
                      8_eco
====================  ==========  ===========  ==========  ===========  ========  =====  ============

Runs after placement_first_rtl:

- global_place_checks: ``make global_place`` in FLOW_VARIANT = gp, RTL of
  19:47; every rule of check_place.tcl and check_floorplan.tcl passes.
- cts_sram_leaves: clock tree trials on base/3_6; SRAM clock pins on leaf
  nets arrive 63 to 95 ps after the register mean at SS, so
  SRAM_CLOCK_ON_LEAVES stays 0.
- placement_n4: REFIT_LANES = 4, merge path of the third RTL attempt, RTL
  of commit 22c3ebc; 98,361 placed cells; see ``runs/placement_n4.rst``.
- first_full_pass: RTL of commit c47b82a from synthesis to routing in
  FLOW_VARIANT = base; WNS and TNS after placement repair (ideal clocks);
  four clock-tree tries; hold after the tree fails on about 7,500
  endpoints (hold TNS -93.0 ns before repair) and is left to an ECO round;
  global route without overflow; detailed routing had not ended when this
  session closed. See ``runs/first_full_pass.rst``.
- second_full_pass: RTL of commit ced57f4 from synthesis to GDS in
  FLOW_VARIANT = base; WNS, TNS and hold after placement repair (ideal
  clocks); the overflow column is global route's; core fixed at the freeze
  outline; scan chains stitched again by clock leaf net after the tree
  and hold repaired there (7,035 buffers, ends at +10.0 ps); detailed
  routing capped at five iterations. See ``runs/second_full_pass.rst``.
- rev2: RTL of commit 1e5272a (merge pipeline revision) in FLOW_VARIANT =
  rev2, flow scripts of this session (M5 straps at 2.7 um); utilization at
  floorplan 54.16%, 99,028 cells after global placement; the CI steps
  (floorplan and scan check, early sign-off, scan flush, SLVT and cells)
  pass on its global placement. See ``runs/merge_pipeline.rst``.
- rev2_pad and rev2_cts: clock-tree trials on copies of rev2's repaired
  placement. rev2_pad is the unfinished restructure with pad buffers
  (setup skew 239.6 ps, setup 62.5 ps below placement); rev2_cts builds the
  tree by structure (spread 54.5 ps at SS, clock-pin slew 51.1 ps at TT,
  setup 29.8 ps below placement by the tree step's own figures; the table
  gives the flow report, which estimates clock wires at the platform's
  resistance). See ``runs/clock_tree.rst``.
- rev3 and rev4: trials of timing attempt 2 from work trees that were not
  committed. rev3 takes the platform's ABC area script (61.8% at floorplan,
  135,988 cells); rev4 adds the registered unit boundaries (59.0%, 15,689
  flops, scan chains of 1,034 over the 900 of the plan). See
  ``runs/merge_timing2.rst``.
- rev5: the tree of commit cd9b7da (timing attempt 2, speculative
  refit), 56.5% at floorplan, 106,699 cells after placement repair. See
  ``runs/merge_timing2.rst``.
- rev5_cts: the tree of run rev5's placement (flow scripts of commit
  1d251ee), then global routing without overflow; its setup repair was
  stopped after 1,270 iterations at -596.3 ps. See ``runs/clock_tree.rst``
  and ``runs/rev5_cts/``.
- rev6: the RTL of timing attempt 3 (commit dc6ad2a), 55.1% at
  floorplan, 94,906 cells and 13,097 flops after placement repair; rows
  before (3_5) and after (3_6) the timing repair. See
  ``runs/merge_timing3.rst``.
- rev6 (4 cts): the tree on rev6's placement; the WNS is that of register
  inputs (scan enable pins, timed only with scan_en free, reach -404.2 ps
  and gate enables -170.2 ps). See ``runs/clock_tree.rst``.
- rev7: the tree of rev6's placement again, with no setup timing from
  scan_en and the tree step's setup repair on; stopped after 4,610
  iterations at -99.8 ps (the repair's own figure), no database. See
  ``runs/clock_tree.rst``.
- rev8: the refit split and the clock gate wrapper of timing attempt 4
  (commit e118a88) alone, placed and repaired. See
  ``runs/merge_timing4.rst``.
- rev9: the RTL of timing attempt 4 (commit fb1d7bd), 57.55% at the
  floorplan, 93,753 cells after placement repair; the tree with its
  bounded setup repair (flow report figures) and the global route stage
  with its repair (global-route parasitics, the stage's own figures;
  ``runs/rev9_route/grt.txt``). See ``runs/merge_timing4.rst`` and
  ``runs/clock_tree.rst``.
- rev9, 5_1 as written: a new OpenROAD session on the stage's database
  with global-route parasitics; sign-off: 6_final before the ECO round,
  register and output setup (``runs/signoff_rev9.rst``); ECO, stopped:
  the repairs of ``flow/eco.tcl`` (commit 7b218e2) on 6_final with
  sign-off's parasitics, stopped in its reroute, no database
  (``runs/rev9_eco/repairs.txt``). See ``runs/route_timing_rev9.rst``.
- rev10: the global route stage of commit afcb933 (critical nets kept
  through the overflow iterations, resistance-aware, routes timed as
  written) on rev9's tree; the figure is the written database's in a new
  session (``runs/rev10/grt.txt``, ``runs/route_timing_rev9.rst``).
- rev10, 6_final: detailed route with no violations (the DRC column is the
  router's count) and finish; setup and hold are the flow's timing with
  sign-off's parasitics, read by the ECO round before its repairs; ECO
  repairs: the same after the round's sizing and hold buffers, before its
  reroute (``runs/signoff_rev10.rst``, ``runs/rev10/eco.txt``).
- rev10, sign-off 7_eco: the ECO round's database in partial sign-off
  runs; register setup at SS (output ports -22.9 ps), cell area from the
  power check (``runs/rev10_signoff/eco_7.txt``).
- rev11 and rev12: ECO rounds of commits cc3b4f6 and 8a3b7b1 on rev10's
  6_final with sign-off's parasitics of it; ECO repairs: the round's
  timing before its reroute; 7_eco: the round's own extraction after it,
  the DRC column the router's count, cell area from the own utilization
  check. Rev11's whole sign-off run was stopped to free memory for rev12
  (``runs/eco_rev11.rst``, ``runs/rev11/``, ``runs/rev12/``).
- rev12, sign-off 7_eco: sign-off's whole run with ``--record``; one
  register endpoint misses setup, every other check passes
  (``runs/rev12/signoff.txt``, ``runs/eco_rev11.rst``).
- rev12, sign-off 8_eco: the skew stage of commit 1668bf8 on 7_eco, then
  sign-off's whole run with ``--record``: SIGNOFF PASS
  (``runs/rev12_8/signoff.txt``, ``runs/eco_rev11.rst``); the release run
  on the same database also gives SIGNOFF PASS
  (``runs/rev12_8/release.txt``).
- rev12, ECO and sign-off 1.1 (9_hz_disable): release 1.1's functional ECO on 8_eco
  (``eco/hz_disable.tcl``, commit 1cbbefd); ECO: the flow's own extraction
  after the reroute, the DRC column the router's count; sign-off: the whole
  run of ``signoff/seabed_hz_eco.toml`` with ``--record``, 28 checks pass
  and the goal on rerouted nets fails, 318 against 300
  (``runs/eco_hz_disable.rst``, ``runs/eco_hz_disable/signoff.txt``). A
  first ECO database of commit ed2e99b failed slew and port buffers and was
  replaced.
- rev12, ECO 1.1 held (attempt 2, commit 6bf7459): the same edits, with
  every untouched wire held while the changed nets route in sessions of
  their own; 276 nets rerouted. Its sign-off run with ``--record`` failed
  LVS on 10 shorts between held wires and new cells and the routing check;
  setup and hold passed (own timing session with sign-off's parasitics:
  +0.6 ps at SS, +3.4 ps at FF), and the run was stopped in its rtl check
  before it wrote its figures (``runs/eco_hz_disable.rst``,
  ``runs/eco_hz_disable/signoff_attempt2.txt``).
- rev12, ECO 1.1 attempt 4 (commit 27017ba, restarted from the stage's
  saved global-route database): nets on new cells rerouted and a last
  detailed route on ordinary nets, no markers; flow's extraction setup
  +0.6 ps SS, hold +3.4 ps FF. Sign-off ``--only frozen,goals,lvs,routing``:
  frozen, LVS and routing pass; goal on rerouted nets missed, 312 against
  300 (``runs/eco_hz_disable.rst``).
- rev13: release 1.1 with the repairs of commit bd956a3, built by ``make
  FLOW_VARIANT=rev13 signoff`` into an empty build folder at 8 threads;
  placement, tree and global route are the flow's own figures, the
  detailed route ended with no violations, and 6_final is the ECO round's
  reading with sign-off's parasitics; ECO repairs: the round's figures
  before its reroute, the DRC column the markers at which its third
  detailed route stalled, no database kept (``runs/release_1_1.rst``,
  ``runs/rev13/``). 7_eco: the round run again with the retry of commit
  ccc3305, which laid every net again with no violations, read by the skew
  stage with sign-off's parasitics; 8_eco skew: the skew stage of commit
  d60b658 (flavour swaps on data paths and slew drivers, no wire changed),
  the flow's timing with the same parasitics; sign-off 8_eco: the whole run
  with ``--record``, SIGNOFF PASS (``runs/rev13/signoff.txt``).
- clean rebuild of release 1.0: ``make signoff`` in a clean checkout of
  commit f0da89a with an empty build folder ran synthesis to the global
  route in 1 h 10 min at 8 threads; 43 minutes into its detailed route the
  kernel's out-of-memory kill stopped it at 33.4 GB, while an ECO routing
  session of about 15 GB ran beside it. It was not run again.
