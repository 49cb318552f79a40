ci-4: continuous integration after the top's balancing figure moved into the flow
=================================================================================

``.ci/run`` ran on a fresh clone of commit 5eafef9 at ``/tmp/ci-trial/main``
with an empty ``HOME`` and ``CHECK_CORES=2``, beside the top's detailed
route of route-18 (12 threads), so the time is not comparable with run
ci-2 (952 s on 15 cores).

.. code-block:: text

   9 passed, 0 failed in 3504 s

The commits since ci-3 that CI's steps read are the top's make file (the
default ``SLICE_INSERTION``) and the hand-off notes, which no step reads.
