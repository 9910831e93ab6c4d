Placement at REFIT_LANES = 4
============================

The RTL of commit 22c3ebc (third attempt at the merge path,
REFIT_LANES = 4) was taken through synthesis, floorplan, placement and
post-placement timing repair in FLOW_VARIANT = n4 with
``make -f flow/Makefile place_repair FLOW_VARIANT=n4 NUM_CORES=8``, then
``make -f flow/Makefile report FLOW_VARIANT=n4`` and ``picture``. Clocks
are ideal. Figures are at SS 0.63 V 100 C unless stated. SRAM paths rest on
the typical-only SRAM view and are estimates. Commit 0af596a changed
``hz_refit`` after this run (fixed-slice residual image writes); the run was
not repeated on it.

Results
-------

=====================================  ==================
figure                                 value
=====================================  ==================
synthesized cells                      83,721
placed cells (no taps, fill, decap)    98,361
utilization at floorplan               52.6%
utilization after repair               56.6%
core                                   245.376 x 153.360 um
worst setup slack, SS                  -615.3 ps
setup TNS, SS                          -1,607.9 ns
worst setup slack, FF                  +0.3 ps
worst hold slack, SS / FF              +11.1 / -0.1 ps
SLVT share of cells                    18.2%
=====================================  ==================

Repair started from -770.0 ps and took 10 min 38 s at 8 threads.

Against placement_first_rtl (first-pass merge path, REFIT_LANES = 8):

=================  ====================  ============
figure             placement_first_rtl   placement_n4
=================  ====================  ============
WNS, SS            -1,134.7 ps           -615.3 ps
placed cells       117,693               98,361
hz_refit cells     38,215                22,649
=================  ====================  ============

Diagnosis
---------

The worst path runs from ``u_merge/f_tile`` through the tile compare and
the plane select into the base-point sum (``u_merge/d_point``), 1,470 ps
against 855 ps required: the slot and version decision sits in the same
cycle as the sum. Failing endpoints by unit are in
``placement_n4/failing_by_unit.txt``; hz_merge, hz_refit and hz_xbuf hold
4,117 of them, and hz_l2 and hz_mq about 900 more at -500 ps, on paths that
start in the merge state. Three RTL attempts at the merge path
(first pass, second pass, third pass) gave -1,134.7 ps (placed), about
-1,083 ps and about -829 ps (unit synthesis estimates); the target stays
open. The next step is a fourth pipeline stage in the quad evaluation with
a second read-ahead slot, which the two-cycle tile change requires.

Excerpts
--------

``placement_n4/cells.txt`` (cells by unit and threshold voltage),
``placement_n4/timing_density.txt`` (slack at both corners and density by
region), ``placement_n4/failing_by_unit.txt`` and
``placement_n4/worst_paths.txt`` (the ten worst setup paths at SS).
