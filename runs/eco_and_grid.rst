ECO round and supply grid
=========================

The routed database of run second_full_pass (``base/6_final.odb``, RTL of
commit ced57f4, 108,629 placed cells) was taken through the ECO stage of
``flow/eco.tcl`` on a copy, and its supply grid was rebuilt with the M5
pitch of the new ``flow/pdn.tcl``. The ECO round did not finish: detailed
routing outgrew the memory budget (see Detailed routing). Figures are at SS
0.63 V 100 C unless stated. FF is 0.77 V 0 C. The flow's figures come from
a session with both corners loaded and scan_en left free, on sign-off's
extracted parasitics (``build/signoff/full/parasitics``).

The trials ran in a work folder outside the checkout, written ``$TRIALS``
below.

Commands::

    # copies of base/6_final.odb, 6_final.sdc, 1_2_yosys.v and 5_route_drc.rpt in
    # WORK_HOME=$TRIALS, FLOW_VARIANT=eco_trial and eco_trial2
    make -f flow/Makefile eco_only WORK_HOME=$TRIALS \
        FLOW_VARIANT=eco_trial NUM_CORES=4 ECO_SPEF_DIR=build/signoff/full/parasitics
    make -f flow/Makefile eco_selftest WORK_HOME=$TRIALS \
        FLOW_VARIANT=eco_trial NUM_CORES=2 ECO_SPEF_DIR=build/signoff/full/parasitics
    signoff run signoff/seabed_hz.toml --only grid,macros,power,ir -D variant=grid_trial \
        -j 4 --out $TRIALS/signoff/grid_trial

Slew and capacitance
--------------------

Sign-off found 574 pins over the 320 ps slew limit and one output over its
capacitance limit (``u_l2/_2913_/Y``, 92.73 fF of 92.16 fF). The flow's
report of the tree's database, on placement parasitics, had no pin over
either limit. The 574 pins lie on 121 nets:

=====================  ====  ====  =============================================
driver                 nets  pins  examples
=====================  ====  ====  =============================================
buffer (BUFx2 to x10)  70    406   broadcast nets into u_merge/u_xbuf, 13 to 16
                                   AO222x2 loads each
inverter (INVx1, x2)   17    86    ret_data bus out of u_l2, 5 to 10 loads
scan flop (SDFHx1)     7     42    QN outputs in u_sum, 4 to 9 loads
gate (AND4x1, AO22x1)  27    40    single loads 40 to 60 um away
=====================  ====  ====  =============================================

The half perimeter of these nets has a median of 91.5 um. Their drivers sit
at one end and the loads gather at the other, in the crossbar region that
overflowed at global route. The routed lengths from the DEF show the
detours:

=========================  ===========  ======  =========================
net                        half perim.  routed  wire capacitance
=========================  ===========  ======  =========================
ret_data[117]              105.5 um     536 um  23.8 fF placed, 91.4 fF
                                                global route, 87.6 fF
                                                extracted
u_merge/u_xbuf/net39634    91.5 um      360 um  60.5 fF extracted
u_merge/u_xbuf/net39695    86.5 um      406 um  57.3 fF extracted
u_merge/u_xbuf/net39556    103.5 um     172 um
=========================  ===========  ======  =========================

On ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` the same
netlist reads 475 pins over the slew limit and the same output over its
capacitance limit, with the worst pin at 1.53 ns (sign-off 1.42 ns). The
violations are therefore visible at global route, and the stage's own
repair is now on: ``GRT_REPAIR = 1`` with slew and capacitance margins of
10% (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``). The ECO stage runs
``repair_design`` with margins of 20% on the extracted parasitics for what
detailed routing adds. Neither Liberty nor the SDC limits fanout, so there
is no fanout repair. The global route stage with the repair on was not
run.

Hold
----

The worst hold path (``new_residual[65]/QN`` to ``new_residual[218]/SI``)
is a scan link inside u_refit. Its capture clock passes ``delaybuf_12_clk``
(BUFx12, 81.8 fF on ten loads), and the output of ``clkbuf_leaf_17_clk``
behind it comes 253 ps after that buffer's, mostly wire. The capture flop
is clocked 269 ps after the launch flop. Hold
buffers can only patch this. The clock net itself is a matter for the tree.

ECO round
---------

``flow/eco.tcl`` reads sign-off's SS and FF parasitics by corner, after it
has made the 2,837 instance and net names with escaped slashes plain, as
sign-off's export does. It stops when a loaded net has no parasitics
(``make eco_selftest`` cuts the SPEF to 50,000 nets: "58976 of them loaded",
the round stops). It then runs ``repair_design``, setup repair by sizing, Vt
and pin swaps (100 passes, no last gasp), ``repair_timing -hold`` with a
15 ps margin, and delay buffers on the endpoint pins that hold repair
leaves, before legalizing new and resized cells with all others LOCKED.

Lines from the log of the second trial::

    eco: before slow worst setup -843.3 ps, worst hold -174.5 ps
    eco: before fast worst setup -192.2 ps, worst hold -163.1 ps
    [INFO RSZ-0038] Inserted 214 buffers in 279 nets.
    [INFO RSZ-0051] Resized 1038 instances: 29 up, 0 up match, 0 down, 1009 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 295 hold buffers.
    eco: hold round 1, 104 delay buffers on endpoint pins
    eco: after repair_timing fast worst setup -179.9 ps, worst hold -44.5 ps
    eco: 12094 nets to reroute, 12083 of them changed by the repairs

=====================================  ==============  ==============  ==============
figure                                 before          before          after repairs
                                       (sign-off)      (flow)          (flow)
=====================================  ==============  ==============  ==============
worst setup, SS                        -843.3 ps       -843.3 ps       -701.2 ps
worst setup, FF                        -192.2 ps       -192.2 ps       -179.9 ps
worst hold, SS                         -174.5 ps       -174.5 ps       +21.3 ps
worst hold, FF                         -163.1 ps       -163.1 ps       -44.5 ps
failing hold endpoints                 26 SS, 627 FF   677             231
failing setup endpoints                6,360 SS        8,875           8,307
pins over max slew                     574             591             111
pins over max capacitance              1               1               0
=====================================  ==============  ==============  ==============

The flow's before-figures equal sign-off's, so the parasitics were read
right. The after-figures are the session's own: nets that the repairs
changed keep stale or no parasitics until they are routed again, so they
are estimates, and sign-off has not judged them. Sixteen rounds of delay
buffers added 206 buffers. The 231 endpoints left are those whose pin has
less than 50 ps of setup slack, which a delay buffer would break. The
legalization moved cells by 9.7 um at most.

Detailed routing
----------------

The router ran over the whole die, not only the 11,829 nets that the first
trial had to reroute. At 4 threads its track assignment handled 519,720
vertical wires, and its memory grew from 6 GB to 26 GB within a tenth of
the first iteration, rising by about 1 GB a minute. The machine's free
memory fell to zero, and the run was stopped. A run on the unedited copy
that dropped the guides of the other 108,965 nets and rerouted only the 11
nets of the router's last markers did no better (20.6 GB, still rising,
about a tenth into the first iteration) and was stopped too. No
``7_eco.odb`` or GDS was written, so the sign-off checks slack, electrical
and routing were not run on an ECO database. The full route of run
second_full_pass needed 36 to 42 GB at 14 threads, and the ECO's router
seems to need about as much. ``flow/eco.tcl`` keeps the step. A reroute
limited to the changed nets needs the held nets turned into special wires
in a scratch session, which was not tried.

The GDS step of the round (``ECO_STREAM`` in ``flow/Makefile``) was run on
``base/6_final.def``. It gave a GDS of the same size as ``6_final.gds``
(164,426,598 bytes, differing only in the header's time stamp).

Supply grid
-----------

Sign-off's static drop on VDD was 22.7 mV (3.24%) at
``u_merge/delaybuf_9_clk`` (220.32, 155.25) um. That is not over a data
bank but in the top row of the 12 um channel between the third and fourth
data banks (x 218.8 to 230.8 um). The row's rails end at the macros'
halos and were fed from the one M5 strap in the channel, at x 225.25 um.
Two BUFx12 clock buffers (``clkbuf_leaf_13_clk`` and
``u_merge/delaybuf_9_clk``, 78 uW together, the second and third largest
standard cells by power) sit at the row's west end, 5 um from that
strap. The rails of M1 and M2 (18 nm each) come to about 28 ohm a micron,
so the row alone took 15.6 mV. The rows below read 4.7 mV, and the worst data bank read 6 mV.

The core grid's M5 pitch went from 5.4 um to 2.7 um, so no row ends more
than about 2.7 um from a strap. M7 to M9 and the SRAM grid are unchanged.
The grid was rebuilt on a copy of ``6_final.odb`` (old grid removed,
``flow/pdn.tcl`` sourced, ``pdngen``). With the old script this gives
exactly the original shapes (758 VDD rails, 94 VDD M5 straps, 35,534 VDD
vias), so the copy stands for a floorplan with the new grid. The new grid
has 139 VDD M5 straps and 64,629 VDD vias. Sign-off's power and drop were
run on it in variant grid_trial:

=====================================  ===========================  ===========================
figure (sign-off)                      old grid (second_full_pass)  new grid (grid_trial)
=====================================  ===========================  ===========================
power, workload at 889 ps, TT          60.98 mW                     60.93 mW
VDD drop                               3.24%, 22.7 mV               1.87%, 13.1 mV
VDD worst place                        delaybuf_9_clk (220, 155)    delaybuf_9_clk (220, 155)
VSS drop                               1.97%, 13.8 mV               1.58%, 11.1 mV
grid, macros                           pass                         pass
=====================================  ===========================  ===========================

The flow's own ``analyze_power_grid`` on the two rebuilt copies (TT
Liberty, default activity, 213 mW) read a VDD drop of 137 mV with the old
grid and 89.5 mV with the new one. Its power and resistances are not
sign-off's, so it serves as a comparison only.

The ir item still fails in grid_trial, because the pending row
``seabed_hz:ir`` now covers nothing. The row must go once a database built
with the new grid is signed off.

Not run or not checked
----------------------

- The ECO database was not routed, written or judged by sign-off (see
  Detailed routing).
- The global route stage with ``GRT_REPAIR = 1`` was not run, and its run
  time and the effect of the 10% margins are unknown.
- The new M5 pitch was not routed. It blocks about twice the M5 tracks and
  twice the M2 to M5 via stacks of the old grid. Routing congestion must be
  judged at the next global route (M5 stood at 35.1% of the derated
  resources in run second_full_pass).
- Two earlier trials were stopped in setup repair: without a pass limit it
  reached -665.8 ps after 350 passes, and with the limit alone its last gasp
  went on past 320 passes.
- The setup repair changed 1,009 cells by Vt swap alone. Their nets are
  rerouted because their masters changed, although their pins did not move.
- ``make eco`` builds 7_eco after finish, but the top-level
  ``make signoff`` still runs ``finish`` and judges ``6_final``.
