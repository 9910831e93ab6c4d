Global placement with checks
============================

The flow ran through global placement (ORFS 3_3_place_gp, with the scan
stitch) in FLOW_VARIANT = gp, followed by ``flow/check_place.tcl`` and
``flow/check_floorplan.tcl``. The RTL is the one of 19:47 (hz_merge.v and
hz_refit.v). REFIT_LANES = 8, NUM_CORES = 8.

Commands, from the repository root::

    make -f flow/Makefile FLOW_VARIANT=gp global_place
    make -f flow/Makefile FLOW_VARIANT=gp floorplan_check
    make -f flow/Makefile FLOW_VARIANT=gp floorplan_check_selftest NUM_CORES=4
    make -f flow/Makefile FLOW_VARIANT=gp early_gp EARLY_OUT=$PWD/build/signoff/gp_early

Flow changes
------------

- ``global_connect`` runs at the end of ``scan_stitch.tcl``. Without it,
  53,754 of 244,906 supply pins were on no net after global placement: the
  timing buffers of global placement and the chains' port buffers.
- ``core_size.tcl`` counts each flop as its scan twin (DFFHQNx1 1.08 um
  wide, SDFHx1 1.35 um). Sized from the flops, the floorplan read 55.10%
  against the 53% target; sized from the scan flops it reads 52.45%.

Run times
---------

===================================  ==========
step                                 wall time
===================================  ==========
whole ``global_place``               25 min 3 s
synthesis (Yosys)                    4 min 56 s
floorplan with setup repair          5 min 48 s
global placement with scan stitch    11 min 39 s
check_place.tcl                      30 s
check_floorplan.tcl                  30 s
===================================  ==========

Global placement ran beside a second OpenROAD run, so its time is 3 min
above the earlier 8 min 32 s.

Figures
-------

- Core 252.288 x 157.680 um (1.6000:1), die 256.608 x 162.000 um.
- Utilization at floorplan: 52.45% (cells and macros 20,866.0 um2 over a
  39,780.8 um2 core), 52.82% with taps.
- After global placement: 22,577 um2 of cells and macros, 57%.
- Summary banks end at x = 93.124 um; data banks start at x = 163.484 um.
  Channels are 12.042 um, each under a soft placement blockage.
- Scan: 16 chains, 15 on clk (769 or 770 flops) and one on pclk
  (190 flops), 11,732 scan flops.

Verdicts
--------

check_place.tcl passes all four rules: the SDC reads with no STA message,
check_setup reports no unconstrained endpoint, the 8 macros are fixed
inside the core and apart, and all 229,804 supply pins are on VDD or VSS.

check_floorplan.tcl passes all 13 rules.

Sign-off early check
--------------------

On gp/3_3_place_gp.odb: lock, placement (taps), exceptions, constrained and
sdc pass (5 of 5 groups, 49,728 timed endpoints, 6 exceptions, 620 excepted
endpoints) in 1 min 27 s.

Self-tests
----------

- ``floorplan_check_selftest`` moves one data bank 10 um south and q_valid
  to the west edge (build/floorplan_selftest/damaged.odb). The check then
  fails on exactly those two rules; log: build/floorplan_selftest/check.log.
- check_place.tcl with an SDC whose set_output_delay names a port that does
  not exist fails on "sdc reads cleanly" (STA-0366); with the clk output
  delays removed it fails on "constrained endpoints" (40 unconstrained
  endpoints). Logs: build/check_place_selftest/.

Limits of the checks
--------------------

- A first call of ``floorplan_check`` with the database as a prerequisite
  rebuilt synthesis, floorplan and global placement in FLOW_VARIANT = base
  (19:19 to 19:46, NUM_CORES = 4), since the RTL was newer than
  base/1_synth.odb. base/1_synth.odb to base/3_3_place_gp.odb now hold that
  rebuild (RTL of 18:18, flops sized as flops: 55.10% at floorplan);
  base/3_place.odb and base/3_6_place_repair_timing.odb remain those of
  placement_first_rtl. The check targets no longer have prerequisites.

- An endpoint with a min but no max constraint passes: check_setup counts
  it as constrained.
- The floorplan and selftest targets read the databases as they stand and
  build nothing.
