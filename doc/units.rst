Seabed-HZ unit interfaces
=========================

Every unit runs on ``clk`` (``hz_apb`` also on ``pclk``) and takes ``rst``, the
active-high synchronous reset that the top registers once from ``rst_n``.
Handshakes are valid/ready: a transfer happens in a cycle in which both are
high. Pulses are one cycle long. Field names follow the formats of the plan.

Configuration
-------------

``hz_apb`` drives the ``clk`` copies of the registers to every unit:
``cfg_func[2:0]``, ``cfg_wen``, ``cfg_clear_depth[23:0]``,
``cfg_comp_base[31:0]``, ``cfg_exp_base[31:0]``.

Quad payload
------------

The quad travels through ``hz_in``, ``hz_sum`` and ``hz_mq`` as these
fields: ``id[7:0]``, ``tile[23:0]``, ``pos[3:0]``, ``cov[3:0]``,
``depth[95:0]``, ``base[31:0]``, ``dzdx[31:0]``, ``dzdy[31:0]``,
``func[2:0]``, ``wen``. ``hz_sum`` adds ``verdict[1:0]`` and ``seq[14:0]``
before the quad enters the merge queue.

hz_in
-----

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``q_*``                       in/out  quad port; ``q_ready`` from a register
``block``                     in      command pending or running, or sweep not done
``h1_change``                 in      from ``hz_sum``: the quad in H1 changes tile
``mq_pop``                    in      from ``hz_merge``: an entry left the merge
                                      queue
``in_valid``                  out     a quad is in H1 (the input register)
``in_*``                      out     the quad payload in H1, with ``func`` and
                                      ``wen`` from ``cfg_*`` at acceptance
``in_zmin[23:0]``             out     over covered samples (H1, combinational)
``in_zmax[23:0]``             out
``in_empty``                  out     no quad accepted and not yet popped
============================  ======  ==============================================

``q_ready`` next cycle = not ``block`` and not ``h1_change`` and quads in
flight after this cycle at most 7 (in flight counts accepted and not yet
popped).

hz_sum
------

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``in_valid``, ``in_*``        in      quad in H1 with ``in_zmin``, ``in_zmax``
``h1_change``                 out     the quad in H1 changes tile (to ``hz_in``)
``hz_valid``                  out     verdict of the quad in H2 (to ``hz_out``,
                                      which registers it onto ``r_hz_*``)
``hz_id[7:0]``                out
``hz_verdict[1:0]``           out
``enq_valid``                 out     the quad in H2 enters the merge queue
``enq_*``                     out     quad payload with ``verdict`` and ``seq``
``tight_valid``               in      tightening from ``hz_merge``
``tight_tile[23:0]``          in
``tight_seq[14:0]``           in
``tight_fmt[1:0]``            in
``tight_min[15:0]``           in
``tight_max[15:0]``           in
``close_req``                 in      pulse: write back the open record and
                                      invalidate the open register
``close_done``                out     pulse
``rec_valid``                 in      record write from ``hz_rebuild``
``rec_ready``                 out
``rec_tile[23:0]``            in
``rec_fmt[1:0]``              in
``rec_min[15:0]``             in
``rec_max[15:0]``             in
``sum_idle``                  out     H1 to A+3 empty, no write-back or
                                      read-modify-write in progress
``sum_sweep_done``            out     reset sweep of the summary banks ended
============================  ======  ==============================================

``hz_sum`` instantiates the four ``hz_sram_sum`` banks.

hz_mq
-----

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``enq_valid``, ``enq_*``      in      from ``hz_sum``; never refused
``head_valid``                out     an entry is at the head
``head_*``                    out     its payload with ``verdict`` and ``seq``
``pop``                       in      from ``hz_merge``
``la_valid``                  out     register: a look-ahead tile exists
``la_tile[23:0]``             out     register: the first entry after the head whose
                                      tile differs from the head's and whose verdict
                                      is not cull
``mq_empty``                  out
============================  ======  ==============================================

The queue holds 8 entries, a head register that ``hz_merge`` reads directly
and a ring of seven. The look-ahead registers are computed for the head of
the next cycle from the entries already in the ring. An entry enqueued in
cycle t is therefore part of the look-ahead from cycle t+2, a cycle after it
is in the queue.

hz_merge
--------

``hz_merge`` instantiates the four ``hz_sram_data`` banks, ``hz_refit``
and ``hz_xbuf``. Its deep cones sit in modules of their own, and so do the
refit's, because synthesis maps each module for its own worst path and
relaxes every other path of the module to that delay. The modules hold
the registers that their cones write and change no cycle of the stage
table below.

=============================  ======================  ==============================================
module                         instance                contents
=============================  ======================  ==============================================
``hz_merge_point``             ``u_point``             plane source select, slope terms, base points;
                                                       ``f_point``, ``d_point`` and their carries
``hz_merge_difference``        ``u_difference``        operand select and the four sample differences;
                                                       ``d_diff``
``hz_merge_corner``            ``u_quad_corner``,      plane corners into ``f_corner``,
                               ``u_next_corner``,      ``next_corner`` and ``open_corner``
                               ``u_open_corner``
``hz_merge_tightening``        ``u_tightening``        the ``t2`` and ``tight_*`` stages
``hz_merge_address``           ``u_address``           compressed, expanded and evict addresses, L2
                                                       request addresses
``hz_merge_adder``             three in ``u_address``  32-bit parallel-prefix adder
``hz_merge_xbuf_head``         ``u_xbuf_head``         the xbuf head write
``hz_merge_header``            ``u_header``            W's merge into the slot header
``hz_merge_bank_port``         ``u_bank_port``         bank enables, rows and write data
``hz_refit_point``             ``u_point``             slot-plane points of every lane, old slopes
``hz_refit_fit``               ``u_fit``               keep and write fits (carry-save pairs)
``hz_refit_ahead``             ``u_keep_ahead``,       a fit's slopes and base ahead of the lanes, and
                               ``u_write_ahead``       every lane's first value
``hz_refit_lanes``             ``u_lanes``             plane steps and per-lane values
``hz_refit_check``             ``u_check``             fit check of every lane, fold, residual image
``hz_refit_range``             ``u_range``             residual range (``rmin``, ``rmax``)
``hz_refit_prefix_adder``      in the ahead modules    parallel-prefix adder
=============================  ======================  ==============================================

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``head_*``, ``head_valid``    in      from ``hz_mq``
``la_valid``, ``la_tile``     in
``pop``                       out
``pm_valid``                  out     pass mask (to ``hz_out``, which registers it
                                      onto ``r_pm_*``)
``pm_id[7:0]``                out
``pm_mask[3:0]``              out
``tight_*``                   out     to ``hz_sum``
``rd_valid``                  out     L2 read request (tags 0 to 7 only)
``rd_ready``                  in
``rd_addr[31:0]``             out
``rd_tile[23:0]``             out
``rd_tag[5:0]``               out
``wr_valid``                  out     L2 write request
``wr_ready``                  in
``wr_addr[31:0]``             out
``wr_tile[23:0]``             out
``wr_data[255:0]``            out
``ret_valid``                 in      L2 read data, registered in ``hz_l2``
``ret_tag[5:0]``              in
``ret_data[255:0]``           in
``close_req``                 in      pulse: write back the open slot, drop the next
                                      slot, write out a dirty expanded buffer
``close_done``                out     pulse, after every write is issued
``flush_req``                 in      pulse: write every valid dirty slot to L2
``flush_done``                out     pulse
``inv_valid``                 in      invalidate the slot and expanded buffer
                                      holding ``inv_tile`` (no write-back)
``inv_ready``                 out
``inv_tile[23:0]``            in
``merge_idle``                out     no quad being merged, no refit, no L2 request
                                      waiting
``merge_sweep_done``          out     reset sweep of the data banks ended
============================  ======  ==============================================

hz_rebuild
----------

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``start``                     in      pulse
``kind``                      in      0 clear, 1 rebuild
``first[23:0]``               in
``count[24:0]``               in
``done``                      out     pulse, after the last request is issued
``rd_*``, ``wr_*``            out/in  L2 requests from registers, as for
                                      ``hz_merge``; reads may use any tag
``ret_*``                     in      L2 read data
``rec_*``                     out     record writes to ``hz_sum``
``inv_*``                     out     invalidations to ``hz_merge``
============================  ======  ==============================================

hz_l2
-----

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``l2_rq_*``                   out     read requests, from registers
``l2_rd_*``                   in      read data, registered once
``l2_rq_credit``              in      registered once
``l2_wr_credit``              in      registered once
``l2_wr_ack``                 in      registered once
``l2_wr_*``                   out     write requests, a select of the requesters'
                                      registers
``m_rd_*``, ``m_wr_*``        in/out  requests from ``hz_merge``, readies from
                                      registers
``b_rd_*``, ``b_wr_*``        in/out  requests from ``hz_rebuild``, readies from
                                      registers
``ret_valid``                 out     ``l2_rd_*`` after the input register
``ret_tag[5:0]``              out
``ret_data[255:0]``           out
``wr_idle``                   out     register: no write waiting for its acknowledge
============================  ======  ==============================================

The read readies ``m_rd_ready`` and ``b_rd_ready`` form an offer register,
so a requester never sees a ready made from its own request in the same
cycle. The offer goes to a request that waits without it, the merge's first,
else to the requester taken in this cycle, else to the merge. The merge
therefore has priority, and a requester just taken keeps the offer while the
other does not wait, so the rebuild can issue a read every cycle. A taken
read is loaded into ``l2_rq_addr`` and ``l2_rq_tag``. When a read credit is
held and no write of its tile is unacknowledged or offered in the cycle of
the take, the read leaves with ``l2_rq_valid`` in the next cycle. Otherwise
it waits in those registers, with its tile held beside them, and the check
is made again every cycle. No offer is made while a read waits.

The write readies ``m_wr_ready`` and ``b_wr_ready`` are grant registers made
a cycle ahead. A grant means that a write credit and room among the 16
outstanding writes remain after this cycle's write, and it goes to the merge
whenever the merge requests or the rebuild does not. A write leaves in its
handshake cycle. ``l2_wr_valid`` is each requester's valid ANDed with its
grant, and ``l2_wr_addr`` and ``l2_wr_data`` are an AND-OR select of the
requesters' held request registers under registered select copies, each copy
driving 32 bits. ``hz_l2`` has no output register on this port. A registered
valid would show a write a cycle after its handshake, while its address and
data still come from the requester. The requester would then hold each beat
a cycle longer and write only every other cycle, which halves the merge's
write rate. Every write taken enters the list of unacknowledged writes with
its tile, for the read check above.

hz_apb
------

============================  ======  ==============================================
signal                        dir     meaning
============================  ======  ==============================================
``pclk``, ``apb_*``           in/out  APB port
``cfg_*``                     out     ``clk`` copies of the registers
``block``                     out     to ``hz_in``
``in_empty``, ``sum_idle``    in      drain conditions
``mq_empty``, ``merge_idle``  in
``sum_close_req``             out     close requests
``merge_close_req``           out
``sum_close_done``            in
``merge_close_done``          in
``flush_req``                 out
``flush_done``                in
``rb_start``, ``rb_kind``     out     to ``hz_rebuild``
``rb_first``, ``rb_count``    out
``rb_done``                   in
``wr_idle``                   in      from ``hz_l2``
``sweep_done``                in      both sweeps ended
============================  ======  ==============================================

hz_out
------

Registers ``hz_*`` onto ``r_hz_*`` and ``pm_*`` onto ``r_pm_*``.

Merge pipeline
--------------

The merge runs the quads of ``hz_mq`` through three stages, E, F and D,
and merges the quad in D in the merge cycle M. Stage W follows M by one
cycle. Every input of M is a register. Every output of ``hz_merge`` is a
register except ``pop``, ``inv_ready`` and ``merge_idle``, which are logic
of registers. The tables give, for each stage, what it reads, its logic
and what it writes. Register copies that divide a load are kept apart in
synthesis, which would otherwise merge equal registers.

Quad stages
~~~~~~~~~~~

=====  ================================  ====================================  ==================================
stage  reads (registers)                 logic                                 writes (registers)
=====  ================================  ====================================  ==================================
E      ``head_*`` of ``hz_mq``, the      pop, compares of the head's tile      ``e_*`` payload, tile relations
       open, next and read-ahead tiles,
       the tiles of the quads in E, F
       and D
F      ``e_*``, ``cfg_clear_depth``;     clear-depth compares, corners of the  ``f_*`` payload, ``f_clear_less``,
       for the point unit its choice     quad's plane; base points of samples  ``f_clear_equal``, ``f_corner``;
       copies and the planes of its      0 and 2 of one quad (D, F or the      the point registers of F or D
       sources                           quad moving into F) against its       (points, ``dzdx``, version)
                                         target plane
D      ``f_*`` or ``d_*`` points,        differences of the four samples from  ``d_*`` payload, ``d_diff``,
       ``dzdx`` and depths, by the       the base points (rounded, clamped,    ``d_diff_version``, ``d_place``,
       difference unit's choice copies;  held to -17 to 16); merge enable of   ``d_clear_write``,
       tile relations                    the quad in D next cycle;             ``w_same_place``, ``enable_plane``
                                         tile-change decision for the next     copies, ``enable_expanded``,
                                         cycle; choices of the point and       ``swap_ready``, choice copies
                                         difference units for the next cycle
M      ``enable_*``, ``overflow_hold``,  16:1 read of four residuals and       ``open_slot`` residuals and
       ``d_place``, ``d_diff``,          written bits (or four depths of       written mask, ``w_*`` (pass,
       ``d_clear_*``, ``d_depth``,       ``hz_xbuf``, W's depth for a sample   write, fit, differences, position,
       ``open_slot``, ``hz_xbuf``,       that W writes at the same place),     depths, plane, corners),
       ``w_depth``, ``w_same_place``     compare under ``d_func``, pass,       ``overflow_hold`` copies, refit
                                         write and fit per covered sample,     start
                                         overflow
=====  ================================  ====================================  ==================================

The point and the differences take one stage each, so a quad whose target
plane changes (tile change, fill, refit) is evaluated again in D over two
cycles. The quad stages advance on ``enable_*``, ``overflow_hold`` and the
refit's last-batch verdict, all registers, so ``pop`` is logic of
registers. ``enable_plane`` (slot in CLEAR or PLANE format) and
``enable_expanded`` (EXPANDED, buffer holds the tile) are decided in D for
the quad that will be in D in the next cycle: its tile against the open
tile after this cycle's tile change or refit load, a current difference
version, and the state. ``enable_plane`` has a copy for each 64-bit slice
of the slot, and so has ``overflow_hold``.

The point unit serves one quad a cycle, the oldest of the quad in D, the
quad in F and the quad moving into F whose point is stale and whose target
slot is known. Its plane comes from one of seven sources under a one-hot
select: the open slot, the refit's fit, W's plane while W holds a first
write into a CLEAR open slot, the next slot, and for a CLEAR slot the plane
of the first quad ahead on the same tile that writes it (D or F), else the
quad's own. The choice of quad, source and position is made a cycle ahead
from the registers as the cycle leaves them. It is held in register copies,
which drive the plane select and the slope terms of the position slice by
slice. The point is written only when the choice equals the one that the
current registers give. An overflow's refit and a dropped next slot are not
foreseen, and the unit then holds its write and chooses again a cycle later.
The difference unit takes the point of the quad moving into D, else that of
the quad in D, by copies of a choice that is also made a cycle ahead. A
difference carries the version of the point it was made from, so a wrong
choice costs a cycle and never gives a wrong merge.

The relations of the quads' tiles to the open and next tiles, and to the
tiles of the quads ahead of them, are registers that move with the quads.
A quad entering E takes them from compares of the head's tile. At a tile
change the relations to the new open tile are taken from those to the next
tile, or for a tile of the same slot index from those to the quad in D. A
next slot that is loaded is compared with the tiles of the queue head and
the quads in E, F and D. The point unit finds the targets of the quads in
these registers, not in tile compares.

A CLEAR slot takes the plane of its first writer. Whether a quad writes a
CLEAR slot follows from its registered clear-depth compares, coverage,
function and write enable, so a quad behind a writer on the same tile
makes its point against the writer's plane ahead of the merge and never
waits for the format change in W.

Tile change
~~~~~~~~~~~

The tile change is decided a cycle ahead (``swap_ready``). In the cycle of
the decision the bank reads the row of the tile after the new one, and in
the cycle of the change the old open slot is written back from
``open_image`` (with W's header) while the read data go straight into
``next_slot``. When the tile after the new one has the row that is written
back, ``next_slot`` takes ``open_image`` instead of a read. Every quad
changing tile so costs two cycles, and a tile change after an idle queue
two cycles more than a hit.

The bank reads ahead speculatively, so that its address does not wait on
the decisions. In every cycle in which a read ahead may be due (a tile
change may be decided, or the next slot is empty) and no state holds the
port, the bank reads the row of the oldest quad of D, F, E, the queue head
and the look-ahead whose row is neither the open nor the next slot's.
Whenever the sequencer makes the read for a tile change or the plain read
of an empty next slot, that row is the one it wants, and only then does it
take the data. The other reads are extra bank accesses. A stream that stays
on its tile makes none, and a stream whose quads change tile makes some.
The row compares use 8-bit registers of the open and next rows
(``open_row``, ``next_row``), and the bank pins are an AND-OR of exclusive
sources.

Stage W
~~~~~~~

=====  ================================  ====================================  ==================================
stage  reads (registers)                 logic                                 writes (registers)
=====  ================================  ====================================  ==================================
W      ``w_*``, open slot header         residual range (rmin and rmax widen   open slot header: rmin, rmax,
       (format, rmin, rmax, dirty,       within a plane, every value compared  dirty, format, plane;
       plane), ``open_corner``           with the others at once), dirty,      ``open_corner``; ``pm_*``;
                                         CLEAR to PLANE with the writer's      ``t1_*`` (tightening, two stages
                                         plane and corners, pass mask,         more to ``tight_*``); ``hz_xbuf``
                                         tightening inputs, the depths of an   depths
                                         expanded merge
=====  ================================  ====================================  ==================================

Every outgoing slot image (write-back to the bank, forward to the next
slot, eviction) and the eviction decision take range, dirty, format and
plane from W's result in the cycle of W, and from the open slot header
after it, so a tile that closes right after its last merge leaves with
that merge's header. In the cycle of W of a first write into a CLEAR slot,
the point unit takes W's plane for a quad on the open tile. The quads
behind the writer on its tile have used that plane already, so no point or
difference is made again when the format changes.

Refit
~~~~~

Stages are named by the cycle of the overflowing merge M. The fit and the
first batch of both planes are made ahead of the merge, every cycle, for
the quad that will merge next, so the lanes start in the cycle after the
overflow with every operand in a register. The table is drawn for N = 4,
16 batches.

=========  ================================  ====================================  ==================================
stage      reads (registers)                 logic                                 writes (registers)
=========  ================================  ====================================  ==================================
M-2        ``open_corner``, or W's corners   corner depths of the slot             ``slot_depth``, ``slot_written``
           after a merge into a CLEAR slot;
           open slot corner residuals and
           written bits
M-1        ``slot_depth``, W's corner        corner choice; fits with and without  ``keep_base``, ``keep_pair_*``,
           writes, corner planes and depths  the quad's corner samples, each       ``write_base``, ``write_pair_*``,
           of the quad that merges next (F   slope as carry-save words and a       ``slot_point``, ``old_slopes``
           or D, or W while an overflow      carry bit; first-batch point of the
           holds it), cover bits; the slot   slot plane
           plane (W's after a merge into a
           CLEAR slot)
M          ``keep_pair_*``,                  slopes of both fits completed;        ``ahead_keep``, ``ahead_write``,
           ``write_pair_*``,                 first-batch raw values of both fits   ``keep_value``, ``write_value``,
           ``slot_point``, ``old_slopes``,   from the carry-save words; batch 0    old-plane lane values, read-ahead
           open slot residuals and written   of the slot plane rounded and batch   of batch 0
           bits                              1 raw; read of batch 0
L0         start and corner-write copies,    fit select by the corner-write        ``fit_*``, ``new_mask``, lane
           ``ahead_*``, first-batch values,  copies; batch 0 checked as the later  values, read-ahead of batch 1,
           lane values, W's writes (patch    batches; batch 1 raw of the new       image slice, range inputs,
           bits of batch 0)                  plane, batch 1 rounded and batch 2    ``load_ok``
                                             raw of the old
L1 to L15  rounded old plane of batch b,     known depth (old plane plus           image slice, range inputs,
           raw new plane of batch b,         residual, or the quad's depth) minus  ``load_ok``, lane values,
           read-ahead residual, written and  the new plane as one carry-save row,  read-ahead of batch b+1,
           patch bits                        made for both known depths and        ``last_depth`` in L15
                                             selected after; fit check on the
                                             row's top bits (0 or -1, no carry
                                             chain, rounding tie as carry-in); a
                                             clamped new plane tested on known +
                                             r alone; batch b+1 raw of the new
                                             plane, batch b+1 rounded and b+2 raw
                                             of the old
load       the last lane cycle: ``last``,    ``open_slot`` from the image, the     ``open_slot``, ``fail_last``;
           ``load_ok``, the image and the    fit and the last lanes' residuals,    range and corners into the slot a
           last lanes' results               under the registered select;          cycle later
                                             suppressed when an earlier batch
                                             failed
spill      rounded old plane, read-ahead     every depth again, N a cycle          ``spill_depth``, then the
           registers, ``last_depth``                                               ``hz_xbuf`` depths a cycle later
=========  ================================  ====================================  ==================================

The slopes leave M-1 as a sum word S, a carry word C and one carry bit each.
A fit's sum is biased so that it is never negative and stays below 2^39,
which needs no sign and never wraps. M completes each slope as
``S + C + carry - 613547995``, which equals ``(dx*9362 + 128) >>> 8``. The
old plane's lanes are loaded from the slot plane while the refit is idle, so
the start cycle runs like every later batch, and they step by a registered
copy of the slot plane's slopes. The new plane's lanes hold the raw value of
their own batch. Their first batch is a one-hot choice of the fit with or
without the quad's corner samples, by registered copies of the corner write.
``load_ok`` is registered as (start or ``load_ok``) and the batch fits. The
range is folded a cycle after the lanes, with every pair of values compared
at once.

A refit adds exactly 64/N cycles to the mask stream: the quad behind merges
in the cycle after the load. The fits, made in M-1, take the slot corners
registered in M-2, which hold every merge up to M-3, and the corner writes
of the merge of M-2 from W. These include a first write into a CLEAR slot,
since a CLEAR slot has no written corner before it. When the merge of M-1
wrote a corner sample or wrote into a CLEAR slot, or the slot image changed
(tile change, refit load and the cycle after it, fill) in M-1 or M-2, the
fits are made again from W and the lanes start two cycles later, so that
refit adds 64/N + 2 cycles. The W registers hold the overflowing quad's
write bits and depths until the refit or its spill ends, so no quad, culled
or not, leaves D meanwhile. No quad merges in a cycle in which the open
slot is loaded. When the last batch fails, ``fail_last`` stops the quad
behind, and the spill takes the last batch's depths from ``last_depth`` and
the other depths from the loaded slot, where every one of them fits. The
spill's depths reach ``hz_xbuf`` a cycle after the lanes, and the expanded
format is set with the last of them.

Expanded buffer
~~~~~~~~~~~~~~~

``hz_xbuf`` writes one of three sources into each sample: an L2 beat
(``ret_data``, registered in ``hz_l2``), a refit spill batch (registers of
``hz_refit``) or the passing depths of an expanded merge. The sources never
meet in one cycle, and each has its own registered enable. A merge's depths
are written in W, from ``w_write``, ``w_depth`` and a one-hot decoded from
``w_pos``. The merge in M that follows reads W's depth for a sample that W
writes at its quad position, by the registered compare ``w_same_place``.
The read ports feed M (16:1 by ``d_place``) and the write beat register.

The buffer also holds the L2 addresses of its tile, ``comp_base + 2*tile``
for the compressed area and ``exp_base + 6*tile`` for the expanded area
(one carry-save row and one adder). They are registered a cycle after the
tile, and a write-out never starts in the cycle after the buffer takes a
tile. A write-out takes its first beat and its header beat at these
addresses, and every other beat one above the request before it, as the
fills do from the addresses that ``hz_merge`` registers from the open tile.

The tile, valid and dirty bits are written from one state at a time: the
start and end of an expanded fill, the start and end of a spill, the end of
a write-out and an invalidation. The end of a fill follows from registers of
the cycle before (every beat back, or the tag of the one beat still
missing). Whether a dirty buffer of another tile must be written out before
a spill is a registered compare of the buffer's tile with the open tile, and
an invalidation drops the buffer in ``S_INV_CAPTURE`` by a compare
registered in ``S_INV_READ``.

Boundary signals
~~~~~~~~~~~~~~~~

============================  ==============  ============================================
signal                        to              driven by
============================  ==============  ============================================
``pop``                       ``hz_mq``       logic of registers: valid bits of E, F and
                                              D, merge enables, holds and state
``rd_valid``, ``rd_*``        ``hz_l2``       request registers, held until taken
``wr_valid``, ``wr_*``        ``hz_l2``       request registers with the write beat, held
                                              until taken
``rd_ready``                  ``hz_merge``    ``hz_l2`` offer register
``wr_ready``                  ``hz_merge``    ``hz_l2`` grant register
``ret_*``                     ``hz_merge``    ``hz_l2`` input registers
``pm_*``                      ``hz_out``      pass-mask registers, written in W
``tight_*``                   ``hz_sum``      tightening registers, two stages after W
``close_done``                ``hz_apb``      sequencer register
``flush_done``                ``hz_apb``      sequencer register
``inv_ready``                 ``hz_rebuild``  logic of sequencer registers
``inv_valid``, ``inv_tile``   ``hz_merge``    ``hz_rebuild`` registers
``merge_idle``                ``hz_apb``      logic of registers
``head_*``                    ``hz_merge``    ``hz_mq`` head register
``la_valid``, ``la_tile``     ``hz_merge``    ``hz_mq`` look-ahead registers
============================  ==============  ============================================
