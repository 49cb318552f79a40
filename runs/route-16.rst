route-16: the top on the routed views of the designed slice tree
=================================================================

The top was built from synthesis on the views of route-13's routed slice
(its final database and SPEF, kept apart from the build), with the flow of
route-14 and three changes (commits 3d23585 to 6a7acaf):

- ``TOP_PLACE_SLICE_ODB``: the top is placed, given its tree and routed on
  the views of an earlier routed slice with the same boundary, and takes the
  final slice's views (route-15) from its ECO on; the ECO stops if the two
  abstracts differ. Route-15 changes only the slice's inside (synthesis
  without state machine recoding, slew margin), so the top did not wait for
  its route.
- The registers are balanced to the slice view's longest clock-tree path in
  place of the mean of its shortest and longest. The shortest is now a
  macro's, which leads its registers by design; the longest, 290.1 ps in
  route-13's view, stands for route-13's mean register arrival behind a
  driver (286.4 ps in its ECO stage's extraction, 258.7 to 314.0 ps).
- Detailed route pinned at 12 threads.

Balancing target, at SS on placement estimates:

.. code-block:: text

   target from the mean of the view's paths (182.4 and 290.1 ps), first try:
     slice pins 310.8 to 315.9 ps; register target 549.3 ps
     latency after repair to the core_clk registers: 519.7 to 587.6 ps, mean 547.3 ps
     global route: worst slack setup SS -41.1 ps, hold FF -17.5 ps
   target from the view's longest path (290.1 ps), kept:
     slice pins 310.8 to 315.9 ps; register target 603.1 ps
     latency after repair to the slice pins: 308.4 to 312.8 ps, mean 310.3 ps
     latency after repair to the core_clk registers: 571.1 to 615.5 ps, mean 594.3 ps
     tree stage:   [INFO RSZ-0032] Inserted 6398 hold buffers.
                   worst slack setup SS -2.8 ps, hold FF 9.2 ps
     global route: worst slack setup SS 11.0 ps, hold FF -12.1 ps
     route_hold:   [INFO RSZ-0046] Found 850 endpoints with hold violations.
                   [INFO RSZ-0032] Inserted 913 hold buffers.
                   worst slack setup SS 11.0 ps, hold FF 11.4 ps

Against route-14 (early views of route-12's slice, target 633.2 ps): setup
at global route from -20.0 to +11.0 ps, hold buffers at global route from
1,007 to 913.

Hold margin at global route: a first try at 25 ps, meant to cover the 12 to
33 ps by which the extracted top read worse than this estimate (experiment
hold-1), found 8,814 endpoints under the margin (worst -12.1 ps, -103 ps in
all) and had added about 6,500 cells in 47 minutes when it was stopped. The
margin is back at 12 ps; what the extraction adds is to be seen in the
routed top's own timing.

Detailed route, at the 12 pinned threads, beside the slice's route,
ECO and sign-off runs and a continuous-integration trial:

.. code-block:: text

   pass 0   28,016 violations after 78 minutes (cpu 5 h 00 min)
            M6: metal spacing 3,680, short 853, Rect Only 83
            M2: eolKeepOut 3,981, Recheck 2,990, short 2,015
   pass 1   12,467 at 60% of the pass after 58 minutes, stopped

It was stopped there, for two reasons found while it ran:

- The abstract of route-15's slice is not the one the top was placed on.
  Its pins are the same, but its obstructions reach 192.911 um where
  route-13's reach 192.419 um on every routing layer, so the ECO's check
  would stop, and rightly: a top wire in that strip would lie over the new
  slice's wiring.
- Route-15's view reads its longest clock-tree path at 316.5 ps at SS,
  against 290.1 ps in route-13's view (shortest 181.6 and 182.4 ps), so
  the top balanced on route-13's views is 26 ps early against the slices'
  latest register.

The first pass took 78 minutes with the cores used at about a third
(5 h of processor time at 12 threads). Metal spacing on M6, where the
trunk runs three times the minimum width at double spacing, is again the
largest class (route-14: 3,958).

The top is built again on route-15's own views in run route-17.
