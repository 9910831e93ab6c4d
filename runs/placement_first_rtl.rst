First placement of the RTL
==========================

The first RTL was taken through synthesis, floorplan, placement and
post-placement timing repair at REFIT_LANES = 8, with the flow in ``flow/``
and the constraints in ``constraints/seabed_hz.sdc`` (mode func, scan_en
free). Clocks are ideal. Figures are at SS 0.63 V 100 C unless stated, and
the SRAM timing rests on their typical-only view, so SRAM paths are
estimates.

Commands, from ``flow/``::

    make synth floorplan place place_repair
    make report STAGE=3_6_place_repair_timing
    signoff run signoff/seabed_hz.toml --early \
        build/flow/results/asap7/seabed_hz/base/3_place.odb --out build/signoff_early

The RTL snapshot is the one read at 17:57 (canonical RTLIL c31786bf5009).
hz_merge.v, hz_refit.v and hz_xbuf.v changed after it.

Run times
---------

===============================  ============  ==============
step                             wall time     peak memory
===============================  ============  ==============
synthesis (Yosys, one thread)    6 min         0.9 GB
floorplan with setup repair      5 min 23 s    1.3 GB
macro, tap and grid steps        40 s          0.9 GB
global placement                 8 min 32 s    1.7 GB
port and design repair           3 min 0 s     1.6 GB
detailed placement               3 min 12 s    1.8 GB
post-placement timing repair     12 min 53 s   1.8 GB
sign-off early check             1 min 32 s
===============================  ============  ==============

Synthesis
---------

98,546 cells, 20,211 um2 with the eight SRAMs (11,784 um2 of cells),
10,353 flops, 142 inferred clock gates. By unit (own cells, Yosys):

==============  =======  =========
unit            cells    estimate
==============  =======  =========
hz_merge        33,899   11,000
hz_refit        28,891   7,000
hz_xbuf         8,702    5,000
hz_mq           8,024    5,000
hz_rebuild      8,018    3,000
hz_sum          4,296    4,000
hz_l2           3,407    5,000
hz_apb          1,914    2,000
hz_in           1,231    2,000
hz_out          123      1,000
==============  =======  =========

Cell count is twice the plan and within 1.5% of the 100,000 ceiling;
hz_merge and hz_refit hold 63% of it. Threshold voltages: SLVT 23.4%,
LVT 14.6%, RVT 62.0% of cells. Yosys warns of latches for the loop
variable ``j`` in hz_merge.v (line 708) and hz_xbuf.v (line 44); none is
left in the netlist.

Floorplan
---------

Core 248.832 x 155.520 um (576 rows), die 253.152 x 159.840 um, sized
for 52.5% from the synthesized cells and the macros (8,426.9 um2). Summary
banks stand at x = 2.160 to 93.124 um and data banks at x = 160.028 to
250.992 um, flush with the north core edge, channels 12.042 um. Pins:
234 quad pins on M5 on the south edge's west half, 594 L2 pins on M5 on its
east half, 142 pins on M4 on the west edge, supply pins on M9.

Placement
---------

=========================================  ==============  ==============
figure                                     placed          after repair
=========================================  ==============  ==============
cells (without taps)                       117,593         117,693
buffers                                    26,889          26,988
utilization (cells, taps, macros)          59.2%           59.3%
SLVT share                                 17.3%           19.4%
worst setup slack, slow                    -1,281.8 ps     -1,134.7 ps
setup TNS, slow                            -3,681 ns       -3,472 ns
worst setup slack, fast                    -362.2 ps       -349.1 ps
worst hold slack, slow / fast (ideal)      10.1 / -0.3 ps  10.1 / -0.2 ps
=========================================  ==============  ==============

Density by region after repair (cells over area outside macros, north row
first, columns west to east)::

    19.9%    36.1%    29.9%     1.8%
    48.7%    63.0%    50.3%    39.5%
    52.1%    60.0%    61.4%    45.7%

Failing setup endpoints after repair, slow corner:

==============  =========  ==============
unit            endpoints  worst slack
==============  =========  ==============
hz_merge        2,006      -1,134.7 ps
hz_xbuf         1,881      -1,110.5 ps
hz_refit        960        -1,056.1 ps
hz_rebuild      940        -207.3 ps
hz_mq           923        -183.2 ps
hz_l2           399        -874.2 ps
hz_sum          258        -114.0 ps
hz_apb          108        -93.2 ps
hz_in           19         -72.2 ps
==============  =========  ==============

The ten worst paths all start at ``u_merge/u_refit/batch[0]`` and end at
``u_merge/open_slot[398..455]`` (-1,120.6 to -1,134.7 ps). Before repair the
worst path ran from the same register to ``u_merge/t1_corner[48]``: 2,110 ps
of data arrival over about 60 cells, through the refit lane re-encode and
the corner update, against 828 ps required. Repair cannot close a miss of
this size; the refit and merge datapath needs more pipelining in the RTL.

Sign-off early check
--------------------

On 3_place.odb: lock, placement (taps), exceptions, constrained and sdc
pass (5 of 5 groups, 44,198 timed endpoints, 6 exceptions, 620 excepted
endpoints).

Clock tree (trial)
------------------

A trial tree was built on 3_place.odb with TNS_END_PERCENT = 5. The tree
step took 34 s. The tree builder put the eight SRAMs and the 142 clock
gates on one macro tree (149 sinks) and balanced gated against free
branches coarsely: the setup skew of clk reads 303.8 ps (source latency
497.3 ps at ``rst``, target 211.8 ps behind a clock gate). Worst setup
slack with the built tree and the SDC read again was -1,342.8 ps at the
start of repair; the SDC with ``at_mean_arrival`` read again without error.
Repair had reached -1,229.9 ps after 23 min and was stopped, so the trial
left no database.

Open points
-----------

- Setup misses by 1.13 ns in hz_merge, hz_refit and hz_xbuf.
- Placed cells (117,693) exceed the 100,000 ceiling and the plan of 50,000.
- The flow run times scan_en against clk, so its paths to pclk flops fall
  under the clk to pclk bound (-10 ps). Sign-off holds scan_en by mode.
- Clock skew between gated and free branches (304 ps) needs a tree plan.
- Routing and the grid's drop were not run on this RTL.
