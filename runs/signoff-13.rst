signoff-13: route-25's slice signed off
=======================================

``signoff run signoff/rsu_slice.toml -j 5 --record`` on route-25, the slice
of main's RTL rebuilt on a new machine (commit 22c5bbe; the slice's RTL and
flow are commit ce60699's), beside the top's layout run route-26 at eight
threads. The slice's project scripts then ran one by one on the same
database, as the ``signoff`` target of make runs them.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 182 s
   PASS  slack        36 of 36 items passed, 990 s
   PASS  gatesim      24 of 24 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2839 s
   PASS  mutants      2 of 2 items passed, 2884 s
   SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift.sh slice   SCAN PASS                                       177 s
   reset_x.sh slice      RESET-X PASS (400 core cycles, 0 unknown)        30 s
   reset_x.sh slice-rtl  RESET-X PASS (400 core cycles, 0 unknown)         5 s
   reset_x.sh top        RESET-X PASS (1430 core cycles, 0 unknown)       98 s
   utilization.tcl       utilization 53.14% (target 54% +- 2 points)       5 s
   slvt_share.tcl        2677 of 47883 cells, 5.6% (limit 32%)             4 s
   sram_power.py         16 macros, 3.002 to 3.004 mW (limit 3.0 mW)       2 s

.. list-table::
   :header-rows: 1

   * - slice, sign-off
     - signoff-12 (route-23)
     - signoff-13 (route-25)
   * - setup at SS
     - +3.6 ps
     - +4.8 ps (``flush_context[0]`` to ``u_slow_path.candidate_end[2]``)
   * - hold at FF
     - +0.4 ps
     - +2.8 ps (``rst_n`` to ``u_fragment_pipe.s1_keep[13]``'s scan input)
   * - mean clock arrival at SS (``clock_latency_ns``), skew
     - 273.0 ps, 73.0 ps
     - 265.9 ps, 69.0 ps
   * - port registers' distance from their mean at SS
     - 
     - 27.3 ps (limit 47.15 ps), 1,083 registers
   * - clock-pin slew at TT
     - 46 ps
     - 44.0 ps
   * - worst data-pin slew
     - 0.2682 ns at SS, 0.2649 ns at FF
     - 0.2575 ns at SS, 0.2277 ns at FF
   * - static drop VDD, VSS
     - 0.375%, 0.336%
     - 0.374%, 0.335%
   * - power, virus run (estimate)
     - 70.55 mW
     - 70.55 mW
   * - wire length
     - 443,093 um
     - 443,472 um
   * - coverage, mutants
     - 99.78%, 99.48%; 30 of 30, 19 of 20
     - the same; control survivor ``!job_busy[sweep_context]`` in ``slow_done``, equivalent (signoff-12)

In this run ``clock_latency_ns`` equals the mean that the port-skew item
gives for the 1,083 port registers. The top of route-26 aims its registers
at the slice pins plus 294 ps, the figure that route-23's 273.0 ps gives;
this slice's 265.9 ps gives 287 ps, so the top's registers stand about
7 ps later than that rule puts them. It was left so: the top's own timing
is repaired against this slice's views, and the rule serves the flat clock
figures, which stay open.
