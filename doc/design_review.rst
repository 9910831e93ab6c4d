Design review
=============

The plan was reviewed before the RTL by reading, in two rounds. Each row
gives the failing case, its severity, the fix in the plan, and the test or
run that covers it. The state column says what has been run; a test that is
written but has not passed is marked open.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - With one open slot a tile change takes three cycles (read, write
       back, capture, evaluate), so ``change_cycles_per_kquad`` reads 3,000.
     - high
     - Next slot read ahead from the merge queue; banks alternate the read
       and the write-back (Merge, Slots).
     - bench run ``change``: ``change_cycles_per_kquad``, A, B, A
     - passes
   * - DR-2
     - Differences computed against plane P0 are used after a refit to P1,
       a tile change, or a first write to a CLEAR tile.
     - high
     - Differences carry a plane version and are evaluated again when the
       plane changes (Merge, Refit).
     - bench runs ``refit``, ``change``, directed first write after clear
     - passes
   * - DR-3
     - Quads already accepted when the merge queue fills lose their pass
       mask or their verdict timing.
     - high
     - ``q_ready`` follows the count of quads accepted and not yet taken by
       the merge against 8 entries (Hierarchical-Z pipeline).
     - bench runs ``refit`` and ``random`` (one verdict and one pass mask
       per quad, in order); queue overflow assertion in ``hz_mq``
     - passes
   * - DR-4
     - A command runs over the open record, the open slot and quads in
       flight.
     - high
     - Drain, close the open record and slots, then run (Commands).
     - bench run ``commands``
     - passes
   * - DR-5
     - A rebuild leaves the header beat in memory stale, so a later fill
       reads the old format.
     - high
     - Rebuild writes the header beat as EXPANDED (Commands).
     - bench run ``rebuild``: 64 tiles, then quads to rebuilt tiles
     - passes
   * - DR-6
     - Record bounds wrap at 0xFFFFFF and at 0, so quads are culled wrongly.
     - high
     - Bounds clamped; max stored as bits 23:8 and decoded with 255 added
       (Formats, Records).
     - bench run ``bounds``: far plane and zero depth, all eight functions
     - passes
   * - DR-7
     - Bank valid and dirty bits are undefined after reset.
     - high
     - Reset sweep of all 256 rows of the eight banks with ``q_ready`` low
       (Reset).
     - bench run ``reset``; gate-level runs from random and all-ones
       memories (sign-off gatesim)
     - bench ``reset`` passes; sign-off gatesim passes on the synthesized
       netlist and the tree's netlist of run ``second_full_pass`` (RTL
       ced57f4), from three random starts and from all ones
   * - DR-8
     - A tightening drops a pending write inside the bounds because the
       sequence number moved only on widening.
     - high
     - The sequence number advances for every quad that may write
       (Records).
     - bench run ``random`` (interleaved LESS and ALWAYS quads)
     - passes
   * - DR-9
     - The data-bank half of the floorplan holds most of the logic in the
       least area.
     - medium
     - ``hz_xbuf`` and ``hz_rebuild`` in the south centre.
     - first placement: density by region and layout picture
     - run ``placement_first_rtl``: west and centre 49 to 63%, east strip
       40 to 46%; no region over 63%
   * - DR-10
     - The first outline is at 56.6% utilization, not 53%.
     - medium
     - Core sized from the first synthesis at 53%.
     - floorplan utilization report
     - run ``global_place_checks``: 52.45% at floorplan, check passes
   * - DR-11
     - Output budgets seemed to lose the clock insertion delay.
     - medium
     - Port budgets count from the mean clock arrival; every port flop sits
       at its pin and near the mean arrival.
     - sign-off clocks check; the project's port-flop arrival report
     - run ``first_full_pass``: after the tree, 857 of 857 clk port
       flops within 20 ps of the register mean at SS and FF
       (``flow/port_flops.tcl``); run ``second_full_pass``: -37.5 to
       +39.0 ps at SS and -23.0 to +30.4 ps at FF (own check, placement
       parasitics); sign-off clocks check: see ``runs/signoff.csv``
   * - DR-12
     - A corner fit in its own cycle makes a refit 9 cycles at N = 8.
     - medium
     - Corner fit in the cycle that finds the overflow (Refit).
     - bench run ``refit``: ``refit_cycles`` times ``refit_lanes``
     - passes

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - SR-1
     - Two successive tiles with one slot index and different tags: the
       read-ahead evicts the stale bank copy of the open tile, and the open
       tile's merged depths are overwritten in the bank.
     - high
     - No read-ahead on equal index and other tag; the open slot is the
       victim and is evicted itself (Merge, Same index, other tile).
     - bench run ``directed``: same slot index, tiles t, t + 256, t + 1024
     - passes
   * - SR-2
     - A tightening is applied to another tile with the same sequence
       number, or a restarting number drops a pending write.
     - high
     - One global counter that never restarts; tightening needs tile and
       number to match (Records).
     - bench run ``directed``: tightenings and equal sequence numbers
     - passes
   * - SR-3
     - A cleared tile cannot stay compressed after its first quad, since
       unwritten samples would need large residuals.
     - high
     - Written mask in the slot; unwritten samples read as the clear depth
       and are left out of fit and overflow (Formats, Slot; Merge, Refit).
     - bench run ``directed``: flat primitive after a clear stays PLANE at
       one quad per cycle
     - passes
   * - SR-4
     - Merged depths of an EXPANDED tile are lost when the single expanded
       buffer is reused.
     - high
     - Buffer with tile, valid and dirty; written out before reuse and
       before commands; refilled on a hit to another tile (Merge, Expanded
       buffer).
     - bench run ``directed``: two EXPANDED tiles used alternately, FLUSH
       with a dirty buffer
     - passes
   * - SR-5
     - Clear leaves old depths valid in the data slots.
     - high
     - Clear invalidates a slot and the expanded buffer holding the tile,
       without write-back (Commands).
     - bench run ``directed``: clear of a dirty tile, then a LESS quad
     - passes
   * - SR-6
     - At full rate no record is ever tightened, so drawn surfaces do not
       cull.
     - medium
     - The record keeps the last writer's sequence number; a late
       tightening is applied by read-modify-write in a free bank cycle
       (Records).
     - bench run ``directed``: cull behind a drawn tile (16 full-rate quads,
       then a LESS quad, settled)
     - passes

Merge pipeline revision
-----------------------

The merge pipeline revision (the plan's Revision 2) had its own review of the plan; these rows give its findings with the state on the RTL of commit 1e5272a.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - RV-1
     - A quad overflows its slot plane and starts a refit; the quad accepted in the next cycle for the same sample, or for another tile, merges on a merge enable set before the overflow existed.
     - high
     - Overflow is registered in copies and stops the next merge and the open slot's load; the lanes start in the next cycle.
     - bench run ``refit``: ``refit_follower_scenarios``
     - passes
   * - RV-2
     - A cleared tile takes its first write from one primitive, and the next quad, from another primitive, merges with differences against its own plane.
     - high
     - Quads behind a writer of a CLEAR slot on the same tile make their points against the writer's plane, known from its registered clear-depth compares, so they never wait.
     - bench run ``directed``: ``directed_second_primitive``, ``directed_primitive_stream``
     - passes; one primitive gives a pass mask a cycle
   * - RV-3
     - A refit whose only failing sample is in the last batch loads the slot with a wrapped residual and loses the depth.
     - high
     - The load is suppressed when an earlier batch failed; a last-batch failure stops the quad behind, and the spill takes the last batch's depths from a register.
     - bench run ``refit``: ``refit_last_batch_scenarios``, L2 image after a flush
     - passes
   * - RV-4
     - 600 ps of logic per stage leaves 37 ps of the period for wire.
     - high
     - At most 520 ps of logic per stage at SS in unit synthesis.
     - ``make -f flow/Makefile unit_stages`` (runs/merge_pipeline/unit_stages_before.txt and unit_stages_after.txt)
     - see the run record
   * - RV-5
     - A write to a clean tile followed at once by another tile of the same slot index evicts nothing, and a first write into a CLEAR tile followed by a tile change writes back a CLEAR header.
     - high
     - Every outgoing image and the eviction decision take range, dirty, format and plane from W in its own cycle.
     - bench run ``directed``: ``directed_clean_victim``, ``directed_first_write_change``
     - passes
   * - PM-1
     - The ROP relies on the pass-mask latency, which was not specified; a look-ahead taken as valid with no later tile queued delays tile changes with no wrong result, and the mutant survived.
     - medium
     - Pass-mask latency bounds in the specification (Throughput and latency): 9 cycles within a tile, 12 when every quad changes tile, a spaced tile change at most 2 cycles after a spaced hit.
     - bench runs ``hit`` and ``change`` (``pm_hit_latency_cycles``, ``pm_change_latency_cycles``, spaced changes)
     - passes at 9 and 12 on commit 1e5272a; the stuck look-ahead was caught on the frozen RTL at a bound of 1 and was not tried at 2
   * - MU-1
     - Mutant survivor: the merge enable's difference-version compare stuck at 1 lets a quad whose differences predate a refill of its tile merge a cycle early; in every early merge seen the stale differences equalled fresh ones, so only the pass mask is early.
     - low
     - Bench case ``directed_refill_evaluation``: tiles x and z share a slot index; a quad of z evaluated against z before the slot went to x must give its pass mask as many cycles after the last fill beat as a fresh quad of z.
     - bench run ``directed``
     - caught (6 against 7 cycles) on the RTL of commit 7fac090
   * - MU-2
     - Mutant survivor: ``next_count[1]`` stuck at 0 on a swap without read-ahead can make a later load of a tile reuse an even plane version that a quad in F or D still holds.
     - low
     - Argued equivalent: a tile's plane changes only while it is open (a refit takes an odd version and evaluates every waiting quad again, a spill leaves the plane path, a first write into a CLEAR slot takes the writer's plane, fills copy the plane), so a quad with a reused version holds the point a fresh evaluation gives; the swap onto the next slot comes a cycle after it is full, which covers a new evaluation.
     - a hand-applied copy of the mutant passes every bench run with a pass-mask stream equal cycle for cycle to the RTL's (49 runs, 42 version collisions)
     - open: an argument and a simulation, not a proof
   * - MU-3
     - Mutant survivor: ``u_sum.bank_h1_read[0]`` stuck at 0 in the write-back enable of summary bank 0.
     - none
     - A write-back never meets a read in H1: it follows a tile change (``q_ready`` low a cycle before) or a close (sequencer blocked), so the term never matters.
     - sign-off's mutant check proves it equivalent
     - closed
   * - MU-4
     - Mutant survivor: ``state == S_REFIT`` stuck at 1 in ``run_mode`` allows a plain read-ahead in states that exclude it.
     - none
     - Argued equivalent after a reset: close and flush block the read by their pending bits, the invalidation states run with the queue and merge empty, and no quad enters during the sweep. Only a start without reset could differ, and every run starts with one.
     - none
     - open: argued, not tested
   * - MU-5
     - Mutant survivor: a prefix term (``t & h``) of the first-step adder of refit lane 1 stuck at 0 drops a carry at one bit of that lane's second-batch plane value, a path that only the start cycle of a refit uses; about one refit in 30 meets the carry, and no refit of the bench did.
     - medium
     - Bench case ``refit_first_step_scenarios``: twelve refits whose lane-1 first-step sum carries through bits 18:15 (the mutated term is bit 18 at level 4), with sample 5 written.
     - bench run ``refit``
     - caught on a hand-applied copy of the mutant (tiles EXPANDED in L2, PLANE in the model) and by sign-off's mutant check on commit 0a1bbfc
   * - MU-6
     - Mutant survivor: ``w_cover[2]`` stuck at 0 in the record of a corner that the quad in W wrote (``g_corner[2].recent`` of ``hz_refit``). A refit whose overflow merges two cycles after a write of sample 56 then takes that corner from the slot registers, which do not hold the write yet, and fits a plane other than the specified one (through the slot's old depth, or the overflowing quad's plane at the corner). The depths stay right, but the L2 image departs from the specification.
     - low
     - Bench case ``refit_corner_scenarios``: sample 56 is written at D + 10 two merges ahead of a quad that overflows at sample 2, with an uncovered quad or a write of sample 1 between them, once over an earlier write of sample 56 at D. A fourth tile puts the overflow right behind the write, where the fit is made again and the lanes start two cycles later.
     - bench run ``refit``
     - caught on a hand-applied copy of the mutant (three tiles whose L2 image differs from the model's in the residual range and plane) and by sign-off's mutant check on the RTL of commit 13965dd
   * - MU-7
     - Mutant survivor: ``&known_depth[23:5]`` stuck at 0 in the high fit check of refit lane 2 (``g_lane[2].fits_high``) rejects every written sample of that lane whose new plane clamps at 0xFFFFFF, so such a refit expands a tile that the specification keeps as a plane. Before this case no refit of the bench that otherwise fits had such a sample.
     - low
     - Bench case ``refit_top_scenarios``: two refits to a plane that rises above the top depth at samples 50, 51, 58 and 59 (sample 50 is in lane 2 at every lane count), with depths from 0xFFFFFF down to 0xFFFFEF, the last at residual -16. The samples are written by the overflowing quad in one tile and by an earlier quad in the other.
     - bench run ``refit``
     - caught on a hand-applied copy of the mutant (tiles EXPANDED in L2, PLANE in the model) and by sign-off's mutant check on the RTL of commit 13965dd
   * - MU-8
     - Mutant survivor: bit 28 of the first two carry terms of the fifth carry-save row of the x fit with the quad's corner samples (``u_fit.write_pair_x`` of ``hz_refit``) stuck at 0. The fit can lose 2^29 only when corner 7 is at 2^23 or above and bit 14 of corner 0 is clear, and no refit of the bench had such corners with the overflowing quad on corner 7.
     - medium
     - Bench case ``directed_refit_exact`` from depth 0x803001: the first quad writes samples 16, 17, 24 and 25 under a plane 10 above the fit, then a quad of the fitted plane (slopes 3 and 2) covers corner 7 and overflows, so the fit gives its plane back exactly.
     - bench run ``directed``
     - caught on a hand-applied copy of the mutant (tile EXPANDED in L2, PLANE in the model) and by sign-off's mutant check on the RTL of commit a8981c5
   * - MU-9
     - Mutant survivor: the prefix term ``t[16] & t[14]`` (level 2) of the corner-56 adder of the next slot's plane corners (``u_next_corner``) stuck at 0 drops a carry across bits 13 to 16 of the corner sum. These corners reach the refit only when a tile comes back through the next slot, keeps them and then refits with corner 56 written, and about one plane in 110 meets the carry.
     - medium
     - Bench case ``directed_next_slot_refit``: a tile is drawn 10 below its stored plane (0x1741C7 at sample 0, slopes 2 and 9), whose corner-56 sum carries across those bits. Another tile is opened, and a quad of the first tile 10 further below at sample 18 overflows behind it, with one, three and five quads of the other tile between in three rounds. The refit fits the drawn plane.
     - bench run ``directed``
     - caught on a hand-applied copy of the mutant (all three tiles EXPANDED in L2, PLANE in the model) and by sign-off's mutant check on the RTL of commit a8981c5
   * - MU-10
     - Mutant survivor: ``low_value[1]`` inverted in the compare of lane 0 against lane 1 of the refit's residual range (``u_range.rmin_next``). When lane 0 holds the lowest residual of its batch with bit 1 clear, no value is taken as the minimum and rmin reads 0. With both lanes at 0, as in most exact refits, that is right by chance.
     - medium
     - Bench case ``directed_refit_exact`` from depths 0x400000 and 0x803001: the refit leaves residual -3 at samples 16 and 17 (lanes 0 and 1 of batch 4) and 0 at every other written sample.
     - bench run ``directed``
     - caught on a hand-applied copy of the mutant (rmin 0 in L2 against -3 in the model, in both tiles) and by sign-off's mutant check on the RTL of commit a8981c5
   * - MU-11
     - Mutant survivor: bit 30 of the victim's compressed address (``u_evict_comp.sum[30]``) stuck at 0. Every run placed COMP_BASE below 2^28.
     - medium
     - The ``directed`` run sets bits 30 and 29 of its COMP_BASE, which keeps the compressed areas above every expanded area, so its evictions and flushes write above 2^30.
     - bench run ``directed``
     - caught on a hand-applied copy of the mutant (write addresses outside every tile area from the first flush) and by sign-off's mutant check on the RTL of commit a8981c5
   * - MU-12
     - Mutant survivor: ``!xbuf_other_dirty`` stuck at 1 in the spill start of the expanded buffer head. When a refit fails while the buffer holds another tile dirty, the head takes the new tile before the write-out, so the write-out's header beat goes to the new tile's area and its beats are held in the L2 read hazard as the new tile's. The next flush writes the right header, so only a read of the first tile during the write-out's acknowledge shows it.
     - medium
     - Bench case ``directed_expanded_handover``: two tiles expand one after the other, and the first is drawn again at once, with write acknowledges 80 to 100 cycles late.
     - bench run ``directed``
     - caught on a hand-applied copy of the mutant (reads of the first tile while its writes are not acknowledged) and by sign-off's mutant check on the RTL of commit a8981c5

Stage table review
------------------

The stage table of the merge pipeline (Unit interfaces, Merge pipeline) was reviewed before its RTL by a reviewer who had no part in it, from the requirements, the plan and the table. Each finding was worked as a case through the table; the state is on the RTL of commit 1e5272a.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - SR-1
     - A stop found in the merge cycle cannot hold E, F and the pop if they advance on registers set before it.
     - wrong result
     - The advance bits and ``pop`` are functions of registers that include the stops (``overflow_hold``, the refit's last-batch verdict), so a stopped quad stays in D.
     - every bench run (one mask per quad, in order)
     - passes
   * - SR-2
     - A predicted plane hold on a quad that waits in D stops it in every later cycle.
     - wrong result
     - No plane hold: quads behind a first writer take its plane ahead (RV-2).
     - bench run ``directed``
     - passes
   * - SR-3
     - The open slot's load at a tile change or after a refit is not blocked by an overflow or a last-batch failure.
     - wrong result
     - Both stop the tile change and every load in the next cycle.
     - bench run ``refit``: ``refit_follower_scenarios``, ``refit_last_batch_scenarios``
     - passes
   * - SR-4
     - The refit reads the overflowing quad's depths from D after the next quad replaced them.
     - wrong result
     - The W registers hold the quad's write bits and depths until the refit or its spill ends; no quad leaves D meanwhile.
     - bench run ``refit``
     - passes
   * - SR-5
     - W sends a tightening for a quad that starts a refit.
     - wrong result
     - No tightening from W for an overflowing quad; the refit sends one after its load.
     - bench run ``refit``, ``workload``
     - passes
   * - SR-6
     - ``open_corner`` has no source at a tile change, fill or refit load.
     - wrong result
     - Next-slot corners are evaluated from the next slot and loaded with it; a fill and a refit set them again.
     - bench runs ``change``, ``refit``, ``random``
     - passes
   * - SR-7
     - W's header write and the tile-change load meet on the open slot.
     - wrong result
     - The load wins and W's result goes only to the outgoing image.
     - bench run ``change``
     - passes
   * - SR-8
     - A plane-equality bit taken against culled quads.
     - wrong result
     - No plane-equality bit is used.
     - bench run ``directed``
     - passes
   * - SR-9
     - ``merge_idle`` leaves out E, F, W, the tightening stages and waiting L2 requests.
     - wrong result
     - All of them are in ``merge_idle``.
     - bench run ``commands``
     - passes
   * - SR-10
     - Fill data may overwrite a victim beat that is not yet sent.
     - wrong result
     - The fill is requested only after the last victim beat is taken; each request is held in its own register.
     - bench runs ``random``, ``commands``
     - passes
   * - SR-11
     - The next slot follows ``la_tile`` only.
     - lost throughput
     - The read ahead takes the first other tile among D, F, E, the queue head and ``la_tile``.
     - ``change_cycles_per_kquad``
     - 2,000
   * - SR-12
     - A plane hold that ignores the tile adds a cycle to a tile change after a first write.
     - lost throughput
     - The writer's plane is taken only by quads of the same tile.
     - bench run ``directed``: ``directed_first_write_change``
     - passes
   * - SR-13
     - D holding the whole plane evaluation is about 43 cells against 19 to 26.
     - timing
     - The base point is made in F and the differences in D.
     - ``unit_stages`` on commit 1e5272a
     - see the run record
   * - SR-14
     - The EXPANDED merge crosses into ``hz_xbuf`` and back within the merge cycle.
     - timing
     - Not changed: the 16:1 read of ``hz_xbuf``'s registers and the compare sit in ``hz_merge``; the placement of run rev2 decides.
     - placement of run rev2
     - open

