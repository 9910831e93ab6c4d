Merge timing, attempt 3
=======================

Attempts 1 and 2 of the revised merge restaged the merge cycle (commit
1e5272a) and made the refit speculative (commit 7af1043). Both left the
worst stage far above the 520 ps budget: 1,600 ps and 1,260 ps in unit
synthesis, -579.5 ps and -551.9 ps after placement (runs ``rev2`` and
``rev5``). In both, a wide datapath still sat behind a compare and a
select in the same cycle. The third attempt takes a different rule: every
decision that steers a wide datapath is made a cycle earlier and held as a
one-hot register, in copies of at most about 32 loads, and wide arithmetic
is cut at a carry-save boundary. A stage then holds either a decision or
an arithmetic step.

What changed
------------

- Point and difference units (commit dc6ad2a). The choice of quad, plane
  source and position is made a cycle ahead and held in copies. The tile
  relations of the quads against the open and next tiles, and against
  the quads ahead, move with the quads in registers, so the tile compare
  of the quad in D is gone from the point path. A point is written only
  when the early choice still holds; otherwise the unit chooses again a
  cycle later. Points are 32-bit sums with their carry out, and the
  difference unit adds the carry.
- Refit (commit cf0e6be). The F/D/W choice of the fits is a one-hot
  register in six copies. The slopes leave the fit cycle as carry-save
  words, biased so that they never wrap, and are completed in the merge
  cycle with exactly the model's rounding. The old-plane lanes load while
  the refit is idle, and the new-plane lanes check the fit on raw values.
- Bank port, ``hz_xbuf`` and L2 addresses (commit 8fbbe92). The bank reads
  speculatively the row of the oldest quad that is neither the open nor
  the next slot's, from registered row copies. The xbuf depths are written
  in W. The buffer holds its tile's L2 addresses.
- Unit boundaries (commit af25a50). ``hz_l2`` answers with registered
  readies and grants. Its write address and data are a select of the
  requesters' held registers, which saves 288 flops. ``hz_mq`` loads its
  head through one-hot copies and registers its look-ahead. Its ring had
  held an eighth entry of 253 flops that nothing read. ``hz_rebuild``
  registers its read requests, and ``hz_sum``'s bank write data no longer
  waits on the read decision.
- Register copies are written as one kept ``always`` block each. Yosys
  merged the copies of attempt 2 (``enable_plane``, ``refit_start_copy``,
  ``overflow_hold``) into single flops, since ``keep`` on a register
  declaration does not stop ``opt_merge``.

Sign-off's mutant bench did not build on the first integration::

    %Error-BLKANDNBLK: .../mutants/mutated.v:26190:14: Unsupported: Blocking
    and non-blocking assignments to potentially overlapping bits of same
    packed variable: 'seabed_hz_tb.dut._26098_'

In the RTL as Yosys reads it, the locals of ``round_clamp``, called in
the clocked block of each of the four refit lanes, became one register
with four drivers. The lanes now round through wires (commit fa3ea12),
with the same logic.

Unit synthesis
--------------

``make -f flow/Makefile unit_stages`` (``runs/merge_timing3/unit_stages_attempt3.txt``
for commit fa3ea12):

==========================  ==========  ==========
worst reg-to-reg stage      7af1043     fa3ea12
==========================  ==========  ==========
``hz_merge`` (all)          1,260.3 ps  817.5 ps
``hz_refit``                1,260.3 ps  817.5 ps
``hz_xbuf``                 970.2 ps    549.1 ps
``hz_rebuild``              526.0 ps    448.4 ps
``hz_mq``                   302.8 ps    401.5 ps
``hz_l2``                   351.0 ps    402.7 ps
``hz_sum``                  372.8 ps    414.4 ps
point unit (``d_point``)    1,096.9 ps  below 740 ps
bank address (``addr_in``)  1,122.6 ps  below 620 ps
==========================  ==========  ==========

The stage budget is missed by 297.5 ps, and the worst groups now sit
together between 750 and 820 ps (refit lanes and fits, the open slot's
merge write). The platform's speed script ends in ``&nf``, which recovers
area on every path of a module up to that module's worst delay. Each path
of ``hz_merge`` is so mapped near the module's worst, whatever its own
depth. Mapped apart from the rest, the point unit took 546 ps, the
difference unit 491 ps and the corners 480 ps, and the refit's point and
slope logic 444 ps. A scratch run that moved the refit's fits into a
module of their own took them to 534 to 559 ps. These figures come from
scratch synthesis scripts, not from the flow.

The design holds 12,907 flops on clk (13,350 before), within the 13,500
that 15 chains of 900 allow.

Placement
---------

Run ``rev6`` placed the RTL of commit dc6ad2a, which differs from commit
fa3ea12 only in the refit lanes' rounding through wires (same logic), with
``make -f flow/Makefile place_repair FLOW_VARIANT=rev6`` and
``make -f flow/Makefile report`` at stages ``3_place`` (before the timing
repair) and ``3_6_place_repair_timing`` (``runs/rev6/``). Figures are at
SS with placement parasitics and ideal clocks.

==================================  ==============  ==============  ==============
figure                              rev5 repaired   rev6 placed     rev6 repaired
==================================  ==============  ==============  ==============
RTL                                 cd9b7da         dc6ad2a         dc6ad2a
utilization at floorplan            56.5%           55.1%           55.1%
cell area                           14,298 um2      13,214 um2      13,260 um2
flops (scan), longest clk chain     13,540, 890     13,097, 861     13,097, 861
cells                               106,699         94,655          94,906
worst setup slack, SS               -551.9 ps       -188.7 ps       -65.6 ps
setup TNS, SS                       -1,225 ns       -115.3 ns       -11.1 ns
failing endpoints                   5,576           1,884           624
worst hold slack, SS / FF           11.1 / -0.3     11.0 / -0.3     11.1 / -0.2
SLVT share of cells                 15.9%           11.7%           14.9%
==================================  ==============  ==============  ==============

After the repair (2,413 s) the failing endpoints lie in
``u_merge/u_refit`` (163, -65.6 ps), ``u_merge`` (412, -41.3 ps), 35
ports (-38.5 ps), ``u_sum`` (4), ``u_mq`` (7), ``u_out`` (2) and
``u_merge/u_xbuf`` (1, -1.6 ps). ``u_rebuild`` no longer fails. The worst
path runs from a copy of the refit's first-write condition
(``g_fit_copy[4].first``) into a lane's ``slot_point``: 31 cells, 22 of them
an AO21 and AO33 carry chain that ABC mapped for the plane point's sum::

         2    4.2   23.6   43.3   43.3 v u_merge/g_fit_copy[4].first$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         2    2.1   19.9   48.8  204.3 ^ u_merge/u_refit/_31819_/Y (OA31x2_ASAP7_75t_SL)
         4    4.3   24.6   33.2  810.6 v u_merge/u_refit/_31917_/Y (AO21x2_ASAP7_75t_SL)
                    15.0    0.2  899.1 ^ u_merge/u_refit/g_lane[1].slot_point[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -65.6   slack (VIOLATED)

Before the repair the worst path ran from the merge state through the
select of the data banks' write data, nine buffers in series onto 512
``wd_in`` pins; the repair resized it away.

``doc/images/placement_rev6.png`` and ``doc/images/congestion_rev6.png``
show the repaired placement and its RUDY estimate (``make -f flow/Makefile
picture`` on ``3_6_place_repair_timing.odb``).

Result
------

The stage budget of 520 ps and the placement target of -45 ps stay
missed after three attempts that differ in approach: restaging the merge
cycle (1,600 ps in unit synthesis, -579.5 ps after placement repair), a
speculative refit (1,260 ps, -551.9 ps) and registered decisions with
carry-save cuts (817.5 ps, -65.6 ps). The third attempt moved the placed
worst slack by 486 ps and the TNS by a factor of 110, within the flop
budget and with 11% fewer cells. It misses the placement target by
20.6 ps.

Two limits remain. The platform's ABC speed script maps every path of a
module near that module's worst delay, so ``hz_merge`` and ``hz_refit``
land together at 750 to 820 ps in unit synthesis while their cones alone
map at 440 to 560 ps, and the placed worst path is a ripple carry chain
that ABC chose for the slot plane's point. Modules of their own for the
refit's fits, lanes and points, each mapped by ABC alone, or a hand-built
prefix form of that sum, are the next step. The 35 ports at -38.5 ps
need their port flops placed at the pins.

What was not run: the clock tree, routing and sign-off's timing on this
RTL. The point unit's last variant (a carry-free clamp of the base
point) was not landed, since the placement ran on the version before it.
