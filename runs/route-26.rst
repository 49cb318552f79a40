route-26: the top of main's RTL on route-25's slice
===================================================

``make top-final NUM_THREADS=8`` with the flow of commit dd4b1cf (the
register port's reset mends of commit f1c16f4, ``SLICE_INSERTION`` 294 ps
from commit 22c5bbe; the stages before detailed route were started at
22c5bbe, whose top flow differs only in the route's thread pin), on the views of
route-25's slice, from an empty top build folder. Pre-route stages ran at
8 threads beside the slice's sign-off (signoff-13); detailed route ran at
14 threads (commit dd4b1cf's pin, which make's command line no longer
overrides; the first start at 8 threads was stopped after a minute and
restarted).

.. code-block:: text

   global place      340 s
   tree stage      1,302 s   slice pins at SS 341.5 to 348.0 ps; register target 637.9 ps
                             [INFO RSZ-0032] Inserted 1945 hold buffers.
                             after repair: slice pins 337.3 to 348.7 ps, mean 343.2 ps
                             registers 605.8 to 659.8 ps, mean 630.9 ps
                             worst slack setup SS -11.1 ps, hold FF 2.7 ps
   global route      448 s   [INFO RSZ-0038] Inserted 278 buffers in 161 nets.
                             worst slack setup SS +10.3 ps, hold FF +1.0 ps
   hold rounds   137 + 95 s  round 1: [INFO RSZ-0032] Inserted 63 hold buffers.
                             round 2: setup +10.3 ps, hold +12.0 ps (hold met)
   detailed route  6,214 s   21.5 GB peak at 14 threads; violations by iteration:
                             23782 2955 2319 242 59 16 16 16, then 1 or 2 for ten,
                             0 after iteration 18
   ECO               168 s   routed: worst slack setup SS -6.6 ps, hold FF +1.4 ps
                             threshold-voltage swaps: 1, 1 for hold, 0 for slew
                             after the ECO: worst slack setup SS +2.9 ps, hold FF +2.2 ps
   hold ECO          139 s   no hold miss, written without new cells
   ECO route          27 s   nothing to route, written unchanged
   trunk balance     133 s   trunk at SS: columns 323.0, 318.4, 331.8, 331.6 ps (west minus east -11.0 ps)
                             clock_west to RVT: west minus east 2.1 ps, setup 2.9 ps, hold 2.2 ps; kept
                             clock_east_1 to RVT: west minus east -13.4 ps, hold 0.3 ps; undone
   final              84 s   GDS written

The slacks above are the flow's, on the ECO stage's own extraction. The top
of this run is not signed off: sign-off's layout checks alone (run
signoff-14) failed routing and lvs, since the trunk-balance stage wrote its
database without the router's patches, and clocks, with 24 register clock
pins of two spine leaf nets over 60 ps of slew at TT (98.5 ps at worst).
Run route-27 takes this run's detailed route through the mended ECO
stages.

The tree stage aims the top's registers at the slice pins plus 294 ps; they
came out at a mean of 630.9 ps against the 637.9 ps target, about where the
287 ps that route-25's own mean gives would put them (signoff-13). The
picture is `top_final_route-26.png <pictures/top_final_route-26.png>`__.
