Second full pass
================

The RTL of commit ced57f4 (REFIT_LANES = 4) was taken from synthesis to
GDS in FLOW_VARIANT = base. Flow scripts are those of commit 5e2c0ff for
synthesis to the clock tree and global route. Figures are at SS 0.63 V
100 C unless stated; FF is the fast corner (0.77 V 0 C). SRAM paths rest on
the typical-only SRAM view with a 10% derate and are estimates.

Commands::

    make -f flow/Makefile synth NUM_CORES=8
    make -f flow/Makefile cts NUM_CORES=8
    make -f flow/Makefile route NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=10   # global route only, see below
    make -C $FLOW_HOME ... NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=5 \
        do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

Synthesis and floorplan
-----------------------

=====================================  ==================
figure                                 value
=====================================  ==================
synthesized cells                      84,505
synthesized area                       18,884.9 um2
core (fixed at the freeze outline)     245.376 x 153.360 um
utilization at floorplan               53.28% (own check)
=====================================  ==================

The core is set by ``CORE_SIZE`` to the outline of the RTL freeze. The
refit-fold fix of commit ced57f4 added area, so the utilization at
floorplan reads 53.28% where the freeze recorded 53.09%; the own check's
band is 50% to 56%.

Placement
---------

Report: ``make -f flow/Makefile report STAGE=3_6_place_repair_timing``
(placement parasitics, both corners, mode func).

=====================================  ==================
figure                                 value
=====================================  ==================
placed cells (no taps, fill, decap)    98,855
utilization after repair               56.7%
worst setup slack, SS                  -578.6 ps
setup TNS, SS                          -1,505.2 ns
worst hold slack, SS / FF              +11.1 / -0.2 ps
SLVT share of cells                    17.1%
=====================================  ==================

Timing repair ran 28 minutes at 8 threads and ended at -572.9 ps by its
own count, over 5,303 failing endpoints.

Clock tree
----------

The tree is built from the repaired placement; ``flow/clock_repair.tcl``
then runs the port-flop step, the scan restitch and hold repair.

Port-flop step. The first try of this run used the step of commit
6beac1c: it lifted 3,172 clock pins in ten rounds; the lifted pins loaded
the nets ahead of the leaf buffers, the other leaves behind those nets
became late, and the port flops ended up to +813 ps from the mean (setup
skew 1,125 ps at SS). That try was stopped. The step of commit 5e2c0ff
lifts a flop once at most and puts two lifted pins at most on one net: it
added 17 clock buffers and lifted 14 pins. The clk port flops arrive
-37.5 to +39.0 ps about the register mean at SS and -23.0 to +30.4 ps at
FF; 106 of 857 lie beyond 30 ps at SS and 4 at FF (flow figures).

Scan restitch (``flow/scan_restitch.tcl``). The 16 chains are stitched
again by clock leaf net: 15 clk chains of 742 to 755 flops and the pclk
chain of 190 flops; 1,295 scan links join two clock nets. The SRAMs sit on
the tree builder's macro tree and arrive -66.9 to +10.9 ps about the
register mean at SS.

Hold repair after the tree found 2,382 failing endpoints (hold TNS -45.1
ns, worst -90.4 ps with the 10 ps margin), inserted 7,035 hold buffers
(+2.3% of cell area) and ended at +10.0 ps in 820 s. On the tree of run
first_full_pass, without the restitch, hold repair had not ended after
60 minutes from 7,499 failing endpoints.

Own clock check on the tree's database (placement parasitics,
``make -f flow/checks/Makefile clock_slow clock_fast``):

=====================================  ==================  ==================
figure                                 SS                  FF
=====================================  ==================  ==================
clk insertion min / mean / max         401.8 / 448.2 /     229.3 / 259.2 /
                                       501.9 ps            290.3 ps
clk arrival spread                     100.2 ps            61.0 ps
clk setup skew (OpenSTA, with          311.0 ps (FAIL,     190.1 ps
uncertainty)                           own bar 150 ps)
clk hold skew                          184.4 ps            -115.8 ps
pclk insertion mean                    134.3 ps            75.7 ps
clk port flops about the mean          -37.5 to +39.0 ps   -23.0 to +30.4 ps
=====================================  ==================  ==================

After the tree: 108,629 cells (own cell check FAILS its 100,000
ceiling), SLVT 15.9% of cells. The flow report on ``4_cts.odb`` with the
SDC that the stage wrote reads -685.3 ps setup at SS.

Global route
------------

``flow/global_route_pre.tcl`` holds back 0.5 of M2 and 0.4 of M3. The
first pass overflowed in the ``hz_xbuf`` region (south, x 150 to 200 um;
1,276 congested cells of the grid at the fifth iteration, 85 at the
25th), and the last extra iterations cleared it: global routing ends with
no overflow and 1,152,801 um of wire on 108,976 nets after 42 min 42 s.
Use of the derated resources: M2 52.7%, M3 50.2%, M4 46.3%, M5 35.1%, M6
29.9%, M7 10.7%.

Detailed route
--------------

Detailed routing ran at 14 threads with the iterations capped at 5
(``DETAILED_ROUTE_END_ITERATION``), so that the session leaves time for
the whole sign-off run; a design left with violations is taken on to GDS,
so that every later check has a database to read.

=========  ==========  ============  ==============
iteration  violations  elapsed       peak memory
=========  ==========  ============  ==============
0          35,991      32 min 42 s   36.4 GB
1          7,242       58 min 55 s   41.6 GB
2          6,404       56 min 24 s   41.6 GB
3          425         43 min 10 s   41.6 GB
4          71          29 min 26 s   41.6 GB
=========  ==========  ============  ==============

After the fifth iteration the router ran a "guides tiles" iteration of
its own, which the iteration cap does not bound: 57 min 45 s, ending at
17 violations. Detailed routing took 4 h 38 min in all (36 h of CPU, peak
41.6 GB). The finish stage (fill, final report with extraction and the
flow's IR analysis, GDS; ``make -f flow/Makefile finish NUM_CORES=14``,
flow/Makefile of commit d6dcf4d) ran from 12:25 to 12:36 UTC.

Sign-off
--------

``signoff run signoff/seabed_hz.toml -j 14 --record --out
build/signoff/full`` ran on 6_final.odb and 6_final.gds from 12:36 to
13:06 UTC, with the configuration and pending rows of commit fd54aa0, in
modes func and shift at SS, TT and FF. Verdict: SIGNOFF FAIL, 21 checks
pass; ir and electrical fail; routing, drc, lvs, slack and clocks are
open (pending rows); frozen, antenna, rebuilt, levels, faults and record
have nothing to judge. ``runs/signoff.csv`` holds its 21 figures (written
by ``--record``).

=====================================  ===============================
figure (sign-off)                      value
=====================================  ===============================
placed cells                           108,629
cell area                              13,827.5 um2
utilization                            59.5%
wire length                            948,432 um, 1,221,627 vias
router markers                         11 (4 shorts, clock nets of
                                       u_merge/u_xbuf near (182, 28) um)
DRC markers                            3 (M4.S.2, V4.S.1-2-3)
LVS                                    3 shorts
setup slack, func SS / TT / FF         -843.3 / -425.2 / -192.2 ps
hold slack, func SS / TT / FF          -174.5 / -166.6 / -163.1 ps
setup endpoints missing, func SS       6,360 of 23,823
hold endpoints missing, func SS / FF   26 / 627
power, workload at 889 ps, TT          60.98 mW (SRAMs 39.47 mW)
static IR drop VDD / VSS               3.24% / 1.97% (limit 3%)
clock-pin slew, TT                     262.5 ps on 199 of 11,406 pins
                                       (limit 60 ps)
clk port skew, func SS                 52.6 ps on 3 of 879 port
                                       registers (limit 44.45 ps)
slew over the limit, func SS           574 pins (worst 1.417 ns)
=====================================  ===============================

rtl, gatesim, equiv, structure and crossings pass on the final netlist;
bench, coverage (99.4% of lines, 99.0% of branches) and mutants (96.7%
over all modules, 100% in control logic) pass.

The ten worst setup and hold paths of each mode and corner, from the
paths that sign-off reported, are in ``second_full_pass/worst_paths.txt``
(written by ``runs/worst_paths.py``). The worst setup path runs from
``u_merge/state[0]`` to ``u_merge/t1_rmax``: the merge path of the
three RTL attempts. The worst hold paths are scan links into
``u_merge/u_refit/new_residual`` registers.

Next steps, from these reports: an ECO round on the routed database for
hold (scan links in u_refit) and for the slew misses in u_merge/u_xbuf;
an ECO reroute of the clock nets with the four shorts; the clock-pin slew
of the 199 pins behind clock gates in u_refit.
