Release 1.1: hierarchical-Z disable as a functional ECO
=======================================================

Release 1.1 adds ``CTRL`` bit 4, the hierarchical-Z disable, and reads
``ID`` as 0x5EB0_0002 (interface, APB). The frozen RTL and bench stay as
they are. The RTL, model and bench changes are patches in ``eco/``, which
``make -f eco/Makefile source`` applies to a copy in ``build/eco/src``. The
ECO itself (``eco/hz_disable.tcl``) edits release 1.0's routed database
``8_eco`` into ``9_hz_disable``, and ``signoff/seabed_hz_eco.toml`` signs
it off with the same locked limits, a ``[frozen]`` table and its own
targets.

Design of the change
--------------------

The bit travels with the quad like the rest of ``CTRL``: a ``pclk``
register, its ``clk`` copy, the snapshot in the input register at
acceptance, and one register in H2. In H1 the test gets its own copy of the
compare function and the coverage. With the bit set these copies are
NOTEQUAL and all samples covered, which never culls, so the quad may write
and its record, sequence number and tightening follow the rules of a quad
that is not culled. The verdict is then set to full test after the test.
The merge queue still takes the quad's own function and coverage.

The summary loop (H2 record select, test, widening, new open record) keeps
its logic. The test reads the new copies instead of ``h2_func`` and
``h2_cov``, and the forced verdict is two gates on ``enq_verdict`` after
the old logic. A first form of the change forced the compare keys in H1
instead. Synthesis of that RTL split ``h2_zmin_hi`` and ``h2_zmax_hi`` from
the key registers, which release 1.0 shares between the test and the
widening, so it would have needed 32 more registers and a split of their
loads; it was dropped before any edit.

Estimate
--------

Made before the edit, from release 1.0's netlist (run ``rev12``,
``8_eco.v``) and the synthesis of the patched RTL (flow variant
``hz_disable``) by ``eco/patch.py``, whose report lists every cell. The
resynthesis differs from release 1.0's synthesis only in ``hz_apb``,
``hz_in``, ``hz_sum`` and the top, since synthesis keeps the hierarchy.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - new registers
     - 11: ``reg_hz_disable`` (pclk), ``cfg_hz_disable``,
       ``in_hz_disable``, ``h2_hz_disable``, ``h2_test_func[2:0]``,
       ``h2_test_cov[3:0]``, each on the clock leaf of the register it
       follows in its scan chain
   * - changed registers
     - 3: ``apb_prdata[0]``, ``[1]`` and ``[4]`` (ID and ``CTRL`` read data)
   * - moved loads
     - 22 pins of the test logic from ``h2_func`` and ``h2_cov`` to their
       copies
   * - forced nets
     - 2: ``enq_verdict[1]`` set, ``enq_verdict[0]`` cleared (slack 83.0
       and 57.8 ps at SS before the edit)
   * - cells added
     - 128 from the resynthesized cones (11 registers, 26 buffers, 24
       inverters, 67 gates), plus fill around them
   * - cells removed
     - 28 dead gates of the old read-data cones, plus the fill under the new
       cells
   * - cells moved or resized
     - 0: every start cell is locked while the new cells are legalized
   * - nets rerouted
     - about 240: 128 new nets and 141 existing nets whose pins change
       (8 of them clock leaves), less the 28 nets of the dead gates

The changed registers sit at the left edge with the APB pins
(``apb_prdata`` at x 2 to 8 um, y 26 to 38 um; ``reg_wen``, ``cfg_wen`` and
``in_wen`` near (5 to 15, 50) um), and in the summary unit (``h2_func`` near
(72, 96) um, ``h2_cov`` near (66, 10) um). Before the edit the test logic
had 251 to 279 ps of setup slack through ``h2_func`` and ``h2_cov``, and the
APB paths several nanoseconds. The goals of ``signoff/seabed_hz_eco.toml``
bound these figures with room for the fill: cells added at most 450, cells
removed at most 550, none moved or resized, nets rerouted at most 300.
