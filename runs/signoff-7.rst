signoff-7: the slice signed off (route-15)
==========================================

``signoff run signoff/rsu_slice.toml -j 4 --record`` (signoff 1.6d) on
route-15's final database, from a checkout of commit ea18b08 (the flow of
5534f78, with the slice's electrical and rtl rows off the pending list),
took 3,043 s beside the top's detailed route and a continuous-integration
trial.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 678 s
   PASS  slack        36 of 36 items passed, 680 s
   PASS  power        3 of 3 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1987 s
   PASS  clocks       10 of 10 items passed, 2000 s
   PASS  rtl          6 of 6 items passed, 2106 s
   PASS  gatesim      24 of 24 items passed, 2258 s
   PASS  drc          3 of 3 items passed, 2982 s
   PASS  mutants      2 of 2 items passed, 3043 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier runs on route-15 were stopped. The first, on the first ECO's
database, had failed slack (hold -0.9 ps at FF on one shift hop, which
the ECO now mends) and electrical (only because the pending row for it
matched nothing). The second had failed electrical for the same reason, since the
electrical row was still on the list. Neither is counted here.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (route-13)
     - signoff-7 (route-15)
   * - setup at SS / hold at FF (ps)
     - +2.7 / +3.4
     - +10.7 / +0.17
   * - worst hold path at FF
     - 
     - port ``wr_tkeep[31]`` to ``u_ingress_skid.skid_data[94]/D``
   * - clock-pin slew at TT (ps, limit 60)
     - 42.1
     - 46.4
   * - sign-off's clock_latency / clock_skew figures (ps)
     - 
     - 268.2 / 76.8
   * - port skew at SS (ps, limit 47.15)
     - 19.3
     - 31.5
   * - data-pin slew at FF (ns, limit 0.32)
     - 0.3226 at 8 pins
     - 0.3136
   * - static drop, VDD / VSS (limit 0.6%)
     - 0.359% / 0.372%
     - 0.361% / 0.370%
   * - power in the virus run (mW, estimate)
     - 70.58
     - 70.66
   * - rtl
     - no partner for 119 registers
     - 9,546 registers, 362 outputs and 1,200 macro inputs proved, none on random cycles
   * - coverage (lines / branches)
     - 99.78% / 99.48%
     - 99.78% / 99.48%
   * - mutants (all / control)
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20 (survivor 94, ``rsu_aging.sv`` line 39)
   * - die area (um², goal 37,000)
     - 36,805
     - 36,805

The hold slack of +0.17 ps at FF is on an input port's path, whose
budget the slice's port entry sets (``input_ns`` minimum 0.02 ns). The ECO
stage's own extraction read +2.0 ps of hold in the flow's mode. The clock
figures are sign-off's own (``clock_latency_ns`` is the mean clock arrival
at SS, ``clock_skew_ns`` its skew figure), set against the specification's
80 ps skew limit in a slice and its 60 ps budget; how sign-off forms the
skew figure was not traced. The project's flat clock scripts have not run
on this slice.
