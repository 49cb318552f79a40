ci-7: continuous integration with the reset mends
=================================================

``.ci/run`` ran on a fresh clone of commit cff6353 with ``CHECK_CORES=3``,
beside route-24's detailed route at 12 threads. ``HOME`` was the session's
own, not empty.

.. code-block:: text

   PASS counter_proof (1 s)
   PASS counter_proof_fault (1 s)
   PASS reg_powerup (49 s)
   PASS reset_reach (12 s)
   PASS reset_reach_fault (51 s)
   PASS slice_early (308 s)
   PASS slice_function (1353 s)
   PASS slice_place (1104 s)
   PASS top_early (189 s)
   PASS top_function (3586 s)
   PASS top_synth (38 s)
   PASS top_views (35 s)
   12 passed, 0 failed in 3586 s

The top's function checks read coverage of 99.822% of lines and 99.579% of
branches, and mutants 28 of 30 (one more proved equivalent) and 19 of 20 in
control. The survivors:

.. code-block:: text

   survivor 17 (all): rtl/slice/rsu_slice.sv:243: u_slice0.u_aging.flushing[1] stuck at 0 in '|flushing',
                      in the logic of u_slice0.u_bist.control_idle
   survivor 21 (all): rtl/top/rsu_event_counter.sv:33: bit 23 of 'count + {28'd0, event_sum}' stuck at 0
   survivor 108 (control): rtl/slice/rsu_drain_output.sv:67: '!forward_owner' stuck at 1,
                      in the logic of u_slice7.u_buffer.u_drain.head_take

Survivor 21 is caught by ``make counter-proof``, which this run passes.
Survivors 17 and 108 are new to the draw, which changed with the edited
lines of ``rsu_slice`` and ``rsu_aging``. Commit bcfafae, later than this clone, adds
a case to the top bench's ``bist`` run that fails on survivor 17 (built by
hand with the term removed in all slices: one of three flush packets left,
then a BIST miscompare) and passes on the RTL. Survivor 108 is equivalent:
the drain proof's invariant ``!(forward_owner && head_ready)`` holds with
the mutant by k-induction (run by hand). Sign-off's mutant check has not run
again on that bench. The slice bench of commit 9013e6d, which came after this clone, was
run by design and bench only.
