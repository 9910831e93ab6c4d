SRAM clock pins on leaf nets (trial)
====================================

Two clock trees were built on the repaired placement of the run
placement_first_rtl (base/3_6_place_repair_timing.odb, copied with
3_place.sdc into each variant): one with the SRAMs on the tree builder's
macro tree (SRAM_CLOCK_ON_LEAVES = 0), one with their clock pins on leaf
nets of the register tree (SRAM_CLOCK_ON_LEAVES = 1). Post-tree repair was
skipped (POST_CTS_REPAIR = 0). Latencies are the mean of early and late
arrival (clock_arrival of /opt/signoff/sdc.tcl). The slow corner is SS, the
fast corner FF.

Commands, from the repository root::

    make -f flow/Makefile FLOW_VARIANT=cts_leaves SRAM_CLOCK_ON_LEAVES=1 \
        POST_CTS_REPAIR=0 SKIP_REPORT_METRICS=1 \
        -o $PWD/build/flow/results/asap7/seabed_hz/cts_leaves/3_6_place_repair_timing.odb cts
    make -f flow/Makefile FLOW_VARIANT=cts_macro_tree SRAM_CLOCK_ON_LEAVES=0 \
        POST_CTS_REPAIR=0 SKIP_REPORT_METRICS=1 \
        -o $PWD/build/flow/results/asap7/seabed_hz/cts_macro_tree/3_6_place_repair_timing.odb cts

Each trial took 3 min (172 s and 180 s).

Flow changes
------------

- The tree starts from 3_6_place_repair_timing.odb (``flow/cts.tcl``); the
  stock step read 3_place.odb.
- Each SRAM clock pin joins the nearest ungated leaf net that no other SRAM
  has taken (``clock_repair.tcl``). The 8 SRAMs went onto 8 of 215 ungated
  leaf nets.
- ``clock_repair.tcl`` reports the skew at both corners and each SRAM's
  clock latency against the register mean.

Figures
-------

======================================  ===============  ===============
figure, clk                             macro tree       leaf nets
======================================  ===============  ===============
register mean latency, SS / FF          436.4 / 259.9    427.2 / 255.4
SRAM latency from the mean, SS          -30.0 to +73.1   +62.8 to +95.1
SRAM latency from the mean, FF          -20.9 to +47.0   +45.4 to +80.5
setup skew, SS / FF                     297.1 / 184.8    280.4 / 174.4
hold skew, SS / FF                      -186.8 / -121.4  -221.3 / -158.9
======================================  ===============  ===============

All figures are in ps. pclk is alike in both: setup skew 89.5 ps SS and
63.7 ps FF.

Verdict
-------

The leaf nets clock every SRAM 63 to 95 ps after the register mean at SS,
and the worst hold skew grows by 35 ps at SS and 38 ps at FF. The nearest
ungated register lies 44.5 to 88.3 um from each SRAM clock pin, so each
leaf buffer drives a long wire to its SRAM. SRAM_CLOCK_ON_LEAVES stays 0.
A buffer of its own at each SRAM clock pin, fed from a leaf's parent net,
would shorten that wire; it is not built.

The setup skew of clk (280 to 297 ps at SS) is set by the free branch to
``rst`` (475 ps) against a branch behind a clock gate (213 ps), as in
placement_first_rtl.
