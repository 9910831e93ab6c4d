Clock tree of the revised RTL
=============================

The clock tree was built on the repaired placement of run rev2 (RTL of
commit 1e5272a, 99,186 cells, 169 clock gates inferred by synthesis) in
FLOW_VARIANT = rev2_cts, with copies of rev2's ``3_place.odb``,
``3_place.sdc`` and ``3_6_place_repair_timing.odb``. Figures are at SS
0.63 V 100 C unless stated, on placement parasitics with the clock wires
on M5. Sign-off's ``clocks`` check cannot judge a database of this stage
(its extraction stops with "extraction found no routed net"), so the
figures come from the project's clock check, the flow's own log and
OpenSTA sessions on the database.

Commands, from the repository root::

    make -f flow/Makefile cts FLOW_VARIANT=rev2_cts NUM_CORES=4 \
        -o $PWD/build/flow/results/asap7/seabed_hz/rev2_cts/3_6_place_repair_timing.odb
    make -f flow/checks/Makefile clock_slow clock_fast clock_selftest FLOW_VARIANT=rev2_cts \
        SKEW_MAX_PS=88.9 PORT_WINDOW_PS=44.45 THREADS=2
    make -f flow/Makefile report STAGE=4_cts FLOW_VARIANT=rev2_cts

The tree step took 10 min 18 s on 4 threads with a peak of 2.9 GB.
The uncommitted restructure that it replaces was run the same way in
FLOW_VARIANT = rev2_pad (29 min 31 s, 3.1 GB). Report excerpts are in
``clock_tree/``: ``skew.txt`` (the clock check at SS), ``levels.txt``
(the tree step's log) and ``timing.txt`` (the flow report).

Diagnosis
---------

The restructure let the tree builder build a subtree below every clock
gate and below one buffer for each group of 160 ungated registers, then
a trunk to those, and brought the trunk's sinks to one latency with pad
buffers. On rev2 it added 308 pads and left the registers 9 to 11 cells
below their clock port, the ungated ones behind 9 to 11 buffers in
series. Each gate drove a subtree of up to 728 registers, so its clock
pin arrived 63 to 173 ps before the registers. OpenSTA's setup skew of
239.6 ps pairs such a gate's enable check with a register. The worst
setup slack fell from -579.5 ps at placement to -642.0 ps, 62.5 ps, and
the specification allows 44.45 ps.

On the first build of the new structure, the worst path with ideal
clocks was already 43 ps worse than at placement. A gate and 13 copies
of it sat on an enable net that also feeds the refit's data logic.

Fix
---

Every register now hangs on one leaf driver placed among its registers.
A leaf driver is a clock gate, or a buffer for ungated registers, and
drives at most 24 registers within a box of 45 um half-perimeter. Gates
with more registers, or with registers spread wider, are copied. The
registers are cut in halves by location until the groups fit, so groups
come out alike in size. Each SRAM clock pin has a buffer of its own at
the pin. Leaf drivers are sized by load, one unit of drive per 5 fF, so
that a leaf stage's delay depends little on its load. A copied gate's family takes
its enable and its test enable from one buffer each, placed where the
gate stood. The tree builder then builds only the trunk from a buffer at
each clock port to the 899 leaf drivers of clk, without sink clustering.
Every clock pin of clk, registers and SRAMs, lies exactly eight cells
below the port. Nothing is padded, and the port-flop step
(PORT_FLOP_BALANCE) stays off, since the port flops already arrive within
21 ps of the register mean.

Two variants were tried and dropped. With sink clustering, 20 clock pins
lay one trunk level higher and the spread grew by 13 ps. Sizing the
trunk's last buffers and the leaf drivers in rounds toward the mean
arrival moved the extremes by less than 1 ps. A span of 30 um gave 965
copies instead of 642, a spread of 58.8 ps and a worst slack of
-616.7 ps.

The clock check judged OpenSTA's ``report_clock_skew``, which counts a
clock gate's enable check as a register pair and adds the clock
uncertainty and the derates. The gate is a node of the tree and not a
sink, so that figure holds the delay of the leaf stage below every gate.
The check now judges the spread of the registers' clock arrivals, as
sign-off's ``clock_skew`` figure takes it, against 88.9 ps, and still
prints OpenSTA's figure. Its self-test passes on the rev2_cts database.
The bar of 150 ps in ``flow/checks/Makefile`` overrides the check's new
default, so the command above gives it on the command line.

Figures
-------

The column second_full_pass is the older RTL (commit ced57f4), with its
own check on the tree's database and sign-off's figures on the routed
database. Clock-pin slew at TT for rev2 comes from an OpenSTA session
with the TT libraries on the tree's database, taken at the register
clock pins.

================================  ==================  ===============  ===============
figure                            second_full_pass    rev2_pad         rev2_cts
================================  ==================  ===============  ===============
clk skew, register arrival        100.2 ps            54.7 ps          54.5 ps
spread (own check, bar 88.9 ps)
same with the SRAM clock pins     n/a                 54.7 ps          62.6 ps
OpenSTA setup skew, with 27 ps    311.0 ps            239.6 ps         122.4 ps
uncertainty
insertion delay min / mean / max  401.8 / 448.2 /     371.4 / 395.6 /  312.3 / 352.2 /
                                  501.9 ps            426.1 ps         366.8 ps
insertion delay at FF             229.3 / 259.2 /     226.2 / 242.7 /  192.9 / 216.7 /
                                  290.3 ps            271.5 ps         226.9 ps
gate clock pins about the mean    n/a                 -172.7 to        -57.8 to
                                                      -62.5 ps         -37.5 ps
SRAM clock pins about the mean    -66.9 to +10.9 ps   -17.3 to -4.2    +12.2 to
                                                      ps               +22.7 ps
clock-pin slew at TT, worst       262.5 ps, 199 pins  79.7 ps, 15      51.1 ps, none
and pins over 60 ps               (sign-off, routed)  pins
clk port flops about the mean     52.6 ps (sign-off,  -12.3 to +11.4   -20.6 to +10.7
                                  routed)             ps               ps
clk tree: buffers, pads, gates,   n/a                 1,994 (308       265, none,
dummy loads                                           pads), 168,      810, 96
                                                      1,011
cells from port to clock pin      n/a                 9 to 11          8
buffers in series, ungated        7                   9 to 11          8
worst setup slack / TNS (flow     n/a                 -642.0 ps /      -609.3 ps /
session)                                              -1,550.7 ns      -1,589.3 ns
change of the worst setup slack   n/a                 -62.5 ps         -29.8 ps
from placement (-579.5 ps)
worst setup slack / TNS (flow     -685.3 ps           -655.5 ps /      -613.2 ps /
report)                                               -1,633.2 ns      -1,618.5 ns
hold endpoints before repair,     2,382, 7,035        1,882, 3,774     840, 2,421
hold buffers
worst hold slack after repair     +10.0 ps            +9.3 ps          +10.0 ps
cells after the tree              108,629             106,027          102,889
================================  ==================  ===============  ===============

The flow session is an OpenSTA session at SS on the stage's database and
SDC, with scan_en left free and the clock wires on M5, as the tree step
estimates them. Its worst slack equals the last line of the tree step's
log. The flow report estimates clock wires at the platform's 51 ohm/um,
and reads a worst hold slack of -9.4 ps at FF where the tree step, with
both corners, reads +10.0 ps. At placement the TNS was -1,193.2 ns over
4,604 endpoints, in both.

The TNS grew by 396 ns. Register inputs account for 134 ns of it
(-1,146.8 to -1,281.2 ns, 4,661 endpoints against 4,210). Gate enables
account for 88 ns (-15.1 to -103.5 ns, 498 endpoints against 85). The
copies are endpoints of their own, and the gates' clock pins arrive 38
to 58 ps before the register mean. Scan enable pins account for 167 ns
(-2.6 to -169.8 ns). These paths from scan_en exist only in the flow's
mode with scan_en free, and sign-off holds scan_en at 0 in mode func.
The worst path runs from ``u_merge/touch_older`` to
``u_merge/u_refit/load_ok``, the endpoint of placement's worst path.
Its launch clock arrives 384.9 ps late and its capture clock 322.4 ps
early, with 14.8 ps of reconvergence credit.

Open
----

- Sign-off's clocks check has not judged the tree. It needs the routed
  database, with its clock-pin slew at TT and its port skew at every
  corner.
- The spread with the SRAM clock pins is 62.6 ps, since their buffers
  put them 12 to 23 ps after the register mean. The check leaves macros
  out, as sign-off does.
- OpenSTA's setup skew is 122.4 ps, and it will stay above 88.9 ps while
  gate enable checks count, since a leaf gate's own delay is 38 to 58 ps.
- The 642 gate copies add 642 enable endpoints and 220 enable buffers,
  and the design holds 102,889 cells, over the own cell check's ceiling
  of 100,000.
- The TNS grew by 396 ns, 88 ns of it on gate enables. In the flow's
  mode, with scan_en free, the paths from scan_en to the gate copies'
  test enables fail by up to 388 ps.

A routed run must route the clock nets on the layers that the estimate
assumes (M5), judge skew, slew and port skew again on extracted
parasitics, repair hold at FF again, and run sign-off's clocks check.

Tree on the placement of timing attempt 2 (run rev5_cts)
--------------------------------------------------------

The same tree was built on the repaired placement of run ``rev5`` (RTL of
commit cd9b7da, flow scripts of commit 1d251ee), with
``make -f flow/Makefile cts FLOW_VARIANT=rev5_cts`` on a copy of rev5's
results, then global routing (``do-5_1_grt``). Excerpts are in
``runs/rev5_cts/``.

The first attempt stopped in the scan restitch after the tree::

    scan restitch: chain 11 (clk) 909 flops, 60 links between clock nets
    [ERROR FLW-0943] scan restitch: a chain of 909 flops exceeds 900

The restitch kept every leaf group whole and cut the chains between
groups, so with 13,350 flops on clk (890 a chain) the chains ranged from
867 to 909. It now cuts the group that straddles a chain's end, south part
first (commit 1d251ee). Both parts hang on the same leaf net, so the cut
adds no link between clock nets. Every clk chain then held 890 flops, with
989 links between clock nets in all.

=====================================  ==============  ==============
figure (SS unless named)               rev5 placement  rev5_cts tree
=====================================  ==============  ==============
clk insertion delay, min / mean / max  ideal           310.9 / 343.7 / 365.4 ps
register arrival spread (own check)    n/a             54.6 ps (bar 88.9)
port flops against the mean            n/a             -22.0 to +18.8 ps
worst setup slack                      -551.9 ps       -605.5 ps
setup TNS                              -1,225 ns       -1,752 ns
worst hold slack, SS / FF              11.1 / -0.3 ps  12.0 / -14.2 ps
hold buffers of the tree step          n/a             2,607
cells                                  106,699         110,693
SLVT share                             15.9%           15.4%
=====================================  ==============  ==============

The tree meets the project's spread bar. Setup lost 53.6 ps, more than the
5% of the period (44.45 ps) that the plan allows before routing. The
failing endpoints grew in ``u_mq`` (-326.2 ps) and ``u_sum`` (-333.9 ps).
The first is the 3-bit ring read index of ``hz_mq``, which drives about
1,800 mux loads through seven BUFx5 in series (the path reads 1,511.7 ps
against 1,189.6 ps required). The second runs from ``u_in/in_tile``
through the summary tile compares into the summary bank's write data,
behind the bank's clock buffer. Both are RTL structure, and attempt 3
takes them on. The 191 failing ``u_apb`` endpoints are scan enable pins
(-279.0 ps), timed only in the flow's mode with scan_en free.

Global routing ended without overflow (M2 54.3%, M3 50.4%, M4 44.6%, M7
10.0% of the derated resources). Its parasitics read -768.7 ps before the
stage's repair, which reached -596.3 ps in 100 iterations and then held
that figure for 1,170 more. The run was stopped there, so it wrote no
database. Detailed routing was not started, since setup is far from met.

Tree on the placement of timing attempt 3 (run rev6)
----------------------------------------------------

The tree was built on run ``rev6``'s repaired placement (RTL of commit
dc6ad2a) with ``make -f flow/Makefile cts FLOW_VARIANT=rev6``. Excerpts
are in ``runs/rev6_cts/``. The restitch left 15 clk chains of 860 or 861
flops, with 911 links between clock nets. The tree step added 2,539 hold
buffers for 875 hold misses.

=====================================  ==============  ==============
figure (SS unless named)               rev6 placement  rev6 tree
=====================================  ==============  ==============
clk insertion delay, min / mean / max  ideal           313.7 / 352.0 / 372.8 ps
register arrival spread (own check)    n/a             59.1 ps (bar 88.9)
port flops against the mean            n/a             -23.9 to +16.6 ps
worst setup slack, register inputs     -65.6 ps        -123.7 ps
worst setup slack, gate enables        n/a             -170.2 ps
worst setup slack, all endpoints       -65.6 ps        -404.2 ps
worst hold slack, SS / FF              11.1 / -0.2 ps  0.3 / -19.9 ps
=====================================  ==============  ==============

The worst figure of the flow's report (-404.2 ps) is on scan enable pins
of ``u_apb``, timed only in the flow's mode with scan_en free. Register
inputs lost 58 ps and gate enables fail by up to 170.2 ps, since the
copied gates' clock pins arrive ahead of their registers. The loss is
over the 5% of the period (44.45 ps) that the plan allows before routing,
as on rev5's placement (53.6 ps). This run was not routed.

Setup repair after the tree (run rev7)
--------------------------------------

Run ``rev7`` rebuilt the tree of run ``rev6`` on the same repaired
placement, with two changes. The flow's constraints no longer time setup
from ``scan_en``. Sign-off holds that port constant in both modes, so no
sign-off setup check starts at it, and on rev6's tree its paths read
-404.2 ps, the worst figure of the flow's report. The tree step also ran
its setup repair (``CTS_SETUP_REPAIR=1``), since the placement now misses
by tens of picoseconds, not hundreds. The command was ``make -f
flow/Makefile cts FLOW_VARIANT=rev7 CTS_SETUP_REPAIR=1 NUM_CORES=4 -o
.../3_6_place_repair_timing.odb`` on a copy of rev6's results.

The tree itself came out as on rev6 (170 gates and 587 copies, 15 clk
chains of 860 or 861 flops). The repair started from 1,752 failing
endpoints, register inputs and gate enables together::

    Iter | ... | WNS      | StTNS     | ... | Worst St/EnPt
       0*|     | -166.690 | -44810.8  |     | u_merge/_61544__leaf4/ENA
      10*|     | -117.670 | -43128.7  |     | u_merge/_61538__leaf16/ENA
      47*|     | -108.196 | -42547.8  |     | u_merge/u_refit/g_lane\[1\].value_new\[36\]
    4610*|     |  -99.829 | -20100.3  |     | u_merge/u_refit/g_lane\[1\].value_new\[36\]

Sizing took the gate enables below the register inputs within ten
iterations. After that the worst slack stayed within 8 ps of -100 ps for
4,560 iterations (70 minutes) while the TNS halved, with 1,954 cells
resized, 832 buffers inserted and 20 gates cloned. The run was stopped
there and wrote no database. The worst endpoint is a refit lane's
``value_new``, the group that unit synthesis maps at 781 ps, so the
remaining loss lies in the RTL's mapping, which timing attempt 4 takes on.

Tree on the placement of timing attempt 4 (run rev9)
----------------------------------------------------

The tree was built on run ``rev9``'s repaired placement (RTL of commit
fb1d7bd, ``runs/merge_timing4.rst``) with ``make -f flow/Makefile cts
FLOW_VARIANT=rev9 NUM_CORES=8``, with the bounded setup repair ahead of
the hold repair (commit e118a88). Excerpts are in ``runs/rev9_cts/``. The
builder placed 179 gates and 640 copies, and the restitch left 15 clk
chains of 860 or 861 flops with 972 links between clock nets. The stage
took 16 minutes.

The setup repair started from 617 failing endpoints, the worst a gate
enable in ``hz_xbuf``, and ended its 1,000 iterations with none::

    Iter | ... | WNS     | StTNS    | ... | Viol | Worst St/EnPt
       0*|     | -68.877 | -3274.4  |     |  617 | u_merge/u_xbuf/_8460_/ENA
    final|     |   0.201 |     0.0  |     |    0 | u_rebuild/stage1_min\[3\]\[3\]$_DFFE_PP_/D

The hold repair then added 2,469 buffers, and the stage ended at -0.49 ps
setup and +10.0 ps hold.

=====================================  ==============  ==============
figure (SS unless named)               rev9 placement  rev9 tree
=====================================  ==============  ==============
clk insertion delay, min / mean / max  ideal           312.4 / 351.2 / 368.0 ps
register arrival spread (own check)    n/a             55.6 ps (bar 88.9)
port flops against the mean            n/a             -33.1 to +12.9 ps
worst setup slack (flow report)        -2.8 ps         -10.4 ps
setup TNS (flow report)                -7.2 ps         -159.6 ps
worst hold slack, SS / FF (report)     9.7 / -0.2 ps   9.7 / -21.0 ps
cells                                  93,753          97,686
SLVT share                             21.0%           20.4%
=====================================  ==============  ==============

Setup lost 7.6 ps to the tree, within the 5% of the period (44.45 ps) that
the plan allows before routing. The flow report's worst path runs from
``w_write`` into ``open_slot``, the merge write that unit synthesis maps
at 637.9 ps. The report estimates clock wires with the platform's RC and
reads -21.0 ps of hold at FF, where the tree step, with the clock wires on
M5, reads +10.0 ps. Global routing parasitics decide between them.
