signoff-16: route-27's top signed off
=====================================

``signoff run signoff/rsu_top.toml -j 14 --record`` on route-27's top
(commit 6b5f326), main's top on route-25's slice, alone on the machine.
It took 5,775 s to its last check (drc).

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 359 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 1088 s
   PASS  routing      6 of 6 items passed, 1819 s
   PASS  ir           2 of 2 items passed, 2015 s
   PASS  lvs          7 of 7 items passed, 2118 s
   PASS  drc          3 of 3 items passed, 5775 s
   SIGNOFF PASS rsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - signoff-16 (route-27)
   * - setup at SS
     - +2.8 ps (``g_column[3].u_dispatch.stage_valid`` to the enable of the dispatch skid's gate copy ``u_icg_part9``)
   * - hold at FF
     - +3.9 ps (a scan hop, ``dispatch_data[710]`` to ``dispatch_data[709]``)
   * - clock-pin slew at TT
     - 48.7 ps, 0 of 7,594 pins over 60 ps (signoff-14 on route-26: 98.5 ps, 24 over)
   * - port registers' distance from their mean at SS
     - 23.6 ps (limit 47.15 ps), mean 579.0 ps, 1,068 registers
   * - clock skew (sign-off's figure)
     - 74.4 ps
   * - static drop, each slice as one current
     - VDD 1.42%, VSS 1.55% (limit 1.8%)
   * - power, virus run (estimate)
     - 572.04 mW
   * - bench, 4 KB drain
     - 128 cycles

The project's own scripts of ``make signoff`` (scan shift at the top, the
summed drop, the flat timing and clock scripts, the top's SLVT share) were
not run on this top. The slice of this top is signed off as run signoff-13.
