Function checks
===============

Sign-off's bench, coverage and mutant checks on the RTL, with
``signoff run signoff/seabed_hz.toml --only lock,design,bench,coverage,mutants``.

Mismatch between the simulated and the synthesized RTL
------------------------------------------------------

The first mutant runs stopped before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 98 s
        error run: with no mutant on, run test=refit of seabed_hz_tb does not
        pass on the RTL as Yosys reads it: BENCH FAIL cycle 12419: refit: tile
        5ca10b sample 8 depth in L2 c29768, model c29767

The bench passed on the RTL in Verilator, so the RTL read differently in the
two tools. ``hz_refit`` alone, as RTL and as read by Yosys, was driven with
the same random inputs for 20,000 cycles in one Verilator harness:
19,983 cycles differed, all on ``new_residual``. The residual image was
written in a clocked ``for`` loop through a variable part-select, and only
the first lane's slice was kept in the Yosys reading. A loop variable shared
between a clocked and a combinational block (``lane`` in ``hz_refit``,
``k`` in ``hz_merge`` and ``hz_mq``) had the same two drivers.

Fix (commits 22c3ebc and 0af596a): each always block has its own loop
variable, and each sample's residual slice is written by its own block with
a constant slice. The harness then showed 0 differing cycles, and the mutant
check ran.

Results
-------

===================================  ===============  ===============
check                                commit 0af596a   commit c47b82a
===================================  ===============  ===============
bench (12 runs)                      pass             pass
coverage (lines, branches)           pass             pass
mutants, all modules                 25 of 30         25 of 30
mutants, control logic               met              met
===================================  ===============  ===============

Surviving mutants at commit c47b82a, before the tests below:

- ``hz_merge``: look-ahead valid stuck at 1; ``next_version`` bit 0
  inverted; ``xout_return`` bit 3 stuck at 1; ``e_candidate`` with
  ``!e_culled`` inverted; the refit version condition inverted.
- ``hz_mq``: ``la_tile`` bit 4 stuck at 1.
- ``hz_refit``: one carry term of a lane's prefix adder stuck at 0.
- ``hz_rebuild``: ``issue_left`` bit 14 stuck at 0 (only a count of over
  16,384 tiles reaches it).
- ``hz_sum``: the write-back register's sequence compare stuck at 0;
  ``seq_count`` bit 11 stuck at 1.

The bench checks exact verdicts only where the model knows the record
exactly (settled runs and idle gaps), so a mutant that only loosens a
record at full rate is caught by no run. This still holds for a record
that quads which merge reach at full rate; culled quads now leave the
record known (see "Tightening at the write-back register").

Tests for the survivors
-----------------------

RTL of commit c47b82a, unchanged. The bench keeps its 12 runs; no run is
added. Each test below names the survivor it answers and the run that holds
it. Each survivor was also applied by hand to a private copy of the RTL and
run in Verilator (-O0, 4 threads at most, all-ones initial values as in
the sign-off mutant runs); the run named after each test is the one that
fails on that copy.

Throughput bounds (runs hit, change, refit, rebuild)
  The bench fails a figure above its bound in the specification, section
  "Throughput and latency": ``hit_cycles_per_kquad`` 1,000,
  ``verdict_latency_cycles`` 5, ``change_cycles_per_kquad`` 2,000,
  ``refit_cycles`` times ``refit_lanes`` 64, ``rebuild_cycles_per_tile`` 6.
  A figure that is not measured fails. What the figures measure is
  unchanged. ``next_version`` bit 0 inverted gives
  ``change_cycles_per_kquad`` 2,482 (run change fails).

Runs of quads (run change)
  Clean hits over 8 tiles whose tile numbers have bits 4:0 from 0 to 7, in
  runs of r quads per tile. One cycle a quad within a tile and two cycles a
  tile change (sections "Merge" and "Throughput and latency") give r + 1
  cycles a run. Bounds, cycles per 1,000 quads: runs of 2, 1,500; 3, 1,334;
  4, 1,250; 8, 1,125; runs of 2 and 1 in turn, 1,667; runs of 2 each
  followed by an uncovered quad of a third tile, 1,667. The RTL meets each
  bound exactly or 1 cycle under it. ``e_candidate`` with ``!e_culled``
  inverted gives 2,298 in runs of 2 and 1 (run change fails).

Refit behind a full merge queue (run change)
  The same stream of 130 runs of 8 quads is sent twice: behind a quad that
  fits its slot plane, then behind one that refits. The merge queue is full
  when the refit ends, so the next-slot reads come from the look-ahead.
  The specification says a refit adds 64/N cycles to the mask stream: 16
  cycles at N = 4, and the RTL adds 16. ``la_tile`` bit 4 stuck at 1 (in
  the third entry of the look-ahead search) adds 78 (run change fails).

Carry scenarios (run refit)
  20 tiles, one for each bit j from 4 to 23. The first plane is flat at
  2^j + 2; an overflowing quad makes the refit fit a flat plane at
  2^j - 4. Sample 1 (refit lane 1 at 4, 8 and 16 lanes) holds 2^j + 5:
  residual 3 on the first plane and 9 on the fitted one, so the re-encode
  sum crosses 2^j and its carry starts at bit j + 1 and runs through every
  prefix level above it. Sample 9 (lane 1 at 4 and 8 lanes) holds 2^j:
  residual -2, then 4, with a carry out of residual bits 2 and 3. Every one
  of the 94 stuck-at-0 carry terms of lane 1's difference adder that reach
  its 26 result bits, applied one at a time, fails run refit.
  A third quad of the same tile follows the overflowing one. Without it the
  last tile failed on the frozen RTL: when the refit result is folded into
  the slot and the merge stage holds no quad of the open tile, the fold
  still writes the residuals of the stale quad registers (tile 5ca12e,
  sample 3: residual -6 instead of 0, depth 0x7FFFF6 instead of 0x7FFFFC,
  run refit, seed 1). That is an RTL defect against section "Merge",
  Refit ("every written sample is then re-encoded against the new
  plane"). The fix and the test that shows the defect are in section
  "Refit fold with an empty merge stage" below.

Two refits in one stream (run refit)
  6 tiles at full rate: a flat first write; a quad 16 and 24 above it
  (refit to A + 8x); 1 to 6 quads on that plane at positions that hold no
  corner sample; a quad 16 and 24 above it in rows 2 and 3 (refit to
  A + 8x + 8y, which starts in the cycle its quad reaches the merge); a
  quad 2 above the first fitted plane, whose residuals on the second are 2
  and -6. The refit version condition inverted leaves that quad's residual
  against the first plane (run refit fails in the L2 image check).

Tightening at the write-back register (run directed)
  A tile is written in full at 0x400000. In each of 13 rounds another tile
  of the same record index takes the record; a writer of the tile misses
  it (record 0 to 0xFFFF); k uncovered quads of the tile follow, then an
  uncovered quad of the next tile, which moves the record to the
  write-back register; k runs from 0 to 12, so one round meets the
  tightening there. The settled probe behind the slot bounds must be
  culled. The sequence compare of the write-back register stuck at 0
  leaves the probe a full test (run directed fails).
  The model keeps a waiting tightening past a quad that the unit culls and
  that has another record index, or is an uncovered quad of the same tile
  (no merge, no new tightening, no sequence number: section "Records").
  Before, any quad that followed at full rate made the record uncertain.

Sequence numbers 16,384 writers apart (run directed)
  An uncovered quad that misses makes a record with the counter's value S.
  16,384 writers of another tile follow at full rate (16,418 cycles). A quad
  of the first tile that cannot write is then merged; its tightening
  carries S + 16,384, which must not apply, so the settled probe stays a
  full test. ``seq_count`` bit 11 stuck at 1 makes the counter repeat every
  16,384 writers, the tightening applies and the probe is accepted (run
  directed fails).

Rebuild of 16,392 tiles (run rebuild)
  A rebuild with bit 14 set in ``CMD_COUNT``. The first 64 header beats
  must arrive within 1,000 cycles at 6 cycles a tile or less; a core reset
  then ends the command (the whole range takes about 98,000 cycles) and
  ``STATUS`` must show the sweep done and no command busy. With
  ``issue_left`` bit 14 stuck at 0 the rebuild issues 8 tiles and waits
  (run rebuild fails).

Drawn tile at slot row 255 (run directed)
  The expanded pair test also draws the tile with the pair's bits 23:8 at
  slot row 255, so its slot and L2 header are checked. ``xout_return``
  bit 3 stuck at 1 returns from the write-out of the expanded buffer into
  the flush loop, which writes the dirty open slot to row 255 and the
  header of that tile in EXPANDED format (run directed fails).

Results of the sign-off run
---------------------------

``signoff run signoff/seabed_hz.toml --only
lock,design,bench,coverage,mutants``, RTL of commit c47b82a with the bench
above:

===================================  ===========================
check                                result
===================================  ===========================
bench (12 runs)                      pass; 20.2 s of run time
coverage, lines                      99.37 % (1,723 of 1,734)
coverage, branches                   98.98 % (773 of 781)
mutants, all modules                 29 of 30 caught (bar 26)
mutants, control logic               20 of 20 caught (bar 14)
===================================  ===========================

The run time is the sum of the 12 runs' Verilator wall times in that run;
the same runs took 13.8 s in the sign-off run before these tests. The
mutant draw is the same as before (numbers 0 to 31 and 90 to 111). The
mutants check still fails on one item: the pending row for mutants has
nothing left under it.

Survivor
--------

- ``hz_merge``: look-ahead valid stuck at 1 (below the branch of the quad
  in D). It feeds only the next-slot read and drop: with no later tile in
  view, the next slot reads the row of the look-ahead default (tile 0) and
  drops it when a later tile comes into view. Read from the RTL, that
  costs a merge cycle only when the later tile reaches the queue head
  while that read is in flight, which makes a pass mask later but changes
  no mask, no verdict and no L2 image. With the mutant applied by hand, runs workload and directed
  end 146 cycles later and 22 cycles earlier than on the RTL (their random
  L2 timing diverges after the first shifted cycle; ``FIGURE cycles`` is
  14,444 instead of 14,297) and every check passes; the other 10 runs end
  in the same cycle. The throughput bounds hold. The specification bounds
  no pass-mask latency, so no check of the bench follows from it.

Refit fold with an empty merge stage
------------------------------------

Defect
  When a refit result is folded into the open slot and the merge stage
  holds no quad of the open tile, the fold writes the residuals of the
  stale quad registers of D over the re-encoded ones. This contradicts the
  specification, section "Merge", Refit: "every written sample is then
  re-encoded against the new plane".

Cause
  In ``hz_merge``, ``merged_slot`` is the merge base with the quad writes
  of D applied. Those writes (``write``, ``write_fit``) are not qualified
  by D's valid bit, its tile match or its merge. In state ``S_RUN`` the
  open slot takes ``merged_slot`` only when the quad merges
  (``merge_fire``). In state ``S_FOLD`` the merge base is the refit image,
  and the open slot took ``merged_slot`` whenever the fit succeeded
  (``refit_ok``). With D empty, D still holds the overflowing quad; its
  samples that fit the old plane were written again with their residuals
  against the old plane.

Fix
  In state ``S_FOLD`` the open slot takes ``merged_slot`` when the quad in
  D merges in that cycle (``merge_fire``), else the refit image alone.
  ``merge_fire`` already covers D's valid bit, the tile match and the
  version check. The change is one 2:1 select on the open slot's register
  input. It adds no logic to the path from the tile compare to the
  base-point sum (``f_tile`` to ``d_point``): ``merge_fire`` and the open
  slot's register input are outside that path. No synthesis or timing run
  was made for this change.

Test (run refit)
  8 tiles, then a closing tile, at ``FUNC_ALWAYS`` with depth writes on.
  Tile n: a first write at quad position 0, flat at D, with residuals 0,
  3, -1 and 2; then one quad at position 1 (n even) or 2 (n odd), flat at
  D - 20, whose samples 0 and 2 overflow (residual -20) and whose samples
  1 and 3 fit the first plane with residual -6. That quad is the last
  quad of its tile. Corners 7 and 56 take its plane, so the fitted plane
  slopes by -731/256 per sample in x and y, and every residual but
  sample 0's changes (sample 3 at position 1: -6 on the first plane, 3 on
  the fitted one). The first quad of the next tile follows at full rate
  (n of 0, 1, 4 and 5) or settled, more than 20 cycles after the last
  result (n of 2, 3, 6 and 7). The refit starts in the cycle that gives
  the overflowing quad's pass mask and takes 64/N cycles, 16 at N = 4, so
  the merge stage is empty at the fold. The L2 image of every tile is
  checked against the model after a flush. The bench keeps its 12 runs;
  the carry scenarios keep their third quad.

  RTL of commit bf2a1e3 with this test, ``signoff run
  signoff/seabed_hz.toml -j 4 --only lock,design,bench``: bench 15 of 16
  items passed; run refit fails with::

      BENCH FAIL cycle 16593: refit: tile 5ca14d PLANE image bit 207 is 0, model 1 (header 1125ca15, model 1125ca15)
      BENCH FAIL cycle 16593: refit: tile 5ca14d sample 3 depth in L2 301ff1, model 301ffa
      BENCH FAIL cycle 16593: refit: tile 5ca14e PLANE image bit 218 is 1, model 0 (header 1775ca15, model 1775ca15)
      BENCH FAIL cycle 16593: refit: tile 5ca14e sample 5 depth in L2 302fec, model 302ffa

  Sample 3 of tile 5ca14d holds residual -6 against the fitted plane
  (depth 0x301FF1) instead of 3 (depth 0x301FFA). The image check stops
  after four mismatches, so tiles 5ca151 and 5ca152 are not reported. A
  second run of the final bench on a private copy with the same RTL
  (``--only design,bench``) gives the same four lines. The
  full-rate cases pass on that RTL: the quad of the next tile in D had
  differences out of range at the fold (seen with a debug print in a
  private copy of the RTL), so its writes were not folded.

  With the fix, run refit passes. With the select stuck at the refit
  image (a private copy of the RTL, ``--only design,bench``), the writes
  of a quad that merges in the fold cycle are lost, and runs change and
  refit fail (run refit: tile 5ca0fb, written mask bit 6; run change: tile
  dd2f88, rmin).

Results
  ``signoff run signoff/seabed_hz.toml -j 4 --only
  lock,design,bench,coverage,mutants``, RTL of commit bf2a1e3 with the fix
  and the bench above:

  ===================================  ===========================
  check                                result
  ===================================  ===========================
  lock                                 pass, 2 of 2 items
  design                               pass, 14 of 14 items
  bench (12 runs)                      pass; 21.5 s of run time
  coverage, lines                      99.37 % (1,723 of 1,734)
  coverage, branches                   98.98 % (775 of 783)
  mutants, all modules                 29 of 30 caught (bar 26)
  mutants, control logic               20 of 20 caught (bar 14)
  ===================================  ===========================

  The run time is the sum of the 12 runs' Verilator wall times in that
  run, on a machine shared with a place-and-route run. The new select adds
  two branches; both are reached. The mutant draw is the same as before
  (numbers 0 to 31 and 90 to 111), and the survivor is the same:
  look-ahead valid stuck at 1 (section "Survivor"). The mutant check ran
  every run on the RTL as Yosys reads it, with no mutant on, and every run
  passed. Every figure of the bench is unchanged: ``hit_cycles_per_kquad``
  1,000, ``verdict_latency_cycles`` 3, ``change_cycles_per_kquad`` 2,000,
  ``refit_cycles`` 16 at ``refit_lanes`` 4, ``rebuild_cycles_per_tile`` 6,
  ``cycles`` 14,297.

  The X-check (``make -f tb/xcheck/Makefile -j3 xcheck``, Icarus Verilog,
  four-state) passes in its three variants (clocked, clocked with payload
  inputs unknown, stopped clocks), 3,000 clk cycles each at 0.889 ns.
