First full pass
===============

The RTL of commit c47b82a (REFIT_LANES = 4) was taken from synthesis to
GDS in FLOW_VARIANT = base, with ``make -f flow/Makefile finish
FLOW_VARIANT=base NUM_CORES=8``, and the whole sign-off ran on the result.
Flow scripts are those of the commits named in each section. Figures are at
SS 0.63 V 100 C unless stated; FF is the fast corner. SRAM paths rest on the
typical-only SRAM view with a 10% derate and are estimates.

Placement
---------

Synthesis, floorplan, global placement with the scan stitch, resizing,
detailed placement and timing repair ran as in run placement_n4, on the
same RTL as commit c47b82a. Report: ``make -f flow/Makefile report
STAGE=3_6_place_repair_timing``.

=====================================  ==================
figure                                 value
=====================================  ==================
synthesized cells                      83,466
placed cells (no taps, fill, decap)    98,062
utilization at floorplan               53.09% (own check)
core                                   245.376 x 153.360 um
die                                    249.696 x 157.680 um
worst setup slack, SS                  -567.2 ps
setup TNS, SS                          -1,309.0 ns
worst hold slack, SS / FF              +11.1 / -0.2 ps
SLVT share of cells                    18.0%
=====================================  ==================

Repair took 1,669 s at 8 threads and ended at -563.0 ps by its own count.
Failing endpoints by unit are in ``first_full_pass/failing_by_unit.txt``:
the merge path (``u_merge``, ``u_refit``, ``u_xbuf``) holds 4,008 of
them.

Scan
----

The stitch made 16 chains: chains 0 to 14 hold the 11,216 clk scan flops
(747 or 748 each), chain 15 the 190 pclk flops. The chain-flush test
(``make -f tb/scan/Makefile scan_flush``) passes on the stitched
placement netlist; each chain's measured delay equals its traced length.

Clock tree: three tries
-----------------------

Each try builds the tree from the repaired placement
(``3_6_place_repair_timing.odb``) and runs ``flow/clock_repair.tcl``.

Try 1 (SRAM clock pins on the nearest ungated leaf net; setup and hold
repair over every endpoint). The port-flop step (``flow/port_flops.tcl``)
brought 857 of 857 clk port flops within 20 ps of the register mean at SS
and FF, with 22 buffers and 26 moves. The SRAMs arrived -43 to +97 ps
about the mean of 433.7 ps at SS. Setup repair ran 150 iterations in
20 min and moved the worst slack from -615 to -592 ps over 9,779 failing
endpoints. The miss lies in the RTL's merge path, so the run was stopped,
and setup repair after the tree is now off (``CTS_SETUP_REPAIR``).

Try 2 (hold repair only). The tree was the same. Hold repair found 7,635
failing endpoints (TNS -73.3 ns, worst -83.0 ps at an SRAM write-data
pin) and stalled at -69.8 ps on ``u_merge/g_bank[0].u_bank/u_ram/wd_in[30]``
while it added about 1.4 buffers an iteration. The run was stopped to move
the SRAM clock pins one level above the leaf and to balance the leaf nets
(``balance_leaf_nets``). The leaf nets lay -39 to +116 ps about the mean;
12 rounds and 253 buffers brought them to -25 to +109 ps. One level above
the leaf, the SRAMs arrived +100 to +140 ps after the mean at SS (the
parent nets run farther from them), and hold failed by up to 161 ps at
their inputs over 7,981 endpoints. That run was stopped as well.

Try 3 (SRAMs on the tree builder's macro tree,
``SRAM_CLOCK_ON_LEAVES=0``; no leaf balancing; hold repair bounded at 1,500
iterations, ``HOLD_MAX_ITERATIONS``). The register mean is 525.1 ps at SS
and 304.6 ps at FF. The port-flop step brought 857 of 857 clk port flops
within 20 ps (worst +17.4 ps SS, -10.0 ps FF), with 41 buffers and 38
moves. The SRAMs arrive -63.8 to +18.3 ps about the mean at SS and -23.6
to +29.2 ps at FF. Hold repair started from 7,499 failing endpoints (TNS
-93.0 ns, worst -133.3 ps on the scan input of
``u_merge/f_corner[94]``): most failing endpoints are scan links between
registers of different clock branches.
The hold repair ran 60 min: 5,300 iterations and 6,231 buffers (+2.1% of
cell area) took the hold TNS from -93.0 to -30.2 ns, and the worst hold
slack stayed at -104.1 ps on the scan input of
``u_merge/u_refit/new_residual[163]``. The rate fell to 0.4 ns a minute.
``-max_iterations 1500`` did not bound it. The run was stopped: the
session's time did not allow it to end and still route.

Try 4 (this run: as try 3, with post-tree repair off,
``POST_CTS_REPAIR=0``, 12 threads from the tree on). Hold is left to an
ECO round on the routed database. The tree, port-flop step and SRAM
hookup are as in try 3.

Global route
------------

The stage's own repair is off (``GRT_REPAIR`` unset, ``flow/global_route_pre.tcl``).
Global routing ends with no overflow on any layer: M2 45.1%, M3 40.9%,
M4 37.1%, M5 19.3%, M6 19.7% and M7 2.1% of the resources used, and
992,551 um of wire on 101,145 nets (``first_full_pass/congestion.txt``).

Settings
--------

Synthesis to placement repair ran at 8 threads, the clock tree and routing
at 12 threads (``NUM_CORES=12``). The clock-stage settings of try 4
(``SRAM_CLOCK_ON_LEAVES=0``, ``POST_CTS_REPAIR=0``,
``SKIP_REPORT_METRICS=1``) are the defaults of ``flow/config.mk`` from the
commit after this run on, so that ``make signoff`` repeats it.

Netlist checks on the tree's database
-------------------------------------

``signoff run signoff/seabed_hz.toml -j 3 --only
structure,crossings,equiv,rtl,gatesim -D final=4_cts`` (RTL of commit
ced57f4 in the working tree):

- structure, crossings and equiv pass (equiv compares with
  ``scan_en`` = 0; the 16 ``scan_out`` ports are not compared).
- rtl: 4,967 of 11,227 registers' next states and 552 of 856 SRAM inputs
  differ from the RTL; 7 RTL registers and 255 netlist registers have no
  partner (``u_mq.ring``, ``u_merge.next_state``). The layout predates the
  refit-fold fix of commit ced57f4. By register group (``rtl/points.txt``):
  ``u_mq.ring`` 1,771 and ``u_mq.head_word`` 253 differ, and the netlist
  holds a ``u_mq.ring[7]`` that the seven-entry RTL ring (entries 0 to 6)
  has no partner for, so the ring's registers are matched to the wrong
  entries; ``u_merge.next_slot`` 512 and ``u_merge.open_slot`` 511 differ,
  which the refit-fold fix touches. Both netlists pass every bench run in
  gatesim but refit, and equiv passes. 1,453 s.
- gatesim: run refit fails on the synthesized and on the tree's netlist,
  from every start, at the new refit-fold test (the netlists predate the
  fix); every other run passes. 966 s.

Detailed route
--------------

Detailed routing started at 02:48 UTC at 12 threads. Its first pass took
51 min 52 s (peak 35.2 GB) and ended with 46,858 violations and 822,548 um
of wire; M2 holds most of them (eolKeepOut 15,087, Recheck 4,847, Short
4,807, EOL 3,061 and spacing 1,384 on M2; 3,298 Recheck and 2,470
eolKeepOut on M3). The second pass started at 03:50 UTC. Routing had not
ended when the session closed, so no routed database, GDS or whole
sign-off run exists from this run.

Diagnosis: global routing put 45% of M2's resources in use, and M2 is the
pin layer, so detailed routing crowds it at the pins. The next run raises
the global-route adjustment on M2 and M3 (PRE_GLOBAL_ROUTE_TCL), as
``signoff help closing`` advises for crowded lower layers, and is judged at
global route before detailed routing starts.
