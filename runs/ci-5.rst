ci-5: continuous integration after the top flow's changes of route-19
=====================================================================

``.ci/run`` ran on a fresh clone of commit a5f2da4 at ``/tmp/ci-trial/main``
with an empty ``HOME`` and ``CHECK_CORES=2``, beside the top's global-route
variants of route-19 and the flat scripts of scripts-2.

.. code-block:: text

   PASS counter_proof (2 s)
   PASS counter_proof_fault (3 s)
   PASS slice_early (357 s)
   PASS slice_function (1599 s)
   PASS slice_place (1187 s)
   PASS top_early (210 s)
   PASS top_synth (42 s)
   PASS top_views (39 s)
   PASS top_function (3628 s)
   9 passed, 0 failed in 3628 s

No step reads the top's flow scripts that a5f2da4 changed; the make
files that it parses (the picture's option in the common rules) are read
by every step.
