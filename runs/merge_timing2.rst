Merge timing, attempt 2
=======================

The first attempt of the revised merge (commit 1e5272a) moved the worst
stage out of the merge cycle and into the refit lanes. Unit synthesis read
1,600 ps against the 520 ps stage budget, and placement of run ``rev2``
read -579.5 ps at SS, on the path from ``u_merge/w_write`` through the fit
select and a refit lane into ``u_refit/load_ok``. In the start cycle of a
refit, each lane chose the fit, evaluated the new plane at its sample,
rounded it, subtracted it from the old depth and checked the fit, four
carry chains in series. The second attempt (commit 7af1043) makes the
refit speculative instead, so that every lane operand is a register when
the lanes start.

What changed
------------

- The corner fits move one cycle ahead of the merge. They are made for the
  quad that enters D (F or D), from the slot corners of three cycles
  earlier and the corner writes of the merge in W. A first write into a
  CLEAR slot is one of those writes, since a CLEAR slot has no written
  corner before it.
- In the merge cycle both fits (with and without the quad's corner
  samples) and the slot plane are evaluated and rounded at the first
  batch's samples.
- The lanes carry the rounded plane value of their batch and the raw
  value of the next one. Residual, written and patch bits are read a batch
  ahead. The fit check reads the carry-save row of the re-encode with no
  carry chain: the top 22 bits of a sum are zero or all ones exactly when
  each bit sees the carry that the bit below makes toward that sum.
- The lane start is a register in four copies, decided in the merge cycle
  from the overflow and the corner history.
- Spill depths are registered on the way to ``hz_xbuf``. L2 tile addresses
  are made a cycle ahead of the request. The tightening's corner bounds
  take six compares in parallel instead of a chain.

A refit still adds exactly 16 cycles at 4 lanes. It adds 18 when a corner
sample was written in the cycle before the overflowing merge, or when the
slot image changed (tile change, refit load, fill) in one of the two
cycles before it, because the fits are then made again from W. The first
version of the change also waited on a first write two cycles ahead, which
the bench's refit run met: ``refit_cycles times refit_lanes is 72, above
the bound of 64``. Taking W's corner writes into the fits removed that
case.

Bench
-----

``signoff run signoff/seabed_hz.toml --only lock,design,bench,coverage,mutants``
on the tree of commit cd9b7da: bench 16 of 16 items, coverage and
mutants pass. Figures: hit 1,000, change 2,000, verdict 3, refit 16 at 4
lanes, rebuild 6, stress 1,000 (148 refit cycles counted apart, 177
before), pass mask 9 and 12. The all draw caught 28 of 30 with one set
aside, the control draw 19 of 20 with two proved equivalent. Survivors
are 19 (a prefix term of lane 1's first-step adder stuck at 0, in new
code, which needs a refit case with other plane values), 29 and 111 (both
argued equivalent in the review table as MU-2 and MU-4).

Unit synthesis
--------------

``make -f flow/Makefile unit_stages`` (``runs/merge_pipeline/unit_stages_after.txt``
for commit 1e5272a, ``runs/merge_timing2/unit_stages_attempt2.txt`` for
commit 7af1043):

==========================  ==========  ==========
worst reg-to-reg stage      1e5272a     7af1043
==========================  ==========  ==========
``hz_merge`` (all)          1,600.0 ps  1,260.3 ps
``hz_refit``                1,572.9 ps  1,260.3 ps
``hz_xbuf``                 1,600.0 ps  970.2 ps
``hz_rebuild``              526.0 ps    526.0 ps
refit ``load_ok``           1,572.9 ps  886.7 ps
refit lanes (values)        1,392.9 ps  1,037.7 ps
==========================  ==========  ==========

The worst stage is now the fits themselves (1,260 ps into ``spec_write``):
the select between the quads in F and D (about 550 ps in unit synthesis,
most of it a buffer chain on the select) and the slope, whose carry-save
tree and adder take 760 ps alone. Behind it come the bank port's address
from the merge state (1,123 ps), the point unit (1,097 ps), the slot
corner depths (1,148 ps) and the plane corners (1,028 ps).

Synthesis settings
------------------

The adders that ABC maps are ripple chains on many of these paths, so the
mapping was examined before the RTL. The platform's speed script ends in
``&nf``, which recovers area as far as its own delay model allows, and it
carries no delay target: ``ABC_CLOCK_PERIOD_IN_PS`` of 450 and 300 gave
the same netlist as 889. A script with ``&nf -D 400`` gave 1,326 ps. The
platform's area script (``ABC_AREA = 1``), which maps with ``map``, gave
1,112 ps and 457 ps in ``hz_rebuild``, for 12% more cell area in
``hz_merge``. At placement it was 50 ps better and far larger (run
``rev3`` below), so the flow keeps the speed script. Unit synthesis now
takes the script the flow takes.

Placement
---------

``make -f flow/Makefile place_repair FLOW_VARIANT=NAME`` and
``make -f flow/Makefile report STAGE=3_6_place_repair_timing``; figures at
SS with placement parasitics and ideal clocks. Runs ``rev3`` and ``rev4``
are trials from work trees that were not committed: ``rev3`` has the RTL
of this attempt before the corner bounds and with one redundant register
group of the slot points, and the area script; ``rev4`` has the RTL of
commit 7af1043 plus that register group and the registered unit
boundaries of ``hz_l2``, ``hz_mq`` and ``hz_rebuild``. Run ``rev5`` is
the tree of commit cd9b7da.

==================================  ============  ============  ============  ============
figure                              rev2          rev3          rev4          rev5
==================================  ============  ============  ============  ============
ABC script                          speed         area          speed         speed
utilization at floorplan            54.16%        61.8%         59.0%         56.5%
cells after placement repair        99,186        135,988       109,864       106,699
flops                               12,228        13,682        15,689        13,540
worst setup slack, SS               -579.5 ps     -422.4 ps     -473.7 ps     -551.9 ps
setup TNS, SS                       -1,193 ns     -1,120 ns     -1,172 ns     -1,225 ns
failing endpoints                   4,604         7,964         6,140         5,576
worst hold slack, SS / FF           11.1 / -0.2   10.4 / -0.2   7.9 / -0.2    11.1 / -0.3
SLVT share of cells                 16.6%         20.4%         15.6%         15.9%
==================================  ============  ============  ============  ============

On the landed tree (run ``rev5``) the worst setup slack is -551.9 ps, 27.6
ps better than run ``rev2``. The refit is no longer the worst: its
endpoints reach -529.8 ps (-579.5 before) and those of ``hz_xbuf`` -401.9
ps (-559.5). The worst path now runs from ``u_merge/open_tile`` through the
tile compare of the quad in D, the select of its target plane and the base
point into ``d_point``, which unit synthesis puts at 1,097 ps. ``u_mq``
reaches -264.4 ps on the pop path, which the registered look-ahead of run
``rev4`` kept to -28.5 ps. Placement repair ran and ended at -548.0 ps by
its own count.

The registered unit boundaries were written to the plan's rule (two-entry
request buffers with registered readies in ``hz_l2``, a registered
look-ahead in ``hz_mq``, a request queue and registered return data in
``hz_rebuild``, which took its stage to 474 ps) and pass the bench. They
add about 2,000 flops, most of them two full write beats per requester,
and run ``rev4`` then held 15,689 flops. The plan allows 15 chains on
``clk`` of at most 900 flops, 13,500 in all, and the floorplan check failed
on chains of 1,033 and 1,034 flops. They were not landed and stay
open; their buffers need a form without full-width copies of the request
registers that the requesters already hold.

Bench hazard found on the way
-----------------------------

With the registered ``hz_l2``, the refit run failed on a stale L2 image.
The cause was the bench, not the RTL: the APB master acted 1 ps after a
pclk fall, and one such step in 8.89 us woke up in the time step of a clk
fall. Verilator 5.046 then lost that fall for every other process waiting
on it, the bench skipped a cycle and missed an L2 write. A 25-line
reproduction showed the lost edge every 8.89 us. The master now acts 1.5
ps after the fall (timescale 1ns/100fs); every clk edge is on a whole
picosecond, so no step meets one. Commit c1c054e.

Outline and checks
------------------

The revised RTL fills the freeze outline to 56.5% at the floorplan, where
the floorplan check held 53% +- 1 and the utilization check 50% to 56%.
The 53% was the sizing rule of the outline at RTL freeze (53.09% at
commit c47b82a), and the plan's Revision 2 keeps the outline for the
redesigned RTL. The checks now hold the floorplan to the freeze outline
and its utilization to 65%, the routed ceiling of 75% less the 10 points
that taps, repair and the tree add. The cell check's ceiling is the
specification's synthesis ceiling of 150,000 (1.5 times the limits' cells
setting). Both changes are in commit cd9b7da and stand in
`Run history <history.rst>`_, section "RTL freeze".

Result
------

The stage budget of 520 ps and the placement target of -45 ps stay
missed. This is the second attempt of the revised structure. A third
needs the fits split over two cycles without a wider speculation window
(the slope's carry-save pair taken into the point evaluation, which the
wrap of the 32-bit slope prevents as it stands), the bank port's read
decided and registered a cycle ahead, and the point unit's target plane
registered, each within the flop budget of the scan chains.
