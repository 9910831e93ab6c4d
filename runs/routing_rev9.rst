Routing of the revised RTL (run rev9)
=====================================

Run ``rev9`` (RTL and flow of commit fb1d7bd, ``runs/merge_timing4.rst``,
with the global route stage's repair bound of commit 86f896b)
is the first layout of the revised RTL to reach detailed routing. The plan
asks for two conditions before it starts: no global-route overflow, and
setup within 5% of the period. Both held.

Global route
------------

The global route stage (``do-5_1_grt`` with ``flow/global_route_pre.tcl``,
8 threads) routed 98,924 nets in 6 min 31 s and removed its overflow in
11 extra iterations. M2 and M3 are held back to half and 60% of their
tracks, and they end at 53.8% and 51.6% of the rest, while M7 carries
10.4% (``runs/rev9_route/grt.txt``). The stage's repair of at most 1,000
iterations (``GRT_SETUP_ITERATIONS``) then took setup from -123.1 ps,
read with global-route parasitics, to -6.8 ps over 6 endpoints (TNS -35.4
ps), the worst an ``l2_wr_addr`` port. Hold ends at +10.0 ps. The
global-route parasitics read the long wires of the buffered broadcast
nets much worse than placement did, which is why the repair started 112 ps
below the tree's figure.

Detailed route
--------------

Detailed routing (``do-5_2_route``) started at 18:28 UTC on 25 December
with 10 threads, to keep memory under 40 GB. Its first iteration took 30
minutes, peaked at 34.5 GB and left 38,563 violations, against 46,858 on
run ``first_full_pass``. M2 holds 22,408 of them (58%), most of them
end-of-line keep-out (11,310) and rechecks (6,212); M3 and M4 hold 8,344
and 5,568 (``runs/rev9_route/drt_iteration0.txt``). Pin access on M2 is
still the main load, as on the first pass.

The second iteration (iteration 1) took 36.5 minutes, peaked at 37.4 GB
and left 7,151 violations, 3,691 of them on M2, where end-of-line
keep-out (2,403) still leads (``runs/rev9_route/drt_iteration1.txt``).

The third iteration took the count to 209 and the fourth to 8, and the
route ended by itself with no violations after 1 h 47 min, at a peak of
37.4 GB (``runs/rev9_route/drt_final.txt``). That meets the plan's aim of
a clean detailed route within three hours, against 4 h 38 min at 14
threads and five capped iterations on run ``second_full_pass``. The
routed wire is 929,658 um with 1,218,125 vias, 15.4% of it on M2 and
4.2% on M7.

=================================  ===================  ==============
figure                             second_full_pass     rev9
=================================  ===================  ==============
violations after iteration 0       46,858 (first pass)  38,563
share on M2 after iteration 0      62%                  58%
violations at the end              11 router markers    0
run time of detailed routing       4 h 38 min           1 h 47 min
threads, peak memory               14, 41.6 GB          10, 37.4 GB
=================================  ===================  ==============

What has not run on this database: the finish stage, extraction, the ECO
round and the whole sign-off (setup, hold, electrical, clocks, IR, DRC
and LVS on extracted parasitics). Setup after routing is only known from
the global-route estimate (-6.8 ps).
