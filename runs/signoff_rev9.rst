Sign-off of run rev9
====================

Run ``rev9`` (RTL and flow of commit fb1d7bd) was routed with no
violations (``runs/routing_rev9.rst``) and finished with ``make -f
flow/Makefile finish`` into ``6_final.odb`` and its GDS. Sign-off then
judged that database in two partial runs, one for timing and one for the
physical checks, with ``-D variant=rev9 -D final=6_final``
(``runs/rev9_signoff/final_6.txt``). The design, bench, mutant,
structure, equivalence, rtl and gate-level checks ran on the same RTL
before (``runs/rev9_route/signoff_netlist.txt``,
``runs/merge_timing4.rst``).

=======================================  ====================  ====================
check (limit)                            second_full_pass      rev9, 6_final
=======================================  ====================  ====================
setup at SS, register paths (0)          -843.3 ps             -191 ps, 563 of
                                                               27,853 endpoints,
                                                               TNS -23.0 ns
setup at SS, output ports (0)            n/a                   -235.7 ps,
                                                               13 of 403
hold at FF (0)                           -163.1 ps             -2.0 ps, 4 endpoints
slew at SS (320 ps)                      574 pins              246 pins,
                                                               worst 837.8 ps
clock-pin slew at TT (60 ps)             262.5 ps, 199 pins    74.3 ps, 52 pins
port skew at SS (44.45 ps)               52.6 ps               passes
static IR drop (3%)                      VDD 3.24%             VDD 1.54%,
                                                               VSS 1.56%
routing (router markers)                 11                    passes
DRC (markers)                            3                     passes (80 of 400
                                                               windows)
LVS (shorts)                             3                     passes
grid, placement, macros, parasitics,     n/a                   pass
corners
=======================================  ====================  ====================

The worst register path runs from ``u_merge/beat[0]`` into the L2 write
request data (``wr_request_data[139]``), and the worst output path from
``u_l2``'s write pick into ``l2_wr_data[8]``, the select of the
requesters' held registers that the plan states as its one deviation from
the register rule. The global route stage read -6.8 ps with its own
parasitics, so the routed and extracted wire costs about 185 ps on these
paths. The paths themselves have not been read yet. The worst slew pins
are in ``u_merge`` and ``u_xbuf``, and the clock-pin slew misses are 52
register clock pins, the worst in ``u_xbuf``'s samples. The DRC deck ran on
80 of the die's 400 windows, as sign-off draws them, and left out 69,332
markers of 19 rules that sign-off does not judge because stock blocks
break them too. Antenna is not applicable on ASAP7.
