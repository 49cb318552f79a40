ci-3: continuous integration on synthesis without state machine recoding
========================================================================

``.ci/run`` ran on a fresh clone of commit 935b722 at
``/tmp/ci-trial/main``, with nothing beside it and an empty ``HOME``
(``env -i HOME=$(mktemp -d) PATH=$PATH FLOW_HOME=$FLOW_HOME
PYTHON_EXE=$PYTHON_EXE CHECK_CORES=2``). It shared the machine with the
top's detailed route (12 threads) and the slice's sign-off run, so it was
given two cores; the time is not comparable with run ci-2 (952 s on 15
cores).

.. code-block:: text

   PASS slice_function (1280 s)
   PASS top_function (3378 s)
   PASS counter_proof (1 s)
   PASS counter_proof_fault (1 s)
   PASS slice_place (1046 s)
   PASS slice_early (276 s)
   PASS top_synth (37 s)
   PASS top_views (28 s)
   PASS top_early (173 s)
   9 passed, 0 failed in 3378 s

The commits since ci-2 that CI's steps read are the synthesis without
state machine recoding (both levels' synthesis, the slice's placement and
both early sign-off runs) and the top's make file (the top's views step).
The commits after 935b722 change only records, documents and the
pending list.
