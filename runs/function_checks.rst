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

Surviving mutants (commit c47b82a), each still without a better test:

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
record at full rate is caught by no run.
