signoff-11: route-22's top signed off
======================================

``make signoff NUM_THREADS=12 SIGNOFF_RECORD=1`` at commit c64580d, whose
flow equals that of commit 7c6b167 that built route-22. Every stage stamp
matched the committed flow, so make rebuilt nothing: the slice is route-15's,
the top route-22's.

.. code-block:: text

   PASS signoff_rsu_slice (1447 s)
   PASS signoff_rsu_top (7950 s)
   SIGNOFF PASS rsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures in ``runs/signoff.csv`` are unchanged. The top's, against
signoff-10 (route-21):

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - signoff-10 (route-21)
     - signoff-11 (route-22)
   * - setup at SS
     - +2.664 ps
     - +4.620 ps
   * - hold at FF
     - +2.475 ps
     - +4.011 ps
   * - power, virus run
     - 572.749 mW
     - 572.712 mW
   * - wire length
     - 747,725 um
     - 748,910 um
   * - DRC
     - 6,361 s
     - 7,927 s (the slice's sign-off ran before it, not beside it)

Not run
-------

The session's time ran out while ``make signoff`` was in its scan-shift
step, so scan shift, reset-x, the IR sum, the flat timing steps, SLVT
share, utilization and SRAM power did not run in this invocation, and
``make signoff`` has no summary line. The flat timing script was run by
hand on this run's extraction in func at SS (run route-22: setup -6.8 ps,
insertion 686.1 ps, chip-wide skew 103.8 ps, 84.8 ps in a slice); func at
FF and the shift mode were not run on route-22 as routed.

The top's layout has since gained the trunk balance stage (commit 6bc418f),
which this run does not include.
