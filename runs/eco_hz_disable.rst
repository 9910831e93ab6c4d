Release 1.1: hierarchical-Z disable as a functional ECO
=======================================================

This ECO was not signed off, and release 1.1 is now built whole from
``rtl/`` by a new run (record "Release 1.1: run rev13"). ``eco/`` and
``signoff/seabed_hz_eco.toml`` run at commit a2be7e8, where ``rtl/`` and
``tb/`` are release 1.0's, and are not part of the build or CI.

Release 1.1 adds ``CTRL`` bit 4, the hierarchical-Z disable, and reads
``ID`` as 0x5EB0_0002 (interface, APB). The frozen RTL and bench stay as
they are. The RTL, model and bench changes are patches in ``eco/``, which
``make -f eco/Makefile source`` applies to a copy in ``build/eco/src``. The
ECO itself (``eco/hz_disable.tcl``) edits release 1.0's routed database
``8_eco`` into ``9_hz_disable``, and ``signoff/seabed_hz_eco.toml`` signs
it off with the same locked limits, a ``[frozen]`` table and its own
targets.

Design of the change
--------------------

The bit travels with the quad like the rest of ``CTRL``: a ``pclk``
register, its ``clk`` copy, the snapshot in the input register at
acceptance, and one register in H2. In H1 the test gets its own copy of the
compare function and the coverage. With the bit set these copies are
NOTEQUAL and all samples covered, which never culls, so the quad may write
and its record, sequence number and tightening follow the rules of a quad
that is not culled. The verdict is then set to full test after the test.
The merge queue still takes the quad's own function and coverage.

The summary loop (H2 record select, test, widening, new open record) keeps
its logic. The test reads the new copies instead of ``h2_func`` and
``h2_cov``, and the forced verdict is two gates on ``enq_verdict`` after
the old logic. A first form of the change forced the compare keys in H1
instead. Synthesis of that RTL split ``h2_zmin_hi`` and ``h2_zmax_hi`` from
the key registers, which release 1.0 shares between the test and the
widening, so it would have needed 32 more registers and a split of their
loads; it was dropped before any edit.

Estimate
--------

Made before the edit, from release 1.0's netlist (run ``rev12``,
``8_eco.v``) and the synthesis of the patched RTL (flow variant
``hz_disable``) by ``eco/patch.py``, whose report lists every cell. The
resynthesis differs from release 1.0's synthesis only in ``hz_apb``,
``hz_in``, ``hz_sum`` and the top, since synthesis keeps the hierarchy.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - new registers
     - 11: ``reg_hz_disable`` (pclk), ``cfg_hz_disable``,
       ``in_hz_disable``, ``h2_hz_disable``, ``h2_test_func[2:0]``,
       ``h2_test_cov[3:0]``, each on the clock leaf of the register it
       follows in its scan chain
   * - changed registers
     - 3: ``apb_prdata[0]``, ``[1]`` and ``[4]`` (ID and ``CTRL`` read data)
   * - moved loads
     - 22 pins of the test logic from ``h2_func`` and ``h2_cov`` to their
       copies
   * - forced nets
     - 2: ``enq_verdict[1]`` set, ``enq_verdict[0]`` cleared (slack 83.0
       and 57.8 ps at SS before the edit)
   * - cells added
     - 128 from the resynthesized cones (11 registers, 26 buffers, 24
       inverters, 67 gates), plus fill around them
   * - cells removed
     - 28 dead gates of the old read-data cones, plus the fill under the new
       cells
   * - cells moved or resized
     - 0: every start cell is locked while the new cells are legalized
   * - nets rerouted
     - about 240: 128 new nets and 141 existing nets whose pins change
       (8 of them clock leaves), less the 28 nets of the dead gates

The changed registers sit at the left edge with the APB pins
(``apb_prdata`` at x 2 to 8 um, y 26 to 38 um; ``reg_wen``, ``cfg_wen`` and
``in_wen`` near (5 to 15, 50) um), and in the summary unit (``h2_func`` near
(72, 96) um, ``h2_cov`` near (66, 10) um). Before the edit the test logic
had 251 to 279 ps of setup slack through ``h2_func`` and ``h2_cov``, and the
APB paths several nanoseconds. The goals of ``signoff/seabed_hz_eco.toml``
bound these figures with room for the fill: cells added at most 450, cells
removed at most 550, none moved or resized, nets rerouted at most 300.

The ECO stage
-------------

``make -f eco/Makefile eco`` copies and patches the sources, synthesizes
the patched RTL, writes the edits (``eco/patch.py``) and runs
``eco/hz_disable.tcl`` on the start database with sign-off's parasitics of
it. The stage adds the new cells and nets, sweeps the dead gates, places
each new register beside the register it follows in its scan chain (on
that register's clock leaf) and every other new cell at the mean place of
its nets' cells, repairs slew and capacitance on the new nets with every
start cell and net held, and legalizes with every start cell locked. Fill
is taken out first and put back, with its own names and places, wherever
no new cell landed; the gaps get new fill. Every net whose pins changed is
routed again, and detailed routing runs once more on DRT-1231 as in the
release 1.0 round.

Runs on ``8_eco`` of run ``rev12``
----------------------------------

``filler_placement`` after the legalization took no fill cell for an
obstacle and filled the whole die again (DPL-0033, 129,898 overlaps). The
stage now fills the gaps itself.

The second try ran beside a clean rebuild of release 1.0 at 4 threads.
The router's pin access took 20 minutes and its first iteration 45, at up
to 39.4 GB, while the rebuild's router was held stopped. The second
iteration went at 10% in 5 minutes, so both were stopped and the ECO ran
alone at 10 threads: pin access in 10 minutes, the first iteration in 17,
and no violations after 38 minutes of routing (peak 42.8 GB). The clean
rebuild of release 1.0 was not run again in this session.

Sign-off's whole run on that database (commit ed2e99b) passed
equivalence against the patched RTL's synthesis, the bench, coverage,
gate-level simulation (24 of 24), every slack item, LVS, DRC, power and IR
drop. It was stopped before the rtl, mutant, clock and goal checks
reported, to free memory for the next ECO run. Two checks failed:

- ``electrical``: 9 pins over the 320 ps slew limit, up to 452.6 ps, all on
  ``in_hz_disable``. The synthesis had given it an INVx1, which drove
  about 100 um from ``hz_in`` to the test registers of ``hz_sum``.
- ``electrical``: ``port_buffers`` found 13 APB ports that met logic with
  no buffer between. The copied cones read the port nets themselves, where
  release 1.0's logic reads them behind their input and hold buffers (and
  ``apb_prdata`` ahead of its output buffers).
- ``frozen``: the 28 swept gates and the 11 new registers, which the
  configuration did not list yet; fill is no change to the check.

The flow's own extraction also read ``enq_verdict[0]`` at +0.8 ps (57.8 ps
before the edit): its gate had been placed at the mean of its nets' cells,
away from the old driver. The next run (commit 1cbbefd) reads port signals
as the start's logic does, repairs the new nets (one inverter sized, two
buffers), starts each verdict gate beside the old driver and lists the
swept gates and new registers under ``except``.

Attempt 1: the changed nets routed with the design open
-------------------------------------------------------

The next run, of commit 1cbbefd, repaired one new net (``in_hz_disable``:
its inverter sized to INVx2 and two BUFx6f added) and routed 241 nets with
no violations in 39 minutes at 10 threads (peak 41.4 GB). With sign-off's
extraction the new logic's endpoints read:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold (worst corner)
   * - ``enq_verdict[0]`` and ``[1]`` after the verdict gates
     - +45.8 ps, +67.7 ps (57.8 ps and 83.0 ps before the edit)
     - +78.4 ps, +84.8 ps
   * - D of ``h2_test_func``, ``h2_test_cov``, ``h2_hz_disable``
     - +357.2 ps or more
     - +27.2 ps or more
   * - D of ``in_hz_disable``, ``cfg_hz_disable``, ``reg_hz_disable``
     - +328.0 ps or more
     - +27.8 ps or more
   * - SI of the 11 new registers (scan links)
     - +695.2 ps or more
     - +15.8 ps or more

The summary loop keeps a positive slack at SS: 199 endpoints, worst
+44.7 ps at ``u_sum/open_rec[47]`` (release 1.0: +47.4 ps), written by
``make release_scripts`` (``runs/eco_hz_disable/summary_loop.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (goal)
     - attempt 1 (commit 1cbbefd)
     - attempt 2 (commit 6bf7459)
   * - cells added
     - 128 and fill (at most 450)
     - 130
     - 130
   * - cells removed
     - 28 and fill (at most 550)
     - 28
     - 28
   * - cells moved, resized
     - 0 (at most 0)
     - 0, 0
     - 0, 0
   * - nets rerouted
     - about 240 (at most 300)
     - 318: missed
     - 276
   * - fill
     - not estimated
     - 163 of 130,061 fill cells taken out, 226 put in
     - the same

Sign-off's count of rerouted nets takes in the 28 nets of the swept
gates, so attempt 1's 318 are the 130 new nets, 111 existing nets whose
pins changed, those 28, and 49 nets whose wires the detailed router
changed while it cleared its markers (1,161 after its first iteration).

Attempt 2: every other wire held
--------------------------------

The approach differs from attempt 1 at the detailed route only: the edits,
the placement, the fill and the global route are the same script's. The
changed nets are routed in sessions of their own (``eco/route_held.tcl``),
one a round, each reading the design as DEF. In round 1 every other routed
net is made special, its shapes drawn as special wires, so the router keeps
them as obstacles and never rips them up. A first try held the wires in
the ECO's own session; its router crashed while writing its pin access back
over release 1.0's (SIGSEGV in ``dbITerm::setAccessPoint``). A second try
let held nets go within one session and stopped on DRT-0218: the nets let
go had no access points on their pins, and their stored guides no longer
joined their pins.

Round 1 stops after 5 iterations. On run ``rev12`` (commit 6bf7459) it left
9 shorts on M2, each between a new net and a held one. The 7 held nets that the markers named are
let go: round 2, a fresh session, routes them globally and in detail with
the changed nets and ends with no markers after 4 iterations. The wires of
the 248 routed nets are copied back into the ECO's database; every other
wire is the start's. The two rounds took about 25 minutes at 14 threads,
the router peaking at 16.1 GB, against 39 minutes at 10 threads and 41.4 GB
for attempt 1.

Sign-off counts 276 rerouted nets: the 130 new nets, 118 existing nets (the
111 whose pins changed and the 7 let go) and the 28 removed, within the goal
of 300. Its whole run with ``--record`` on that database (tree of commit
6bf7459, ``runs/eco_hz_disable/signoff_attempt2.txt``) failed two checks and
was stopped in its rtl check, before it wrote any figure:

- ``lvs``: 10 shorts on M2 between held wires and the new registers, such
  as ``u_mq/_1826_`` through the inside of ``u_sum/h2_test_cov[1]`` and
  ``u_sum/_0593_`` to the net of a pin of ``u_sum/h2_test_func[1]``.
- ``routing``: 13 shorts on M2 in its own count, 28 spacing markers
  (corner spacing on M2, M4 and M5, end-of-line keep-out and spacing on M3
  and M4, metal spacing on M4) between new and held wires, and ``rst``
  routed on M8, above the top signal layer M7.

The router keeps a held wire as a fixed shape, and its last iterations
reported none of these markers. It reports no conflict between two fixed
shapes (a special wire and a cell's pin or obstruction), and the spacing
markers suggest that it checks an ordinary wire against a special one with
fewer rules than against an ordinary one; that was not looked into further.
In attempt 1 every wire was ordinary and the router moved what it had to. The routing sessions ran the router with its default
layers, which took ``rst`` to M8. Frozen, equivalence, the bench,
gate-level simulation (24 of 24), slack, electrical, power, IR drop, DRC,
mutants, clocks and the constraint checks passed in that run.

Attempt 3: wires on new cells routed again
------------------------------------------

Attempt 3 added to the nets to route every net whose wire overlaps a pin or
obstruction shape of a new cell, grown by the layer's spacing, before the
incremental global route. On ``9_hz_disable``'s placement these are 11 nets,
each over one of 8 of the new registers, and they include the 5 held nets
that the LVS shorts name. It was stopped during its first routing round,
since it would still have left the spacing markers.

Attempt 4: a last round with every net ordinary
-----------------------------------------------

Attempt 4 keeps attempt 3's nets, runs the routing sessions on the flow's
layers (M2 to M7, set by ``set_routing_layers``), and after the wires come
back runs one more detailed route in the ECO's own session, with every net
ordinary, starting from the copied wires: the router then sees the spacing
markers between new and held wires and rips up only the nets that they
name. Its first run (commit c5d4c6b) stopped in routing round 1 on
DRT-0509, since the router no longer takes its layers as options. The next
run (commit 27017ba) restarted from the stage's saved global-route database
(``9_hz_disable_groute.odb``), with the stage's own script from that point
on. Round 1 left 13 markers and let 7 held nets go, round 2 ended with none,
and the 259 routed nets came back. The last detailed route started at 48
markers and ended with none after 4 iterations (about 40 minutes at 14
threads, 39.7 GB). The flow's extraction reads setup +0.6 ps at SS and hold
+3.4 ps at FF.

Sign-off with ``--only frozen,goals,lvs,routing`` on that database
(``build/signoff/eco_a4_check``): ``frozen``, LVS and routing pass (each
also noted that the pending rows on LVS and routing had nothing left to
cover, so both rows are removed), and the goal on rerouted nets fails, 312
against 300. A comparison of the NETS sections of the start's and the final
DEF that the frozen check wrote gives the same count: 130 new, 28 removed
and 154 changed nets. The last detailed route changed 25 nets beyond the
129 existing nets that the rounds routed, so attempt 4 misses the goal by
another cause than attempt 1: the markers that only an ordinary route sees
are cleared by ripping up neighbours.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``8_eco``)
     - attempt 1 (``9_hz_disable`` of commit 1cbbefd)
   * - setup, SS
     - +0.6 ps
     - +0.6 ps (+0.559 against +0.595)
   * - hold, FF
     - +3.4 ps
     - +3.4 ps (+3.426, unchanged)
   * - summary loop, worst at SS
     - +47.4 ps
     - +44.7 ps
   * - scan chains
     - 16, at most 861 flops
     - 16, at most 865 flops
   * - scan flush and its self-test
     - pass
     - pass
   * - X-check and its self-test
     - pass
     - pass
   * - own checks and their self-tests
     - pass
     - pass
   * - power at TT on the workload
     - 59.73 mW
     - 59.74 mW

Sign-off
--------

Attempt 1: sign-off's whole run with ``--record`` on ``9_hz_disable`` (tree
of commit 1cbbefd, ``runs/eco_hz_disable/signoff.txt``) passes 28 checks
and fails one goal::

    FAIL  goals        14 of 15 items passed, 0 s
            fail nets_rerouted: 318 (at most 300)
    SIGNOFF FAIL seabed_hz_eco (not signed off): 28 passed; failed: goals

Every other check passes: equivalence with the patched RTL's synthesis,
the rtl check against the patched RTL (one of 41,513 points on random
cycles), the bench (16 of 16), coverage, mutants, gate-level simulation of
the patched bench on the ECO netlist (24 of 24), ``frozen`` (no change to
ports, pins, pin order, outline, placement or clock tree beyond the 39
listed cells), setup and hold in both modes at SS, TT and FF, slew and
capacitance, clocks, routing, DRC, LVS, power and IR drop (VDD 1.54%, VSS
1.56%). Its figures are the last of ``seabed_hz_eco`` in
``runs/signoff.csv``.

Attempt 2 met the goal on rerouted nets (276) and failed LVS and routing
(above). Attempt 4 passes ``frozen``, LVS and routing and reroutes 312
nets. So release 1.1 is not signed off and its release run (``--release``)
was not made; the rerouted-net count of attempt 4 stands in
``signoff/pending``. Attempt 4 was not run through the other checks of a
whole sign-off run.

What was not run or stays open:

- The clean rebuild of release 1.0 by ``make signoff`` was run again in
  this round of work and stopped by the kernel's out-of-memory kill 43
  minutes into its detailed route, while an ECO routing session ran beside
  it (``runs/runs.rst``). Every release 1.1 figure here rests on run
  ``rev12``'s stage-by-stage ``8_eco``, not on a ``make signoff`` from a
  clean checkout.
- ``make release_scripts`` ran for both releases on attempt 1's database
  (``runs/eco_hz_disable/release_scripts.txt``), with the floorplan
  utilization read from the base variant's older ``2_floorplan.odb``
  (53.28%). Neither the fix of that target nor attempts 2 to 4 were run
  through it.
- The hand-off views of release 1.1 in ``runs/eco_hz_disable/handoff_manifest.txt``
  are of attempt 1's database; they were not read back at a level above.
- The new-logic endpoints of attempt 2 with sign-off's extraction
  (``enq_verdict[0]`` +45.5 ps, ``enq_verdict[1]`` +68.2 ps at SS; new
  register D pins +319.9 ps or more, hold +25.7 ps or more; SI hold
  +15.7 ps or more) are of a database that fails LVS, and are given for
  comparison only.
