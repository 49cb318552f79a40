ci-6: continuous integration after the top flow's changes of route-20
=====================================================================

``.ci/run`` ran on a fresh clone of commit 117f6e6 with an empty ``HOME``
and ``CHECK_CORES=2``, beside route-20's detailed route at 12 threads.

.. code-block:: text

   PASS counter_proof (1 s)
   PASS counter_proof_fault (1 s)
   PASS slice_early (282 s)
   PASS slice_function (1248 s)
   PASS slice_place (1009 s)
   PASS top_early (170 s)
   PASS top_synth (35 s)
   PASS top_views (40 s)
   PASS top_function (3355 s)
   9 passed, 0 failed in 3355 s

A first attempt in another clone was stopped after a few minutes and its
clone removed, but some of its processes kept running and wrote into the
paths of a second clone made at the same place, whose mutants step then
failed on a missing ``mutated.json``. The figures above come from a third
clone at a new path, started after every process of the first two was
stopped.
