ci-9: continuous integration on the mended register port
========================================================

``.ci/run`` ran on a fresh clone of commit 6971f45 with ``HOME`` an empty
folder and the environment cleared but for ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``, alone on the machine at the default 15
cores. It took 927 s to its last step (15 minutes 27 seconds in all).

.. code-block:: text

   PASS slice_function (351 s)
   PASS top_function (765 s)
   PASS counter_proof (1 s)
   PASS counter_proof_fault (1 s)
   PASS reg_powerup (43 s)
   PASS slice_place (843 s)
   PASS slice_early (84 s)
   PASS top_synth (33 s)
   PASS top_views (26 s)
   PASS reset_reach (9 s)
   PASS reset_reach_fault (32 s)
   PASS top_early (50 s)
   12 passed, 0 failed in 927 s

The lock check read N/A at both levels ("nothing was compared"), so this
run did not compare the locked limits. The top's mutant run caught 29 of
30, with survivor 21 as before.
