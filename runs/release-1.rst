release-1: the release runs of 1.0
==================================

``signoff run signoff/rsu_slice.toml --release -j 3`` and ``signoff run
signoff/rsu_top.toml --release -j 10``, each with its own ``--out``, ran in
the checkout of signoff-10 (commit e334b44, the same layouts). The slice's
ran beside signoff-10 from its start, the top's once signoff-10 had written
the top's record, and ended after it. With ``--release`` signoff compares
each level's figures with ``runs/signoff.csv``, and nothing may be open at
the level. ``signoff/pending`` holds no row of either level.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   4702.24 s elapsed, 7373172 KB peak

   PASS  drc          3 of 3 items passed, 6535 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   6544.79 s elapsed, 14637068 KB peak

The figures equal signoff-10's at both levels. The top's DRC ran on the
same 697 windows as signoff-10's. The project's scripts are not part of
these runs; their results in signoff-10 stand, with the flat timing and
clock steps failing, so 1.0 is signed off at each level and not as a
whole.
