Seabed-HZ interface
===================

``seabed_hz`` is the depth compression and hierarchical-Z unit of one render
backend. It accepts depth quads from the depth ROP, returns a hierarchical-Z
verdict and a pass mask for each quad, and keeps 8x8-sample depth tiles
compressed in its own SRAM banks, with fill and evict over the L2 crossbar.
This page specifies what is seen at the ports and registers. The formats
and the internal behaviour that the reference model follows are in the
Seabed-HZ specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 889 ps (1.125 GHz) in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - APB reset, active low, synchronous to ``pclk``

Every register has a synchronous reset or none. ``rst_n`` is registered once
inside the block and then fanned out, so a reset takes effect one ``clk``
cycle after it is sampled low.

Quad port
---------

The quad port is a valid/ready channel. A quad is accepted in the cycle in
which ``q_valid`` and ``q_ready`` are both high (cycle A). ``q_valid`` must
stay high and the payload stable until the quad is accepted. ``q_ready`` is
driven from a register and does not depend on ``q_valid`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``q_valid``
     - 1
     - a quad is offered
   * - ``q_ready``
     - 1 (out)
     - the unit accepts a quad in this cycle
   * - ``q_id``
     - 8
     - tag returned with the verdict and the pass mask
   * - ``q_tile``
     - 24
     - tile address
   * - ``q_pos``
     - 4
     - quad column (bits 1:0) and quad row (bits 3:2) inside the tile
   * - ``q_cov``
     - 4
     - coverage, one bit per sample
   * - ``q_depth``
     - 96
     - sample k depth (D24) at bits 24k+23:24k
   * - ``q_base``
     - 32
     - plane base, depth at tile sample (0,0) minus 2^23, 8 fraction bits
   * - ``q_dzdx``
     - 32
     - plane x slope per sample, 8 fraction bits
   * - ``q_dzdy``
     - 32
     - plane y slope per sample, 8 fraction bits

Sample k of a quad (k = 2*row + col, row and col 0 or 1) is tile sample
x = 2*q_pos[1:0] + col, y = 2*q_pos[3:2] + row.

``q_ready`` is low from the cycle after the first ``clk`` edge that samples
``rst_n`` low until reset ends, during the reset sweep (256
cycles after reset ends), while a command is pending or running, and whenever
the quads accepted and not yet taken by the merge fill the merge queue (8
entries). It is also low for one cycle after each quad that changes tile in
the hierarchical-Z pipeline.

Result port
-----------

The result port has no ready signal. Between resets, every accepted quad
gets exactly one verdict and later exactly one pass mask, both in acceptance
order. Both are driven from registers.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``r_hz_valid``
     - 1
     - a verdict is presented for one cycle
   * - ``r_hz_id``
     - 8
     - ``q_id`` of the quad
   * - ``r_hz_verdict``
     - 2
     - 0 cull, 1 accept, 2 full test (3 is never driven)
   * - ``r_pm_valid``
     - 1
     - a pass mask is presented for one cycle
   * - ``r_pm_id``
     - 8
     - ``q_id`` of the quad
   * - ``r_pm_mask``
     - 4
     - pass mask, one bit per sample; 0 for a culled quad

The verdict of a quad is presented 3 cycles after acceptance (A+3). A cull
means that no covered sample passes; an accept means that every covered
sample passes. The pass mask is exact: a bit is set when the sample is
covered and passes the compare function against the tile's depth, as left by
every quad accepted before it.

L2 read channel
---------------

Requests are one 256-bit beat each. Addresses count beats.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``l2_rq_valid``
     - 1 (out)
     - a read request, one cycle, only while a read credit is held
   * - ``l2_rq_addr``
     - 32 (out)
     - beat address
   * - ``l2_rq_tag``
     - 6 (out)
     - tag, unique among outstanding reads
   * - ``l2_rq_credit``
     - 1 (in)
     - one-cycle pulse: one read credit returned
   * - ``l2_rd_valid``
     - 1 (in)
     - read data beat
   * - ``l2_rd_tag``
     - 6 (in)
     - tag of the request that the beat answers
   * - ``l2_rd_data``
     - 256 (in)
     - read data

Credits are 0 after reset, and count from the second ``clk`` edge that
samples ``rst_n`` high; the crossbar returns none before it. The unit holds at
most 255 read credits and 255 write credits, so the crossbar must not hold out
more of either kind. Each request spends one credit. Read data may return in
any order and at any time after its request; the unit accepts ``l2_rd_valid``
in every cycle.

L2 write channel
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``l2_wr_valid``
     - 1 (out)
     - a write of one beat, one cycle, only while a write credit is held
   * - ``l2_wr_addr``
     - 32 (out)
     - beat address
   * - ``l2_wr_data``
     - 256 (out)
     - write data
   * - ``l2_wr_credit``
     - 1 (in)
     - one-cycle pulse: one write credit returned
   * - ``l2_wr_ack``
     - 1 (in)
     - one-cycle pulse per write, in write order, when the write is visible
       to later reads

A read of a tile's area is not issued while a write to the same tile is not
yet acknowledged. At most 16 writes are outstanding.

APB
---

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``apb_psel``
     - 1
     - select
   * - ``apb_penable``
     - 1
     - access phase
   * - ``apb_pwrite``
     - 1
     - write when high
   * - ``apb_paddr``
     - 12
     - byte address; bits 1:0 must be zero
   * - ``apb_pwdata``
     - 32
     - write data
   * - ``apb_prdata``
     - 32 (out)
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - 1 (out)
     - the access completes
   * - ``apb_pslverr``
     - 1 (out)
     - the access failed

APB follows the AMBA APB protocol with wait states. ``apb_pready`` stays low
until the access has crossed to ``clk`` and its acknowledge has returned.
Every access, read or write, crosses. An access to an address not in the map
completes with ``apb_pslverr`` high and has no effect. While ``apb_presetn``
is asserted ``apb_pready`` is low. While ``rst_n`` is asserted an access
waits, and completes after the core reset ends.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_000F
     - bits 2:0 compare function, bit 3 depth write enable, bit 4
       hierarchical-Z disable
   * - 0x004
     - ``CLEAR_DEPTH``
     - RW
     - 0x00FF_FFFF
     - bits 23:0 depth of the clear value
   * - 0x008
     - ``COMP_BASE``
     - RW
     - 0
     - beat address of tile 0's compressed area
   * - 0x00C
     - ``EXP_BASE``
     - RW
     - 0
     - beat address of tile 0's expanded area
   * - 0x010
     - ``CMD_FIRST``
     - RW
     - 0
     - bits 23:0 first tile of a clear or rebuild
   * - 0x014
     - ``CMD_COUNT``
     - RW
     - 0
     - bits 24:0 number of tiles of a clear or rebuild
   * - 0x018
     - ``CMD``
     - W
     - 
     - bits 1:0: 1 clear, 2 flush, 3 rebuild; 0 does nothing
   * - 0x01C
     - ``STATUS``
     - R
     - 
     - bit 0 command busy, bit 1 reset sweep done
   * - 0x020
     - ``ID``
     - R
     - 0x5EB0_0002
     - constant (release 1.0 reads 0x5EB0_0001)
   * - 0x024
     - ``CONFIG``
     - R
     - 
     - bits 4:0 ``REFIT_LANES``, the samples re-encoded per refit cycle

Compare functions follow the usual order: 0 NEVER, 1 LESS, 2 EQUAL, 3 LEQUAL,
4 GREATER, 5 NOTEQUAL, 6 GEQUAL, 7 ALWAYS. A sample passes when the function
of (incoming depth, stored depth) is true.

While ``CTRL`` bit 4 is set for a quad, the quad's verdict is full test,
whatever its coverage, function or record. The quad is then merged like any
other quad with that verdict, its pass mask is exact, and it changes records
and sequence numbers as a quad that is not culled. Release 1.0 has no bit 4
and reads it as 0.

Bits outside the listed fields read 0 and are ignored on write. A read of
``CMD`` returns 0, and a write to ``STATUS``, ``ID`` or ``CONFIG`` is ignored;
neither sets ``apb_pslverr``. ``STATUS`` bit 0 is set from the start of a
command until the quad port opens again, that is, until every L2 write of the
command is acknowledged.

A write to ``CMD`` while a command is busy completes with ``apb_pslverr``
high and starts nothing. ``CLEAR_DEPTH`` is the depth of every sample of a
cleared tile that has not been written since, so it must not change while
such tiles are in use. ``COMP_BASE`` and ``EXP_BASE`` must not change while
tiles are in use either, and the compressed and expanded areas of the tiles in
use must not overlap (both bases are 0 after reset).

Ordering
--------

- Quads are tested and merged in acceptance order. A quad sees the depths
  written by every quad accepted before it.
- ``CTRL`` is sampled for each quad in its acceptance cycle. The order
  between an APB write to ``CTRL`` and a quad accepted in the same period
  is free; after ``apb_pready`` of the write, every newly accepted quad uses
  the new value.
- A command (``CMD``) takes effect after every quad accepted before the
  ``CMD`` access starts, and before every quad accepted after its
  ``apb_pready``. For a quad accepted in between the order is free, since the
  port closes when the ``clk`` side takes the request and a short command can
  end before ``apb_pready``. The quad port is closed while the command is
  pending and running.
- Reads and writes of different tiles on L2 may be reordered by the
  crossbar. The unit never has a read of a tile outstanding together with an
  unacknowledged write to that tile.

Reset of one clock domain
-------------------------

- ``rst_n`` alone: every record and slot is discarded, dirty ones included,
  and credits return to 0. A verdict or pass mask not yet presented when the
  reset acts (one cycle after ``rst_n`` is sampled low) is never presented,
  so those quads get none. The L2 crossbar port must be idle or reset
  together with ``rst_n``: a read return or write acknowledge of a request
  made before the reset must not arrive after it, since the unit cannot tell
  it from one of a new request. The quad port is closed until the sweep
  ends. APB
  registers in the ``pclk`` domain keep their values; an APB access in
  flight completes after the core reset ends. The ``clk`` copies of the
  configuration registers are reloaded from the ``pclk`` registers by the
  first access after the reset. Software must therefore make an APB access
  after a core reset and before any quad traffic; until then the ``clk``
  copies hold their reset values (``COMP_BASE`` and ``EXP_BASE`` 0).
- ``apb_presetn`` alone: the APB registers return to their reset values and
  an access in flight is abandoned. The ``clk`` copies keep their values
  until the next access of any kind, which loads every copy from the
  registers, at their reset values except the one that it writes (``CTRL``
  0xF, ALWAYS with write, and both bases 0). Quads and a command running
  then use that configuration. Software therefore makes its first access
  after ``apb_presetn`` only when every accepted quad has its pass mask and
  no command is running, and sends no quad and starts no command until it
  has written every configuration register again. The ``clk`` side finishes
  any handshake that it has started. A command already running completes.
- Minimum length: ``rst_n`` 4 ``clk`` cycles; ``apb_presetn`` 4 ``pclk``
  cycles. A reset of both domains must overlap by at least 4 ``pclk``
  cycles.
