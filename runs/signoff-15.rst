signoff-15: a full sign-off of route-27's first attempt, stopped
================================================================

``signoff run signoff/rsu_top.toml -j 12 --record`` on the top of
route-27's first attempt (commit 5ebf41e), stopped after about seven
minutes, once its first checks had shown that the layout could not pass.
It recorded nothing.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  crossings    5 of 5 items passed, 266 s
   FAIL  parasitics   0 of 3 items passed, 283 s
           fail SS: 13 of 43476 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_28301, ...
   PASS  electrical   13 of 13 items passed, 284 s
   FAIL  slack        34 of 36 items passed, 288 s
           fail hold/func/FF: -0.005705 ns (at least 0), in_tdata[106] to u_ingress.u_skid.skid_data[106]$_DFF_P_/D; 2 of 18365 endpoints miss
           fail hold/shift/FF: -0.005705 ns (at least 0), the same
   PASS  corners      11 of 11 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 416 s

The causes, read from the database and the hold report, are in route-27's
record; both were mended in the flow before its second attempt.
