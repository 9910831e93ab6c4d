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

=====================  =====  ===============================================
signal                 dir    meaning
=====================  =====  ===============================================
``q_*``                in/out quad port; ``q_ready`` from a register
``block``              in     command pending or running, or sweep not done
``h1_change``          in     from ``hz_sum``: the quad in H1 changes tile
``mq_pop``             in     from ``hz_merge``: an entry left the merge queue
``in_valid``           out    a quad is in H1 (the input register)
``in_*``               out    the quad payload in H1, with ``func`` and
                              ``wen`` from ``cfg_*`` at acceptance
``in_zmin[23:0]``      out    over covered samples (H1, combinational)
``in_zmax[23:0]``      out
``in_empty``           out    no quad accepted and not yet popped
=====================  =====  ===============================================

``q_ready`` next cycle = not ``block`` and not ``h1_change`` and quads in
flight after this cycle at most 7 (in flight counts accepted and not yet
popped).

hz_sum
------

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``in_valid``, ``in_*``     in     quad in H1 with ``in_zmin``, ``in_zmax``
``h1_change``              out    the quad in H1 changes tile (to ``hz_in``)
``hz_valid``               out    verdict of the quad in H2 (to ``hz_out``,
                                  which registers it onto ``r_hz_*``)
``hz_id[7:0]``             out
``hz_verdict[1:0]``        out
``enq_valid``              out    the quad in H2 enters the merge queue
``enq_*``                  out    quad payload with ``verdict`` and ``seq``
``tight_valid``            in     tightening from ``hz_merge``
``tight_tile[23:0]``       in
``tight_seq[14:0]``        in
``tight_fmt[1:0]``         in
``tight_min[15:0]``        in
``tight_max[15:0]``        in
``close_req``              in     pulse: write back the open record and
                                  invalidate the open register
``close_done``             out    pulse
``rec_valid``              in     record write from ``hz_rebuild``
``rec_ready``              out
``rec_tile[23:0]``         in
``rec_fmt[1:0]``           in
``rec_min[15:0]``          in
``rec_max[15:0]``          in
``sum_idle``               out    H1 to A+3 empty, no write-back or
                                  read-modify-write in progress
``sum_sweep_done``         out    reset sweep of the summary banks ended
=========================  =====  ===========================================

``hz_sum`` instantiates the four ``hz_sram_sum`` banks.

hz_mq
-----

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``enq_valid``, ``enq_*``   in     from ``hz_sum``; never refused
``head_valid``             out    an entry is at the head
``head_*``                 out    its payload with ``verdict`` and ``seq``
``pop``                    in     from ``hz_merge``
``la_valid``               out    a look-ahead tile exists
``la_tile[23:0]``          out    the first entry after the head whose tile
                                  differs from the head's and whose verdict
                                  is not cull
``mq_empty``               out
=========================  =====  ===========================================

hz_merge
--------

``hz_merge`` instantiates the four ``hz_sram_data`` banks, ``hz_refit``
and ``hz_xbuf``.

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``head_*``, ``head_valid`` in     from ``hz_mq``
``la_valid``, ``la_tile``  in
``pop``                    out
``pm_valid``               out    pass mask (to ``hz_out``, which registers
                                  it onto ``r_pm_*``)
``pm_id[7:0]``             out
``pm_mask[3:0]``           out
``tight_*``                out    to ``hz_sum``
``rd_valid``               out    L2 read request (tags 0 to 7 only)
``rd_ready``               in
``rd_addr[31:0]``          out
``rd_tile[23:0]``          out
``rd_tag[5:0]``            out
``wr_valid``               out    L2 write request
``wr_ready``               in
``wr_addr[31:0]``          out
``wr_tile[23:0]``          out
``wr_data[255:0]``         out
``ret_valid``              in     L2 read data, registered in ``hz_l2``
``ret_tag[5:0]``           in
``ret_data[255:0]``        in
``close_req``              in     pulse: write back the open slot, drop the
                                  next slot, write out a dirty expanded
                                  buffer
``close_done``             out    pulse, after every write is issued
``flush_req``              in     pulse: write every valid dirty slot to L2
``flush_done``             out    pulse
``inv_valid``              in     invalidate the slot and expanded buffer
                                  holding ``inv_tile`` (no write-back)
``inv_ready``              out
``inv_tile[23:0]``         in
``merge_idle``             out    no quad being merged, no refit, no L2
                                  request waiting
``merge_sweep_done``       out    reset sweep of the data banks ended
=========================  =====  ===========================================

hz_rebuild
----------

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``start``                  in     pulse
``kind``                   in     0 clear, 1 rebuild
``first[23:0]``            in
``count[24:0]``            in
``done``                   out    pulse, after the last request is issued
``rd_*``, ``wr_*``         out/in L2 requests, as for ``hz_merge``; reads
                                  may use any tag
``ret_*``                  in     L2 read data
``rec_*``                  out    record writes to ``hz_sum``
``inv_*``                  out    invalidations to ``hz_merge``
=========================  =====  ===========================================

hz_l2
-----

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``l2_*``                   in/out L2 ports; inputs registered once, outputs
                                  from registers
``m_rd_*``, ``m_wr_*``     in/out requests from ``hz_merge``
``b_rd_*``, ``b_wr_*``     in/out requests from ``hz_rebuild``
``ret_valid``              out    ``l2_rd_*`` after the input register
``ret_tag[5:0]``           out
``ret_data[255:0]``        out
``wr_idle``                out    no write waiting for its acknowledge
=========================  =====  ===========================================

A read request is granted only with a read credit and while no
unacknowledged write has the same ``tile``. A write is granted only with a
write credit and with fewer than 16 writes outstanding. ``hz_merge`` has
priority over ``hz_rebuild``.

hz_apb
------

=========================  =====  ===========================================
signal                     dir    meaning
=========================  =====  ===========================================
``pclk``, ``apb_*``        in/out APB port
``cfg_*``                  out    ``clk`` copies of the registers
``block``                  out    to ``hz_in``
``in_empty``, ``sum_idle``,in     drain conditions
``mq_empty``,
``merge_idle``
``sum_close_req``,         out    close requests
``merge_close_req``
``sum_close_done``,        in
``merge_close_done``
``flush_req``              out
``flush_done``             in
``rb_start``, ``rb_kind``, out    to ``hz_rebuild``
``rb_first``, ``rb_count``
``rb_done``                in
``wr_idle``                in     from ``hz_l2``
``sweep_done``             in     both sweeps ended
=========================  =====  ===========================================

hz_out
------

Registers ``hz_*`` onto ``r_hz_*`` and ``pm_*`` onto ``r_pm_*``.
