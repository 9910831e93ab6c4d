Release 1.1: hierarchical-Z disable as a functional ECO
=======================================================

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

The release 1.1 database
------------------------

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
     - result
   * - cells added
     - 128 and fill (at most 450)
     - 130
   * - cells removed
     - 28 and fill (at most 550)
     - 28
   * - cells moved, resized
     - 0 (at most 0)
     - 0, 0
   * - nets rerouted
     - about 240 (at most 300)
     - 318: missed (see below)
   * - fill
     - not estimated
     - 163 of 130,061 fill cells taken out, 226 put in

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``8_eco``)
     - release 1.1 (``9_hz_disable``)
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

Sign-off's whole run with ``--record`` on ``9_hz_disable`` (tree of commit
1cbbefd, ``runs/eco_hz_disable/signoff.txt``) passes 28 checks and fails
one goal::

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
1.56%). The ECO's router changed the wires of 77 nets beyond the 241 it was
given, so the goal on rerouted nets is missed. The miss now stands in
``signoff/pending``. A run with that row would end SIGNOFF OPEN rather than
FAIL (such a run was not made), and release 1.1 is not signed off. The release run (``--release``) was not run,
since an open item fails it.

What was not run or stays open:

- The clean rebuild of release 1.0 by ``make signoff`` was stopped while
  its detailed route was held for the ECO's, and was not run again; every
  release 1.1 figure here rests on run ``rev12``'s stage-by-stage
  ``8_eco``, not on a ``make signoff`` from a clean checkout.
- ``make release_scripts`` ran for both releases
  (``runs/eco_hz_disable/release_scripts.txt``), but its floorplan
  utilization read the base variant's older ``2_floorplan.odb``
  (53.28%). The target now names the release's own floorplan, which was
  not run.
- The hand-off views of release 1.1 were built by ``make handoff`` from
  ``9_hz_disable`` with the parasitics of the record run
  (``runs/eco_hz_disable/handoff_manifest.txt``); they were not read back
  at a level above.
- The goal on rerouted nets would need the untouched wires held during the
  ECO's routing (made special nets, as the flow's notes describe), which
  was not tried.
