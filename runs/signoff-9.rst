signoff-9: the top of route-20 on the signed-off slice
======================================================

``signoff run signoff/rsu_top.toml -j 14 --record`` on route-20's top,
built on the views of route-15's slice (whose own run signoff-7 says
SIGNOFF PASS), from the checkout of commit 1be9d5b, whose pending list
holds no top row. A first start, with a row for the setup miss that the
flow's ECO extraction read, was stopped once its slack check had reported
that nothing failed under that row; the row was removed and the run
started again. The run took about 5,300 s, most of it in DRC (5,170 s on
697 of the die's 3,483 windows; its 820,535 markers lie in 18 rules that stock
blocks break too, which sign-off does not judge). The ir
check reads 1.42% on VDD and 1.55% on VSS, as signoff-8 did on the same
grid, and the die's virus power is 571.64 mW.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  bench        16 of 16 items passed, 237 s
   PASS  crossings    5 of 5 items passed, 252 s
   PASS  macros       7 of 7 items passed, 777 s
   PASS  exceptions   3 of 3 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 828 s
   PASS  gatesim      24 of 24 items passed, 836 s
   PASS  sdc          21 of 21 items passed, 839 s
   PASS  rtl          6 of 6 items passed, 857 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  routing      6 of 6 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  lvs          7 of 7 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 5170 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timing as sign-off reads it (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, the smallest slack of each; shift reads the same):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +3.0
     - +34.2
   * - TT
     - +125.3
     - +19.0
   * - FF
     - +190.6
     - +2.7

The worst setup paths end at clock-gating checks of gate copies: a drain
gate copy of column 1 from slice 2's output (+3.0 ps) and the egress skid
gate's eastern copy from ``out_tready`` (+4.8 ps), which the flow's ECO
stage read at -6.7 ps on its own extraction. That check stands, thin, as
finding F1 of the design review describes.

Sign-off counts the port budget from ``drain_data[1201]``, whose clock
arrives at 602.6 ps at SS, the register it takes for the mean arrival on
its extraction. The flow's ECO stage, which reads the constraints before its
extraction, counted the same budget from 614.2 ps, which accounts for the
11.5 ps between its -6.7 ps and sign-off's +4.8 ps on this check. Reading
the constraints again after the extraction should remove that gap, which
was not tried: the ECO script is shared with the slice, whose signed-off
build hashes it.
