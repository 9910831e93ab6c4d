Release 1.1: run rev13
======================

Release 1.1 is release 1.0 with the hierarchical-Z disable (``CTRL`` bit 4,
``ID`` 0x5EB0_0002) and three repairs, built whole from ``rtl/`` by one
``make signoff`` into run ``rev13``. The disable had been made as a
functional ECO on release 1.0's database (record "Release 1.1: hierarchical-Z disable as a functional ECO"),
which missed its own goal on rerouted nets in three attempts. The repairs
change the RTL in two places and the ECO round of the flow in one, so the
ECO would have grown, and a new layout carries all four changes at once.
The patches of ``eco/`` were applied to ``rtl/`` and ``tb/`` as they stood
(commit 06d5858), and the repairs followed (commit bd956a3).

Refit from a stale corner
-------------------------

A refit loads the new plane and its residuals into the open slot in its
last cycle. The slot's corner registers (``open_corner``) take the new
plane's corners from the fit one cycle later, in the settle cycle, because
the fit's last corner is written in the last batch. ``hz_refit`` registered
``slot_depth`` as ``open_corner`` plus the corner residuals in every cycle,
so in the settle cycle it added the new plane's residuals to the old plane's
corners. A merge in that cycle that overflows waits a cycle for its start
(``refit_wait``), and the fits made in the next cycle read that
``slot_depth``. The plane was then fitted from a wrong corner, written
samples missed it, and the tile went EXPANDED. Depths and pass masks stayed
exact, but the memory image differed from the model and the tile lost its
compression.

``hz_refit`` now takes ``fit_corner`` in place of ``open_corner`` in the
settle cycle, from a register copy of the load of its own. The other places
where a corner register follows the slot image a cycle late were read:

- After a fill, ``open_corner`` is recomputed from the plane in the first
  run cycle. No merge fires in that cycle, since the merge enable needs a
  run state a cycle earlier, and a merge in the next cycle that overflows
  waits for the corner change, so its fits read the recomputed corners.
- A tile change takes ``next_corner`` with ``next_corner_ok`` set: the
  change is decided a cycle ahead with the next slot already full, and two
  tile changes never follow each other.
- The tightening already took ``fit_corner`` in the settle cycle.

Test ``refit_settle`` sweeps the gap between the refitting quad and the quad
behind it from 0 to 24 cycles, in the open slot, after a dirty eviction and
a fill, and after a flush, a clean eviction and a fill, and compares each
tile's flushed image with the model. On commit 06d5858 (4 lanes):

::

  BENCH FAIL cycle 27403: refit_settle in the open slot: the flushed L2 image differs from the model at gaps 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 (of 0 to 24)
  BENCH FAIL cycle 55085: refit_settle after a dirty eviction and a fill: the flushed L2 image differs from the model at gaps 0 1 2 ... 24 (of 0 to 24)

At 16 lanes the open slot failed at gaps 0 to 4 and both fill cases at every
gap. In the fill cases both quads wait behind the fill, so the second one
merges in the settle cycle at every gap. On commit bd956a3 the test passes
at 4 and 16 lanes. The fill cases hold the refitting quad at one point after
the fill; the cycle at which it overflows after the fill is not swept.

q_ready at the reset edge
-------------------------

``rst_n`` is registered once (``rst``), and ``hz_in`` loaded ``q_ready`` at
the first edge that samples ``rst_n`` low (edge E) from the state before the
reset. ``q_ready`` stayed high in the cycle after E, so a quad was accepted
at E+1, when the reset clears the input register, and got neither verdict
nor pass mask. ``q_ready``'s next value now takes ``rst_n``. Test
``reset_ready`` drops ``rst_n`` at 32 offsets into full-rate traffic, twice,
and fails on ``q_ready`` high at any edge from E+1 until release. On commit
06d5858:

::

  BENCH FAIL cycle 981: reset_ready: q_valid and q_ready high at edge E+1 (cycle 981), a handshake while the logic is in reset; edge E (cycle 980) sampled rst_n low

The APB port needs no change: ``apb_presetn`` acts on ``apb_pready`` at the
edge that samples it.

Flavour margin of the ECO round
-------------------------------

The round's threshold-voltage step skips an endpoint whose slack is at
least ``ECO_VT_MARGIN`` (10 ps, registers) or ``ECO_VT_PORT_MARGIN`` (25 ps,
output ports). It compared the path end's slack, which OpenSTA gives in
seconds, with the margins in ps, so no endpoint was skipped: every path
under 25 ps was swapped, registers included. Run ``rev12``'s round made
2,846 swaps and reached 22.4% SLVT. The slack is now converted with
``sta::time_sta_ui``.

Run rev13
---------

``make FLOW_VARIANT=rev13 signoff`` ran from commit bd956a3 at 8 threads
into an empty build folder (``runs/rev13/flow.txt``). Every stage up to
``6_final`` behaved as on run ``rev12``:

=====================================  ==================  ==================
figure                                 release 1.0         rev13
=====================================  ==================  ==================
cells after synthesis (Yosys)          n/a                 93,522
setup after placement repair (flow)    n/a                 +0.023 ps
setup after the tree's repair (flow)   n/a                 +0.041 ps
global route, routes as written        +0.1 ps             -0.9 ps, 2
                                                           endpoints, hold
                                                           +10.0 ps
global route overflow                  0                   0 (M2 51.7%, M3
                                                           49.8%)
detailed route                         0 violations,       0 violations,
                                       1 h 03 min          1 h 12 min, 36.7 GB
6_final with sign-off's parasitics     -70.7 ps, 276       -83.7 ps, 278
                                       endpoints           endpoints
=====================================  ==================  ==================

The rev12 column is the clean rebuild of release 1.0 by ``make signoff``
(placement and tree figures were not kept there) and the ECO round's own
reading of rev10's ``6_final``.

The ECO round with registers at their 10 ps margin (``runs/rev13/eco.txt``):

=====================================  ==================  ==================
ECO round                              rev12               rev13
=====================================  ==================  ==================
endpoints under the margin, pass 1     994                 460
flavour swaps                          2,846               1,679
SLVT share of core cells               22.4%               21.6%
setup after swaps (SS)                 -1.7 ps             -4.5 ps
after sizing and hold, before reroute  +1.7 ps SS, hold    +3.5 ps SS, hold
                                       +11.0 ps SS and     +6.0 ps SS and
                                       +5.0 ps FF          +5.3 ps FF
nets to reroute                        691                 597
=====================================  ==================  ==================

The round's detailed route stopped twice on DRT-1231 (``SE`` pins of three
scan flops in ``u_rebuild`` and ``u_xbuf``). Each retry destroyed the wires
of the nets on those pins only. The third route started from 37,839
violations, came down to 9,256 by iteration 8 and stayed there to iteration
64, each iteration taking under a second. The router found nothing to rip
up. The second try had counted the same 9,256 violations at 30% of its
first iteration before it stopped, so the stuck markers are those that the
stopped try left behind. The make run was stopped in the round's extraction,
and ``7_eco`` was not kept.

The retry now destroys every signal wire and keeps the guides, so that the
router lays the whole design again, and the round writes its database
before routing as ``7_eco_unrouted.odb`` (commit ccc3305). In the second
run of the round the first try stopped on the same pin, and the retry laid
every net with no violations left (42,088, 10,014, 8,202, 594, 68, 37, 16,
16 and 0 by iteration). The new wires cost the sized paths their gain: with
sign-off's parasitics of ``7_eco`` setup read -58.1 ps on 10 endpoints at
SS, hold +1.8 ps at FF, and 3 pins were over the slew limit.

The skew stage changes no wire. It now first takes the cells of each
failing data path one flavour faster, taking back a pass that costs hold
at FF below 5 ps, and the drivers of pins over the slew limit one flavour
faster (commit d60b658). On ``7_eco`` this swapped 30 cells in three passes
and one driver, and gave +1.0 ps at SS, hold +1.8 ps at FF and no pin over
the slew limit in the flow's timing with sign-off's parasitics. Useful skew
then had nothing to do.

Sign-off
--------

Sign-off's whole run with ``--record`` on ``8_eco`` (``signoff run
signoff/seabed_hz.toml -D variant=rev13 -D final=8_eco --record``, tree of
commit d60b658) gives SIGNOFF PASS with 28 checks in 21 minutes
(``runs/rev13/signoff.txt``, ``runs/signoff.csv``):

=====================================  ==================  ==================
sign-off                               release 1.0         release 1.1
                                       (rev12)             (rev13)
=====================================  ==================  ==================
setup at SS                            +0.595 ps           +0.955 ps
output ports, setup at SS              +43.1 ps            +34.3 ps
hold at FF                             +3.426 ps           +1.85 ps
clock-pin slew at TT                   54.4 ps             55.7 ps
port skew at SS (limit 44.45 ps)       32.8 ps             35.6 ps
cells after synthesis                  93,662              93,784
cell area                              13,685 um2          13,664 um2
power at TT, workload                  59.73 mW            59.86 mW
IR drop VDD / VSS                      1.54% / 1.56%       1.53% / 1.55%
SLVT share (own check)                 22.2%               21.55%
=====================================  ==================  ==================

The worst setup path runs from ``u_merge/w_same_place`` to
``u_merge/w_pass[2]``, and the worst hold path is a scan link inside
``hz_xbuf``. The scan flush through all 16 chains of ``8_eco.v``, the
X-check of ``rtl/``, the own checks, the summary-loop report and the
self-test of each pass (``runs/rev13/own_checks.txt``,
``runs/rev13/release_scripts.txt``). The release run (``--release``) from
the tree of commit 4372a5c gives SIGNOFF PASS with 29 checks, the record
check among them (``runs/rev13/release.txt``), and ``make handoff
FLOW_VARIANT=rev13`` builds the views (``runs/rev13/handoff.txt``).

Hold at FF is +1.85 ps, thinner than release 1.0's +3.4 ps, and below the
4 to 6 ps that flat timing at the level above can take from a block. The
ECO round's second run laid every net again after DRT-1231, so its own
sizing and hold buffers were judged on wires that the reroute replaced.
Making the first route succeed (clearing the wires of the cells next to
moved ones before it) would keep the round's incremental reroute and its
margins; it was not tried. ``make signoff`` ran to ``6_final`` in this
checkout; the ECO round and the skew stage were then run again by hand
after their scripts changed, with the same commands that ``make signoff``
runs, and the whole run with ``--record`` took the place of its plain one.
