signoff-17: make signoff on route-25's slice and route-28's top
===============================================================

``make signoff NUM_THREADS=14 SIGNOFF_RECORD=1`` at commit c84fb3d, whose
RTL and flow built both layouts (commit e04ab6d, made during the run, adds
only route-28's record): the slice of route-25 and the top of
route-28, the top of the mended register port. Every stage stamp matched,
so make rebuilt nothing and ran the sign-off at both levels and the
project's scripts, alone on the machine, in 2 hours.

.. code-block:: text

   PASS signoff_rsu_slice (1092 s)   SIGNOFF PASS rsu_slice: 28 passed
   PASS signoff_rsu_top (4824 s)     SIGNOFF PASS rsu_top: 29 passed
   PASS scan_shift (411 s)           SCAN PASS, both levels
   PASS reset_x (92 s)               RESET-X PASS, slice netlist, slice RTL, top RTL
   PASS ir_sum (40 s)                IR-SUM PASS
   FAIL flat_func_slow (294 s)       setup WNS -13.9 ps; insertion from the port 683.2 ps
   FAIL flat_func_fast (300 s)       chip-wide skew 117.0 ps
   FAIL flat_shift_slow (281 s)      insertion from the port 683.2 ps
   FAIL flat_shift_fast (284 s)      chip-wide skew 117.0 ps
   FAIL flat_clocks (0 s)            4 misses, from the four runs above
   PASS slvt_rsu_slice, slvt_rsu_top, utilization, sram_power
   9 passed, 5 failed

Both levels are signed off. The design as a whole is not: the flat
scripts miss the insertion from the port, the chip-wide skew at FF and flat
setup, the three rows of signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17
     - before
   * - top setup at SS
     - +4.1 ps (``out_tready`` to the enable of the egress gate copy ``u_icg_part10``)
     - +2.8 ps (signoff-16, route-27)
   * - top hold at FF
     - +3.1 ps (a scan hop into ``u_ingress.held_slice[2]``)
     - +3.9 ps
   * - top clock-pin slew at TT
     - 44.8 ps, 0 of 7,595 pins over 60 ps
     - 48.7 ps
   * - top port registers' distance from their mean at SS
     - 19.7 ps (limit 47.15 ps), mean 581.7 ps, 1,068 registers
     - 23.6 ps
   * - top clock skew (sign-off's figure)
     - 58.5 ps
     - 74.4 ps
   * - top static drop, each slice as one current
     - VDD 1.42%, VSS 1.55% (limit 1.8%)
     - the same
   * - summed drop at 1.25 times virus power
     - VDD 1.46%, VSS 1.43%; clock cells 1.46% and 1.43% (limits 3.0% and 2.5%)
     - 1.45% and 1.44% (signoff-10)
   * - die power, virus run (estimate)
     - 572.00 mW
     - 572.04 mW
   * - top bench, coverage, mutants
     - 16 of 16, 99.82% and 99.58%, 29 of 30 and 19 of 20 in control
     - the same (ci-8)
   * - SLVT share
     - slice 5.6%, top 5.4%
     - top 4.6% (signoff-10)
   * - flat insertion from the port at SS
     - 683.2 ps (limit 595 ps); in a slice from its pin 334.1 ps (limit 350 ps)
     - 686.1 ps (route-22, by hand), 707.6 ps (signoff-10)
   * - flat skew at SS; at FF
     - 76.6 ps in a slice, 100.0 ps chip-wide; 56.5 ps and 117.0 ps (limits 80 and 100 ps)
     - 84.8 ps and 103.8 ps at SS (route-22, by hand)
   * - flat setup at SS; hold at FF
     - -13.9 ps (``scan_in[5]`` into ``u_slice5``'s ingress skid register); +2.8 ps
     - -6.8 ps (route-22, func at SS by hand); -37.7 ps and -0.7 ps (signoff-10)

The slice's figures are signoff-13's to the last digit, as its inputs are
the same. The top's flat setup miss is a scan input's port budget counted
from the chip-wide mean clock arrival, as in earlier attempts; the next
paths are a column-1 dispatch gate copy at -3.5 ps and -1.9 ps from
``u_slice3``'s ``accept_open``. No ECO was tried on them in this run. The
IR maps at 1.25 times virus power are
``pictures/top_ir_{VDD,VSS}_signoff-17_125.png`` (the top alone) and
``pictures/top_ir_sum_{VDD,VSS}_signoff-17_125.png`` (the sum).
