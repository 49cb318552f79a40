ci-8: continuous integration on a new machine
=============================================

``.ci/run`` ran on a fresh clone of commit 22c5bbe with ``CHECK_CORES=4``
and ``HOME`` an empty folder, beside the slice's layout run route-25 (eight
threads, then detailed route at 14).

.. code-block:: text

   PASS counter_proof (2 s)
   PASS counter_proof_fault (1 s)
   PASS reg_powerup (51 s)
   PASS reset_reach (15 s)
   PASS reset_reach_fault (56 s)
   PASS slice_early (227 s)
   PASS slice_function (1421 s)
   PASS slice_place (1066 s)
   PASS top_early (139 s)
   PASS top_function (3626 s)
   PASS top_synth (41 s)
   PASS top_views (41 s)
   12 passed, 0 failed in 3626 s

Coverage: slice 99.781% of lines and 99.481% of branches, top 99.822% and
99.579%; the lines not reached are the same two of ``rsu_bist`` as in ci-7.
Mutants: slice 30 of 30 (one more proved equivalent) and 19 of 20 in
control; top 29 of 30 (one more proved equivalent) and 19 of 20 in control.
The survivors:

.. code-block:: text

   slice 94 (control): rtl/slice/rsu_aging.sv:40: '!job_busy[sweep_context]' stuck at 1, in u_aging.slow_done
   top 21 (all): rtl/top/rsu_event_counter.sv:33: bit 23 of 'count + {28'd0, event_sum}' stuck at 0
   top 108 (control): rtl/slice/rsu_drain_output.sv:67: '!forward_owner' stuck at 1, in u_slice7.u_buffer.u_drain.head_take

Top survivor 17 of ci-7 (slice 0's idle check without context 1's flushing
flag) is caught by the top bench's ``bist`` run since commit bcfafae. The
slice's survivor 94 is equivalent (signoff-12), the top's survivor 21 is
caught by ``make counter-proof``, which this run passes, and survivor 108 is
equivalent by the drain proof's invariant (ci-7).
