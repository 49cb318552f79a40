signoff-12: route-23's slice signed off
======================================

``signoff run signoff/rsu_slice.toml -j 5 --record`` on route-23, the slice
of commit ce60699's RTL, beside the top's layout run route-24. The slice's
own project scripts then ran one by one on the same database, as the
``signoff`` target of make would run them. The top of this RTL was not
signed off in this run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 423 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  gatesim      24 of 24 items passed, 2061 s
   PASS  drc          3 of 3 items passed, 2665 s
   PASS  mutants      2 of 2 items passed, 2717 s
   SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   scan_shift.sh slice   SCAN PASS (9672 cycles at 10.0 ns)           240 s
   reset_x.sh slice      RESET-X PASS (400 core cycles, 0 unknown)     34 s
   reset_x.sh slice-rtl  RESET-X PASS                                   4 s
   reset_x.sh top        RESET-X PASS (1430 core cycles, 0 unknown)    91 s
   utilization.tcl       utilization 53.14% (target 54% +- 2 points)    5 s
   slvt_share.tcl        2689 of 47867 cells, 5.6% (limit 32%)          3 s
   sram_power.py         16 macros, 3.002 to 3.004 mW (limit 3.0 mW)    2 s

``reset_x.sh top`` reads the top's RTL (commit f1c16f4), which needs no
layout. The top's scan shift, the summed IR drop and the flat scripts need
the routed top and did not run.

.. list-table::
   :header-rows: 1

   * - slice, sign-off
     - signoff-7 (route-15)
     - signoff-12 (route-23)
   * - setup at SS
     - +10.7 ps
     - +3.6 ps (``compare_context[0]`` to ``u_range_table.held_covered_ahead[1]``)
   * - hold at FF
     - +0.17 ps
     - +0.4 ps (``wr_tkeep[30]`` to ``u_ingress_skid.skid_data[93]``)
   * - mean clock arrival at SS, skew
     - 268.2 ps, 76.8 ps
     - 273.0 ps, 73.0 ps
   * - worst data-pin slew
     - 0.3136 ns at FF
     - 0.2682 ns at SS, 0.2649 ns at FF
   * - static drop VDD, VSS
     - 0.361%, 0.370%
     - 0.375%, 0.336%
   * - power, virus run (estimate)
     - 70.66 mW
     - 70.55 mW

The mean clock arrival is 4.8 ps later than route-15's, against the 268 ps
inside the top's ``SLICE_INSERTION`` of 289 ps, so a top balanced on this
slice aims its registers about 5 ps early; route-24 keeps 289 ps. Of the
mutants, the one survivor in control logic is ``!job_busy[sweep_context]``
stuck at 1 in the aging sweep's ``slow_done`` (``rsu_aging``). It cannot
change an output, since a slow context whose flushing flag is clear never
has a flush job running: a miter of the sweep against its mutant, with the
context table and slow path and free values elsewhere, proved the sweep's
outputs equal by k-induction (run by hand, not kept in the repository), as
run function-8 found for the same term. The slice bench's aging run now
also sweeps a slow context between its flush jobs (commit 9013e6d),
which catches the neighbouring ``!flushing`` term stuck at 1; sign-off's
mutant check has not run again on that bench.
