Merge timing, attempt 4
=======================

Attempt 3 (``runs/merge_timing3.rst``) left the worst stage at 817.5 ps in
unit synthesis and -65.6 ps after placement (run ``rev6``). Its cones,
synthesized apart, mapped at 440 to 560 ps. The platform's ABC speed
script ends each pass in ``&nf`` area recovery, which relaxes every output
of a module to that module's worst arrival, and Yosys runs ABC once per
module. Every path of ``hz_merge`` and ``hz_refit`` was therefore mapped
near 800 ps, and the placed worst path was a ripple carry chain that ABC
had chosen for a refit lane's point sum.

Attempt 4 changes the mapping boundaries, not the pipeline. Each deep cone
moves into a module of its own, together with the registers it writes, and
the sums that ABC mapped as ripple chains are written as Kogge-Stone
parallel-prefix adders. No cycle moves and every register keeps its
function. The modules are listed in ``doc/units.rst`` (``hz_merge``).

What changed
------------

- Refit (commit 09d4b7b). ``hz_refit`` keeps its control, the register
  copies and the slot depth. The slot-plane points, the two fits, the fits'
  slopes ahead of the lanes, the lanes, the fit check and the residual
  range are modules of their own. Two bytes that were always zero
  (``fit_base[7:0]``, ``ahead[7:0]``) are now written as constants, and
  synthesis had removed their flops before.
- Merge (commit 069f2a7). The point unit, the difference unit, the three
  corner registers, the ``t2`` and tightening stages, the L2 addresses,
  the xbuf head write, W's header merge and the bank port are modules of
  their own. The read-ahead choices now compare each candidate tile before
  the select, not after it. The L2 address sums use a 32-bit prefix adder
  module.
- Clock gates (commit d67a188). The ``hz_icg`` wrapper holds one
  ``ICGx1_ASAP7_75t_L``, and the merge queue's seven ring entries each take
  one. Synthesis keeps the enables of flops behind an explicit gate as
  multiplexers, so that no gate is clocked by another, and stops if one is.

Checks
------

Every bench run passes with every figure unchanged (hit 1,000 and change
2,000 cycles per 1,000 quads, verdict 3 cycles, pass mask 9 and 12 cycles,
refit 16 cycles at 4 lanes, rebuild 6 cycles per tile, stress 1,000), on
each branch and on the merged tree of commit fb1d7bd. The flop count of
``hz_merge`` is unchanged at 7,892.

A miter of the old against the new ``hz_refit`` at 4 lanes, from all
registers at zero, was proved equivalent by ABC's ``dprove`` in 125 s. A
copy with one select inverted was found not equivalent in frame 3. Yosys's
own equivalence of ``hz_merge`` proved 8,013 of 8,801 matches, and its
induction did not end in 36 minutes. The point unit (1,433 of 1,433), the
difference unit (297 of 297) and the corner logic were then proved alone
against the old code. The whole of ``hz_merge`` has not been proved, and
the bench is the check that covers it. Neither check covers 8 or 16
lanes. These scripts were scratch work and are not in the repository.

Unit synthesis
--------------

``make -f flow/Makefile unit_stages`` on commit fb1d7bd
(``runs/merge_timing4/unit_stages_attempt4.txt``):

=====================================  ==========  ==========
worst reg-to-reg stage                 fa3ea12     fb1d7bd
=====================================  ==========  ==========
``hz_merge`` (all)                     817.5 ps    668.8 ps
``hz_merge_point`` (point unit)        in merge    668.8 ps
``hz_merge`` own logic                 817.5 ps    637.9 ps
``hz_merge_address``                   in merge    567.7 ps
``hz_merge_corner`` (three)            in merge    540.7 to 561.7 ps
``hz_merge_difference``                in merge    504.9 ps
``hz_merge_tightening``                in merge    489.9 ps
``hz_refit``                           817.5 ps    574.8 ps
``hz_refit_fit``                       in refit    574.8 ps
``hz_refit_ahead`` (two)               in refit    566.1 ps
``hz_refit_point``                     in refit    531.2 ps
``hz_refit_lanes``                     in refit    513.3 ps
``hz_refit_check``                     in refit    473.1 ps
``hz_xbuf``                            549.1 ps    480.8 ps
``hz_mq``                              401.5 ps    431.0 ps
other units                            at most     at most
                                       448.4 ps    441.7 ps
cells of ``hz_merge``                  62,144      68,009
=====================================  ==========  ==========

The worst stage fell by 148.7 ps and ``hz_xbuf`` meets the budget. Eleven
module rows stay above 520 ps. The point unit reads ``open_slot`` through
an inverter in ``hz_merge`` (the flops have only a QN output) sized by ABC
for a 3.9 fF load, about 64 ps; alone its cone maps at 532 ps. The
``open_slot`` write from ``w_write`` runs through the refit's residual
image, and the fits hold five carry-save levels behind a corner select
(about 340 and 160 ps). Cutting those needs the select a cycle earlier,
which is a restaging. The same RTL moved by 20 to 40 ps on a row between
runs, since ABC's result depends on the order of the modules and their
generated names, so a single row is read with that spread. ``hz_merge`` holds
9.4% more cells. Measured on each branch, the merge split added 3.2% of
the unit's area and the refit split 3.7%.

Placement
---------

Run ``rev9`` placed the RTL of commit fb1d7bd (the three branches merged)
with ``make -f flow/Makefile place_repair FLOW_VARIANT=rev9 NUM_CORES=4``
and ``make -f flow/Makefile report STAGE=3_6_place_repair_timing``
(``runs/rev9/``). Run ``rev8`` placed the refit split and the clock gate
wrapper alone (commit e118a88), to see what each split brings. Figures are
at SS with placement parasitics and ideal clocks.

==================================  ==============  ==============  ==============
figure                              rev6 repaired   rev8 repaired   rev9 repaired
==================================  ==============  ==============  ==============
RTL                                 dc6ad2a         e118a88         fb1d7bd
worst setup slack, repair's start   -188.7 ps       -235.8 ps       -147.8 ps
worst setup slack, SS               -65.6 ps        -35.8 ps        -2.8 ps
setup TNS, SS                       -11.1 ns        -3.3 ns         -7.2 ps
failing endpoints                   624             387             8
worst hold slack, SS / FF           11.1 / -0.2 ps  11.1 / -0.2 ps  9.7 / -0.2 ps
cells                               94,906          95,299          93,753
flops (scan), longest clk chain     13,097, 861     13,097, 861     13,097, 861
cells and macros over the core      57.6%           57.9%           57.7%
SLVT share of cells                 14.9%           18.2%           21.0%
flow run time, synthesis to repair  about 75 min    42 min          37 min
==================================  ==============  ==============  ==============

The placement target of -45 ps is met: the worst slack after repair is
-2.8 ps, on eight endpoints that together miss by 7.2 ps. The worst path
runs from ``d_place`` through W's pass-mask logic into ``w_pass[0]``, 18
cells of compare and control logic with no adder in it. The refit split alone (rev8)
reaches -35.8 ps, with 365 of its 387 failing endpoints in ``hz_merge``'s
own logic, which the merge split then clears. The repair took
150 s against 2,413 s on rev6, and the SLVT share rose from 14.9% to
21.0%, within the 32% limit.
