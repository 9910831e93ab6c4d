Seabed-HZ specification
=======================

``seabed_hz`` keeps the depth buffer of one render backend as 8x8-sample
tiles. Each tile has a 64-bit summary record (min and max) for the
hierarchical-Z test and a 512-bit slot that holds the tile compressed as a
plane plus 5-bit residuals. Tiles that do not compress are kept expanded, 64
depths of 24 bits. Records and slots are cached in eight SRAM banks; tiles
live in L2 memory. The block is one flat level, clocked by ``clk`` at 889 ps
at SS 0.63 V 100 C, with an APB register file on ``pclk``. Ports, registers
and ordering are in the Seabed-HZ interface page.

Formats
-------

Depth
  24-bit unsigned (D24), 0 to 2^24-1.

Plane
  ``base``, ``dzdx`` and ``dzdy``, each 32-bit two's complement with 8
  fraction bits. ``base`` is the depth at tile sample (0,0) minus 2^23.

Plane evaluation
  Sample (x, y), x and y from 0 to 7, evaluates to
  ``v = 2^31 + base + x*dzdx + y*dzdy`` carried exactly (2^31 is 2^23 with 8
  fraction bits), then rounded to an integer with ties to even
  (``i = v >> 8``, plus 1 when ``v[7:0] > 128``, or when ``v[7:0] == 128``
  and ``i`` is odd), then clamped to 0 to 2^24-1. Written ``P(x, y)``.

Sample depth
  A sample whose written bit is set has depth ``P(x, y) + r`` with its
  residual ``r`` (5-bit signed, -16 to 15). The encoder only stores a
  residual that gives a depth in range. A sample whose written bit is clear
  has the clear depth, ``CLEAR_DEPTH``. A tile in EXPANDED format keeps its
  64 depths directly.

Sample index
  ``i = 8*y + x``. Corners are samples 0 (0,0), 7 (7,0), 56 (0,7) and 63
  (7,7).

Summary record, 64 bits
  =========  ========================================================
  bits       field
  =========  ========================================================
  0          valid
  2:1        format: 0 CLEAR, 1 PLANE, 2 EXPANDED
  16:3       tag, ``tile[23:10]``
  32:17      min, bound depth bits 23:8 (rounded down, decodes as min*256)
  48:33      max, bound depth bits 23:8 (rounded up, decodes as max*256+255)
  63:49      sequence number of the last quad that could write the tile
  =========  ========================================================

  Both bounds are clamped to 0 to 2^24-1 before their top 16 bits are
  taken, so neither wraps. Record index ``tile[9:0]``: summary bank
  ``tile[1:0]``, row ``tile[9:2]``.

Slot, 512 bits
  =========  ========================================================
  bits       field
  =========  ========================================================
  0          valid
  1          dirty: differs from the tile's compressed area in L2
  3:2        format: 0 CLEAR, 1 PLANE, 2 EXPANDED
  19:4       tag, ``tile[23:8]``
  24:20      rmin, least residual written since the plane was set
  29:25      rmax, greatest residual written since the plane was set
  31:30      zero
  63:32      base
  95:64      dzdx
  127:96     dzdy
  191:128    written mask, bit i for sample i
  511:192    residuals, sample i at bits 192+5i+4:192+5i
  =========  ========================================================

  Slot index ``tile[7:0]``; data bank b holds bits 128b+127:128b of every
  slot at row ``tile[7:0]``. A slot in CLEAR format has a zero written mask.
  A slot in EXPANDED format has zero plane, mask and residuals; its depths
  are in the expanded buffer or in L2.

Memory image
  Tile t has a compressed area of 2 beats at ``COMP_BASE + 2t`` and an
  expanded area of 6 beats at ``EXP_BASE + 6t``. The compressed area holds
  the slot image, bits 255:0 in the first beat, with valid 1 and dirty 0.
  For a CLEAR or EXPANDED tile only the first beat (the header beat) is
  written, with the header fields set and every other bit zero. The
  expanded area holds 64 depths, sample i at bits 24i+23:24i of the 1,536
  bits, beat j at bits 256j+255:256j. A tile's format in memory is the one
  in its header beat. Every tile that is drawn must have been cleared or
  rebuilt once, so that its header beat is defined. Beat addresses wrap
  modulo 2^32.

Hierarchical-Z test
-------------------

The quad's ``zmin`` and ``zmax`` are taken over its covered samples. The
record decodes as ``Rmin = min*256`` and ``Rmax = max*256 + 255``.

=========  =======================  =======================
function   cull when                accept when
=========  =======================  =======================
NEVER      always                   never
LESS       zmin >= Rmax             zmax < Rmin
EQUAL      zmax < Rmin or           never
           zmin > Rmax
LEQUAL     zmin > Rmax              zmax <= Rmin
GREATER    zmax <= Rmin             zmin > Rmax
NOTEQUAL   never                    zmax < Rmin or zmin > Rmax
GEQUAL     zmax < Rmin              zmin >= Rmax
ALWAYS     never                    always
=========  =======================  =======================

Cull is checked first. Otherwise the verdict is full test. A quad with no
covered sample is culled. On a record miss (invalid, or another tag) the
verdict is full test, except NEVER and no coverage (cull) and ALWAYS
(accept). A culled quad is not merged and its pass mask is 0.

When ``CTRL`` bit 4 (hierarchical-Z disable) is set in the quad's snapshot,
the verdict is full test for every quad, with or without coverage and for
every function, on a hit or a miss. Such a quad may write when its depth
write enable is set, and the rules below apply to it as to any quad that is
not culled. The H1 stage gives the test its own copy of the function and
the coverage, NOTEQUAL and all samples covered, which never culls, so the
quad may write with no extra logic in the H2 summary loop. The verdict is
then set to full test after the test, and the merge queue takes the quad's
own function and coverage. ``zmin`` and ``zmax``, and so the widening of the
record, are still taken over the quad's own covered samples, so a quad with
no covered sample widens nothing.

Records
-------

The record of the tile being tested is held in an open record register.

- A quad that may write (verdict not cull, depth write enable set) takes the
  next value of a global 15-bit sequence counter. The counter advances for
  every such quad and never restarts except at reset. The record's min and
  max widen to cover the quad's ``zmin`` and ``zmax`` (top 16 bits), and the
  record's sequence number becomes the quad's.
- A quad that cannot write carries the counter's current value and changes
  nothing. A writer takes the counter plus one, and the counter advances to
  it.
- A culled quad that misses the record still makes the new record.
- The open record and the write-back register are looked up by record
  index. When either holds the quad's index it is the quad's record, and a
  different tag there is a miss, as for a bank row.
- On a record miss a new record is made with the quad's tag, format PLANE,
  min 0, max 0xFFFF and the quad's sequence number; the old record of that
  index is lost. Its bounds are exact once a tightening arrives.
- After each merge of a tile in CLEAR or PLANE format, the merge sends a
  tightening: tile, sequence number of the merged quad, format, and bounds
  from the slot. It applies to the open record, or to a record in a bank by
  read-modify-write in a cycle in which that bank is free, only when both
  the full tile address and the sequence number are equal. Every tightening
  passes through a one-entry register; a newer one replaces a waiting one.
  A tightening still waiting when a command writes a record of the same
  index is dropped, since the new record may carry the same sequence
  number. A tightening is never applied to a record whose sequence number has
  moved, so it never drops a pending widening.
- Slot bounds: ``lo = min(P at the four corners) + rmin`` and
  ``hi = max(P at the four corners) + rmax``, each clamped to 0 to
  2^24-1; when the written mask is not all ones, ``lo`` and ``hi`` also
  cover ``CLEAR_DEPTH``; when the mask is zero they are ``CLEAR_DEPTH``
  alone. min is ``lo[23:8]`` and max is ``hi[23:8]``.
- The bounds of a tile in EXPANDED format are only widened by quads, or set
  by a rebuild.

Hierarchical-Z pipeline
-----------------------

- A: the quad is captured in the input register with ``CTRL``.
- A+1 (H1): ``zmin``, ``zmax``; tile matches against the open record, the
  quad in H2 and the write-back register; summary read issued on a change.
- A+2 (H2): record from the bank, the write-back register or the open
  record; tag check; test; widening; the new open record is registered. The
  old open record moves to the write-back register.
- A+3: verdict registered and driven on ``r_hz_*``; the write-back register
  is written to its bank.

A quad whose tile differs from the open record's makes ``q_ready`` low in
the next cycle, so the write-back at A+3 never meets a read of H1 in the same
bank. When every quad changes tile, quads are accepted at A, A+1, A+4, A+5
and so on, two cycles a quad on average. Summary bank priority is the H1
read, then the write-back, then a record write of a command, then a
read-modify-write of a tightening; the reset sweep runs alone. The open record is written back before a command runs.

Merge
-----

Quads leave the merge queue in acceptance order. Culled quads give a pass
mask of 0 and touch no slot.

Slots
  The open slot holds the tile being merged as plane, written mask and
  residuals. The next slot holds the next tile in the merge queue (the
  first tile after the head entry that differs from it and is not culled),
  read from its bank row ahead of its first quad. The banks alternate the
  next slot's read and the old slot's write-back, so a tile change costs
  two cycles. The open slot is written back to its bank row at every tile
  change and at a close, clean or dirty. A read of a row whose write-back
  is still pending takes the slot being written instead of the bank data,
  so tiles A, B, A see the fresh slot.

Same index, other tile
  When the next tile has the open tile's slot index and another tag, no read
  ahead is made. At the tile change the open slot is the victim: it is
  evicted to L2 if dirty, and the new tile is filled into the open slot
  without writing the bank row first. The row is written when the new tile
  closes.

Slot miss
  A slot whose row is invalid or holds another tag misses. A valid dirty
  victim is evicted (2 beats; an EXPANDED victim is written out from the
  expanded buffer if that holds it dirty). The tile is then filled from its
  compressed area (2 beats). A header in CLEAR format gives a CLEAR slot;
  in EXPANDED format the slot is EXPANDED and its depths are filled into the
  expanded buffer (6 beats) when a quad needs them. The merge stalls while
  quads keep being tested until the merge queue is full.

Sample compare
  Each covered sample k passes when ``F(q_depth[k], stored depth)`` is true
  for the quad's compare function ``F``. When the quad's write enable is set,
  each passing sample's depth becomes ``q_depth[k]``.

Encode
  In a slot in CLEAR format, the first passing write sets the plane to the
  quad's plane and the format to PLANE. A written depth ``d`` is stored as
  ``r = d - P(x, y)`` with its written bit set when -16 <= r <= 15; rmin and
  rmax widen to cover r. Otherwise a refit starts.

Refit
  The new plane is fitted from corner depths after the quad's writes. A
  corner whose written bit is clear takes the quad's own plane, evaluated
  and rounded at that corner. With ``d0 = depth(0,0)``,
  ``dx = depth(7,0) - d0`` and ``dy = depth(0,7) - d0`` (signed):
  ``base = (d0 - 2^23) << 8``, ``dzdx = (dx*9362 + 128) >>> 8``,
  ``dzdy = (dy*9362 + 128) >>> 8`` (arithmetic shift; 9362/256 is 256/7 to
  within 1 in 32,768, as 9362 x 7 = 65,534). Every written sample is then
  re-encoded against the new plane, N = ``REFIT_LANES`` samples a cycle,
  so the refit stops the merge for 64/N cycles. rmin and rmax are recomputed over the written
  samples, and unwritten samples get residual 0. If any written sample does
  not fit, the tile becomes EXPANDED:
  its 64 depths (clear depth for unwritten samples) go to the expanded
  buffer, which is marked dirty, and the slot becomes EXPANDED. Filling
  the buffer takes a second pass of 64/N cycles, after a dirty buffer of
  another tile is written out. No tightening is sent for a quad whose
  refit fails.

Expanded buffer
  ``hz_xbuf`` holds the 64 depths of one EXPANDED tile, with its tile
  address, a valid bit and a dirty bit. Before it takes another tile, and
  before any command, a dirty buffer is written out: 6 expanded beats, then
  the header beat in EXPANDED format. When an EXPANDED slot is merged and
  the buffer holds another tile, the buffer is written out if dirty and then
  refilled. Nothing is read ahead into it.

Pass masks leave in acceptance order, one per quad, from a register.

Commands
--------

A write of 1, 2 or 3 to ``CMD`` closes the quad port. A write of 0 starts
nothing, closes no port and writes nothing to L2. After a command write the
unit waits until the pipeline, the merge queue, the merge and the refit are
empty, writes back the open record and the open slot, drops the next slot,
writes out the expanded buffer if it is dirty, and then runs the command.
The quad port opens when the command ends and every L2 write that it made is
acknowledged.

- Clear, tiles ``CMD_FIRST`` to ``CMD_FIRST + CMD_COUNT - 1``: for each tile,
  the header beat in CLEAR format is written, the record is written (valid,
  CLEAR, min ``CLEAR_DEPTH[23:8]``, max the same, sequence number of the
  counter), a slot that holds the tile is made invalid without write-back,
  and the expanded buffer is made invalid if it holds the tile.
- Flush: every valid dirty slot is written to its compressed area and marked
  clean. Flush always follows the close.
- Rebuild, the same tile range: for each tile, the 6 expanded beats are read
  at one a cycle, the record is written as EXPANDED with the min and max of
  the 64 depths, the header beat is written in EXPANDED format, and a slot
  or expanded buffer that holds the tile is made invalid. A rebuild takes
  six cycles per tile while L2 returns a beat a cycle and the read credits
  cover the read latency plus 5 cycles. Records written by clear and
  rebuild take the sequence counter's current value.

A running command keeps the ``CMD_FIRST`` and ``CMD_COUNT`` that it started
with, although later accesses reload the ``clk`` copies. Tile numbers of a
range wrap modulo 2^24.

The merge uses L2 read tags 0 to 7 (0 and 1 for a slot fill, 2 to 7 for an
expanded fill); the rebuild uses tags 8 to 63, for up to 9 tiles in
flight.

Reset
-----

After ``rst_n`` ends, every row of the eight banks is written to zero (256
cycles) while ``q_ready`` stays low. The reset discards every record and
slot, dirty ones included. The sequence counter starts at 0.

Throughput and latency
----------------------

- One quad per cycle within a tile on hits (``hit_cycles_per_kquad`` at
  most 1,000: cycles from the first to the 1,001st accepted quad).
- Two cycles per quad when every quad changes tile, on hits
  (``change_cycles_per_kquad`` at most 2,000).
- Verdict 3 cycles after acceptance (``verdict_latency_cycles``, at most 5).
- A refit adds 64/N cycles to the mask stream (``refit_cycles`` times
  ``refit_lanes`` at most 64).
- A rebuild takes 6 cycles per tile (``rebuild_cycles_per_tile``: cycles
  from the first to the last header-beat write of a 64-tile rebuild, over 63).

The depth ROP relies on the pass-mask latency, which is counted from
acceptance to ``r_pm_valid`` of the same quad. For quads that hit their
record and their slot with no fill, refit or full merge queue ahead of
them, the pass mask comes at most 9 cycles after acceptance within a tile
(``pm_hit_latency_cycles``) and at most 12 cycles after acceptance when
every quad changes tile (``pm_change_latency_cycles``). A quad that changes
tile with no other quad ahead of it in the merge queue gets its pass mask
at most two cycles later than a quad that stays in the open tile. Its slot
is read ahead while it waits in the queue, and the bank data is registered
before its plane is used.

Units
-----

==============  ==============================================================
unit            contents
==============  ==============================================================
``hz_in``       input register, ``CTRL`` snapshot, ``zmin``/``zmax``,
                ``q_ready``
``hz_sum``      summary banks, open record, write-back register, test,
                widening, tightening, reset sweep of the summary banks
``hz_mq``       merge queue, 8 entries, registered next-tile look-ahead
``hz_merge``    data banks, open and next slot, plane evaluation, compare,
                encode, slot bounds, eviction and fill, flush, invalidation,
                reset sweep of the data banks
``hz_refit``    corner fit and N-lane re-encode
``hz_xbuf``     expanded buffer, 1,536 bits, with tile, valid and dirty, and
                the tile's compressed and expanded L2 addresses
``hz_rebuild``  clear and rebuild tile loops, min and max of expanded beats
``hz_l2``       read and write arbitration, credits, tags, write-ack tracking
``hz_apb``      APB registers, clock crossing, command sequencer
``hz_out``      result registers
``seabed_hz``   top: reset register, SRAM wrappers, units
==============  ==============================================================

SRAMs, clock gates and synchronizers sit behind wrappers: ``hz_sram_sum``
(``fakeram_256x64``), ``hz_sram_data`` (``fakeram_256x128``), ``hz_icg``
(``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``) and ``hz_sync2``
(two-stage synchronizer).

Clocking and modes
------------------

``clk`` runs everything but the APB register file, which runs on ``pclk``.
An APB access crosses to ``clk`` by a four-phase request/acknowledge
handshake with two-stage synchronizers. The address, write data and the
register file are held stable while the request is high, so the ``clk``
side samples them directly (qualified data). The ``clk`` side copies the
configuration registers on every request, starts a command on a ``CMD``
write, and captures ``STATUS`` into a holding register that the ``pclk``
side reads after the acknowledge. Mode ``func`` runs ``clk`` at 889 ps and
``pclk`` at 10 ns with ``scan_en`` 0; mode ``shift`` runs both at 10 ns with
``scan_en`` 1.

Floorplan and clocking
----------------------

The block is a rectangle of aspect 1.6:1 with its long edge south. The eight
SRAMs stand in one row along the north edge, the summary banks in the west
above the hierarchical-Z logic and the data banks in the east above the
merge logic. The quad port and the L2 channels enter on the south edge,
where the depth ROP and the crossbar stub abut. The result port, APB, scan,
clocks and resets enter on the west edge. Figures are at SS 0.63 V 100 C
unless stated, and each names the run that measured it.

Outline
~~~~~~~

The outline was fixed at RTL freeze (commit c47b82a) from the synthesis of
that RTL. ``flow/core_size.tcl`` adds the area of the synthesized cells, each
flop counted as the scan flop that replaces it, to the 8,426.9 um2 of the
SRAMs and divides the sum by the utilization of 53%. The core is 1.6 times
wider than tall. Its height is rounded to a multiple of 2.16 um (8 rows of
0.27 um, also 45 M4 tracks) and its width to a multiple of 0.432 um (8 sites,
also 9 M5 tracks). The core sits 2.16 um in from each die edge, so rows, M4
and M5 tracks share the core origin and SRAMs flush with the north edge keep
their M4 pins on track. ``CORE_SIZE`` in ``flow/config.mk`` holds the result,
and the locked limits hold the die area.

The height comes to 71 steps of 2.16 um for any sum of cell and SRAM area
from about 19,660 to 20,230 um2, and 1.6 times that height is exactly 568
steps of 0.432 um. The revised RTL of commit 1e5272a gives 20,223.3 um2
(run ``rev2``, floorplan log), so the freeze outline is still the one that
the rule would choose. Timing attempt 2 (commit 7af1043) gives 21,278.8
um2 (run ``rev5``), which the rule would size one step taller. The outline
stays fixed, and the floorplan is held to it and to 65% (the routed
ceiling of 75% less the 10 points that taps, repair and the tree add).

=====================================  =======================================
item                                   value
=====================================  =======================================
core                                   245.376 x 153.360 um, 37,630.9 um2,
                                       568 rows of 4,544 sites
die                                    249.696 x 157.680 um, 39,372.1 um2
cells and SRAMs at 53%                 19,944 um2, of which 11,517 um2 cells
utilization, RTL c47b82a               53.09% (run ``first_full_pass``)
utilization, RTL ced57f4               53.28% (run ``second_full_pass``)
utilization, RTL 1e5272a               54.16% (run ``rev2``)
utilization, RTL 7af1043               56.92% (run ``rev5``)
=====================================  =======================================

These utilizations are those of the project's utilization check, which
counts the well taps. The floorplan check leaves the taps out. It reads
52.91% on run ``second_full_pass``, 53.79% on run ``rev2`` and 56.55% on
run ``rev5``. It held 53% within 1 point until timing attempt 2, and now
holds the freeze outline and at most 65%.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` places the SRAMs by query, the banks of each master
in name order from west to east. Every SRAM (16.72 um wide, 42.0 um tall
for ``fakeram_256x64`` and 84.0 um for ``fakeram_256x128``) has its signal
pins on its west edge on M4. The first bank of each pair is therefore
mirrored (MY), so that the two pin edges of a pair face one channel, and
the pairs stand back to back. The channel width is 12 um rounded up to whole
sites, 223 sites or 12.042 um.

====================================  ===============  =======  =======  ======
instance                              master           x (um)   y (um)   orient
====================================  ===============  =======  =======  ======
``u_sum/g_bank[0].bank/ram``          fakeram_256x64     2.160  113.520  MY
``u_sum/g_bank[1].bank/ram``          fakeram_256x64    30.922  113.520  R0
``u_sum/g_bank[2].bank/ram``          fakeram_256x64    47.642  113.520  MY
``u_sum/g_bank[3].bank/ram``          fakeram_256x64    76.404  113.520  R0
``u_merge/g_bank[0].u_bank/u_ram``    fakeram_256x128  156.572   71.520  MY
``u_merge/g_bank[1].u_bank/u_ram``    fakeram_256x128  185.334   71.520  R0
``u_merge/g_bank[2].u_bank/u_ram``    fakeram_256x128  202.054   71.520  MY
``u_merge/g_bank[3].u_bank/u_ram``    fakeram_256x128  230.816   71.520  R0
====================================  ===============  =======  =======  ======

Positions are the lower left corners from the die origin. The summary row
starts at the west core edge and ends at x 93.124 um. The data row ends at
the east core edge and starts at x 156.572 um, so 63.448 um of the north
edge is free between the rows. Below the data banks 69.36 um of core height
is left for ``hz_merge``, ``hz_refit`` and ``hz_l2``, and below the summary
banks 111.36 um. ``hz_xbuf`` and ``hz_rebuild`` are meant for the south
centre, between the L2 pins and the summary banks.

The keep-outs are these:

- a soft placement blockage over each of the four pin channels, for the
  height of the pair, so that global placement leaves the channel to the
  buffers and hold buffers of the SRAM inputs
- rows cut 1 um short of every SRAM edge (``MACRO_ROWS_HALO_X`` and
  ``MACRO_ROWS_HALO_Y``), and a 1 um halo around each SRAM in the SRAM grid
- no cells in the 2.16 um between the core and the die edge

No region fences the units. Global placement is timing and routability
driven at a target density of 0.62. After placement repair, run ``rev2``
reads 57.4% over the core, and this density of cells over the area outside
the SRAMs (rows north to south, columns west to east):

=======  =======  =======  =======
13.9%    32.5%    18.3%     2.5%
42.8%    63.6%    49.7%    40.3%
47.9%    63.8%    60.0%    39.1%
=======  =======  =======  =======

Pins
~~~~

``flow/pins.tcl`` places the 970 signal pins by query, in the orders of the
page Seabed-HZ pin order, which is generated from that script and gives every
position. The quad port (234 pins) takes the west half of the south edge
and the L2 channels (594 pins) the east half, both on M5. The south spans
keep 4.0 um clear of the core corners and 1 um clear of the middle line.
The 142 pins of the west edge are on M4 and stop 46.0 um below the top of
the core, which keeps them 4 um below the 42 um summary banks. Pins are
spread evenly over the tracks of their span, which gives about 0.50 um a
pin for the quad port, 0.20 um for the L2 channels and 0.73 um on the west
edge. The north and east edges carry no signal pin.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds one grid for VDD and VSS. The block's supply pins
are its M9 straps, and IR drop is judged at them.

=====  ==========  ==========  ==========  ========================================
layer  width (um)  pitch (um)  offset      use
=====  ==========  ==========  ==========  ========================================
M1     0.018       0.54        0           rails along the rows
M2     0.018       0.54        0           rails along the rows, vias to M5
M5     0.120       2.7         1.5         straps over the core
M5     0.120       2.7         1.0         straps over each SRAM to its M4 pins
M6     0.288       10.8        1.5         mesh
M7     0.544       10.8        3.0         mesh
M8     1.6         21.6        5.0         mesh
M9     1.6         21.6        5.0         mesh and supply pins
=====  ==========  ==========  ==========  ========================================

On M5 to M9 each pitch holds one VDD and one VSS strap, and the M1 and M2
rails alternate between VDD and VSS at the row boundaries. The M6 to M7 and
M8 to M9 vias take a wider cut pitch, because the default via arrays break the
cut spacing of those layers. The SRAMs' own supply pins are M4 rails across
their width, which the SRAM straps on M5 join to the core grid's M6.

The core M5 pitch was halved from 5.4 um to 2.7 um after run
``second_full_pass`` (run record "ECO round and supply grid", section
"Supply grid"). Its worst VDD drop was in the top row of the channel between
the third and fourth data banks. The rails of a row that ends at an SRAM
halo are fed from one side only, and the 18 nm rails come to about 28 ohm
a micron. Two BUFx12 clock buffers at the west end of that row, 5 um from
the channel's one strap, took 15.6 mV of the 22.7 mV. At 2.7 um no row ends
more than about 2.7 um from a strap. Sign-off's drop analysis, on the grid
rebuilt over a copy of the routed database of run ``second_full_pass``
(variant ``grid_trial``), reads:

=====================================  ====================  ====================
figure (sign-off)                      M5 at 5.4 um          M5 at 2.7 um
=====================================  ====================  ====================
VDD drop                               3.24%, 22.7 mV        1.87%, 13.1 mV
VSS drop                               1.97%, 13.8 mV        1.58%, 11.1 mV
VDD M5 straps, VDD vias                94, 35,534            139, 64,629
=====================================  ====================  ====================

The limit is 3% per rail. The new grid blocks about twice the M5 tracks and
via stacks of the old one and has not been routed. No database built with
it has been signed off.

Port flops
~~~~~~~~~~

Every input is captured by a register, and every output but the L2 write
port is driven from a register. ``l2_wr_valid``, ``l2_wr_addr`` and
``l2_wr_data`` are a select of the held request registers of ``hz_merge``
and ``hz_rebuild``, so that a write leaves in the cycle of its handshake.
Address and data pass an AND-OR under registered select copies, and the
valid is each requester's valid ANDed with its registered grant. This
departs from the rule of Revision 2 that every output is driven from a
register, for the sake of the write rate. A registered valid would show a
write a cycle after its handshake while address and data still come from
the requester. The requester would then hold each beat a cycle longer and
write only every other cycle, which halves the merge's write rate.
Registers for address and data as well would add 288 flops to the scan
chains. The port flops of these outputs are therefore the requesters'
request registers, the grants and the select copies.

The port budgets count from the registers' mean clock arrival, so a port
flop clocked away from that mean spends its offset out of the budget. No
script places the port flops, which are left to timing-driven global
placement. ``flow/port_flops.tcl`` brings their clock arrival near the mean
after the tree is built. In each round, at the slow corner, the early port
flops of a leaf net share one new BUFx2 clock buffer at their centre, and a
late one moves to the net ahead of its leaf buffer if that is a plain buffer
(never across a clock gate). A flop is buffered or moved once at most, and a
net takes two moved clock pins at most, because each moved pin delays the
other leaves behind that net. The tolerance is 20 ps. The step runs 10
rounds at most and stops when a round leaves fewer flops within the
tolerance than the round before. It runs before the constraints are read
again, since the port delays take their reference register from the
arrivals at that time.

Run ``second_full_pass`` lifted 14 pins and added 17 buffers. Its clk port
flops arrive -37.5 to +39.0 ps about the register mean at SS and -23.0 to
+30.4 ps at FF (flow figures, placement parasitics). Sign-off's clocks check
allows 5% of the period (44.45 ps) and found 52.6 ps on 3 of 879 port
registers.

Clock tree
~~~~~~~~~~

Every clock gate leaves synthesis as an ``ICGx1_ASAP7_75t_L``. The wide
register groups take their gates through the ``hz_icg`` wrapper (ports
``clk``, ``enable`` and ``gated_clk``). The merge queue has one for each
ring entry, enabled by ``enq_valid`` and the entry's write slot bit, which
are both registers. Synthesis infers a gate for every other enabled group
of at least 4 flops (169 gates on run ``rev2``, before the wrapper was
used). Flops behind an ``hz_icg`` gate get no second gate, and an enable of
their own is kept as a multiplexer. Synthesis ties every gate's test enable
low, because ``scan_en`` is not a port of the units, and the scan swap at
the floorplan moves it to ``scan_en``. The testbench, lint and the X-check
simulate the cell with a model generated from the kit's Liberty view.

A gate's clock pin arrives one leaf stage ahead of its registers, and its
setup time is 52 ps at SS, so a gate enable should come from a register or
from registers through at most two gates.

The tree is balanced by structure. Every clk clock pin, registers and
SRAMs alike, sits the same number of cells below its port, and no chain of
delay buffers is used. ``flow/clock.tcl`` and ``flow/clock_repair.tcl``
build it in these steps:

1. Every register hangs on one leaf driver placed among its registers: its
   clock gate, or a buffer for ungated registers. A leaf holds at most 24
   registers within a box of 45 um half-perimeter (``CLOCK_LEAF_SIZE``,
   ``CLOCK_LEAF_SPAN``), so a gate with more registers, or wider spread
   ones, is copied. Run ``rev2`` gives 169 gates and 642 copies.
2. Each leaf driver is sized by its load, one unit of drive per 5 fF. The
   copies of one gate take their enable and test enable through one buffer
   each, so the enable logic sees one load.
3. Each SRAM clock pin gets a driver of its own at the pin.
4. A BUFx16f buffer is placed at each clock port, because the BUFx2 that
   the constraints put at every input took 86 ps to charge the wire to the
   first tree buffer.
5. The tree builder builds only the trunk, from the port buffers to the leaf
   drivers, without sink clustering.
6. After the tree, a leaf driver is sized up when its clock pins see more
   than 75 ps of slew at SS.

On run ``rev2`` (run record "Clock tree of the revised RTL") every clk
clock pin lies 8 cells below the port. The register arrivals spread over
54.5 ps at SS with placement parasitics and clock wires on M5, within the
budget of 88.9 ps, insertion runs from 312.3 to 366.8 ps, the worst
clock-pin slew at TT is 51.1 ps, the port flops lie within -20.6 and +10.7
ps of the mean, and the worst setup slack falls by 29.8 ps from placement.
These are estimates before routing; sign-off's clocks check needs a routed
database.

The tree of run
``second_full_pass`` was built from the clock port by one call of the tree
builder, which put the SRAMs on a macro tree of their own. Its worst setup
path in sign-off passes seven BUFx12 delay buffers in series
(``delaybuf_60_clk`` to ``delaybuf_66_clk``) ahead of the ungated registers.
On that tree's database, with placement parasitics:

=====================================  ==================  ==================
figure                                 SS                  FF
=====================================  ==================  ==================
clk arrival spread over 11,216 pins    100.2 ps            61.0 ps
clk setup skew, without uncertainty    284.0 ps            163.1 ps
clk setup skew, with 27 ps             311.0 ps            190.1 ps
pclk setup skew, without uncertainty   65.7 ps             37.9 ps
=====================================  ==================  ==================

Stage budget
~~~~~~~~~~~~

The 889 ps period is divided as below. Each stage of every unit must have
at most 520 ps of logic at SS in unit synthesis with ideal clocks
(``make -f flow/Makefile unit_stages``), and skew between clk registers must
stay within 10% of the period at SS.

=====================================  ========
item                                   ps
=====================================  ========
setup uncertainty                      27
skew between launch and capture        89
clock to output                        80
setup                                  22
5% derate on the data path             30
logic                                  520
wire                                   121
period                                 889
=====================================  ========

The derate is 5% of the logic and clock to output. Wire takes what is left.
Placement with repair is expected to end within 5% of the period (-45 ps).
Run ``rev2`` is far from this. Its worst unit stage is 1,600.0 ps (refit
lanes and spill, commit 1e5272a), and placement repair ends at -579.5 ps.
